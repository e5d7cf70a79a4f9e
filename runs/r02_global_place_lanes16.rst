.. ============================================================================
.. r02_global_place_lanes16.rst   First global placement at LANES = 16
.. ============================================================================

=========================================
R02 First Global Placement, LANES = 16
=========================================

1 Run
=====

``make global_place`` ran the floorplan, power grid, scan flop swap, gate
placement and timing-driven global placement on the LANES = 16 netlist of
run R01, at four threads (14 minutes).

2 Results
=========

The figures printed by the stage are listed below.

==============================================  ===========
Figure                                          Value
==============================================  ===========
Utilization, core less keep-out                 47.04%
Standard-cell area                              8,332.6 um2
Macro area                                      3,210.2 um2
Core less keep-out                              24,537.9 um2
Setup WNS at SS, func, 5% OCV                   -71.4 ps
Setup TNS                                       -3,706.5 ps
==============================================  ===========

The stage then stopped on a Tcl error in the part that moves each regional
gate to its sinks (``invalid command name "gates"``), so make removed the
database. The placement itself had completed, and its figures stand.

3 Diagnosis
===========

The worst paths are the S2 products of both recombination arrays, as at
synthesis. Timing repair had not run yet. The cell density picture showed
no crowding at the macro channels.
