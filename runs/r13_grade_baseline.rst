Run R13: speed grade at 888 ps, release placement
=================================================

The first attempt of the 1125 MHz grade ran the release 1.0 flow unchanged
at core_clk 888 ps, from a clone of 6d1a509 with `make GRADE=g1125`
(build/g1125, die 192.240 x 120.150 um by FLOORPLAN_DIE). Synthesis with
ABC_CLOCK_PERIOD_IN_PS=888 wrote a netlist with the same checksum as
release 1.0's at 941 ps (md5 208ba6e2...), so the ABC script gives this
design nothing for a shorter period and the whole 2% area budget is left
for repair. The floorplan comparison with release 1.0's grid database
passed (outline, 288 pins, pin order, 25 blockages and obstructions, 36 M7
straps).

Setup at SS in func mode after each stage (scripts/stage_timing.py on
build/g1125/flow/reports, then the ECO stage's log) is listed below with
release 1.0's figures of run R11 at 941 ps.

================  ==========  ==========  ==================================================
Stage             R13, 888    R11, 941    Worst path of R13, start to end
================  ==========  ==========  ==================================================
global place      -31.1       +31.9       dwell_control/s3_first to g_lane accumulator
repair            +0.5        +0.1        dwell_control/dump_cycle to count_read
detail place      -84.5       -32.9       dwell_control/dump_cycle to count_read
clock tree        -108.4      -51.8       dwell_control/dump_cycle to count_read
balance           -111.1      -60.9       dwell_control/dump_cycle to count_read
tree repair       +9.7        +12.5       dwell_control/s3_first to g_lane accumulator
global route      -11.4       +0.4        dwell_control/s3_first to g_lane[6] accumulator
detail route      -16.1       -11.8       (ECO stage extraction)
ECO stage         +4.0        +13.2       (ECO stage extraction)
================  ==========  ==========  ==================================================

Global route had no overflow, at 52.34% utilization and 25.6% SLVT. The ECO
stage changed 48 cells and rerouted 119 nets in its first func round and 8
cells in the second, and found nothing to fix in shift mode. The database
was not signed off, since run R14 placed better.

The limiting class is the dwell control's broadcast to the lanes and to the
count read. The first-sample register u_covariance/u_dwell_control/s3_first
has 233 endpoints in the eight lanes and was placed at (116.9, 43.5) um,
beside the keep-out's north-east corner, so its buffer tree took about
300 ps to reach lane 6 before 537 ps of lane logic (3_5_detail_place
timing report). Legalization lost 85 ps on the dwell control's paths into
counts_on, against 33 ps at 941 ps.

Detailed placement (runs/r13_detail_place.png) leaves the rows above the
keep-out nearly empty between the two correlator halves, while the east
half's lanes and counts_on fill the south-east band.

To see how sign-off judges the grade at 888 ps before the release run,
`signoff run signoff/menai_hre_g1125.toml` (as of e83756a, with the record
folder empty of grade rows) was run on R13's final database. Every check
passed except record, which had no row to compare: setup +3.989 ps (func,
SS), hold +3.867 ps (shift, FF), power 55.13 mW, IR drop 1.148%, clock pin
slew 31.1 ps, port skew 19.2 ps, period_ns 0.888. The flow's ECO stage had
read +4.0 ps. Sign-off's mean core_clk arrival was 257.4 ps at SS and
170.8 ps at FF, 6.0 and 3.8 ps earlier than release 1.1's.
