.. ============================================================================
.. r26_release.rst   Release run of all six configurations
.. ============================================================================

Run R26: Release Run of All Six Configurations
==============================================

1 Run
-----

A clean clone of commit 420a49b with an empty build/ and an empty HOME ran
``make -j4 -k signoff`` as one command, at four threads a stage and eight
for detailed routing and the ECO stage, from 00:46 to 04:34 UTC, with exit
status 2. The command built releases 1.0 and 1.1, the speed grade and its
recovery, and the derivative L16 and its recovery, wrote the views of
each, and ran sign-off and the project's own checks on all six
configurations. The later commit cba6bf9 changes only documents.

The exit status comes from one own check, named in section 4. Every other
recipe ended with status 0.

2 Databases
-----------

The md5 sums are listed below against those of the earlier runs.

=========================================  ====================  ==========
Database                                   Earlier runs          R26
=========================================  ====================  ==========
1.0, build/flow/6_final.odb                fd03e347 (R17-R24)    fd03e347
1.0, build/flow/6_final.v                  35d4121b (R17-R24)    35d4121b
1.1, build/lp/6_final.odb                  e781b1c5 (R17-R24)    e781b1c5
1.1, build/lp/6_final.v                    7fb31d8e (R17-R24)    7fb31d8e
grade, build/g1125/flow/6_final.odb        b70dcf46 (R17-R24)    b70dcf46
grade, build/g1125/flow/6_final.v          563f992c (R17-R24)    563f992c
grade recovery, build/g1125/lp/...odb      f1f15eeb (R17-R24)    f1f15eeb
grade recovery, build/g1125/lp/...v        47c59187 (R17-R24)    47c59187
L16 closed, build/l16/flow/6_final.odb     6e6a7fd0 (R23)        a3fbfc0b
L16 closed, build/l16/flow/6_final.v       f837fcd0 (R23)        f837fcd0
L16 recovered, build/l16/lp/6_final.odb    3cc7d5e0 (R25)        93d6e296
L16 recovered, build/l16/lp/6_final.v      69456e8d (R25)        69456e8d
=========================================  ====================  ==========

Releases 1.0 to 1.2 keep their checksums. The derivative's netlists equal
R23's and R25's, and so do sign-off's slack, hold, power, drop and cell
area (section 3) and the own checks' leakage, SLVT share, utilization and
clock figures (section 4), but both databases differ from R23's and R25's
in bytes. R23 was built stage by
stage in one tree, with restarts at the changed stage after each fix
(runs/r23_l16_closure.rst), and R25 started from R23's database. Neither
database is kept, so the bytes that differ were not found. Release 2.0 is
R26's recovered database, which ``make l16_views`` rebuilds from the
committed files. Whether a second run of the same command gives R26's
bytes again was not tried.

The routed layout of the derivative's closed database:

.. image:: r26_final.png
   :width: 600

3 Sign-off
----------

.. code-block:: text

   SIGNOFF PASS menai_hre: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS menai_hre_lp: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS menai_hre_g1125: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS menai_hre_g1125_lp: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS menai_hre_l16: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS menai_hre_l16_lp: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

The lock check is not applicable in a clone outside the project's own
tree. Sign-off's figures of the two derivative configurations
(build/signoff/NAME/report.json):

==========================  ===================  ===================
Figure                      menai_hre_l16        menai_hre_l16_lp
==========================  ===================  ===================
Setup, worst                +16.072 ps           +16.083 ps
Hold, worst                 +5.947 ps            +6.739 ps
Power at the workload       56.82 mW             56.06 mW
Static drop                 1.126%               1.126%
Clock pin slew at TT        32.1 ps              32.1 ps
==========================  ===================  ===================

Releases 1.0 to 1.2 read as before: setup +13.2 ps (1.0, 1.1) and
+4.65 and +4.72 ps (grade and its recovery), hold +6.2 and +7.9 ps.

4 Own checks
------------

Passed on every configuration they apply to: scan shift simulation (16
chains; 894 shifts on the 8-lane databases, 822 on the derivative's),
four-state reset simulation and gate terms (both lane counts), floorplan
check (derivative: 51.50%, SLVT 25.8% closed and 9.8% recovered, 0
failed), clock report at SS and FF (12 reports), power report (6), views
read back (every view, 0 failures), compare_lef (five comparisons:
outline, 288 pins and 33 obstruction shapes identical), the Liberty
leakage read-back (10 views), and compare_clock_arrival of the grade
against 1.1 (every figure within 10 ps).

The derivative's recovery, by the recovery log and
scripts/compare_recovery.py against the closed database of the same build:

.. code-block:: text

   lp floor start_worst_ps 16.072 band_ps 0.000 floor_ps 16.072
   lp standard_cell_leakage_ss_uw 2046.5 -> 911.6 (44.5% of start)
   lp swaps 13853 worst_setup_ps func ss 16.07 -> 16.08
   PASS  cell leakage SS   0.703 of 1.448 mW, 48.5%, at most 60%
   PASS  slvt share        9.8% against 25.8% at the start
   FAIL  clock regions ss  differ: input, array_q, format, weights, corr_a, corr_b, dump, counts_off, ungated
   PASS  clock regions ff  11 regions equal
   compare_recovery: FAIL (clock_ss)
   failed: recovery_targets_l16

This is the miss of run R25 again, with the same rows. Its cause was found
on R26's databases (section 5). It stays in signoff/pending as
recovery_clock_l16.

5 The recovery's clock difference at SS
---------------------------------------

The insertion of every clock sink was written from the clock report's own
computation (scripts/clock_report.tcl with a dump of each sink's insertion
added in a copy outside the project, SS Liberty, sign-off's SS parasitics
of each database). Of 5,781 sinks, the 5,692 on core_clk arrive 0.028 ps
later on the recovered database, and the 89 on reg_clk are equal. A
constant shift of one clock points at its root.

The core_clk root multiplexer u_core_clock_mux/u_mux is an AO22 cell:
core_clk on A1, the select inverter's output on A2, scan_clk on B1 and the
buffered test_mode on B2. The recovery leaves the test_mode cone out of
its kept cells (eco/lp_procs.tcl, kept_cells), and it swapped three cells
there: the test_mode buffer max_length5994 (BUFx4f, LVT to RVT), the
buffer wire5993 (BUFx3, SLVT to RVT) and the select inverter (INVx2, LVT
to RVT). The slew at B2 rose from 33.0 to 39.7 ps. The timer takes the
slew at the AO22 output as the worst over its input arcs, although the
func constraints hold test_mode at 0 by case analysis, so the root slew
rose from 40.36 to 40.57 ps and every core_clk sink arrived 0.028 ps
later. Swapping the cells back in one session on the recovered database
and timing a core_clk sink again gave:

=====================================================  ============  =========
State                                                  Insertion     Root slew
=====================================================  ============  =========
recovered database                                     278.750 ps    40.574 ps
max_length5994 restored alone                          278.721 ps    40.352 ps
select inverter and wire5993 restored                  278.751 ps    40.585 ps
all three restored                                     278.722 ps    40.360 ps
closed database                                        278.722 ps    40.360 ps
=====================================================  ============  =========

(the sink is u_weight_store/shadow_weights[285], and a reg_clk sink read
243.163 ps in every state). The buffer max_length5994 carries the shift;
with all three cells restored the arrival equals the closed database's.
At FF the clock input's own slew at the root is the larger, so the rows are
equal there. The difference is the timer's and does not move the clock in
the circuit, where test_mode is static, but the own check compares the
reports exactly and fails. A recovery that keeps the cells driving the
clock multiplexers' select inputs would remove it; that change was not
made, since it also reaches the recoveries of releases 1.1 and 1.2
unless it is set for the derivative only.

6 Release check
---------------

``signoff run signoff/NAME.toml --release`` in the same clone, on R26's
databases at 420a49b, after the command had ended:

.. code-block:: text

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS menai_hre_l16: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS menai_hre_l16_lp: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

The records written from R23 and R25 hold for R26's databases.

7 Time
------

3 h 48 min for the whole command (file times in the clone's build/). The
derivative's flow ran from 00:47 to 03:01. Its sign-off ended at 03:37 and
its own checks at 03:52. Its recovery ended at 03:48, the recovery's
sign-off at 04:16 and its own checks at 04:34. Releases 1.0 to 1.2 ended
by 03:48, with compare_clock_arrival last.
