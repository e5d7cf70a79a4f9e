.. ============================================================================
.. r06_port_buffers.rst   Second and third routed runs, port buffers
.. ============================================================================

==============================================
R06 Port Buffers and the reg_clk Tree
==============================================

1 Runs
======

Both runs were ``make gds views`` with the fixes that run R05 called for
(commit 270b1c8 and the two fixes that followed), each followed by the
project's checks and, for the second, the whole sign-off. Four threads,
eight for detailed routing.

The first build, from 270b1c8, failed the floorplan check.

.. code-block:: text

   FAIL  supplies   port_band_frame/VDD unconnected; port_band_frame/VSS unconnected;
                    port_band_i_7_/VDD unconnected ... and 108 more

The new port buffers carried dont_touch before global_connect, which leaves
dont_touch instances alone. Commit d118a1d connects them first. The rebuild
then stopped the scan shift simulation in Icarus.

.. code-block:: text

   netlist.v:466228: error: 'clk_pad_375_5978' has already been declared in this scope.

insert_buffer had given a pad and its net the same name. Commit d62c951
names every inserted net apart, and its build is run R06.

2 Results
=========

The global route had no overflow, and the detailed route ended with no
violation in 11 minutes at 8 threads. The floorplan check passed 12 of 12
items and the scan shift simulation flushed every chain. The sign-off
figures are listed below.

==============================================  ==============================
Figure                                          Value
==============================================  ==============================
Setup slack, worst mode and corner              +30.7 ps
Hold slack, func, SS and FF                     +22.5 ps, +8.7 ps
Hold slack, shift, SS                           -39.3 ps, 30 endpoints
Mean core_clk arrival, SS and FF                262 ps, 175 ps
Clock slew at TT, worst pin                     80.7 ps
Port skew                                       74 ps
Router violations                               0
Cells placed                                    59,346
Utilization, core less keep-out                 47.14%
==============================================  ==============================

The electrical check now passed, with every port buffered and no slew over
the limit. Three new misses came from the output port buffers. The script
had moved each output port onto a new net and left the old net, which has
the port's name, on the driver. The netlist then looped through every
buffered output.

.. code-block:: text

   fail loop: 38 combinational loops not listed under [[allow]] what = "loop":
        (place3000), (place3001), (port_band_frame), (port_band_valid), ...
   error run: the workload test=workload fails on the final netlist:
        BENCH FAIL: no reg_ack for address 0009

equiv, rtl, structure, gatesim on the final netlist, power and ir failed on
those loops. The hold miss in shift mode moved to the other direction of
the handshake, from acknowledge_level into the reg_clk synchronizer, once
the reg_clk tree sat at the full target.

3 Fixes
=======

Commit c1cce0c keeps each output port on its own net and moves the driver
and logic loads to an inner net. It sets the reg_clk tree's target 65 ps
below the core_clk target. The miss was -128 ps with the tree 220 ps early
and -39 ps in the other direction with no offset, and the two slacks move
one for one with the offset, so 65 ps leaves about 26 ps on each side.

The clock slew of three corr_a pins (80.7 ps against 60 ps at TT) did not
change with the one-step upsizing before the route, and stays open.
