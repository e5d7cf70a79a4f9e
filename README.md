<!-- ========================================================================
     README.md   Menai-HRE implementation repository
     ======================================================================== -->

# Menai-HRE

Menai-HRE is a harmonic-recombination matrix engine for the digitizer chip of
a radio-astronomy receiver. Each cycle of core_clk (1062.5 MHz, written as
941 ps) it takes sixteen 8-bit phase samples, removes a per-phase offset,
multiplies by 32 programmable 10-bit weights and delivers I and Q of one
harmonic band, rounded and saturated to 16 bits, seven cycles later. Beside
it, a covariance correlator with LANES = 8 lanes accumulates the 16 x 16
phase covariance over dwells and adds each dwell into a diode-on or
diode-off bank in SRAM for the host's weight solver. The block is one flat
sign-off level, `menai_hre`, in ASAP7, with five fakeram7_128x64 weight
memories and two fakeram_256x64 banks.

![Routed layout](runs/r07_final.png)

The picture is the routed layout of run R07: weight SRAMs along the north
edge in the west half, the two banks in the north-east corner and the empty
clock keep-out on the south edge.

## Targets and results

The table gives each target of the specification against the measured
result. Layout and timing figures come from run R07, built from commit
c1cce0c and judged by `signoff run` on extracted parasitics. Bench,
coverage and mutant figures come from the same run, on RTL that has not
changed since commit b14f49a. The SRAMs have typical-only views, derated by
10%, so slack on paths through them, and their share of power and IR drop,
are estimates.

| Target                              | Limit                  | Measured                        | Run                    |
|-------------------------------------|------------------------|---------------------------------|------------------------|
| Setup, every mode and corner        | 0 ps                   | +35.4 ps (func, SS)             | R07, signoff slack     |
| Hold, every mode and corner         | 0 ps                   | -2.4 ps (shift, FF, 1 endpoint) | R07, signoff slack     |
| Sample-to-band latency              | at most 9 cycles       | 7 cycles                        | bench, every run       |
| Throughput                          | 1000 per 1000 cycles   | 1000                            | bench, test=workload   |
| Cells as placed                     | about 50,000 (planned) | 59,314                          | R07, signoff placement |
| SLVT share of cells                 | at most 28%            | 24.6%                           | R07, floorplan check   |
| Utilization, core less keep-out     | 52% routed             | 47.13% routed                   | R07, floorplan check   |
| Registers behind a regional gate    | at least 90%           | 94.76% (5,890 of 6,216)         | R07, clock report      |
| core_clk insertion delay, SS and FF | at most 350 ps         | 307.7 ps and 209.2 ps           | R07, clock report      |
| core_clk skew, SS and FF            | at most 80 ps          | 64.9 ps and 42.1 ps             | R07, clock report      |
| Clock pin slew at TT                | at most 60 ps          | 82.2 ps at 3 of 6,305 pins      | R07, signoff clocks    |
| Static IR drop per rail             | at most 3%             | 1.19% (8.3 mV)                  | R07, signoff ir        |
| Power at the workload (TT)          | none                   | 52.7 mW, 33.4 mW of it SRAMs    | R07, signoff power     |
| Bench lines and branches covered    | 90%                    | 97.8% and 97.9%                 | signoff coverage       |
| Mutants caught                      | 26 of 30, 14 of 20     | 28 of 30, 19 of 20              | signoff mutants        |

## What is closed and what is open

The RTL is frozen at commit b14f49a, the last commit that changed rtl/. From
there on, an RTL change needs a reason from a report, a review or a failing
test, and CI runs the coverage check with the other function checks.

Closed:

- The specification (doc/menai_hre.rst), the interface (doc/interface.rst)
  and the review table (doc/design_review.rst).
- The full-size RTL, the bit-exact model (model/) and the self-checking
  bench, with coverage and mutants above their limits.
- The flow from synthesis to GDS: scan swap and sixteen stitched chains, the
  planned core_clk trunk and H-tree with leaf trees below the ten regional
  gates, regional balance, repair at both corners, global route with no
  overflow, detailed route with no violation, fill, GDS and the hand-off
  views (LEF, Liberty at SS and FF, SPEF, SDC of both modes).
- The whole sign-off has run in both modes at SS, TT and FF (runs R05 to
  R07), and runs/signoff.csv records the figures of run R07. In run R07
  every check passed but slack (one hold endpoint) and clocks (three clock
  pins), among them equivalence, the RTL proof, gatesim on the final
  netlist, crossings, routing, DRC, LVS by trace, power and IR drop.
- The project's own checks on the final database: the scan shift simulation
  of every chain, the floorplan check (utilization, keep-out, pins, macros,
  supplies, SLVT share, layers and chains), the four-state reset simulation
  and the per-region clock report.

Open (the first four stand in signoff/pending):

- Hold in shift mode at FF misses by 2.4 ps on one path, from
  request_level into the core_clk request synchronizer (run R07). scan_clk
  drives both trees in that mode, and the reg_clk tree is set 65 ps early
  to balance the two directions of the handshake. A hold buffer by ECO on
  the routed database is the fix; that stage is not written yet.
- Three clock pins of one corr_a leaf reach 82.2 ps of slew at TT against
  60 ps (run R07).
- The clock report's region means spread by 31.2 ps at SS against the
  plan's 20 ps; insertion, skew and gated share pass at both corners.
- Routed utilization is 47.13% against 52%. The outline that 52% gives is
  about 192.0 x 120.0 um (23,030 um2, from the 11,066 um2 of run R07),
  and it is not applied yet.
- The placed cell count (59,314) is above the planned 50,000. The planning
  estimates for the recombination arrays and the counts were low (runs R01,
  R03 and R04).
- The lanes of each correlator half spread over the whole south band, so
  their leaf trees span the keep-out (runs R04 and R07).

The design is not signed off: only SIGNOFF PASS signs it off, and run R07
gave SIGNOFF FAIL with 26 checks passed. The design is one flat level, so flat timing across a
hierarchy does not arise.

## Running

`make ci` is the test command. It runs `signoff run --only
lock,design,bench,coverage,mutants`, the project's own reset and count-hold
checks, the flow through detailed placement, the floorplan check and the
scan shift simulation on that database and `signoff run --early` on it, and
fails if any piece fails. It takes about 30 minutes at four threads on a
clean checkout. `.ci/run` installs what it needs and calls it.

`make` rebuilds every stage from the committed files into build/, through
GDS and the hand-off views, in about 75 minutes; stages rerun when the
content of their inputs changes. `make signoff` builds all stages, runs the
whole sign-off and then the project's own checks on the final database.

## Required tools

- `signoff`, the project's sign-off command. Only its SIGNOFF PASS signs the
  design off.
- OpenROAD and OpenROAD-flow-scripts (in `$FLOW_HOME`) with the ASAP7
  platform, Yosys with read_slang, Verilator, Icarus Verilog and Python 3.

## Layout of the repository

| Folder       | Content                                                              |
|--------------|----------------------------------------------------------------------|
| rtl/         | SystemVerilog, one module per file; rtl/models holds the SRAM models |
| tb/          | top-level testbench                                                  |
| model/       | reference model and the generator of tests/cases                     |
| tests/       | generated cases, the four-state simulation, unit tests               |
| constraints/ | SDC by mode (func, shift)                                            |
| flow/        | synthesis settings and the OpenROAD stages                           |
| scripts/     | the floorplan check, the clock report, the supply feed points        |
| signoff/     | sign-off configuration, locked limits and open items                 |
| doc/         | specification, interface, verification and review                    |
| runs/        | run table and records                                                |
