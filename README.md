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

![Placed layout](runs/r04_detail_place.png)

The picture is the detailed placement of run R04: weight SRAMs along the
north edge in the west half, the two banks in the north-east corner and the
clock keep-out on the south edge.

## Targets and results

The table gives each target of the specification against the measured
result, with the run that gave it. Layout figures come from run R04, the
detailed placement of commit 7b8f03f, with ideal clocks, since no clock tree
is built yet. Bench, coverage and mutant figures come from commit b14f49a,
whose RTL is unchanged since. The SRAMs have typical-only views, derated by
10%, so slack on paths through them is an estimate.

| Target                                   | Limit                  | Measured                          | Run                          |
|------------------------------------------|------------------------|-----------------------------------|------------------------------|
| Setup at SS, func, 5% OCV, placed        | 0 ps (stage goal -47)  | -0.4 ps WNS, -0.4 ps TNS          | R04, detailed placement      |
| Sample-to-band latency                   | at most 9 cycles       | 7 cycles                          | bench, every run             |
| Throughput                               | 1000 per 1000 cycles   | 1000                              | bench, test=workload         |
| Cells as placed                          | about 50,000 (planned) | 58,796                            | R04                          |
| SLVT share of cells                      | at most 28%            | 25.0%                             | R04, floorplan check         |
| Utilization, core less keep-out          | 52% routed             | 45.9% placed                      | R04, floorplan check         |
| Registers behind a regional gate         | at least 90%           | 93.5% (RTL elaboration)           | counts per clock net, LANES 8 |
| core_clk insertion delay                 | at most 350 ps         | not measured, no tree yet         |                              |
| core_clk skew                            | at most 80 ps          | not measured, no tree yet         |                              |
| Static IR drop per rail                  | at most 3%             | not measured                      |                              |
| Bench lines and branches covered         | 90%                    | 97.8% and 97.9%                   | signoff coverage             |
| Mutants caught                           | 26 of 30, 14 of 20     | 28 of 30, 19 of 20                | signoff mutants              |

## What is closed and what is open

Closed:

- The specification (doc/menai_hre.rst), the interface (doc/interface.rst)
  and the review table (doc/design_review.rst), with every review finding
  and second-review case settled in the specification.
- The full-size RTL, the bit-exact model (model/) and the self-checking
  bench: `signoff run --only lock,design,bench,coverage,mutants` passes, and
  gatesim passes on the synthesized netlist from three random starts and
  from all ones.
- LANES is set to 8 from the measured cell counts (runs R01 and R03).
- The flow through detailed placement at 941 ps, with scan flops swapped
  and sixteen chains stitched: setup -0.4 ps at SS with ideal clocks (run
  R04), within the stage goal of -47 ps.
- The floorplan check, the scan shift simulation of every chain on the
  placed database, the four-state reset simulation and the count-hold unit
  test, each shown failing on a bad input (tests/cases).

Open (each stands in signoff/pending):

- Clock tree synthesis with the planned trunk, routing, GDS and the whole
  sign-off. No routed database exists yet, so every layout, timing and deck
  check of a full run is open, as are the per-region clock report and the
  scan shift simulation.
- The placed cell count (58,796) is above the planned 50,000. The planning
  estimates for the recombination arrays and the counts were low, and no
  lane count comes near the plan (runs R01, R03 and R04).
- The lanes of each correlator half spread over the whole south band, so
  their leaf trees would span the keep-out (run R04). They are to be held to
  their side before clock tree synthesis.

The design is one flat level, so flat timing across a hierarchy does not
arise.

## Running

`make ci` is the test command. It runs `signoff run --only
lock,design,bench,mutants`, the project's own reset and count-hold checks,
the flow through detailed placement, the floorplan check and the scan shift
simulation on that database and `signoff run --early` on it, and fails if any piece
fails. It takes about 30 minutes at four threads on a clean checkout.
`.ci/run` installs what it needs and calls it.

`make` rebuilds every stage from the committed files into build/; stages
rerun when the content of their inputs changes. `make signoff` builds all
stages and runs the whole sign-off.

## Required tools

- `signoff`, the project's sign-off command. Only its SIGNOFF PASS signs the
  design off.
- OpenROAD and OpenROAD-flow-scripts (in `$FLOW_HOME`) with the ASAP7
  platform, Yosys with read_slang, Verilator, Icarus Verilog and Python 3.

## Layout of the repository

| Folder        | Content                                                        |
|---------------|----------------------------------------------------------------|
| rtl/          | SystemVerilog, one module per file; rtl/models holds the SRAM models |
| tb/           | top-level testbench                                            |
| model/        | reference model and the generator of tests/cases               |
| tests/        | generated cases, the four-state simulation, unit tests          |
| constraints/  | SDC by mode (func, shift)                                      |
| flow/         | synthesis settings and the OpenROAD stages                     |
| scripts/      | the floorplan check                                            |
| signoff/      | sign-off configuration, locked limits and open items           |
| doc/          | specification, interface, verification and review              |
| runs/         | run table and records                                          |
