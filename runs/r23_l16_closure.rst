.. ============================================================================
.. r23_l16_closure.rst   Closure of the derivative L16
.. ============================================================================

Run R23: Closure of the Derivative L16
======================================

1 Run
-----

``make GRADE=l16 gds`` in build/l16 from synthesis, with the closure
settings of flow/l16.mk (specification section 16.7), four threads and
eight for routing, the post-route clock step and the ECO stage, 14:25 to
17:57 UTC. Two faults stopped the new post-route clock step (section 5),
and after each fix the flow went on from the stage that changed: detailed
routing ran three times (the last with the released script, section 4),
and the clock step three times.
The final scripts are those of commit fa41ce7.

A first try (13:43 to 14:24) built the same flow with a 9-bit reference
register per half (commit be907eb) and was stopped after global routing
(section 2).

2 Reference select
------------------

The first try held each half's reference register at the centre of its
half. Global routing read -46.8 ps at SS, every miss on the register's
broadcast into the multipliers of its half:

.. code-block:: text

   Startpoint: u_covariance/g_half[1].reference_sample[1]$_DFF_P_
   Endpoint: u_covariance/g_lane[8].u_lane/product[16]$_DFF_P_
     69.6  401.9 ^ u_covariance/g_half[1].reference_sample[1]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
     23.5  425.3 ^ rebuffer6519/Y (BUFx6f_ASAP7_75t_SL)
     30.2  455.5 ^ u_covariance/wire5868/Y (BUFx4f_ASAP7_75t_SL)
     46.9  502.4 v u_covariance/_1683_/Y (INVx8_ASAP7_75t_SL)
     73.1  575.5 v u_covariance/max_length5536/Y (BUFx12f_ASAP7_75t_R)
     29.6  605.1 v u_covariance/wire8591/Y (BUFx12f_ASAP7_75t_R)
    124.3  729.4 v u_covariance/g_lane[8].u_lane/_1344_/Y (AO21x1_ASAP7_75t_R)
   ...
          -46.8   slack (VIOLATED)

The multiply takes most of the cycle, and the lane's own register had
given it the whole. The select was kept per half and the register moved
back into each lane (commit 8148323), so the S2-to-S3 path is local again.
The 8-lane synthesis netlist stayed byte-identical at both commits (md5
208ba6e2, the releases' own), and the derivative's benches, coverage and
mutants passed at both (``signoff run signoff/menai_hre_l16.toml --only
lock,design,bench,coverage,mutants``, and the same on
signoff/menai_hre.toml).

==========================  ==========  =================  ==============
Figure                      R21         R23 first try      R23
==========================  ==========  =================  ==============
Cells after synthesis       63,904      60,232             59,867
Detail place, SS            -19.7 ps    -63.5 ps           +0.9 ps
Global route, SS            +0.2 ps     -46.8 ps           +0.8 ps
==========================  ==========  =================  ==============

3 Phase broadcast slew
----------------------

runs/broadcast_slew.tcl times, at SS with sign-off's SS parasitics of each
database, every pin of the 144 phase broadcast trees: each s1_y register's
output, every load, and through every buffer and inverter on the way, the
repeaters' inputs and outputs and their loads. Run on R21's final database
it reproduces sign-off's worst slew at the same pin; on R23's the worst
tree reaches the recombination array, and no lane pin comes near it.

=============================  =====================================  =====================================
Figure                         R21 (cfc2917c)                         R23 (6e6a7fd0)
=============================  =====================================  =====================================
Worst slew over all trees      309.3 ps                               231.1 ps
Its pin                        g_lane[10].u_lane/_2145_/B (corr_b)    u_array_q/_15487_/C
Its tree, farthest load        s1_y[84], 133.7 um                     s1_y[58], 83.1 um
Trees above 250 ps             20 or more (the listing's 20 lines)      0
=============================  =====================================  =====================================

The first lines of each listing follow.

.. code-block:: text

   R21
   register                              slew_ps  far_um   pins  worst pin
   u_input_stage/s1_y[84]$_DFF_P_          309.3   133.7     75  u_covariance/g_lane[10].u_lane/_2145_/B
   u_input_stage/s1_y[67]$_DFF_P_          294.7   136.5     71  u_covariance/g_lane[10].u_lane/_2139_/B
   u_input_stage/s1_y[46]$_DFF_P_          293.9   127.3     89  u_covariance/g_lane[10].u_lane/_2217_/B
   broadcast_slew trees 144 worst_ps 309.3

   R23
   register                              slew_ps  far_um   pins  worst pin
   u_input_stage/s1_y[58]$_DFF_P_          231.1    83.1     64  u_array_q/_15487_/C
   u_input_stage/s1_y[99]$_DFF_P_          215.5   139.1     58  u_array_q/_20308_/B
   u_input_stage/s1_y[37]$_DFF_P_          191.1    79.4     70  u_array_q/_13878_/B
   u_input_stage/s1_y[73]$_DFF_P_          162.4   122.3     72  place2993/A
   broadcast_slew trees 144 worst_ps 231.1

The ECO stage's slew check found no driver over its 300 ps margin in
either mode (section 7).

4 Placement, routing and the route marker
-----------------------------------------

With MAX_WIRE_LENGTH_UM = 60, placement repair found 806 long wires and
inserted 2,559 buffers in 1,237 nets (fan-out included), against 1,836
buffers in R21, and route repair found 463 long wires and inserted 521
buffers. Utilization of the core less the keep-out rose from 50.04% at
detailed placement to 51.49% after route repair. Global routing ended with
no overflow.

Detailed routing left one violation:

.. code-block:: text

   violation type: Metal Spacing
     srcs: obstruction: ... net:u_covariance/u_dump/net5611
     bbox = (78.0710, 24.3360) - (78.0840, 24.3540) on Layer M2
   detail_route_violations 1

It lies at the keep-out's west edge, where the repeaters of long nets
that pass the keep-out stack up (wire8713, wire8964 and others beside the
edge taps). Three passes inside the route stage's own session, each
ripping and routing that net again, left it (commit 5d4d63e, reverted in
878484e). The same in a fresh session cleared it in a trial, and the
post-route clock step now does so before its first round:

.. code-block:: text

   clock_route_markers nets 1 u_covariance/u_dump/net5611

5 Clock
-------

The balance stage upsized 17 clock buffers ahead of its rounds
(CLOCK_UPSIZE_AT_BALANCE), and the route stage then upsized none. Its last
round left the leaf roots within 18.5 ps on the global-route estimate,
the schedule's 12 ps included.

The post-route clock step measured the routed tree on its own extraction,
round 1 after the marker's net was routed again, round 2 after its edits.
Means are in ps, and the error is the mean less its offset less the median
of all roots.

==================  ========  ======  =========  =========  =========
Root                Offset    Mean 1  Error 1    Mean 2     Error 2
==================  ========  ======  =========  =========  =========
input               0         281.2   -5.3       289.5      +2.8
array_i             0         280.0   -6.4       286.4      -0.3
array_q             0         277.2   -9.3       288.9      +2.3
format              0         293.6   +7.2       286.3      -0.3
weights             0         280.2   -6.2       285.9      -0.8
corr_a              +6        285.9   -6.5       292.7      0.0
corr_b              +6        297.1   +4.6       292.7      0.0
dump                0         291.7   +5.3       285.9      -0.8
counts_off          0         280.8   -5.7       287.1      +0.4
counts_on           0         286.4   0.0        286.4      -0.3
ungated north-east  0         295.6   +9.2       287.5      +0.8
ungated north-west  0         285.0   -1.4       287.1      +0.5
ungated south-west  0         296.7   +10.3      285.7      -0.9
ungated south-east  -6        289.5   +9.0       281.2      +0.5
region spread                 19.9               6.8
scheduled band                19.6               3.8
==================  ========  ======  =========  =========  =========

Round 1 edited 13 roots by the drive and flavour of their gates and pads
(for example ICGx4_R at corr_a, ICGx3_SL at corr_b, BUFx6f_SL ahead of
the dwell control's south-east root) and routed 31 nets again. Round 2 was
within the 6 ps band. The step then timed both modes on its extraction:

.. code-block:: text

   clock_route_setup func ss wns_ps -27.3
   clock_route_hold shift ff wns_ps -0.6

The first version of the step stopped on that hold figure (commit
f8f7008's script). Setup and hold are the ECO stage's to repair, and that
stage stops on a failing mode, so the step now reports them (commit
fa41ce7). The setup miss is one path inside corr_a, from lane 1's
reference_sample[2] into its product (SDFHx1 driving 14.9 fF at 191 ps of
slew, and 42.6 ps of skew within the region against it).

6 Setup by stage
----------------

scripts/stage_timing.py on the stage reports, with the post-route step's
and ECO stage's own timing on their extraction, gives the worst setup at
SS in func mode:

.. code-block:: text

   stage                wns_ps  start class                                  end class
   3_2_global_place     -123.7  u_covariance/u_dwell_control/s3_first        u_covariance/g_lane[*].u_lane/accumulator
   3_4_repair              4.0  u_register_port_core/command_address         u_covariance/count_read
   3_5_detail_place        0.9  u_covariance/u_dwell_control/s3_first        u_covariance/g_lane[*].u_lane/accumulator
   4_1_cts               -19.1  u_covariance/u_dwell_control/dump_cycle      u_covariance/count_read
   4_2_balance           -26.2  u_covariance/u_dwell_control/s3_first        u_covariance/g_lane[*].u_lane/accumulator
   4_3_cts_repair         12.8  u_covariance/u_dwell_control/dump_cycle      u_covariance/count_read
   5_1_global_route        0.8  u_covariance/u_dwell_control/s3_first        u_covariance/g_lane[*].u_lane/accumulator
   clock_route_setup func ss wns_ps -27.3
   eco mode func corner ss setup_wns_ps 16.1 hold_wns_ps 29.4 hold_tns_ps 0.0

The detailed route's own timing was not taken in the closed run. The table
beside R21's is in specification section 16.10.

7 ECO stage
-----------

The ECO stage started from the post-route clock step's database
(ECO_DATABASE) with ECO_FIRST_PASS unset:

.. code-block:: text

   eco mode func slew_drivers 0
   eco mode func corner ss setup_wns_ps -27.3 hold_wns_ps 29.4 hold_tns_ps 0.0
   eco_setup pass 1 failing_paths 1 edits 9 worst_ps 16.6
   eco mode func cells_changed 15 nets_rerouted 40
   eco mode func corner ss setup_wns_ps 16.1 hold_wns_ps 29.4 hold_tns_ps 0.0
   eco: nothing to fix in func mode
   eco mode shift slew_drivers 0
   eco mode shift corner ff setup_wns_ps 6592.2 hold_wns_ps -0.7 hold_tns_ps -0.7
   eco mode shift cells_changed 2 nets_rerouted 4
   eco mode shift corner ff setup_wns_ps 6592.2 hold_wns_ps 5.9 hold_tns_ps 0.0
   eco: nothing to fix in shift mode
   ...
   eco: both modes clean after cycle 2

No driver exceeded the stage's 300 ps slew margin in either mode, where
R21's route had eight and kept one after three rounds. Shift mode had its
own round. The final database is build/l16/flow/6_final.odb (md5
6e6a7fd0..., netlist f837fcd0..., GDS f372784d...), and the picture is
runs/r23_final.png.

.. image:: r23_final.png
   :width: 600

8 Sign-off and own checks
-------------------------

``signoff run signoff/menai_hre_l16.toml --record`` on the final database
gave SIGNOFF PASS with 28 checks and wrote the record (commit 8a6756c):

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 85 s
   PASS  electrical   13 of 13 items passed, 172 s
   PASS  slack        36 of 36 items passed, 174 s
   PASS  lvs          7 of 7 items passed, 199 s
   PASS  ir           2 of 2 items passed, 493 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS menai_hre_l16: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

===================================  ==================  ==================
Figure                               R21                 R23
===================================  ==================  ==================
Setup, worst                         +10.5 ps            +16.1 ps (lane 1 multiply, func SS)
Hold, worst                          +7.3 ps             +5.9 ps (register write into a weight SRAM, func FF)
Worst signal slew, SS                309.3 ps            240 ps (u_array_q/_15788_/A)
Power at the workload                58.43 mW            56.82 mW
Static drop                          1.13%               1.13%
Die, cells                           23,830.0 um2        23,830.0 um2, 8,049.0 um2 of cells
Router and DRC violations            0, 0                0, 0
===================================  ==================  ==================

The project's own checks on the same database: scan shift simulation with
--design design_l16.json PASS (16 chains, 822 shifts); four-state reset and
gate terms with the derivative's design file PASS; floorplan check 12 of 12
(51.50% of the core less the keep-out, SLVT 25.8%); the floorplan-stage
comparison against flow/l16_floorplan.txt PASS; scripts/clock_report on
sign-off's SS parasitics PASS at both corners:

.. code-block:: text

   region mean spread       6.8 ps, earliest weights, latest corr_b      (SS)
   PASS  block max insertion    301.9 ps, at most 350 ps
   PASS  block skew             25.8 ps, at most 80 ps
   PASS  gated share            94.32%, at least 90%
   region mean spread       7.7 ps, earliest array_i, latest input       (FF)
   PASS  block max insertion    201.5 ps, at most 350 ps
   PASS  block skew             23.5 ps, at most 80 ps

The power report (PASS) gives 28.89 mW at the workload at SS, of which
1.448 mW is standard-cell leakage.

9 Not done
----------

The detailed route's own timing was not taken. The flow's extraction was
not compared again with sign-off's on this database; the post-route step's
last figures and the clock report on sign-off's parasitics agree to the
0.1 ps printed (corr_a and corr_b 292.7 and 292.6 ps). The cause of the
0.1 ps differences in the recovery's clock report (runs/r25_l16_recovery.rst)
was not traced. No clean-checkout rebuild of the derivative was run.
