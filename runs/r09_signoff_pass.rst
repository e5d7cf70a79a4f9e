.. ============================================================================
.. r09_signoff_pass.rst   Trunk rule and slew ECO, first SIGNOFF PASS
.. ============================================================================

==============================================
R09 Trunk Rule and Slew ECO
==============================================

1 Run
=====

``make gds`` from commit 25660da on the build of run R08, so that the
stages from the clock tree on were rebuilt, followed by ``signoff run
signoff/menai_hre.toml`` (sign-off 1.6d) with the pending rows cleared
(commit d1f8442), the scan shift simulation, the floorplan check and the
clock report. Four threads, eight for detailed routing and the ECO stage.

The two changes against run R08 answer its two misses.

* The clock trunk's routing rule keeps the minimum width on M4 to M7 with
  double spacing. The double-width rule had put an M5 jog against the
  layer's direction at an even multiple of the minimum width (M5.W.3).
* The ECO stage upsizes the driver of every signal pin above 300 ps on its
  extraction, a margin below the 320 ps of the SS Liberty.

2 Results
=========

Sign-off gave SIGNOFF PASS with 29 checks passed. The figures are listed
below.

==============================================  ==============================
Figure                                          Value
==============================================  ==============================
Setup slack, worst (func, SS)                   +13.2 ps
Hold slack, worst (func and shift, FF)          +6.2 ps
Clock pin slew at TT, worst                     36.4 ps
Port skew                                       14.9 ps
Power at the workload (TT)                      53.7 mW, 33.4 mW of it SRAMs
Static IR drop, VDD and VSS                     1.15% (8.0 mV), 1.13% (7.9 mV)
DRC markers judged                              0
Clock report at SS: insertion, skew, spread     304.8 ps, 35.4 ps, 17.1 ps
Clock report at FF: insertion, skew, spread     201.3 ps, 26.0 ps, 12.9 ps
Utilization, core less keep-out                 52.23%
SLVT share                                      24.7%
==============================================  ==============================

The scan shift simulation flushed all 16 chains, the floorplan check
passed 12 of 12 items and the clock report passed at both corners.

3 ECO
=====

Extraction read -11.8 ps of setup at SS on the dwell control broadcast into
the lanes, as in run R08, and 7 drivers of signal pins above 300 ps. The
stage's log gives the round.

.. code-block:: text

   eco mode func corner ss setup_wns_ps -11.8 hold_wns_ps 18.2 hold_tns_ps 0.0
   eco_setup pass 1 failing_paths 2 edits 16 worst_ps 13.2
   eco_slew pass 1 drivers 7 upsized 7
   eco_slew pass 2 drivers 0 upsized 0
   eco mode func cells_changed 23 nets_rerouted 55

A second extraction found nothing in either mode, and the stage ended with
"both modes clean after cycle 2".

4 Before and after
==================

The change from run R08 is listed below.

=================================  =========  =========
Figure                             R08        R09
=================================  =========  =========
Sign-off checks failed             4          0
Signal pins above 320 ps at SS     21         0
DRC markers judged                 2          0
Setup slack (ps)                   +18.8      +13.2
Hold slack (ps)                    +5.5       +6.2
Insertion at SS (ps)               302.7      304.8
Region mean spread, SS (ps)        16.8       17.1
=================================  =========  =========

The minimum-width trunk added about 2 ps of insertion. Setup lost 5.6 ps
against R08, and the dwell control broadcast into the lanes is still the
path that the ECO repairs. Placing u_dwell_control between the two halves of
the correlator would shorten it; that was not tried.

5 Not checked
=============

Sign-off's DRC ran on a sample of the die's windows, as in every run. The
run was made on the build folder of run R08, not from a clean checkout; the
release run repeats it from one.
