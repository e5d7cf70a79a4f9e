.. ============================================================================
.. r04_place_carry_save.rst   Placement with carry-save products at LANES = 8
.. ============================================================================

==============================================
R04 Placement with Carry-Save Products
==============================================

1 Run
=====

``make place`` on commit 7b8f03f: LANES = 8, recombination products in
carry-save form, the counts region split per bank, and the flow scripts as
committed (global placement without region guides, dead tie cells removed
by the stitch, supplies connected after repair and legalization). Four
threads. A first attempt stopped in detailed placement with DPL-0036 on one
TIELO cell whose net the stitch had left without a load. The stitch now
removes such cells, and the rerun is the one recorded here.

2 Results
=========

The figures at detailed placement are listed below. Slack is at SS in func
mode with 5% OCV, the 28 ps setup uncertainty and ideal clocks.

==============================================  ================================
Figure                                          Value
==============================================  ================================
Die                                             201.528 x 126.090 um
Keep-out                                        x 80.57 to 120.96 um, y 0 to 31.55 um
Cells                                           58,796
Cells without buffers and ties                  54,982
Scan flops                                      6,305
Vt share (LVT, RVT, SLVT)                       24.5%, 50.5%, 25.0%
Utilization, core less keep-out                 45.92%
Setup WNS, global placement                     +65.7 ps
Setup WNS, detailed placement                   -0.4 ps
Setup TNS, detailed placement                   -0.4 ps
Global route estimate, overflow                 0 (M2 44.4%, M3 32.3% used)
==============================================  ================================

The worst path runs from ``u_dwell_control/s3_first`` to the accumulator of
lane 7, the correlator's first-sample select, and the count read register
follows it. The recombination stages, which set the slack of R01 to R03, no
longer appear among the worst paths.

The project's checks on the database all pass: the floorplan check (12 of
12 items, 16 chains of 414 and 415 core registers and 89 reg_clk registers),
the scan shift simulation (16 chains flushed, 894 shifts) and
``signoff run --early`` (lock, placement, sdc, constrained, exceptions).

3 Before and after
==================

The change from run R03 is listed below.

==============================  =========  =========
Figure                          R03        R04
==============================  =========  =========
Cells                           65,695     58,796
Setup WNS (ps)                  -5.0       -0.4
Setup TNS (ps)                  -27.8      -0.4
SLVT share                      17.8%      25.0%
Utilization                     47.19%     45.92%
==============================  =========  =========

R04 has 6,900 fewer cells than R03. The arrays are about 1,700 cells
smaller at synthesis, and repair inserted about 2,200 fewer buffers. The
SLVT share rose from 17.8% to 25.0%, 3 points below the 28% limit before
clock tree synthesis. The cause of that rise was not analysed, and it must
be watched through clock tree synthesis and hold repair.

4 Noticed and not settled
=========================

The mean sink locations of the two correlator gates lie near the keep-out
(corr_a at x 78.6 um, corr_b at x 102.9 um), so the lanes of each half are
spread over the whole south band. Their leaf trees will span both sides of
the keep-out unless the lanes are held to their side before clock tree
synthesis. Hold was not judged, since the clocks are ideal.
