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

Release 1.1 is commit 49c7b58. It is release 1.0 with a leakage recovery
ECO (make lp, specification section 14): 10,906 cells outside the clock
network and the port cones moved to higher-threshold flavours of the same
footprint, without moving a cell or a wire, so outline, pins, clock tree and
LEF abstract are those of release 1.0 and 1.1 is a drop-in replacement. Its
release run R11 rebuilt the frozen flow from a clean checkout (empty
build/), whose final database is byte-identical to that of R10, ran the ECO
and both sign-off configurations. signoff/menai_hre.toml gave SIGNOFF PASS
with 28 checks on the rebuilt release 1.0 database, and
signoff/menai_hre_lp.toml gave SIGNOFF PASS with 28 checks on the ECO's database, with [frozen]
passing, and `signoff run --release` on it SIGNOFF PASS with 29 checks
(the record compared). The steps of `make signoff` were run one by one in that checkout,
not as the one command from an empty build/ at the final commit.
runs/r11_release.rst records the run.

Release 1.0 is commit e230f12 (release run R10). The frozen flow's scripts
are unchanged since, so `make` rebuilds its database as released.

![Routed layout of the release run](runs/r10_final.png)

The picture is the routed layout of run R10: weight SRAMs along the north
edge in the west half, the two banks in the north-east corner, the empty
loop-filter keep-out on the south edge and the two correlator halves on
either side of it.

## Targets and results

The table gives each target against the measured result of release 1.1 in
the release run R11 (the ECO's database, judged by `signoff run
signoff/menai_hre_lp.toml` on its own extraction, and by the project's own
checks), with release 1.0's figure where it differs. The SRAMs have
typical-only views, derated by 10%, so slack on paths through them, and
their share of power and IR drop, are estimates.

| Target                              | Limit                  | Release 1.1 (R11)                  | Release 1.0 (R10) | Check                 |
|-------------------------------------|------------------------|------------------------------------|-------------------|-----------------------|
| Setup, every mode and corner        | 0 ps, 1.1: +13.2 ps    | +13.2 ps (func, SS)                |                   | signoff slack, goals  |
| Hold, every mode and corner         | 0 ps                   | +6.2 ps (FF, both modes)           |                   | signoff slack         |
| Hold at FF, every endpoint          | no fall from 1.0       | none below its 1.0 value (5 fs)    |                   | ECO check             |
| Standard-cell leakage at SS         | at most 60% of 1.0's   | 56.0% of 1.0 (0.811 mW)            | 1.447 mW          | power report          |
| Power at the workload, SS and TT    | below 1.0's            | 21.998 and 25.424 mW             | 23.590 and 26.108 mW | power report       |
| Power at the workload, sign-off     | below 1.0's 53.7 mW    | 53.12 mW                         | 53.72 mW          | signoff power, goals  |
| SLVT share of cells                 | at most 28%, below 1.0 | 11.0%                              | 24.7%             | floorplan check       |
| Sample-to-band latency              | at most 9 cycles       | 7 cycles                           |                   | signoff bench         |
| Throughput                          | 1000 per 1000 cycles   | 1000                               |                   | signoff bench         |
| Die area at 52%                     | at most 23,100 um2     | 23,097.6 um2                       |                   | signoff goals         |
| Utilization, core less keep-out     | 51% to 53% routed      | 52.23%                             |                   | floorplan check       |
| Cells                               | at most 120,000        | 59,446 placed (52,481 logic)       |                   | signoff size          |
| Registers behind a regional gate    | at least 90%           | 94.76% (5,890 of 6,216)            |                   | clock report          |
| core_clk insertion delay, SS and FF | at most 350 ps         | 304.8 ps and 201.3 ps              |                   | clock report          |
| core_clk skew, SS and FF            | at most 80 ps          | 35.4 ps and 26.0 ps                |                   | clock report          |
| Region mean spread, SS and FF       | at most 20 ps          | 17.1 ps and 12.9 ps                |                   | clock report          |
| Clock report against 1.0            | within 1 ps a region   | every region's figures equal       |                   | clock report          |
| Clock pin slew at TT                | at most 60 ps          | 36.4 ps                            |                   | signoff clocks        |
| Port registers from the mean clock  | within 47 ps (5%)      | 14.9 ps                            |                   | signoff clocks        |
| Static IR drop per rail             | at most 3%             | 1.15% (8.0 mV)                     | 1.15% (8.0 mV)    | signoff ir            |
| LEF abstract against 1.0            | equal                  | outline, 288 pins, 33 shapes equal |                   | make views_lp         |
| Bench lines and branches covered    | 90%                    | 97.8% and 97.9%                    |                   | signoff coverage      |
| Mutants caught                      | 26 of 30, 14 of 20     | 30 of 30, 20 of 20                 |                   | signoff mutants       |

The power report (scripts/power_report, zero-delay activity from
simulations of each final netlist, sign-off's parasitics of each database)
gives the block by mode and corner below, in mW. The SRAM part is an
estimate from typical-only views and stands apart from the standard cells.

| Mode     | Corner | 1.0 cells | 1.1 cells | 1.0 cell leakage | 1.1 cell leakage | SRAMs, estimate |
|----------|--------|-----------|-----------|------------------|------------------|-----------------|
| workload | SS     | 20.635    | 19.042    | 1.447            | 0.811            | 2.955           |
| workload | TT     | 23.153    | 22.468    | 0.214            | 0.112            | 2.955           |
| workload | FF     | 30.451    | 29.674    | 0.134            | 0.070            | 2.955           |
| idle     | SS     | 2.836     | 1.920     | 1.903            | 0.988            | 0.902           |
| idle     | TT     | 1.365     | 1.217     | 0.285            | 0.137            | 0.902           |
| idle     | FF     | 1.622     | 1.528     | 0.178            | 0.084            | 0.902           |
| shift    | SS     | 5.007     | 4.290     | 1.188            | 0.641            | 2.792           |
| shift    | TT     | 4.741     | 4.546     | 0.175            | 0.088            | 2.792           |
| shift    | FF     | 6.130     | 5.931     | 0.110            | 0.055            | 2.792           |

"Cells" is all standard-cell power (internal, switching and leakage). The
1.0 figures come from the rebuilt release 1.0 database of run R11, which
equal those of R10 (runs/r11_power_1_0.txt); the 1.1 figures are in
runs/r11_power_1_1.txt. Idle leakage exceeds workload leakage at SS because
OpenSTA weights each cell's state-dependent leakage by the held net values.
Sign-off's own power figure (TT, workload, with 4 mW and 6 mW added per
SRAM) is 53.72 mW for 1.0 and 53.12 mW for 1.1.

## What is closed and what is open

The RTL is frozen at commit b14f49a, the last commit that changed rtl/.
Release 1.1 changes no RTL and no test, so eco/ holds no patch.

Closed at release 1.1:

- The leakage recovery ECO (eco/leakage_recovery.sh, make lp) on the
  frozen flow's final database, named by LP_START: threshold swaps by
  leakage saved per ps of slack used, with the clock network, the port
  cones and the registers kept, setup held at a floor of 18.3 ps (13.2 ps
  plus a 5.1 ps guard band measured endpoint by endpoint against sign-off,
  runs/r11_guard_band.txt) and hold at FF held at each endpoint's release
  1.0 value in both modes.
- signoff/menai_hre_lp.toml with [frozen] from build/flow/6_final.odb
  (logic, placement, pins, pin order, outline, clock tree, M1 to M7): 0
  cells added, removed or moved and 10,906 resized, the count in the ECO's
  log, which also equals the change in the power report's flavour counts.
- The power report by mode (workload, idle, shift) and corner (SS, TT, FF)
  on both databases, and its baseline on release 1.0
  (runs/r11_power_1_0.txt).
- The views of 1.1 (`make views_lp`): every view read back, the Liberty
  models with the block's leakage at their corner, and the LEF abstract
  equal to release 1.0's.
- The project's own checks on the 1.1 database: scan shift, floorplan check
  (SLVT 11.0%), clock report at SS and FF (every region's insertion and skew
  equal to release 1.0's).
- The specification's gate-enable table as built (section 10.2), with
  tests/unit/gate_terms, and the corrections of verification.rst and of the
  clock report's paths.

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

Open at release 1.1:

- The SRAM views are typical only, so the SRAM lines of every power table, and sign-off's power and drop, are estimates.
- The hold check reverts swaps by a fixed search order, and most of its
  reverts are for loads that speed another cell's hold path by a few
  femtoseconds to 2 ps. A finer attribution would keep more of the 17,211
  swaps that setup allows. Falls up to 5 fs count as none.
- The correlator lanes keep every cell (section 14.4), and so do all
  registers, 0.152 mW of the SS leakage at the workload (power report).
- In shift mode sign-off times 12,340 functional endpoints that the flow's
  shift constraints leave untimed, so the ECO's shift checks do not see
  them; their setup slack is over 6 ns and their hold paths are the
  functional ones that the func checks judge.

Open since release 1.0:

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
a clean clone with an empty HOME it passed in 28.7 minutes at four threads
(commit 49c7b58, beside a sign-off run), above the 20-minute aim, mostly in
synthesis and the two global placement passes.

`make` rebuilds every stage from the committed files into build/, through
the ECO stage, GDS and the hand-off views of release 1.0 (build/flow), in
about 80 minutes at four threads (eight for detailed routing and the ECO
stage), and then the leakage recovery ECO, its GDS and the views of release
1.1 (build/lp) in about 35 minutes more; stages rerun when the content of
their inputs changes. `make views` and `make views_lp` write and read back
the hand-off views (doc/integration.rst, section 8). `make signoff` builds
everything, runs the whole sign-off on both configurations
(signoff/menai_hre.toml for release 1.0, signoff/menai_hre_lp.toml for
1.1), the project's own checks on both databases and the power report on
both, and fails if any of them fails.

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
| scripts/     | floorplan check, clock report, clock network, power report, feeds    |
| eco/         | leakage recovery ECO, guard band, LEF comparison, Liberty leakage    |
| signoff/     | sign-off configuration, locked limits and open items                 |
| doc/         | specification, interface, verification, review and integration notes |
| runs/        | run table and records                                                |
