Runs R17 and R18: release runs with the grade's new clock balance
=================================================================

Run R17 was the release run: a clean clone of b66401c with an empty build/,
`make -j4 -k signoff G1125_SIGNOFF_FLAGS=--record` as one command, from
01:54 to 04:03 UTC (2 h 9 min, exit 2 for the grade's recovery below). It
built release 1.0, release 1.1 and the grade side by side, each at 4
threads (8 for detailed routing and the ECO stage). Two earlier starts, at
fcad719 and ac990f8, were stopped before the grade's balance stage, once
for EST-0104 in the new balance and once to keep the route stage from
upsizing the balanced tree again, which a development run of the same
stages had shown; neither reached a result.

Releases 1.0 and 1.1 completed and passed with the checksums of runs R12
and R15 (1.0: build/flow/6_final.odb fd03e347..., 6_final.v 35d4121b...;
1.1: build/lp/6_final.odb e781b1c5..., 6_final.v 7fb31d8e...), so the
grade's edits of global_route.tcl, clock_balance.tcl and the Makefile are
inert for them. signoff/menai_hre.toml gave SIGNOFF PASS with 28 checks and
signoff/menai_hre_lp.toml SIGNOFF PASS with 29, and every own check of both
databases passed: scan shift, four-state, gate terms, clock report at SS
and FF (region spread 17.1 and 12.9 ps), floorplan check, power report.

The grade's flow database was built and signed off: menai_hre_g1125 gave
SIGNOFF PASS with 27 checks (record not applicable, since --record wrote
the rows), with setup +4.651 ps (func, SS), hold +7.944 ps (shift, FF),
55.02 mW and a static drop of 1.148%. Its own checks passed: compare_lef
equal to release 1.0's (outline, 288 pins, 33 shapes), scan shift (16
chains, 894 shifts), clock report at SS and FF, floorplan check 12 of 12
(utilization 52.35%, SLVT 24.8%), power report at 888 ps.

The grade's clock tree, with the balance of specification section 15.4,
gave the figures below (scripts/clock_report with sign-off's SS
parasitics), all within their limits.

.. code-block:: text

   region      driver                                  sinks    mean (SS)
   input       u_gate_input/u_cell                       400      287.9
   array_i     u_gate_array_i/u_cell                     772      281.0
   array_q     u_gate_array_q/u_cell                     772      284.6
   format      u_gate_format/u_cell                       64      272.4
   weights     u_gate_weights/u_cell                     368      274.5
   corr_a      u_covariance/u_gate_corr_a/u_cell         376      272.4
   corr_b      u_covariance/u_gate_corr_b/u_cell         376      274.0
   dump        u_covariance/u_gate_dump/u_cell           209      278.8
   counts_off  u_covariance/u_gate_counts_off/u_cell    1280      273.9
   counts_on   u_covariance/u_gate_counts_on/u_cell     1280      275.0
   ungated     u_core_clock_mux/u_mux                    326      273.8
   PASS  block max insertion    295.8 ps, at most 350 ps     (FF 204.0 ps)
   PASS  block skew             32.5 ps, at most 80 ps       (FF 32.8 ps)
   PASS  gated share            94.76%, at least 90%
   PASS  region mean spread     15.6 ps, at most 20 ps       (FF 12.1 ps)

Setup at SS in func mode by stage (scripts/stage_timing.py on
build/g1125/flow/reports, then the ECO stage's log):

.. code-block:: text

   3_2_global_place      -85.9  u_covariance/u_dwell_control/s3_first   g_lane[*].u_lane/accumulator
   3_4_repair              0.5  u_covariance/u_dwell_control/dump_cycle u_covariance/count_read
   3_5_detail_place      -20.0  u_covariance/u_dwell_control/s3_first   g_lane[*].u_lane/accumulator
   4_1_cts               -38.1  u_covariance/u_dwell_control/dump_cycle u_covariance/count_read
   4_2_balance           -57.9  u_covariance/u_dwell_control/s3_first   g_lane[*].u_lane/accumulator
   4_3_cts_repair          9.2  u_covariance/u_dwell_control/dump_cycle u_covariance/count_read
   5_1_global_route       -5.7  u_covariance/u_dwell_control/s3_first   g_lane[*].u_lane/accumulator
   5_2_detail_route      -24.1  g_lane[6] column_sample[0]              g_lane[6] product[15]
   eco_setup pass 1 failing_paths 4 edits 12 worst_ps -2.4
   eco_setup pass 2 failing_paths 1 edits 11 worst_ps 4.5
   eco mode func cells_changed 26 nets_rerouted 59
   eco mode func corner ss setup_wns_ps 4.7 hold_wns_ps 37.0 hold_tns_ps 0.0

The routed classes were read with report_checks on the routed database and
on the final database with the ECO stage's extraction: after the ECO stage
the worst path runs from s3_first into lane 6's accumulator (+4.7 ps).

The grade's recovery stopped in its third round:

.. code-block:: text

   lp floor start_worst_ps 4.651 band_ps 0.000 floor_ps 4.651
   lp round 1 qualified 20213 swapped 5000 undone 413 slew 0 kept 4587 worst_ps 4.65
   lp round 2 qualified 14924 swapped 5000 undone 1139 slew 0 kept 3861 worst_ps 4.66
   Error: lp_recover.tcl, 225 lp: round 3 did not settle

A copy of lp_recover.tcl that printed each undo pass showed the cause:
round 3's first pass reverted 1,332 swaps, and from pass 21 on one endpoint,
count_read[2], lost one swap a pass and still failed at the bound of 50
passes. Commit 6854b93 bounds the passes by the round's swaps plus one,
since each pass reverts at least one swap or stops with an error.

The continuation ran in R17's clone at 6854b93 with
`make -j2 -k signoff_g1125_lp G1125_SIGNOFF_FLAGS=--record`, 04:03 to
04:56 UTC, exit 0. Only the grade's recovery and what follows it reran; the
grade's flow database is R17's. The recovery kept 16,326 swaps in seven
rounds, its checks reverted 4,982, 66 and 26, and 11,252 cells were
swapped. Liberty mean leakage of the standard cells at SS fell from
1,910.2 to 992.5 uW, and worst func setup at SS went from +4.65 to +4.72 ps.

=====================================  ====================  ====================
Figure (sign-off, R17)                 Grade, flow database  Grade, recovered
=====================================  ====================  ====================
Verdict                                PASS, 27 checks       PASS, 28 checks
period_ns (goal at most 0.888)         0.888                 0.888
Setup, worst (func, SS)                +4.651 ps             +4.718 ps
Hold, worst (shift, FF)                +7.944 ps             +7.946 ps
Power, workload, TT, with SRAM adds    55.02 mW              54.40 mW
Static IR drop                         1.148%                1.148%
Clock pin slew at TT                   33.1 ps               33.1 ps
Port registers from the mean           17.4 ps               17.4 ps
[frozen] against the flow database                           0 changes, 13 items
=====================================  ====================  ====================

Own checks on the recovered database: views read back with 0 failures,
Liberty leakage 1.590 mW at SS and 0.960 mW at FF, compare_lef equal to
release 1.0's, scan shift PASS, clock report PASS at SS and FF (the
figures above), floorplan check 12 of 12 (SLVT 10.7%), power report PASS.
scripts/compare_clock_arrival.py on R17's release 1.1 and the grade:
every figure within 8.4 ps (specification section 15.4). The Makefile's
clock_arrival_g1125 target depends on signoff_1_1, whose recipe would have
signed off 1.1 again, so the script was run by hand on the same files.

The grade's final databases have these checksums.

============================  ================================
File                          md5
============================  ================================
build/g1125/flow/6_final.odb  b70dcf467a652bcc5a7f641ffda80447
build/g1125/flow/6_final.v    563f992c1c14ae040578f5843955e1a9
build/g1125/lp/6_final.odb    f1f15eebbec7d9d24f2207b28edce8eb
build/g1125/lp/6_final.v      47c59187c98bc2b930671f0d033e02e6
============================  ================================

The development build of the grade, run stage by stage from the same
balance at b66401c, wrote a flow database with the same checksum as R17's.

The rows that --record wrote for both grade configurations were committed
as 27b928a, together with an empty signoff/pending. `signoff run
signoff/menai_hre_g1125_lp.toml --release` at 27b928a, in R17's clone with
its own output folder, gave SIGNOFF PASS with 29 checks (record 19 of 19
items compared). As at release 1.0, the release bars count the design's own
bench alone for the mutants, and its notes name survivors 1, 14 and 104,
the three clock-gate enables of the Menai-HRE Verification, section 6.

Run R18 was the same command as R17 on a clean clone of 6854b93 with an
empty build/, from 04:02 to 06:30 UTC (2 h 29 min, exit 0). It built release 1.0,
release 1.1, the grade and its recovery side by side and signed off all
four configurations: menai_hre SIGNOFF PASS (28 checks), menai_hre_lp
(29), menai_hre_g1125 (27, record not applicable under --record) and
menai_hre_g1125_lp (28), with every own check of each database passing and
clock_arrival_g1125 within 8.4 ps. Every final database and netlist has the
checksum of R17 (1.0 fd03e347..., 35d4121b...; 1.1 e781b1c5..., 7fb31d8e...;
grade b70dcf46..., 563f992c...; grade recovery f1f15eeb..., 47c59187...),
so the bound of 6854b93 is inert for release 1.1, and its --record rows
equal those of 27b928a.
