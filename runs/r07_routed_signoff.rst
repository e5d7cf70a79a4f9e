.. ============================================================================
.. r07_routed_signoff.rst   Routed database with 26 sign-off checks passed
.. ============================================================================

==============================================
R07 Routed Database and Sign-off
==============================================

1 Run
=====

``make gds views`` from commit c1cce0c, the fixes of run R06 included,
followed by ``signoff run signoff/menai_hre.toml --record`` (sign-off 1.6d),
the scan shift simulation, the floorplan check and the clock report on the
final database. Four threads, eight for detailed routing. The stages before
the clock tree were not rerun, since their inputs were unchanged since run
R04.

2 Results
=========

Sign-off gave SIGNOFF FAIL with 26 checks passed, slack failed and clocks
open. The figures are listed below. Slack and slew are sign-off's, on its
own extraction, at SS, TT and FF in both modes.

==============================================  ==============================
Figure                                          Value
==============================================  ==============================
Setup slack, worst (func, SS)                   +35.4 ps
Hold slack, func, SS and FF                     +21.3 ps, +8.8 ps
Hold slack, shift, SS and FF                    +24.0 ps, -2.4 ps (1 endpoint)
Clock slew at TT, worst pin                     82.2 ps (3 of 6,305 pins over 60)
Port skew                                       19.9 ps
Mean core_clk arrival, SS and FF                262.7 ps, 175.6 ps
Power at the workload (TT)                      52.7 mW (SRAMs 33.4 mW)
Static IR drop, worse rail                      1.19% (8.3 mV)
Router violations, DRC markers judged           0, 0
Cells placed                                    59,314
SLVT share (floorplan check)                    24.6%
Utilization, core less keep-out                 47.13%
==============================================  ==============================

The clock report, on the SPEF that ``make views`` extracts, is committed as
r07_clock_report.txt. At SS the whole block's insertion runs from 242.7 to
307.7 ps (skew 64.9 ps), and at FF from 167.1 to 209.2 ps (42.1 ps). The
gated share is 94.76%. The region means spread by 31.2 ps at SS, from
array_q (265.2 ps) to input (296.5 ps), against the plan's 20 ps. At FF they
spread by 19.6 ps. array_i has leaves at two and three levels, so its own
skew is 50.3 ps.

The scan shift simulation flushed all 16 chains in 894 shifts, and the
floorplan check passed 12 of 12 items.

3 Misses
========

The remaining misses are listed below with their causes.

=====================  ==========================================  ==========================================
Item                   Miss                                        Cause
=====================  ==========================================  ==========================================
slack, hold shift FF   -2.4 ps, request_level to u_request_sync    reg_clk offset of 65 ps is 2.4 ps too much
                       stage1 D                                    at FF
clocks, slew at TT     82.2 ps at 3 pins of one corr_a leaf        long leaf net, not cured by one upsize
clock report           region mean spread 31.2 ps at SS            balance on M5 estimates, not extraction
utilization            47.13% against 52%                          outline not yet reduced
=====================  ==========================================  ==========================================

The hold miss is a case for an ECO on the routed database, one hold buffer
on the D pin of u_request_sync/stage1. That stage has not been written.

.. image:: r07_final.png
   :width: 600
