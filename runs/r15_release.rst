Run R15 and R16: release run and the grade's continuation
=========================================================

Run R15 was the release run: a clean clone of c91067a with an empty build/,
`make -j4 -k signoff G1125_SIGNOFF_FLAGS=--record` as one command, from
21:30 to 23:54 UTC (2 h 23 min, exit 2 for the grade's failure below). It built release 1.0 and release 1.1 and the grade side by side,
each at 4 threads (8 for detailed routing and the ECO stage).

Releases 1.0 and 1.1 completed and passed. Their final databases have the
checksums of run R12 (1.0: fd03e347..., 35d4121b...; 1.1: e781b1c5...,
7fb31d8e...). signoff/menai_hre.toml gave SIGNOFF PASS with 28 checks and
signoff/menai_hre_lp.toml SIGNOFF PASS with 29, and every own check of
both databases passed (scan shift, four-state, gate terms, clock report at
SS and FF, floorplan check, power report).

The grade stopped in its global route stage. Hold repair asked OpenROAD to
buffer the net of the scan input port scan_in[2], whose only load was its
port buffer, which is dont_touch, and the stage ended:

.. code-block:: text

   [INFO RSZ-0046] Found 217 endpoints with hold violations.
   [WARNING RSZ-3015] insertBufferBeforeLoads: no loads specified
   [ERROR RSZ-3009] insert_buffer failed on drvr_pin 'scan_in[2]'.
   Error: global_route.tcl, 201 RSZ-3009

Run R14 had not met it, because the grade's shift constraints now time the
gated registers (TIME_AS_SIGNOFF): the shift hold stage inserted 84 hold
buffers against R14's 36, and the later func hold repair chose a different
path. With TIME_AS_SIGNOFF set, global_route.tcl and eco.tcl now hold the
input nets dont_touch while they repair hold (commits 0140305 and 0bd2af7),
so the buffers go after the port buffers. Without the variable the code
does not run, so releases 1.0 and 1.1 are unaffected.

Run R16 continued the grade from R15's grade stages through 4_4_shift_hold
(whose keys the fix does not touch), in a clone of 0bd2af7 with those stages
copied, by `make GRADE=g1125 gds views` and `make GRADE=g1125 gds_lp`, and
then the grade's sign-off and own checks as the signoff_g1125 and
signoff_g1125_lp recipes run them, with --record. The grade was therefore
not built and signed off by one command from an empty build/.

The grade's stages from global route on, as R16 ran them, are listed below
(setup at SS in func mode; placement stages from R15, which equal R14's).

.. code-block:: text

   ss setup_wns_ps 0.1 setup_tns_ps 0.0 hold_wns_ps 32.8 hold_tns_ps 0.0    (global route, 0 overflow)
   detail_route_violations 0
   eco mode func corner ss setup_wns_ps -24.1 hold_wns_ps 27.5 hold_tns_ps 0.0
   eco_setup pass 1 failing_paths 4 edits 9 worst_ps 4.3
   eco mode func cells_changed 14 nets_rerouted 36
   eco: nothing to fix in shift mode
   eco mode func corner ss setup_wns_ps 4.3 hold_wns_ps 27.5 hold_tns_ps 0.0
   lp floor start_worst_ps 4.328 band_ps 0.000 floor_ps 4.328
   lp standard_cell_leakage_ss_uw 1907.1 -> 1059.0 (55.5% of start)
   lp swaps 10179 worst_setup_ps func ss 4.33 -> 4.87

The routed worst path was local to lane 6, from reference_sample[1] to
product[15] (-24.1 ps, 4 endpoints), and the broadcast from s3_first read
+10.8 ps (report_checks on the routed database with the ECO's extraction).
The ECO stage's 9 edits cleared it, and the worst path after it, the
register port's read from command_address to high_data, had read +4.3 ps
before the ECO stage as well.

=====================================  ====================  ====================
Figure (sign-off, R16)                 Grade, flow database  Grade, recovered
=====================================  ====================  ====================
Verdict                                PASS, 27 checks       PASS, 28 checks
period_ns (goal at most 0.888)         0.888                 0.888
Setup, worst (func, SS)                +4.328 ps             +4.869 ps
Hold, worst (shift, FF)                +7.172 ps             +7.175 ps
Power, workload, TT, with SRAM adds    54.96 mW              54.34 mW
Static IR drop                         1.148%                1.148%
Clock pin slew at TT                   35.9 ps               35.9 ps
Port registers from the mean           22.6 ps               22.6 ps
[frozen] against the flow database                           0 changes, 13 items
=====================================  ====================  ====================

Record was not applicable in both runs, since --record wrote the grade's
first rows (runs/signoff.csv). `signoff run --release` on the recovered
configuration is reported below. Own checks on both grade databases: scan
shift PASS (16 chains, 894 shifts), floorplan check 12 of 12 (utilization
52.28%, SLVT 24.8% before and 12.2% after the recovery), views read
back with 0 failures, Liberty leakage 1.639 mW at SS and 0.965 mW at FF,
compare_lef equal to release 1.0's (outline, 288 pins, 33 shapes) for both,
clock report FAIL on the region mean spread at SS only (31.9 ps against 20
ps; FF 18.3 ps; insertion 299.4 and 200.9 ps, skew 39.7 and 29.2 ps, gated
share 94.76%), power report PASS on both. Clock arrival against release 1.1
(scripts/compare_clock_arrival.py on R15's 1.1 and R16's grade): every
figure within 8.1 ps.

The grade's final databases have these checksums.

============================  ================================
File                          md5
============================  ================================
build/g1125/flow/6_final.odb  e464e15127073a15e1c452863fffd083
build/g1125/flow/6_final.v    1b9da96fb341d9e79e871b0c52ed2364
build/g1125/lp/6_final.odb    a6a9000c7509f31c4d2b8b493ade2cc1
build/g1125/lp/6_final.v      5b519c204358db8dce16f2b411cf71a3
============================  ================================

`signoff run signoff/menai_hre_g1125_lp.toml --release` at be641b7, in
R16's clone with the recorded rows, gave SIGNOFF PASS with 29 checks (the
record compared). The project's clock report miss on the region spread is
not one of the command's checks and stands in signoff/pending.

Not run in R15 or R16: the Makefile target clock_arrival_g1125 (added after
R15 started; the script was run by hand on the two runs' files), and a
repeat of R15 at the final commit. Release 1.0's and 1.1's stage keys
change with the later edits of global_route.tcl and eco.tcl, whose new code
runs only with TIME_AS_SIGNOFF set, so `make` at the final commit reruns
those stages; their checksums at that commit were not measured.
