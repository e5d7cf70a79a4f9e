.. ============================================================================
.. r20_l16_placement.rst   First placement of the derivative L16
.. ============================================================================

Run R20: First Placement of the Derivative L16
==============================================

``make GRADE=l16 detail_place`` placed the netlist of run R19 at commit
175060b with the settings of flow/l16.mk: each correlator half held in its
band, raised 10 um above the keep-out's top (LANE_BAND_RAISE_UM), the
middle band's gate targets raised by as much (MIDDLE_BAND_RAISE_UM), and
the dwell control's broadcast registers s3_first, s3_count and s1_group
held above the keep-out's centre (BROADCAST_REGISTERS, 4 um above its top).
The flow's sessions timed the ports as sign-off does (TIME_AS_SIGNOFF), at
SS in func mode with scan flops, clock gates, OCV derates and the 28 ps
uncertainty, and ideal clocks. The log gives the boxes.

.. code-block:: text

   half corr_a lanes 0-7 cells 11020 box_um 2.08 2.08 72.79 39.51
   half corr_b lanes 8-15 cells 10989 box_um 118.16 2.08 193.18 39.51
   broadcast u_covariance/u_dwell_control/s3_first$_DFF_P_ at 97.63 34.51

The worst setup after each placement stage is listed below with the
classes of the failing endpoints, start region to end region, read with the
classes of flow/scripts/eco_misses.tcl on placement parasitics.

================  ========  ==========================================================
Stage             WNS, ps   Failing endpoints by class
================  ========  ==========================================================
global place      -177.8    dwell to corr_a 133 (-177.8), dwell to corr_b 33 (-128.5)
repair            +0.2      none
detail place      -19.7     dwell to corr_a 14 (-19.9), dwell to corr_b 11 (-11.7)
================  ========  ==========================================================

Only the dwell control's broadcast fails, and only into the lanes'
accumulators. The worst path runs from s3_first, through seven buffers of
the repair's tree (410 ps), into lane 0 of corr_a at the west end of the
band, 90 um from the held register, and through 440 ps of the lane's
accumulator logic.

.. code-block:: text

   57.9   57.9 v u_covariance/u_dwell_control/s3_first$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
   48.7  467.9 ^ u_covariance/place3960/Y (BUFx3_ASAP7_75t_L)
  120.2  588.2 v u_covariance/g_lane[0].u_lane/_2516_/Y (AOI221x1_ASAP7_75t_R)
         908.7   data arrival time
         889.0   data required time
         -19.7   slack (VIOLATED)

Before legalization the repaired tree met timing (+0.2 ps). Detailed
placement moved cells by 0.4 um on average and 22.9 um at most, and grew
the wire length by 7%, which cost the broadcast 20 ps. The later stages'
repairs, and the ECO stage of release 1.0, which repaired 12 to 20 ps on
the same class, are expected to take it back, so the placement was kept.

The global route of the legal placement has no overflow (24.01% of the
resource). Utilization is 50.95% of the core less the keep-out before the
clock trees, and SLVT cells are 26.0% (15,893 of 61,117). The picture
(runs/r20_detail_place.png) shows the two raised lane bands either side of
the keep-out. The rows just above the bands hold few cells, and corr_a has
three small voids, where cells that global placement had put there were
moved out when the lanes were held. Neither was changed for the first pass.
