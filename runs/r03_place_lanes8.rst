.. ============================================================================
.. r03_place_lanes8.rst   Placement through detailed placement at LANES = 8
.. ============================================================================

=============================================
R03 Placement at LANES = 8 and the Lane Count
=============================================

1 Run
=====

The tree at commit 6ebd09a, with only the LANES default changed to 8, was
taken through ``make place`` in a copy of the repository: synthesis,
floorplan, power grid, scan flop swap, gate placement, timing-driven global
placement, scan stitching, repair_design and repair_timing, and detailed
placement, at four threads. The recombination array was still the one of
run R01, with the whole multiply in S2.

2 Results
=========

The figures at detailed placement are listed below. Slack is at SS in func
mode with 5% OCV, the 28 ps setup uncertainty and ideal clocks.

==============================================  ================
Figure                                          Value
==============================================  ================
Die                                             203.904 x 127.440 um
Keep-out                                        x 81.54 to 122.36 um, y 0 to 32.09 um
Cells                                           65,695
Cells without buffers and ties                  59,688
Vt share (LVT, RVT, SLVT)                       25.1%, 57.1%, 17.8%
Utilization, core less keep-out                 47.19%
Setup WNS                                       -5.0 ps
Setup TNS                                       -27.8 ps
Tiles overflowed in the placer's estimate       4.99%
==============================================  ================

repair_design inserted 1,358 buffers in 478 nets, mostly for fanout, and
repair_timing took the worst slack to 0 before legalization, which gave
back 5 ps at ``u_register_port_core`` and on the S2 products.

3 Decision
==========

The placed count at LANES = 8 (65,695) is 2,600 below the synthesized
count at LANES = 16 (66,232, run R01), and placement only adds cells, so
LANES = 8 is nearest the planned 50,000. LANES = 16 was not taken through
placement. LANES is set to 8, and the planned size in the documents is
corrected to the measurement.

The counts region holds 2,560 count registers at LANES = 8, twice the
plan's region limit, so it is split per bank into two gated regions of
1,280 sinks.

4 Not checked
=============

The placer's overflow estimate of about 5% of tiles is not a global route.
It is judged at global routing, after clock tree synthesis.
