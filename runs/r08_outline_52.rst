.. ============================================================================
.. r08_outline_52.rst   Routed design at the 52% outline
.. ============================================================================

==============================================
R08 Routed Design at the 52% Outline
==============================================

1 Run
=====

``make gds`` from commit 11450b4, followed by ``signoff run
signoff/menai_hre.toml --record`` (sign-off 1.6d), the scan shift
simulation, the four-state reset simulation, the floorplan check and the
clock report on the final database. Four threads, eight for detailed routing
and the ECO stage. Synthesis was not rerun, since its inputs were unchanged
since run R07.

The run changed five things against run R07.

* The floorplan's growth factor is 1.0164, the ratio of R07's routed cell
  area (7,856.3 um2, taps included) to its synthesized and scan area
  (7,729.4 um2), in place of the 1.16 estimate. The die became 192.240 x
  120.150 um (23,097.6 um2).
* The lanes of each correlator half are moved into their own side of the
  keep-out between two global placement passes (3_2).
* Leaves are levelled to one depth after the tree builder, and the regional
  balance reads global-route parasitics (4_1, 4_2).
* Hold is repaired in shift mode in a stage of its own (4_4).
* A scripted ECO stage (5_3) repairs the routed database in both modes.

2 Results
=========

Sign-off gave SIGNOFF FAIL with 24 checks passed. The figures are listed
below. Slack and slew are sign-off's, on its own extraction.

==============================================  ==============================
Figure                                          Value
==============================================  ==============================
Die area                                        23,097.6 um2 (goal at most 23,100)
Setup slack, worst (func, SS)                   +18.8 ps
Hold slack, worst (both modes)                  +5.5 ps
Cells, sign-off's size count                    52,481 (ceiling 120,000)
Utilization, core less keep-out                 52.23%
SLVT share (floorplan check)                    24.7%
Power at the workload (TT)                      53.7 mW
Static IR drop, VDD                             1.15% (8.0 mV)
Clock report at SS: insertion, skew, spread     302.7 ps, 35.1 ps, 16.8 ps
Clock report at FF: insertion, skew, spread     200.0 ps, 25.6 ps, 12.5 ps
Gated share                                     94.76% (5,890 of 6,216)
Global route overflow                           0
Detailed route violations                       0
==============================================  ==============================

The scan shift simulation flushed all 16 chains in 894 shifts, the
four-state reset simulation passed and the floorplan check passed 12 of 12
items. The checks slack and clocks failed only on their pending rows, since
nothing failed under them any more.

3 Decisions along the way
=========================

Each line below was met in this run or in a trial on the R07 database, and
changed the flow.

* Placement regions for the correlator halves stopped global placement:

  .. code-block:: text

     [INFO GPL-0015] Region area:                  2065.519 um^2
     [INFO GPL-0017] Fixed instances area:         1812.790 um^2
     [ERROR GPL-0301] Utilization 389.007 % exceeds 100%.

  The placer counts the unplaceable area of the whole die (keep-out,
  channels) against each region, whatever its size. The lanes are instead
  placed once with the rest, moved into their side by rank along each axis,
  fixed, and a second incremental pass makes room around them.
* insert_buffer crashed (signal 8 in dpl::Opendp::pointOffMacro) once a
  global route existed in the balance session. A detailed placement ahead of
  the first pad cured it.
* The shift constraints have no port budgets, so their clocks stayed ideal
  in the flow, which read the handshake's shift hold at +23.7 ps where
  sign-off read -2.4 ps on the R07 database. The shift stages now propagate
  the clocks, and then read -2.4 ps.
* The router broke connectivity (checkConnectivity errors, then a crash) on a
  database that had been extracted in the same session. Extraction now runs
  in a session of its own.
* repair_timing on the routed database stopped with RSZ-0074 (no tree from
  the global routes for a net). Setup is repaired by threshold swaps and
  upsizing on the failing paths instead.
* Fill found three overlaps, upsized cells that had stayed locked. They are
  now freed for legalization, and the ECO checks placement before routing.

4 ECO
=====

Extraction of the routed database gave -19.5 ps at SS, 20 ps below the
global route's +0.1 ps. The path runs from u_dwell_control/s3_first, the
first-sample select, to the accumulator of lane 6, through two BUFx2 fanout
buffers with 93 and 95 ps slew. The lanes now lie in the south corners, so
that broadcast travels further than in run R07. One round swapped and
upsized 17 cells, and extraction then read +18.8 ps. Shift mode needed no
repair (+13.6 ps hold at FF), since the 4_4 stage had already raised the
handshake from -0.4 to +15.0 ps. The same stage on the R07 database added
one buffer and took that database's shift hold from -2.4 to +8.9 ps.

5 Before and after
==================

The change from run R07 is listed below.

=================================  =========  =========
Figure                             R07        R08
=================================  =========  =========
Die area (um2)                     25,410.7   23,097.6
Utilization                        47.13%     52.23%
Setup slack (ps)                   +35.4      +18.8
Hold slack (ps)                    -2.4       +5.5
Clock pins above 60 ps at TT       3          0
Region mean spread, SS (ps)        31.2       16.8
Insertion at SS (ps)               307.7      302.7
Skew at SS (ps)                    64.9       35.1
Power (mW)                         52.7       53.7
IR drop, worse rail                1.19%      1.15%
=================================  =========  =========

6 Misses
========

The misses of this run are listed below with their causes.

=====================  ==========================================  ==========================================
Item                   Miss                                        Cause
=====================  ==========================================  ==========================================
electrical, slew SS    21 pins above 320 ps, worst 365 ps          lane snapshot outputs driven by INVx1
                                                                   across 60 to 70 um to the dump logic
drc, M5.W.3            2 markers at (144.92, 51.78) and            a double-width jog of the clock trunk's
                       (144.92, 52.12)                             rule on M5, against its preferred direction
pending rows           slack and clocks listed as open             both passed, rows removed
=====================  ==========================================  ==========================================

The trunk rule now keeps the minimum width on every layer, with double
spacing, and the ECO stage upsizes the driver of every signal pin above
300 ps. On this database the second change found 11 INVx1 drivers and left
no pin above 300 ps, in a trial session outside the flow.

7 Not checked
=============

The congestion heat map could not be drawn headless (GUI-0066, the heat map
has no data), so the route was read from the layer usage and the routed
picture. The global route used 56.1% of M2, 42.2% of M3 and 34.2% of M4.
The routed picture shows the densest wiring in the south-east band, where
the corr_b lanes and counts_on meet, and not under the weight SRAM row. The
placed picture shows a strip of unused rows above the keep-out, which the
lanes left when they moved into the corners. Sign-off's DRC ran on 52 of
the die's 260 windows.

.. image:: r08_final.png
   :width: 600
