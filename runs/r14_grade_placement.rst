Run R14: speed grade, broadcast above the keep-out
==================================================

The second attempt changed placement only, from a clone of 65a26fc with
the grade's settings of that run (no TIME_AS_SIGNOFF): each correlator
half's band was raised by 8 um into the rows above the keep-out
(LANE_BAND_RAISE_UM), and the dwell control's lane broadcast registers,
s3_first and s3_count, were held at the keep-out's centre, 2 um above its
top edge (BROADCAST_REGISTERS, BROADCAST_ABOVE_UM), during the incremental
global placement, which then placed their fan-out around them. The log
gives the positions.

.. code-block:: text

   half corr_a lanes 0-3 cells 5672 box_um 2.08 2.08 71.58 37.04
   half corr_b lanes 4-7 cells 5688 box_um 116.34 2.08 190.16 37.04
   broadcast u_covariance/u_dwell_control/s3_first$_DFF_P_ at 96.12 32.04
   broadcast u_covariance/u_dwell_control/s3_count$_SDFF_PP0_ at 96.12 32.04

Synthesis, floorplan and its comparison were those of run R13. The run was
judged at global route and stopped there. Setup at SS in func mode after
each stage is listed below against R13.

================  ==========  ==========  ==================================================
Stage             R14         R13         Worst path of R14, start to end
================  ==========  ==========  ==================================================
global place      -85.9       -31.1       dwell_control/s3_first to g_lane accumulator
repair            +0.5        +0.5        dwell_control/dump_cycle to count_read
detail place      -20.0       -84.5       dwell_control/s3_first to g_lane accumulator
clock tree        -38.1       -108.4      dwell_control/dump_cycle to count_read
balance           -48.4       -111.1      dwell_control/s3_first to g_lane accumulator
tree repair       +7.7        +9.7        register_port_core/command_address to count_read
global route      +0.3        -11.4       dwell_control/dump_cycle to counts_on/count_value
================  ==========  ==========  ==================================================

The global placement figure is worse because the held registers' fan-out
had not yet been buffered, but after repair and legalization every later
stage is better, and global route ends at +0.3 ps with no negative slack
against -11.4 ps in R13. The routing demand of global route fell on every
layer, from 700,395 to 681,221 units of demand in total (27.22% to 26.47% of the
resource), M2 56.16% to 55.70%, M3 41.91% to 40.93%, M5 11.42% to 10.10%,
both with no overflow, at 52.27% utilization and 25.7% SLVT.

These settings, with TIME_AS_SIGNOFF added, became the grade's
(flow/g1125.mk), and the release run R15 builds them to GDS.
