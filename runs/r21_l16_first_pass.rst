.. ============================================================================
.. r21_l16_first_pass.rst   First full pass of the derivative L16
.. ============================================================================

Run R21: First Full Pass of the Derivative L16
==============================================

1 Run
-----

``make GRADE=l16 gds`` continued the placement of run R20 through the clock
tree, balance, tree repair, shift hold repair, global and detailed routing,
the ECO stage, fill and GDS, with the flow of release 1.0 and the
derivative's values (the scripts and settings of commit 175060b, which
cb8ab1a leaves unchanged), four threads and eight for routing and the ECO
stage, 08:50 to 09:51 UTC. The clock balance read only the database that
it balanced; no correction or fine step of the grade was set. The first
pass set ECO_FIRST_PASS (flow/l16.mk), which no release sets.

The final database is build/l16/flow/6_final.odb (md5 cfc2917c...,
netlist 4f452a65..., GDS 55867178...). The picture is runs/r21_final.png.

2 Setup by stage
----------------

The worst setup at SS in func mode after each stage is listed below,
from scripts/stage_timing.py on the stage reports and the ECO log. Placed
figures have ideal clocks and placement parasitics, the clock tree stages
propagated clocks on placement parasitics, global route its own estimate,
and the routed figures the ECO stage's extraction.

================  ========  ==================================================
Stage             WNS, ps   Worst path, start to end
================  ========  ==================================================
global place      -177.8    dwell_control/s3_first to lane accumulator
repair            +0.2      dwell_control/s1_group to lane reference_sample
detail place      -19.7     dwell_control/s3_first to lane accumulator
clock tree        -14.7     dwell_control/dump_cycle to count_read
balance           -54.5     dwell_control/s3_first to lane accumulator
tree repair       +10.5     dwell_control/s3_first to lane accumulator
global route      +0.2      dwell_control/s1_group to lane reference_sample
detail route      +9.2      (ECO stage's first timing)
ECO stage         +10.5     (ECO stage's last timing, before its third round)
sign-off          +10.5     dwell_control/s3_first to g_lane[1] accumulator
================  ========  ==================================================

The dwell control's broadcast into the lanes limits every stage but the
clock tree, as at the grade (specification section 15.3). Routing left no
violation and no setup or hold miss in either mode.

3 ECO stage
-----------

The routed database had 8 drivers whose loads saw more than the stage's
300 ps slew margin at SS. Round 1 upsized them, and one remained:
place3139, a BUFx6f driving a copy of s1_y[84] from the input stage's
corner of the middle band to lanes 2, 4, 5 and 7 of corr_a and, over about
100 um, to lane 10 of corr_b (334 ps at u_covariance/g_lane[10].u_lane/_2145_/B).
Rounds 2 and 3 upsized it again without bringing the far load below 300 ps,
because the slew comes from the wire and not the drive, and the stage
reported that func mode still failed after three rounds. With
ECO_FIRST_PASS set it kept the third round's database and logged the
misses of both modes by class, of which there were none:

.. code-block:: text

   eco: func mode still fails after three rounds
   eco_miss mode func check setup corner ss none
   eco_miss mode func check hold corner ff none
   eco_miss mode shift check setup corner ss none
   eco_miss mode shift check hold corner ff none
   eco: first pass, kept 5_3_eco_1_func_3.odb with the misses above

Shift mode had no ECO round of its own, because the stage ended in func
mode. Sign-off reads 309.3 ps on the same pin, against the Liberty limit of
320 ps.

4 Sign-off
----------

``signoff run signoff/menai_hre_l16.toml`` on the final database, every
mode (func, shift) and corner (SS, TT, FF), gave SIGNOFF FAIL with 28
checks passed and one failed. The failures by class are listed below, with
those of the project's own checks on the same database.

==========================  ============================================================  ==========
Class                       Failure                                                       Run
==========================  ============================================================  ==========
sign-off record             runs/signoff.csv had no row for menai_hre_l16                 signoff
clock region balance        region mean spread 25.9 ps at SS, at most 20 ps (format       clock report
                            265.4 ps to counts_off 291.3 ps); 14.4 ps at FF
power report workload       the recording bench was built from the 8-lane RTL, so the     power report
                            16-lane netlist's CONFIG read (0x0710) differed from it
                            (0x0708); fixed by --design (commit b95f089) and rerun
==========================  ============================================================  ==========

No timing, electrical, DRC, LVS, routing, power or IR check failed. The
record was written by a second run with --record (build/signoff/
menai_hre_l16_record), which gave SIGNOFF PASS with 28 checks, and is
committed in runs/signoff.csv (commit 26ae1e3). The first pass is therefore
signed off by sign-off, and the clock report's region spread at SS is the
one target that it misses.

The figures are listed below (report.json of the first run).

======================================  ==============================
Figure                                  Value
======================================  ==============================
setup, func SS / TT / FF                +10.5 / +229.8 / +338.9 ps
hold, func SS / TT / FF                 +19.8 / +12.8 / +8.0 ps
hold, shift SS / TT / FF                +37.6 / +20.1 / +7.3 ps
port registers from the mean, SS        16.6 ps (limit 47.05 ps)
clock pin slew at TT                    34.7 ps
worst signal slew, SS                   309.3 ps (limit 320 ps)
power at the workload, TT               58.43 mW
static IR drop, VDD / VSS               1.13% / 1.10%
synthesized cells, logic cells          63,897, 57,038
die, core                               23,830.0 um2, 23,149.3 um2
cell area, macro area                   8,252.7 um2, 3,210.2 um2
DRC, router violations                  0, 0
======================================  ==============================

The project's own checks on the final database passed but for the clock
report's spread at SS: the scan shift simulation with --design
design_l16.json (16 lanes seen in the netlist, 16 chains flushed, 822
shifts of scan_clk), the floorplan check (12 of 12, 52.42% of the core less
the keep-out, SLVT 24.7%), and the power report once rerun with
--design design_l16.json (POWER REPORT PASS).

5 Clock tree
------------

scripts/clock_report gives the figures below, with sign-off's SS
parasitics at both corners.

==================================  ========  ========  ========
Figure                              SS        FF        Limit
==================================  ========  ========  ========
largest insertion                   297.9 ps  204.8 ps  350 ps
skew over every flop and SRAM pin   35.1 ps   30.3 ps   80 ps
spread of the region means          25.9 ps   14.4 ps   20 ps
registers behind a regional gate    94.32%    94.32%    90%
==================================  ========  ========  ========

The balance stage left the means within 20.1 ps on its own estimate,
input earliest (305.1 ps) and the ungated north-west root latest
(325.3 ps), with a pad step of about 21 ps. The route stage then upsized 14
clock buffers for the slew limit. On extraction format is earliest and
counts_off latest, and the spread at SS is 25.9 ps. These are the two
causes that specification section 15.4 found at the grade.

6 Power
-------

scripts/power_report --design design_l16.json gives the block's power at
941 ps on the final database with sign-off's parasitics (excerpt in
runs/r21_power_l16.txt), listed below in mW beside releases 1.0 and 1.1
(runs/r11_power_1_0.txt and r11_power_1_1.txt). Each configuration runs its
own workload case (test=l16_workload at 16 lanes), and the SRAM lines are
estimates from typical-only views.

======================  ==========  ==========  ==========
Mode, corner            L16, R21    1.0         1.1
======================  ==========  ==========  ==========
workload, SS            30.145      23.590      21.998
workload, TT            33.638      26.108      25.424
workload, FF            42.942      33.406      32.630
idle, TT                2.269       2.267       2.119
shift, TT               7.763       7.533       7.338
cell leakage, SS        1.427       1.447       0.811
SRAMs at the workload   4.352       2.955       2.955
======================  ==========  ==========  ==========

The sixteen lanes take 10.4 mW of the standard cells' 25.8 mW at SS (corr_a
4.96, corr_b 5.48 mW). SLVT cells hold 1.172 mW of the 1.427 mW of cell
leakage at SS, which the leakage recovery of release 1.1 would reduce.
Sign-off's own figure, with its SRAM additions, is 58.43 mW at TT.

7 Development run on the clock balance
--------------------------------------

To judge the two causes of section 5, the stages from the balance to
detailed routing were run again by hand from R21's clock tree database
(outside the build, at the scripts of 5c4e947) with the grade's two
settings that measure nothing on another placement: CLOCK_UPSIZE_AT_BALANCE
(the route stage's upsizing moved ahead of the balance, 14 buffers) and
BALANCE_FINE_PS = 10. The balance left the means within 19.9 ps on its
estimate, and no buffer was upsized after it. The routed database, extracted
by flow/scripts/eco_extract.tcl and read by scripts/clock_report, gave the
figures below.

==================================  ============  ============
Figure at SS                        R21           development
==================================  ============  ============
spread of the region means          25.9 ps       21.6 ps
earliest, latest region             format,       array_q,
                                    counts_off    counts_off
largest insertion, skew             297.9, 35.1   300.2, 34.1
spread at FF                        14.4 ps       12.0 ps
setup at global route               +0.2 ps       -25.2 ps
==================================  ============  ============

The two settings take 4.3 ps of the spread, and 1.6 ps remain over the
limit, which is the global-route estimate's difference from extraction by
region that section 15.4 corrects at the grade. For the derivative that
difference must be measured on its own database, not carried over. The
balanced tree also moved the broadcast's launch, and global route read
-25.2 ps on s3_first into the lanes. The run was not taken further, and its
databases are not kept.

8 Repeat with the outline fixed
-------------------------------

The first pass was repeated from a clean clone of commit 5c4e947, with an
empty build/ and HOME, by ``make GRADE=l16 gds`` (10:40 to 12:14 UTC). That
commit takes the die by FLOORPLAN_DIE and compares the grid with
flow/l16_floorplan.txt, which passed. Every stage's database from synthesis
to the final one has R21's md5 (final database cfc2917c, netlist 4f452a65),
and the ECO stage kept its third round with the same log lines. The GDS is
equal to R21's in KLayout's layout comparison and differs only in its time
stamps.
