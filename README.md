<!-- ========================================================================
     README.md   Menai-HRE implementation repository
     ======================================================================== -->

# Menai-HRE

Menai-HRE is a harmonic-recombination matrix engine for the digitizer chip of
a radio-astronomy receiver. Each cycle of core_clk it takes sixteen 8-bit
phase samples, removes a per-phase offset, multiplies by 32 programmable
10-bit weights and delivers I and Q of one harmonic band, rounded and
saturated to 16 bits, seven cycles later. Beside it, a covariance
correlator with LANES = 8 lanes accumulates the 16 x 16 phase covariance
over dwells into a diode-on or diode-off bank in SRAM for the host's weight
solver. The block is one flat sign-off level, `menai_hre`, in ASAP7, with
five fakeram7_128x64 weight memories and two fakeram_256x64 banks, on a die
of 192.240 x 120.150 um.

Three releases share that footprint, its pins, its M7 straps and its LEF
abstract, so each is a drop-in for the others. Release 1.2 is the 1125 MHz
speed grade, signed off (SIGNOFF PASS on both grade configurations) in the
release run R17 at commit b66401c, whose grade recovery was finished at
6854b93 (run R17 continued, runs/r17_release.rst); 27b928a adds its records,
and `signoff run --release` there passed. Run R18, the same command on a
clean clone of 6854b93 with an empty build/, then built 1.0, 1.1, the grade
and its recovery and signed off all four configurations (SIGNOFF PASS),
with every database byte-identical to R17's.

The derivative L16 is the same RTL with LANES = 16 (design_l16.json,
flow/l16.mk, `make l16`, build/l16) on an outline of its own, 195.264 x
122.040 um. Its first full pass (run R21, commit 175060b's flow) is routed,
signed off (SIGNOFF PASS once its record was written, commit 26ae1e3) and
misses one own target, the clock region spread at SS. It is not a release
and not a drop-in for 1.0 to 1.2 (doc/menai_hre.rst, section 16).

| Release | Commit  | core_clk                | What it is                                                        |
|---------|---------|-------------------------|-------------------------------------------------------------------|
| 1.0     | e230f12 | 1062.5 MHz (941 ps)     | the frozen flow (`make gds views`, build/flow)                    |
| 1.1     | 49c7b58 | 1062.5 MHz (941 ps)     | 1.0 with the leakage recovery ECO (`make lp`, build/lp)           |
| 1.2     | 27b928a | 1125 MHz (888 ps)       | speed grade g1125 with its recovery (`make g1125_views`, build/g1125/lp) |

![Routed layout of release 1.2](runs/r17_final.png)

The picture is the routed layout of the grade (run R17): weight SRAMs along the
north edge, the two banks in the north-east corner, the loop-filter
keep-out on the south edge and the two correlator halves beside it, with
the dwell control's lane broadcast registers held above the keep-out's
centre (doc/menai_hre.rst, section 15).

## Targets and results

The table gives each target against each release's measured result. The
figures of 1.0 and 1.1 are those of run R12 (`make signoff` as one command
from a clean checkout), whose databases R15 and R17 rebuilt byte-identical.
Those of 1.2 are sign-off's and the project's checks on the grade's
databases in run R17, which R18 rebuilt byte-identical from one command
(runs/r17_release.rst). Figures through the SRAMs rest
on typical-only views and are estimates.

| Target                              | Limit                    | 1.0 (R12)         | 1.1 (R12)         | 1.2 (R17)                | Check                |
|-------------------------------------|--------------------------|-------------------|-------------------|--------------------------|----------------------|
| core_clk period                     | 941 ps; 1.2: 888 ps      | 941 ps            | 941 ps            | 888 ps                   | signoff goals        |
| Setup, every mode and corner        | 0 ps                     | +13.2 ps          | +13.2 ps          | +4.7 ps (func, SS)       | signoff slack        |
| Hold, every mode and corner         | 0 ps                     | +6.2 ps           | +6.2 ps           | +7.9 ps (shift, FF)      | signoff slack        |
| Standard-cell leakage, SS, workload | 1.1: at most 60% of 1.0  | 1.447 mW          | 0.811 mW (56.0%)  | 0.813 mW (start 1.461 mW) | power report        |
| Power at the workload, sign-off     | recovery below its start | 53.72 mW          | 53.12 mW          | 54.40 mW (start 55.02)   | signoff power        |
| SLVT share of cells                 | at most 28%              | 24.7%             | 11.0%             | 10.7% (start 24.8%)      | floorplan check      |
| Latency, throughput                 | 9 cycles, 1000 per 1000  | 7, 1000           | 7, 1000           | 7, 1000                  | signoff bench        |
| Die area                            | at most 23,100 um2       | 23,097.6 um2      | 23,097.6 um2      | 23,097.6 um2             | signoff goals        |
| Utilization, core less keep-out     | 51% to 53%               | 52.23%            | 52.23%            | 52.35%                   | floorplan check      |
| Logic cells                         | at most 120,000          | 52,481            | 52,481            | 52,481                   | signoff size         |
| Registers behind a regional gate    | at least 90%             | 94.76%            | 94.76%            | 94.76%                   | clock report         |
| core_clk insertion, SS and FF       | at most 350 ps           | 304.8, 201.3 ps   | 304.8, 201.3 ps   | 295.8, 204.0 ps          | clock report         |
| core_clk skew, SS and FF            | at most 80 ps            | 35.4, 26.0 ps     | 35.4, 26.0 ps     | 32.5, 32.8 ps            | clock report         |
| Region mean spread, SS and FF       | at most 20 ps            | 17.1, 12.9 ps     | 17.1, 12.9 ps     | 15.6, 12.1 ps            | clock report         |
| Clock arrival against 1.1           | within 10 ps             |                   |                   | at most 8.4 ps           | compare_clock_arrival |
| Clock pin slew at TT                | at most 60 ps            | 36.4 ps           | 36.4 ps           | 33.1 ps                  | signoff clocks       |
| Port registers from the mean clock  | within 5% of the period  | 14.9 ps           | 14.9 ps           | 17.4 ps                  | signoff clocks       |
| Static IR drop per rail             | at most 3%               | 1.15%             | 1.15%             | 1.15%                    | signoff ir           |
| LEF abstract against 1.0            | equal                    |                   | equal             | equal                    | compare_lef          |
| Lines and branches covered          | 90%                      | 97.8%, 97.9%      | 97.8%, 97.9%      | 97.8%, 97.9%             | signoff coverage     |
| Mutants caught                      | 85%, 70%                 | 30 of 30, 20 of 20 | 30 of 30, 20 of 20 | 30 of 30, 20 of 20     | signoff mutants      |

Power of one instance in mW from scripts/power_report (zero-delay activity
of each final netlist, sign-off's parasitics), standard cells and their
leakage, with the SRAMs apart as an estimate:

| Mode, corner       | 1.0 at 941 ps | 1.1 at 941 ps | 1.2 at 888 ps | 1.2, four instances |
|--------------------|---------------|---------------|---------------|---------------------|
| workload, SS       | 23.590        | 21.998        | 23.326        | 93.3                |
| workload, TT       | 26.108        | 25.424        | 26.998        | 108.0               |
| workload, FF       | 33.406        | 32.630        | 34.674        | 138.7               |
| idle, TT           | 2.267         | 2.119         | 2.181         | 8.7                 |
| shift, TT          | 7.533         | 7.338         | 7.320         | 29.3                |
| cell leakage, SS   | 1.447         | 0.811         | 0.813         | 3.3                 |

Block figures include the SRAM estimate (2.955 mW at the workload at 941 ps,
3.078 mW at 888 ps). Sign-off's own figure at TT with its SRAM additions is
53.72, 53.12 and 54.40 mW. Per-corner tables are in doc/integration.rst,
sections 2.3 and 9, and in specification sections 14.5 and 15.6.

## What is closed and what is open

Closed at release 1.2 (runs R13 to R18):

- The grade g1125 at 888 ps on release 1.0's outline, pins and straps
  (flow/g1125.mk, `make GRADE=g1125`, build/g1125): the core_clk period by
  CORE_CLK_PERIOD_PS in the constraints, the design file
  design_g1125.json, the die by FLOORPLAN_DIE with a floorplan comparison
  before placement, the dwell control's lane broadcast held above the
  keep-out's centre and the lane bands raised into the rows above it.
- The flow's sessions time the ports and the gated registers in shift mode
  as sign-off does (TIME_AS_SIGNOFF), which removes the 5.1 ps guard band
  of section 14.3 for the grade (specification section 15.2).
- The grade's clock tree meets every clock report target at SS and FF: the
  balance stage upsizes the tree for slew before it balances, levels means
  corrected by their measured difference from extraction, and pads in fine
  rounds (specification section 15.4). R16's region spread of 31.9 ps at SS
  came from the route stage's upsizing after the balance.
- The grade's leakage recovery with the floor at its own worst slack, its
  views with the leakage in the Liberty models and the LEF equal to
  release 1.0's.
- Setup by stage with its limiting path class (specification section 15.3,
  scripts/stage_timing.py): the ECO stage repaired a 24.1 ps residue local
  to one lane's multiplier, not the broadcast.
- The power report and its bench at any period (--period-ps), the clock
  arrival against 1.1 (scripts/compare_clock_arrival.py), and the grade's
  constraints and configurations in CI (make check-grade).
- Releases 1.0 and 1.1 rebuilt with unchanged checksums in R12, R15, R17
  and R18, at the commits whose shared scripts changed for the grade.
- The release run R18: `make -j4 -k signoff` on a clean clone of 6854b93
  with an empty build/ built 1.0, 1.1, the grade and its recovery and gave
  SIGNOFF PASS on all four configurations with every own check, in
  2 h 29 min (runs/r17_release.rst).

Closed for the derivative L16 (runs R19 to R22):

- LANES from one setting, MENAI_HRE_LANES, defined by design_l16.json for
  sign-off and passed to synthesis; the block's RTL default stays 8.
- The derivative's bench cases (tests/cases/l16_*), the bench's drain
  window by +lanes (40 cycles at 8 lanes, 56 at 16), and bench, coverage
  (97.8%, 97.9%) and mutants (30 of 30, 20 of 20) passing in CI.
- The own checks and the power report take the design file (--design) and
  fail on a lane count that differs from it.
- Synthesis at 63,904 cells (estimate 63,000), placement at -19.7 ps with
  the lane bands raised 10 um, the first full pass at +10.5 ps setup and
  +7.3 ps hold, 52.42% utilization, 24.7% SLVT, 58.43 mW, 1.13% drop.
- The outline fixed by FLOORPLAN_DIE with a floorplan comparison against
  the text reference flow/l16_floorplan.txt.
- Releases 1.0 to 1.2 rebuilt with their checksums at 5e9dd86, the last
  commit that changes a shared script (run R22).

Open for the derivative L16:

- The clock region spread at SS is 25.9 ps against 20 ps (balance pad step
  and the route stage's clock upsizing, as at the grade).
- One copy of the phase broadcast reaches corr_b's lane 10 over about
  100 um through one buffer (309.3 ps slew, limit 320 ps), which the ECO
  stage cannot repair by resizing. ECO_FIRST_PASS is still set.
- No leakage recovery, views or release; the locked limits have no outline
  goal yet.

Open at release 1.2:


- The flow's ECO stage times SS and FF in one session, so its core_clk port
  reference sits 1.682 ps from sign-off's at SS (ports with about 290 ps of
  slack).
- The recovery's check names no path at port endpoints (scan_out) and
  reverts by fan-in there.
- The balance corrections of flow/g1125.mk were measured on R16's routed
  tree and hold for this placement only; a new placement of the grade
  needs them measured again.
- Synthesis at 888 ps gives the netlist of 941 ps (ABC's script), so all of
  the grade's speed comes from placement, repair and the ECO stage; its
  setup margin after the ECO stage is +4.7 ps, on the dwell control's
  broadcast into lane 6.

Open since release 1.1:

- The SRAM views are typical only, so the SRAM lines of every power table,
  and sign-off's power and drop, are estimates.
- The recovery's hold check reverts swaps in a fixed search order, most for
  loads that speed another cell's hold path by a few fs to 2 ps; falls up
  to 5 fs count as none. Registers keep their cells.

Open since release 1.0:

- Sign-off's DRC judges a sample of the die's windows, not the whole die.
- Three strap edges lie further from a strap of the feeding layer than the
  specification's half-pitch rule (section 13.4); sign-off's drop there
  stays below the worst.

## Running

`make ci` is the test command, and `.ci/run` installs what it needs and
calls it. It runs `signoff run --only lock,design,bench,coverage,mutants`,
the four-state reset, count-hold and gate-term checks, the flow of release
1.0 through detailed placement with the floorplan check, the scan shift
simulation and `signoff run --early` on it, and the grade's constraints and
configurations on that placement (scripts/check_grade_constraints.sh), and
the derivative's bench, coverage, mutants and own checks. On a clean clone
with an empty HOME it passed in 19.8 minutes at commit ea4e52d, and in
21.1 minutes at cb8ab1a beside the release rebuild R22; most of the time
goes to synthesis and the two global placement passes.

`make` rebuilds every result from the committed files into build/: release
1.0 (build/flow), its recovery 1.1 (build/lp) and the grade with its
recovery (build/g1125/flow, build/g1125/lp), with the hand-off views of
each, and the derivative's first pass (build/l16/flow). Stages rerun when the content of their inputs changes. `make -j4 -k
signoff` builds everything and signs off all four configurations
(signoff/menai_hre.toml, menai_hre_lp.toml, menai_hre_g1125.toml,
menai_hre_g1125_lp.toml) with the project's own checks and the power report
on each database. The grade's settings are in flow/g1125.mk, and `make
GRADE=g1125 TARGET` runs any flow target for it. The derivative's are in
flow/l16.mk (`make GRADE=l16 TARGET`); `make signoff_l16` signs off its
final database with the project's own checks and is not yet part of
`make signoff`.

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
| constraints/ | SDC by mode (func, shift), core_clk period by CORE_CLK_PERIOD_PS     |
| flow/        | synthesis settings, the OpenROAD stages, grade and derivative settings |
| scripts/     | floorplan, clock, power and grade checks, stage timing, feeds        |
| eco/         | leakage recovery ECO, guard band, LEF comparison, Liberty leakage    |
| signoff/     | sign-off configurations, locked limits and open items                |
| doc/         | specification, interface, verification, review and integration notes |
| runs/        | run table and records                                                |
