.. ============================================================================
.. r05_first_routed.rst   First clock trees, route, GDS and whole sign-off
.. ============================================================================

==============================================
R05 First Routed Database and Sign-off
==============================================

1 Run
=====

``make gds`` from the placement of run R04, with the clock stages of commit
745f57c and the routing stages committed in 8b3608a, followed by the whole
``signoff run signoff/menai_hre.toml`` (sign-off 1.6d). Four threads, eight
for detailed routing. The global-route script was still being edited while
the run was under way, so the exact copy that routed this database is not
recorded. Commit 8b3608a holds the script as it stood when the run ended.

2 Clock trees
=============

The trunk and H-tree are placed by script. The root multiplexer is swapped
to SLVT, one BUFx16f sits at the keep-out's north-west corner, and a BUFx24
tap sits at the die centre. The tap drives four BUFx16f quadrant buffers
over equal wire lengths. Each quadrant buffer drives the regional gates
nearest to it and one ungated-branch root. Leaf trees are built below the
ten gates, the four ungated roots and the reg_clk root with
``clock_tree_synthesis -clk_nets``.

Two fixes came from trial runs of the stage, before this run.

- The tree builder puts SRAM clock pins on a macro tree of their own. Its
  last buffer drove three weight SRAM clock pins at 166 ps of slew, and an
  extra buffer ahead of the registers added 22 ps to the weights region.
  The SRAM clock pins are now taken off their gates before the tree, and
  each is joined, through a BUFx12f of its own, one level above the leaves
  of its gate's tree.
- The first balance pass raised its target every round (from 340 to 481 ps),
  because a padded root overshot by up to a whole buffer (30 ps) and became
  the new latest one. The target is now fixed at the first round's latest
  mean, and a root is padded only while it lies more than half a buffer
  below it.

The balance stage measured the following at SS, with placement estimates
and M5 clock wires. It added 18 pads, in four rounds.

==========================================  ======  ==========
Figure                                      Value   Unit
==========================================  ======  ==========
Target, latest region mean                  317.5   ps
Spread of the region means, after           19.4    ps
Spread of the region means, before          78.7    ps
==========================================  ======  ==========

3 Route
=======

The figures of the flow's stages are listed below. Slack is taken from the
flow's own estimates, not from extraction.

==============================================  ================================
Figure                                          Value
==============================================  ================================
Setup WNS after the tree repair, SS             +10.0 ps
Hold WNS after the tree repair, SS and FF       +21.9 ps, +12.3 ps
Global route overflow                           0
Setup WNS at global route, SS                   +0.1 ps
Hold WNS at global route, SS and FF             +11.3 ps, +7.6 ps
Detailed route violations                       0, in 17 minutes at 8 threads
Cells (without taps and filler)                 58,959
SLVT share                                      25.8%
Utilization, core less keep-out                 46.99%
GDS check                                       pass, 17 vias, M1 to M7
==============================================  ================================

The floorplan check passed 12 of 12 items on the final database, and the
scan shift simulation flushed all 16 chains (894 shifts).

4 Sign-off
==========

The whole sign-off gave SIGNOFF FAIL. Most failures were pending rows with
nothing left under them. The real misses are listed in the next table.

============  ======================================================  ==================================
Check         Miss                                                    Cause
============  ======================================================  ==================================
slack         hold, shift, -128 ps at SS, 49 endpoints               reg_clk tree 220 ps shorter than core_clk
slack         hold, func, -16 ps at SS, 2 endpoints                  scan_in ports straight into SI pins
electrical    17 pins up to 332 ps against the 320 ps slew limit      lane 4, slew margin of 10 ps too small
electrical    17 ports meet logic with no buffer                      timing repair removed port buffers
clocks        3 clock pins at 86 ps at TT, limit 60 ps                one leaf buffer of corr_a
drc           4 markers of M4.W.3                                     double-width NDR on M4 of the trunk
============  ======================================================  ==================================

Every other check passed, including equivalence, the RTL proof, crossings,
routing, LVS by trace, IR drop at the 222 feed points (1.04%, 7.3 mV) and
gatesim on the final netlist. The clock checks on port registers passed.
Sign-off gave 52.6 mW at the workload (33.4 mW of it the SRAMs' stated
power), +30.8 ps of setup slack at SS and a mean core_clk arrival of 274 ps
at SS on extracted parasitics.

5 Fixes
=======

Each miss was traced to its cause, and commit 270b1c8 fixes all of them
for the next run. The reg_clk tree is padded to the core_clk target in the
balance stage, since scan_clk drives both trees in shift mode. Ports that
meet logic get a buffer that repair may not remove. The slew margin is
raised to 20 ps and the hold margin to 15 ps. Clock buffers whose pins see
more than 45 ps at SS are upsized one step before the route. The trunk's
NDR keeps the default width on M4.

6 Not checked
=============

The per-region clock report was run on this database with placement
estimates only, not on extracted parasitics. The ``record`` check needs a
committed runs/signoff.csv, which this run did not write.

.. image:: r05_final.png
   :width: 600
