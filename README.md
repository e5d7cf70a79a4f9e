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
memories and two fakeram_256x64 banks, on a die of 192.240 x 120.150 um.

Release 1.0 is commit e230f12. Its release run R10 rebuilt every stage from
a clean checkout with `make signoff`, and on the final database of that run
`make signoff` at e230f12 gave SIGNOFF PASS with 28 checks (the lock check
does not apply in a release checkout) and the project's own checks passed,
and `signoff run --release` gave SIGNOFF PASS under the release bars. The
design is signed off. runs/r10_release.rst records the run.

Release 1.1, a leakage recovery ECO on the release 1.0 database (make lp,
signoff/menai_hre_lp.toml, specification section 14), is being built and
judged; until its release run is recorded in runs/, release 1.0 is the
signed-off design and its figures below are those of record.

![Routed layout of the release run](runs/r10_final.png)

The picture is the routed layout of run R10: weight SRAMs along the north
edge in the west half, the two banks in the north-east corner, the empty
loop-filter keep-out on the south edge and the two correlator halves on
either side of it.

## Targets and results

The table gives each target of the specification against the measured
result of the release run R10, built from a clean checkout and judged by
`signoff run` at commit e230f12 on its own extraction. The SRAMs have
typical-only views, derated by 10%, so slack on paths through them, and
their share of power and IR drop, are estimates.

| Target                              | Limit                  | Measured                           | Run, check              |
|-------------------------------------|------------------------|------------------------------------|-------------------------|
| Setup, every mode and corner        | 0 ps                   | +13.2 ps (func, SS)                | R10, signoff slack      |
| Hold, every mode and corner         | 0 ps                   | +6.2 ps (FF, both modes)           | R10, signoff slack      |
| Sample-to-band latency              | at most 9 cycles       | 7 cycles                           | R10, signoff bench      |
| Throughput                          | 1000 per 1000 cycles   | 1000                               | R10, signoff bench      |
| Die area at 52%                     | at most 23,100 um2     | 23,097.6 um2                       | R10, signoff goals      |
| Utilization, core less keep-out     | 51% to 53% routed      | 52.23%                             | R10, floorplan check    |
| Cells                               | at most 120,000        | 59,446 placed (52,481 logic)       | R10, signoff size       |
| SLVT share of cells                 | at most 28%            | 24.7%                              | R10, floorplan check    |
| Registers behind a regional gate    | at least 90%           | 94.76% (5,890 of 6,216)            | R10, clock report       |
| core_clk insertion delay, SS and FF | at most 350 ps         | 304.8 ps and 201.3 ps              | R10, clock report       |
| core_clk skew, SS and FF            | at most 80 ps          | 35.4 ps and 26.0 ps                | R10, clock report       |
| Region mean spread, SS and FF       | at most 20 ps          | 17.1 ps and 12.9 ps                | R10, clock report       |
| Clock pin slew at TT                | at most 60 ps          | 36.4 ps                            | R10, signoff clocks     |
| Port registers from the mean clock  | within 47 ps (5%)      | 14.9 ps                            | R10, signoff clocks     |
| Static IR drop per rail             | at most 3%             | 1.15% (8.0 mV)                     | R10, signoff ir         |
| Power at the workload (TT)          | none                   | 53.7 mW, 33.4 mW of it SRAMs       | R10, signoff power      |
| Bench lines and branches covered    | 90%                    | 97.8% and 97.9%                    | R10, signoff coverage   |
| Mutants caught                      | 26 of 30, 14 of 20     | 30 of 30, 20 of 20 (28, 19 by the port-level bench alone) | R10, signoff mutants |

## What is closed and what is open

The RTL is frozen at commit b14f49a, the last commit that changed rtl/.

Closed at release 1.0:

- The specification (doc/menai_hre.rst), the interface (doc/interface.rst),
  the verification plan (doc/verification.rst), the review table
  (doc/design_review.rst) and the integration notes (doc/integration.rst).
- The full-size RTL, the bit-exact model (model/) and the self-checking
  bench, with a second build that binds a monitor to every regional clock
  gate and catches every drawn mutant.
- The flow from synthesis to GDS at the 52% outline: scan swap and sixteen
  stitched chains, the correlator halves on their own sides of the keep-out,
  the planned core_clk trunk and H-tree with leaf trees at one depth below
  the ten regional gates, balance on global-route parasitics, repair at both
  corners in func mode and a shift-mode hold stage, global route with no
  overflow, detailed route with no violation, a scripted ECO stage on the
  routed database in both modes, fill, GDS and the hand-off views, each read
  back by the tool that consumes it (`make views`).
- The whole sign-off: SIGNOFF PASS with 28 checks passed in run R10 (29 in
  run R09 before it, with the lock check), in both modes at SS, TT and FF,
  and `signoff run --release` (SIGNOFF PASS, 28 checks). runs/signoff.csv
  records the figures of run R10.
- The project's own checks on the final database of run R10: the scan shift
  simulation of every chain, the floorplan check (utilization 51% to 53%,
  keep-out, pins, macros, supplies, SLVT share, layers and chains), the
  four-state reset simulation and the per-region clock report at SS and FF.

Open at release 1.0 (none of them stands in signoff/pending, which is
empty):

- The SRAM views are typical only, so slack through the SRAMs, their power
  and the IR drop are estimates.
- The ECO stage repairs 12 to 20 ps of setup on the dwell control's
  first-sample broadcast into the lanes in every run (R08 to R10). Placing
  the dwell control between the correlator halves would shorten that path;
  it has not been tried.
- Sign-off's DRC judges a sample of the die's windows (52 of 260 in run
  R08), not the whole die.
- The placed picture shows a strip of unused rows above the keep-out, left
  when the lanes were moved into the corners, and the densest routing in the
  south-east band, where the corr_b lanes and counts_on meet.
- Three strap edges lie further from a strap of the feeding layer than the
  specification's half-pitch rule (section 13.4); sign-off's drop there stays
  below the worst.

The design is one flat level, so flat timing across a hierarchy does not
arise.

## Running

`make ci` is the test command. It runs `signoff run --only
lock,design,bench,coverage,mutants`, the project's own reset and count-hold
checks, the flow through detailed placement, the floorplan check and the
scan shift simulation on that database and `signoff run --early` on it, and
fails if any piece fails. `.ci/run` installs what it needs and calls it; on
a clean clone with an empty HOME it took 26 minutes at four threads
(commit 3192e1e), above the 20-minute aim, mostly in synthesis and the
two global placement passes.

`make` rebuilds every stage from the committed files into build/, through
the ECO stage, GDS and the hand-off views, in about 80 minutes at four
threads (eight for detailed routing and the ECO); stages rerun when the
content of their inputs changes. `make views` writes and reads back the
hand-off views (doc/integration.rst, section 8). `make signoff` builds all
stages, runs the whole sign-off and then the project's own checks on the
final database, and fails if any of them fails.

## Required tools

- `signoff`, the project's sign-off command. Only its SIGNOFF PASS signs the
  design off.
- OpenROAD and OpenROAD-flow-scripts (in `$FLOW_HOME`) with the ASAP7
  platform, Yosys with read_slang, KLayout, Verilator, Icarus Verilog and
  Python 3.

## Layout of the repository

| Folder       | Content                                                              |
|--------------|----------------------------------------------------------------------|
| rtl/         | SystemVerilog, one module per file; rtl/models holds the SRAM models |
| tb/          | top-level testbench and its clock-gate monitor                       |
| model/       | reference model and the generator of tests/cases                     |
| tests/       | generated cases, the four-state simulation, unit tests               |
| constraints/ | SDC by mode (func, shift)                                            |
| flow/        | synthesis settings and the OpenROAD stages                           |
| scripts/     | the floorplan check, the clock report, the supply feed points        |
| signoff/     | sign-off configuration, locked limits and open items                 |
| doc/         | specification, interface, verification, review and integration notes |
| runs/        | run table and records                                                |
