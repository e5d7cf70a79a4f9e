.. ============================================================================
.. integration.rst   Menai-HRE hard block integration notes
.. ============================================================================

==============================
Menai-HRE Integration Notes
==============================

Menai-HRE is delivered to the digitizer chip as a hard block, the macro
``menai_hre``, which is placed four times, once for each polarization and IF
path. The block is routed flat in ASAP7 on M1 to M7, its supply pins are its
M7 straps, and the chip reaches it from M8 upwards. Function, ports and
registers are specified in the Menai-HRE Specification and the Menai-HRE
Interface. This document gives what the chip needs to place, feed, clock,
reset and test the block, and the views that it receives.

The measured figures come from the release run R10, ``make signoff`` on a
clean checkout of commit d1f8442, which built the views with ``make views``
and read each one back (section 8). Figures that rest on the SRAM views are
estimates, because those views are typical only.

The key figures are listed below.

============================  ==================================================
Figure                        Value
============================  ==================================================
Outline                       192.240 x 120.150 um
Keep-out                      38.448 x 30.204 um on the south edge, every layer
Block layers                  M1 to M7, top layer M7
Supply pins                   VDD and VSS, M7 straps at a pitch of 10.8 um
Signal pins                   286, on M4 (west, east) and M5 (north, south)
core_clk                      941 ps (1062.5 MHz), south edge
Latency                       7 core_clk cycles, fixed
Scan                          16 chains, scan_clk at 10.0 ns
============================  ==================================================

1 Outline and Pins
==================

1.1 Outline
-----------

The macro is a rectangle with its origin at the lower-left corner, class
BLOCK, and the die and the LEF SIZE are the same. The PLL's loop filter sits
in a keep-out centred on the south edge, a fifth of the width wide and a
quarter of the height deep, snapped outwards to the site and row grid. The
outline is listed below.

============================  ==================================================
Item                          Value
============================  ==================================================
Die and macro size            192.240 x 120.150 um
Core                          inset by 1.08 um (four rows) on every side
Keep-out                      x = 76.896 to 115.344 um, y = 0 to 30.204 um
Signal pins                   286 on the four edges
Supply pins                   VDD and VSS on M7
============================  ==================================================

1.2 Pins
--------

Every signal pin is a 0.024 um wide rectangle that reaches 0.24 um into the
block from its edge. The pins of each edge are placed in order on the
routing tracks of that edge's layer, evenly spread between two points, so
the pitch varies by one track. Each edge, its pins from first to last and
their positions are listed below. Positions are along the edge, from the
south on the west and east edges and from the west on the north and south
edges.

======  ==================================================  =====  ===================  ===================
Edge    Ports, first to last                                Layer  Position (um)        Pitch (um)
======  ==================================================  =====  ===================  ===================
west    phase_sample[0] to phase_sample[63]                 M4     32.220 to 61.884     0.432, 0.480
west    phase_diode, phase_frame, phase_valid               M4     62.364 to 63.276     0.432, 0.480
west    phase_sample[64] to phase_sample[127]               M4     63.756 to 93.420     0.432, 0.480
east    band_q[0] to band_q[15]                             M4     32.220 to 50.748     1.200, 1.248
east    band_frame, band_valid                              M4     51.996, 53.244       1.248
east    band_i[0] to band_i[15]                             M4     54.492 to 73.020     1.200, 1.248
north   reg_clk, reg_req, reg_rst_n, reg_write              M5     106.188 to 107.772   0.528
north   reg_addr[0] to reg_addr[13]                         M5     108.252 to 115.020   0.480, 0.528
north   reg_wdata[0] to reg_wdata[31]                       M5     115.548 to 131.580   0.480, 0.528
north   reg_ack, reg_error                                  M5     132.108, 132.636     0.528
north   reg_rdata[0] to reg_rdata[31]                       M5     133.116 to 149.196   0.480, 0.528
south   scan_in[0] to scan_in[15]                           M5     11.100 to 62.748     3.408, 3.456
south   core_rst_n, scan_en, scan_clk, test_mode, core_clk  M5     66.732 to 74.748     1.008, 2.976, 3.024
south   scan_out[0] to scan_out[15]                         M5     125.340 to 181.164   3.696, 3.744
======  ==================================================  =====  ===================  ===================

The phase input faces the abutting ADC back end and the band output the
channelizer across its channel. The register port is on the north edge.
core_clk enters on the south edge at the keep-out's west side, where the
trunk channel starts, with scan_clk, test_mode, core_rst_n and scan_en
beside it to the west. The scan inputs lie west of the keep-out and the scan
outputs east of it.

1.3 Blockages and Routing over the Block
----------------------------------------

The LEF obstructs each layer as listed below. The keep-out holds the loop
filter, and the chip must place no cell, buffer, strap or wire in it on any
layer, so the LEF obstructs it on every routing and cut layer.

=====================  ===============================  =====================================
Layers                 Obstructed                       The chip may
=====================  ===============================  =====================================
M1 to M7               the whole outline                reach the signal pins at the edge only
V0 to V6               the keep-out                     nothing, as M1 to M7 are obstructed
V7                     the keep-out                     place vias onto the M7 supply straps
M8, V8, M9, V9, Pad    the keep-out                     route and strap over the block,
                                                        outside the keep-out
=====================  ===============================  =====================================

The M7 straps cross the whole height of the block except above the
keep-out, where they stop at its north side. A chip M8 strap that would
cross the keep-out must stop at its east and west sides.

2 Power
=======

2.1 Supply Pins
---------------

VDD and VSS are the M7 straps of the block's grid, which the LEF gives as
the pins over their whole length. They are listed below. Four straps of each
rail stand above the keep-out and start at its north side. Below M7 the grid
has M6 and M5 straps and the M1 and M2 rails, as the Menai-HRE
Specification, section 13.1, describes.

======  ==============================================================
Pin     Straps
======  ==============================================================
VDD     18 straps, 0.544 um wide, x = 3.704 um (left edge) and every 10.8 um
VSS     18 straps, 0.544 um wide, x = 2.808 um (left edge) and every 10.8 um
======  ==============================================================

2.2 Feed Points
---------------

The chip's M8 straps run east to west and must cross the block's M7 straps
every 21.6 um, the first at y = 10.8 um, and join every strap that they cross
with V7 vias. No M8 may run over the keep-out, so the crossing at
y = 10.8 um stops at its sides, and the straps above the keep-out, which
start at its north side, are fed from y = 32.4 um upwards. These crossings
are the supply sources of the block's IR analysis. They are listed under
sources in the [power] table of the sign-off configuration, where
scripts/power_sources.py writes them from the routed database, 104 feed
points on each rail for this outline.

The block's IR limit is 3% per rail from its M7 pins to its cells. The
chip's own grid adds its drop to the pins, since the drops of the levels
add, so the chip's part of the supply budget must be reduced by the block's
measured drop.

2.3 Power and IR Drop
---------------------

Release 1.1 is release 1.0 with 10,906 cells moved to higher-threshold
flavours, so its outline, pins and abstract are unchanged and only its power
differs. The power of one instance of release 1.1 by mode and corner, from
scripts/power_report on the final database of the release run R11 with
sign-off's parasitics, is listed below in mW, with the chip's four instances
beside it. Activity comes from zero-delay simulations of the final netlist:
the testbench's sustained workload, idle (both engines disabled, register
port quiet) and scan shift at 10 ns with every regional gate open. The SRAM
column rests on typical-only views, which give one figure at every corner,
so it and every block total are estimates. Leakage is part of the
standard-cell power and is also given on its own.

========  ======  ===============  ==================  ============  ===========  ==========
Mode      Corner  Standard cells   of it, leakage      SRAMs, est.   Block, est.  Four, est.
========  ======  ===============  ==================  ============  ===========  ==========
workload  SS      19.04            0.81                2.96          22.00        88.0
workload  TT      22.47            0.11                2.96          25.42        101.7
workload  FF      29.67            0.07                2.96          32.63        130.5
idle      SS      1.92             0.99                0.90          2.82         11.3
idle      TT      1.22             0.14                0.90          2.12         8.5
idle      FF      1.53             0.08                0.90          2.43         9.7
shift     SS      4.29             0.64                2.79          7.08         28.3
shift     TT      4.55             0.09                2.79          7.34         29.4
shift     FF      5.93             0.06                2.79          8.72         34.9
========  ======  ===============  ==================  ============  ===========  ==========

The worst case of one instance is the workload at FF, 32.6 mW, and 130.5 mW
for four. The SRAM figures above are those of the kit's views alone.
Sign-off's analysis adds 4 mW for each 128x64 and 6 mW for each 256x64 SRAM,
from the specification, and its figures and drop are listed below.

===================================  =========================  ======================
Figure                               Value                      Basis
===================================  =========================  ======================
Power, func mode, workload, TT       53.1 mW (1.0: 53.7 mW)     estimate (SRAMs), R11
SRAM part of the power               32 mW (5 x 4 and 2 x 6)    specification
Static IR drop, worse rail           1.15% (8.0 mV, VDD)        estimate (SRAMs), R11
Static IR drop limit                 3% per rail                specification
===================================  =========================  ======================

The Liberty models of release 1.1 carry the block's leakage at their corner
as cell_leakage_power: 1.574 mW at SS and 0.959 mW at FF, of which 0.902 mW
is the SRAMs' typical-only figure (eco/liberty_leakage.tcl, default input
states, runs R11 and R12). Release 1.0's models carry none.

3 Clocks
========

3.1 Clocks and Modes
--------------------

The block has three clock inputs, which are listed below with their
constraints.

==========  =======  =========================  ========================================
Clock       Period   Uncertainty, setup / hold  Relation
==========  =======  =========================  ========================================
core_clk    941 ps   28 ps / 8 ps               synchronous with the ADC back end and
                                                the channelizer
reg_clk     8.0 ns   240 ps / 8 ps              asynchronous to core_clk
scan_clk    10.0 ns  28 ps / 8 ps               shift mode only
==========  =======  =========================  ========================================

In func mode test_mode and scan_en are 0. In shift mode both are 1, and
scan_clk replaces core_clk at the root multiplexer of the core_clk trunk and
reg_clk at the root of the reg_clk tree, so it reaches every register through
the core trunk. Every crossing between core_clk and reg_clk is synchronized
inside the block, and the chip needs no timing relation between the two.

3.2 Insertion at the Ports
--------------------------

The timing models give the clock tree of the block from each clock port to
its registers, min_clock_tree_path and max_clock_tree_path, in the table
below (rising edges). The chip balances its clock to the neighbours against
these figures. Each model states in its comment attribute that the figures
resting on the SRAM views are estimates.

==========  ======  =====================  ================
Clock       Corner  Insertion, min to max  Model
==========  ======  =====================  ================
core_clk    SS      239.1 to 286.9 ps      menai_hre_ss.lib
core_clk    FF      158.6 to 190.3 ps      menai_hre_ff.lib
reg_clk     SS      227.8 to 238.1 ps      menai_hre_ss.lib
reg_clk     FF      143.7 to 150.9 ps      menai_hre_ff.lib
==========  ======  =====================  ================

3.3 Port Budgets
----------------

The block was closed to the budgets below (constraints/func.sdc and
constraints/shift.sdc). In func mode each budget counts from the mean clock
arrival at the block's registers, not from the clock port. The constraints
therefore name a register clock pin near the mean as the reference of each
delay, and the hand-off SDC gives that pin. Every input is driven by a
BUFx4_ASAP7_75t_R and every output drives 10 fF.

======  ====================================  ========  ========================  ========
Mode    Ports                                 Clock     Outside, max / min        Budget
======  ====================================  ========  ========================  ========
func    phase_sample, phase_valid,            core_clk  input 380 ps / 0          40%
        phase_frame, phase_diode
func    band_i, band_q, band_valid,           core_clk  output 425 ps / 0         45%
        band_frame
func    core_rst_n, test_mode, scan_en        core_clk  input 283 ps / 0          30%
func    scan_in[14:0], scan_out[14:0]         core_clk  283 ps / 0 each way       30%
func    reg_req, reg_write, reg_addr,         reg_clk   input 4.0 ns / 0          50%
        reg_wdata, reg_rst_n
func    reg_ack, reg_rdata, reg_error         reg_clk   output 4.0 ns / 0         50%
func    scan_in[15], scan_out[15]             reg_clk   2.4 ns / 0 each way       30%
shift   every input but the clocks            scan_clk  input 3.0 ns / 3.0 ns     30%
shift   every output                          scan_clk  output 3.0 ns / 0         30%
======  ====================================  ========  ========================  ========

core_rst_n and reg_rst_n are asynchronous, and each enters only the first
stage of its reset synchronizer. Their func budgets are bounds from the
outside edge (1,224 ps and 4,941 ps, set_max_delay) with no hold
requirement. The budget percentages are of the delay's own clock period.

4 Resets
========

core_rst_n and reg_rst_n are asynchronous and active low, and each is taken
through a two-stage synchronizer of its own clock. Both core_clk and reg_clk
must run while either reset is asserted. The minimum lengths below and the
effect of each reset alone are those of the Menai-HRE Interface, section 7,
and are repeated here as it gives them. The Menai-HRE Specification,
section 9, derives the lengths.

==========  ============================  ===========================================================
Reset       Minimum length                Clears
==========  ============================  ===========================================================
core_rst_n  8 core_clk cycles             the control state of the core_clk logic, except the
                                          core_clk half of the register port
reg_rst_n   4 reg_clk cycles              both halves of the register port
==========  ============================  ===========================================================

core_rst_n alone stops the sample path within 4 cycles of its falling edge:
samples presented from then until the reset has ended are not accepted, and
band_valid is 0 until samples are accepted again. All settings return to
their reset values, the shadow, staging and held registers become invalid,
data registers that carry no meaning until written are left as they are,
both banks become not ready, and the weight and bank SRAM contents stay as
they were. A register request decided during core reset is refused with
reg_error. A request already granted is completed and acknowledged normally.
After the reset ends, the next request is served normally.

reg_rst_n alone returns reg_ack, reg_rdata and reg_error to 0 and abandons
any transfer. A request that was already decided in core_clk has had its
effect, but may not be acknowledged. Because the reset passes through the
two-stage synchronizer, an acknowledge can still appear at the first two
reg_clk edges after reg_rst_n falls. From the third edge, and until 2 reg_clk
cycles after reg_rst_n is removed, no request is accepted and reg_ack,
reg_rdata and reg_error stay 0. A request still held when the port leaves
reset is taken as a new request. reg_rst_n does not affect the sample path or
the correlator.

5 Scan
======

Every register is a scan flop, stitched into 16 chains from scan_in[k] to
scan_out[k]. Chains 0 to 14 hold the core_clk registers and chain 15 the
reg_clk registers. The ASAP7 scan flop (SDFH) has only an inverting output,
so each stage inverts the shifted data, and a chain of odd length delivers
its pattern inverted at scan_out. The chains, traced through the hand-off
netlist, are listed below.

==============================  =====  ====================  ===============
Chains                          Flops  Output against input  One load at 10 ns
==============================  =====  ====================  ===============
0, 1, 3, 5, 6, 8, 10, 11, 13    414    not inverted          4.14 us
2, 4, 7, 9, 12, 14              415    inverted              4.15 us
15                              89     inverted              0.89 us
==============================  =====  ====================  ===============

The states of the test pins in the two constrained modes are listed below.

==========  ==================  ==================================================
Pin         func                shift
==========  ==================  ==================================================
test_mode   0                   1
scan_en     0                   1
scan_clk    may be stopped      10.0 ns, the only clock that reaches a register
scan_in     free, ignored       chain data, set up to scan_clk
scan_out    follows the last    chain data, launched by scan_clk
            flop of its chain,
            no information
core_clk    941 ps              may run, reaches no register
reg_clk     8.0 ns              may run, reaches no register
==========  ==================  ==================================================

6 Latency
=========

A sample presented on phase_sample in core_clk cycle c gives its result on
band_i and band_q, with band_valid, in cycle c + 7. The latency is fixed at 7
cycles and does not depend on any setting, so the channelizer can align the
results of the four copies by sample count. The specification bounds it at
9 cycles.

7 Timing Models and Their Limits
================================

The timing models are written for func mode only, one corner to an openroad
session, from constraints/func.sdc without its set_driving_cell lines,
because write_timing_model counts the clock port's driving cell into every
arc. The ports therefore see an ideal input transition, and the chip's own
driver is timed by the chip. The arcs are scalar setup and hold constraints
at the inputs and clock-to-output tables over the output load. Shift mode is
timed at the chip on the netlist with its SPEF and the shift SDC.
write_timing_model gives VDD and VSS as plain inputs without arcs, and they
need no constraint.

8 Hand-off Views
================

``make views`` writes every view from the final database into VIEWS_DIR
(build/flow by default) and then reads each back with the tool that consumes
it. The target fails when a view does not load, when a load reports a
warning or an error, or when a view's ports differ from the top ports of the
RTL, which yosys lists from rtl/menai_hre.sv. The views and what was run on
each are listed below.

=======================  ==================================  ============================================
View                     File                                Read back (flow/scripts/views_check.sh)
=======================  ==================================  ============================================
GDS                      menai_hre.gds, top cell menai_hre   KLayout: menai_hre is the only top cell, and
                         (``make gds`` streams it)           its labels are the RTL ports and VDD, VSS
LEF abstract             menai_hre.lef                       openroad: size against the die, pins and
                                                             their layers against the database,
                                                             obstructions of section 1.3 on every layer
Netlist                  menai_hre.v                         openroad: read_verilog, link_design, ports
Netlist with supplies    menai_hre_power.v                   openroad: as above, and every cell's supply
                                                             pins on VDD and VSS
Parasitics               menai_hre.spef                      openroad: read_spef on menai_hre.v, every
                                                             driver with a load annotated
Liberty, SS and FF       menai_hre_ss.lib, menai_hre_ff.lib  openroad's timer: read_liberty, ports
Constraints, func        menai_hre_func.sdc                  openroad's timer: read_sdc on menai_hre.v,
                                                             check_setup without a warning
Constraints, shift       menai_hre_shift.sdc                 as func, less the unconstrained endpoints
=======================  ==================================  ============================================

Both netlists leave out the filler and tap cells, so that they differ only in
the supply pins. The kit's fakeram Liberty views have no pg_pin, so a reader
of menai_hre_power.v warns of each SRAM's VDD and VSS connection. The
read-back allows exactly those warnings and checks that every SRAM has both.

The platform has one set of OpenRCX extraction rules, and no corner scale is
applied, so menai_hre.spef is the one extraction and serves SS, TT and FF, as
it does in sign-off.

In shift mode every regional clock gate has its test enable held at 1.
OpenSTA passes no edge through such a gate, so the registers behind the gates
read as unconstrained in the shift read-back, and that check is left out of
shift. Sign-off times those registers.

The read-back was seen to fail once on a bad view. A copy of the views of
commit 11450b4 with pin phase_valid taken out of menai_hre_ss.lib gave,
among others, the lines below, and the check failed.

::

   views_check liberty: menai_hre_ss.lib has no port phase_valid
   views_check liberty: menai_hre_ss.lib has 287 ports
   views_check liberty: load reported: [WARNING STA-1110] cell menai_hre_ff/menai_hre
     port phase_valid not found in cell menai_hre_ss/menai_hre.
   views_check liberty: 7 failures
   views_check: failed: liberty

``make views_lp`` builds the same views of release 1.1 from build/lp into
build/lp with the same rules and read-back, then writes the block's leakage
into both Liberty models and compares the LEF abstract with release 1.0's
(eco/compare_lef.py: outline, 288 pins and 33 obstruction shapes equal in
run R11).

The views are built files and are not committed.

Every view carries the cell name VIEW_CELL, menai_hre unless a
configuration sets another, in its file name and inside it. The database
keeps the RTL top menai_hre, with which sign-off's LVS and equivalence
compare it, and each view is renamed as it is written. The derivative L16
sets VIEW_CELL = menai_hre_l16 in flow/l16.mk, so that a chip library can
hold both footprints, and adds a TT Liberty view. The names in the
derivative's views are given in the next table.

======================  ==================================================
View                    Name of the cell
======================  ==================================================
GDS                     top cell menai_hre_l16 in menai_hre_l16.gds
LEF abstract            MACRO and FOREIGN menai_hre_l16 in menai_hre_l16.lef
Netlists                module menai_hre_l16 in menai_hre_l16.v and
                        menai_hre_l16_power.v
Parasitics              ``*DESIGN "menai_hre_l16"`` in menai_hre_l16.spef
Liberty, SS, TT and FF  cell menai_hre_l16 in the libraries
                        menai_hre_l16_ss, menai_hre_l16_tt and
                        menai_hre_l16_ff, one file each
Constraints             current_design menai_hre_l16 in
                        menai_hre_l16_func.sdc and menai_hre_l16_shift.sdc
======================  ==================================================

The TT model is written at the kit's TT corner, 0.7 V and 25 C, from the
same parasitics. The read-back takes the cell name and the design file,
whose defines set the lane count of the RTL port list
(``views_check.sh --cell menai_hre_l16 --design design_l16.json``), and it
fails on a view that carries another name. ``make views_leakage`` writes the
block's leakage into every Liberty view of VIEWS_DIR, as ``make views_lp``
does for a leakage-recovery release, and the recovery's abstract is compared
with LEF_REFERENCE, which is the closed database's own abstract for the
derivative.

9 Speed Grades
==============

Two speed grades share one footprint. Releases 1.0 and 1.1 are signed off
with core_clk at 941 ps (1062.5 MHz) and serve an LO plan up to that rate.
Release 1.2, the grade g1125, is signed off at 888 ps (1125 MHz), so it
serves a plan up to 1125 MHz and gives a measured margin over 1062.5 MHz.
Function, latency (7 cycles), ports, outline, keep-out, M7 straps and the
chip's M8 feed points of section 2.2 are the same in all three, and so are
the [power] sources of the sign-off configurations, so an instance of any
release can take the place of another. The grade's floorplan is compared
with release 1.0's before placement (flow/scripts/compare_floorplan.py),
and its LEF abstract with release 1.0's in its views (eco/compare_lef.py:
outline, 288 pins and 33 obstruction shapes equal, runs R16 and R17).

The hand-off views of each release are listed below. ``make g1125_views``
builds the grade's with the same rules and read-back as section 8, with
the SDC of both modes at 888 ps.

=======================  ==========================  ==========================  ================================
View                     Release 1.0                 Release 1.1                 Release 1.2 (grade)
=======================  ==========================  ==========================  ================================
Folder                   build/flow                  build/lp                    build/g1125/lp
GDS, LEF, netlists       menai_hre.gds, .lef, .v,    as 1.0                      as 1.0
                         _power.v
Parasitics               menai_hre.spef              menai_hre.spef              menai_hre.spef
Liberty, SS and FF       no leakage                  with the block's leakage    with the block's leakage
SDC, func and shift      core_clk 941 ps             core_clk 941 ps             core_clk 888 ps
Sign-off configuration   signoff/menai_hre.toml      signoff/menai_hre_lp.toml   signoff/menai_hre_g1125_lp.toml
=======================  ==========================  ==========================  ================================

The clock that the chip balances against stays within 10 ps of release
1.1's, as the table below gives (sign-off's mean arrival of the registers
in func mode, and the rising clock tree paths of the Liberty views,
scripts/compare_clock_arrival.py on run R17).

==========================================  ===========  ===========  ==========
Figure, ps                                  Release 1.1  Grade        Change
==========================================  ===========  ===========  ==========
core_clk mean register arrival, SS          263.4        257.7        -5.7
core_clk mean register arrival, FF          174.6        170.7        -3.9
reg_clk mean register arrival, SS           235.5        234.4        -1.1
reg_clk mean register arrival, FF           148.2        147.7        -0.5
core_clk clock tree path, SS, min to max    239.1-286.9  236.0-278.6  -3.1, -8.4
core_clk clock tree path, FF, min to max    158.6-190.3  155.3-193.0  -3.3, +2.7
reg_clk clock tree path, SS, min to max     227.8-238.1  226.4-236.8  -1.3, -1.3
reg_clk clock tree path, FF, min to max     143.7-150.9  143.0-150.3  -0.7, -0.6
==========================================  ===========  ===========  ==========

The power of one instance of the grade at 1125 MHz, from scripts/power_report
on its release database with sign-off's parasitics (run R17), is listed
below in mW with the chip's four instances beside it. The SRAM column and
the block totals are estimates.

========  ======  ===============  ==================  ============  ===========  ==========
Mode      Corner  Standard cells   of it, leakage      SRAMs, est.   Block, est.  Four, est.
========  ======  ===============  ==================  ============  ===========  ==========
workload  SS      20.25            0.81                3.08          23.33        93.3
workload  TT      23.92            0.11                3.08          27.00        108.0
workload  FF      31.60            0.07                3.08          34.67        138.7
idle      SS      1.99             1.00                0.90          2.89         11.6
idle      TT      1.28             0.14                0.90          2.18         8.7
idle      FF      1.61             0.09                0.90          2.51         10.0
shift     SS      4.29             0.66                2.79          7.08         28.3
shift     TT      4.53             0.09                2.79          7.32         29.3
shift     FF      5.91             0.06                2.79          8.70         34.8
========  ======  ===============  ==================  ============  ===========  ==========

The worst case of one instance of the grade is the workload at FF, 34.7 mW,
and 138.7 mW for four, against 32.6 mW and 130.5 mW for release 1.1
(section 2.3). Sign-off's figure with the SRAM additions is 54.40 mW, and
the static drop 1.15% on VDD. The grade's Liberty models carry 1.590 mW of
leakage at SS and 0.960 mW at FF, of which 0.902 mW is the SRAMs' figure.

10 Builds and Tests
===================

10.1 Test Command
-----------------

``make ci`` is the test command, and ``.ci/run`` installs what it needs and
calls it. It runs ``signoff run --only lock,design,bench,coverage,mutants``,
the four-state reset, count-hold and gate-term checks, the flow of release
1.0 through detailed placement with the floorplan check, the scan shift
simulation and ``signoff run --early`` on it, and the grade's constraints
and configurations on that placement (scripts/check_grade_constraints.sh),
and the derivative's bench, coverage, mutants and own checks. On a clean
clone with an empty HOME it passed in 19.8 minutes at commit ea4e52d, and
in 21.1 minutes at cb8ab1a beside the release rebuild R22. Most of the time
goes to synthesis and the two global placement passes.

10.2 Builds and the Release Run
-------------------------------

``make`` rebuilds every result from the committed files into build/:
release 1.0 (build/flow), its recovery 1.1 (build/lp) and the grade with
its recovery (build/g1125/flow, build/g1125/lp), with the hand-off views of
each, and the derivative's first pass (build/l16/flow). Stages rerun when
the content of their inputs changes.

``make -j4 -k signoff`` builds everything and signs off all four
configurations (signoff/menai_hre.toml, menai_hre_lp.toml,
menai_hre_g1125.toml, menai_hre_g1125_lp.toml) with the project's own
checks and the power report on each database. The grade's settings are in
flow/g1125.mk, and ``make GRADE=g1125 TARGET`` runs any flow target for it.
The derivative's are in flow/l16.mk (``make GRADE=l16 TARGET``). ``make
signoff_l16`` signs off its final database with the project's own checks
and is not yet part of ``make signoff``.

10.3 Repository
---------------

The folders of the repository are listed below.

============  ======================================================================
Folder        Content
============  ======================================================================
rtl/          SystemVerilog, one module per file; rtl/models holds the SRAM models
tb/           top-level testbench and its clock-gate monitor
model/        reference model and the generator of tests/cases
tests/        generated cases, the four-state simulation, unit tests
constraints/  SDC by mode (func, shift), core_clk period by CORE_CLK_PERIOD_PS
flow/         synthesis settings, the OpenROAD stages, grade and derivative settings
scripts/      floorplan, clock, power and grade checks, stage timing, feeds
eco/          leakage recovery ECO, guard band, LEF comparison, Liberty leakage
signoff/      sign-off configurations, locked limits and open items
doc/          specification, interface, verification, review and integration notes
runs/         run table and records
============  ======================================================================

11 Release Notes
================

11.1 Releases
-------------

The releases and the commits they were made from are listed below.

=======  =======  ===================  ==========================================================================
Release  Commit   core_clk             What it is
=======  =======  ===================  ==========================================================================
1.0      e230f12  1062.5 MHz (941 ps)  the frozen flow (``make gds views``, build/flow)
1.1      49c7b58  1062.5 MHz (941 ps)  1.0 with the leakage recovery ECO (``make lp``, build/lp)
1.2      27b928a  1125 MHz (888 ps)    speed grade g1125 with its recovery (``make g1125_views``, build/g1125/lp)
2.0      420a49b  1062.5 MHz (941 ps)  derivative L16 with its recovery (``make l16_views``, build/l16/lp)
=======  =======  ===================  ==========================================================================

Three releases share the footprint of 192.240 x 120.150 um, its pins, its
M7 straps and its LEF abstract, so each is a drop-in for the others.
Releases 1.0 to 1.2 are built with a covariance correlator of LANES = 8
lanes. Release 1.2 is the 1125 MHz speed grade, signed off (SIGNOFF PASS on
both grade configurations) in the release run R17 at commit b66401c, whose
grade recovery was finished at 6854b93 (run R17 continued,
runs/r17_release.rst). Commit 27b928a adds its records, and ``signoff run
--release`` there passed. Run R18, the same command on a clean clone of
6854b93 with an empty build/, then built 1.0, 1.1, the grade and its
recovery and signed off all four configurations (SIGNOFF PASS), with every
database byte-identical to R17's.

The derivative L16 is the same RTL with LANES = 16 (design_l16.json,
flow/l16.mk, ``make l16``, build/l16) on an outline of its own, 195.264 x
122.040 um. Its first full pass (run R21, commit 175060b's flow) is routed,
signed off (SIGNOFF PASS once its record was written, commit 26ae1e3) and
missed one own target, the clock region spread at SS. The closed run R23
and its recovery R25 meet every clock target. The release run R26, ``make
-j4 -k signoff`` on a clean clone of 420a49b with an empty build/, built
all six configurations and gave SIGNOFF PASS on each, with the released
checksums of 1.0 to 1.2 and the derivative's netlists and figures of R23
and R25 (runs/r26_release.rst). Its recovered database is release 2.0. It is not a drop-in for 1.0 to 1.2 (Menai-HRE Specification, section
16, and section 12 below).

The picture below is the routed layout of the grade (run R17). The weight
SRAMs lie along the north edge and the two banks in the north-east corner.
The loop-filter keep-out is on the south edge with the two correlator
halves beside it, and the dwell control's lane broadcast registers are held
above the keep-out's centre (Menai-HRE Specification, section 15).

.. image:: ../runs/r17_final.png
   :width: 600

11.2 Targets and Results
------------------------

The table below gives each target against each release's measured result.
The figures of 1.0 and 1.1 are those of run R12 (``make signoff`` as one
command from a clean checkout), whose databases R15, R17, R18 and R22
rebuilt byte-identical. Those of 1.2 are sign-off's and the project's checks on the
grade's databases in run R17, which R18 rebuilt byte-identical from one
command (runs/r17_release.rst). Figures through the SRAMs rest on
typical-only views and are estimates.

===================================  ========================  ==================  ==================  =========================  =====================
Target                               Limit                     1.0 (R12)           1.1 (R12)           1.2 (R17)                  Check
===================================  ========================  ==================  ==================  =========================  =====================
core_clk period                      941 ps; 1.2: 888 ps       941 ps              941 ps              888 ps                     signoff goals
Setup, every mode and corner         0 ps                      +13.2 ps            +13.2 ps            +4.7 ps (func, SS)         signoff slack
Hold, every mode and corner          0 ps                      +6.2 ps             +6.2 ps             +7.9 ps (shift, FF)        signoff slack
Standard-cell leakage, SS, workload  1.1: at most 60% of 1.0   1.447 mW            0.811 mW (56.0%)    0.813 mW (start 1.461 mW)  power report
Power at the workload, sign-off      recovery below its start  53.72 mW            53.12 mW            54.40 mW (start 55.02)     signoff power
SLVT share of cells                  at most 28%               24.7%               11.0%               10.7% (start 24.8%)        floorplan check
Latency, throughput                  9 cycles, 1000 per 1000   7, 1000             7, 1000             7, 1000                    signoff bench
Die area                             at most 23,100 um2        23,097.6 um2        23,097.6 um2        23,097.6 um2               signoff goals
Utilization, core less keep-out      51% to 53%                52.23%              52.23%              52.35%                     floorplan check
Logic cells                          at most 120,000           52,481              52,481              52,481                     signoff size
Registers behind a regional gate     at least 90%              94.76%              94.76%              94.76%                     clock report
core_clk insertion, SS and FF        at most 350 ps            304.8, 201.3 ps     304.8, 201.3 ps     295.8, 204.0 ps            clock report
core_clk skew, SS and FF             at most 80 ps             35.4, 26.0 ps       35.4, 26.0 ps       32.5, 32.8 ps              clock report
Region mean spread, SS and FF        at most 20 ps             17.1, 12.9 ps       17.1, 12.9 ps       15.6, 12.1 ps              clock report
Clock arrival against 1.1            within 10 ps                                                      at most 8.4 ps             compare_clock_arrival
Clock pin slew at TT                 at most 60 ps             36.4 ps             36.4 ps             33.1 ps                    signoff clocks
Port registers from the mean clock   within 5% of the period   14.9 ps             14.9 ps             17.4 ps                    signoff clocks
Static IR drop per rail              at most 3%                1.15%               1.15%               1.15%                      signoff ir
LEF abstract against 1.0             equal                                         equal               equal                      compare_lef
Lines and branches covered           90%                       97.8%, 97.9%        97.8%, 97.9%        97.8%, 97.9%               signoff coverage
Mutants caught                       85%, 70%                  30 of 30, 20 of 20  30 of 30, 20 of 20  30 of 30, 20 of 20         signoff mutants
===================================  ========================  ==================  ==================  =========================  =====================

The power of one instance in mW from scripts/power_report (zero-delay
activity of each final netlist, sign-off's parasitics), standard cells and
their leakage, with the SRAMs apart as an estimate, is listed below.

================  =============  =============  =============  ===================
Mode, corner      1.0 at 941 ps  1.1 at 941 ps  1.2 at 888 ps  1.2, four instances
================  =============  =============  =============  ===================
workload, SS      23.590         21.998         23.326         93.3
workload, TT      26.108         25.424         26.998         108.0
workload, FF      33.406         32.630         34.674         138.7
idle, TT          2.267          2.119          2.181          8.7
shift, TT         7.533          7.338          7.320          29.3
cell leakage, SS  1.447          0.811          0.813          3.3
================  =============  =============  =============  ===================

Block figures include the SRAM estimate (2.955 mW at the workload at
941 ps, 3.078 mW at 888 ps). Sign-off's own figure at TT with its SRAM
additions is 53.72, 53.12 and 54.40 mW. Per-corner tables are in sections
2.3 and 9, and in the Menai-HRE Specification, sections 14.5 and 15.6.

11.3 Closed at Release 1.2
--------------------------

Runs R13 to R18 closed the items below.

* The grade g1125 at 888 ps on release 1.0's outline, pins and straps
  (flow/g1125.mk, ``make GRADE=g1125``, build/g1125): the core_clk period
  by CORE_CLK_PERIOD_PS in the constraints, the design file
  design_g1125.json, the die by FLOORPLAN_DIE with a floorplan comparison
  before placement, the dwell control's lane broadcast held above the
  keep-out's centre and the lane bands raised into the rows above it.
* The flow's sessions time the ports and the gated registers in shift mode
  as sign-off does (TIME_AS_SIGNOFF), which removes the 5.1 ps guard band
  for the grade (Menai-HRE Specification, sections 14.3 and 15.2).
* The grade's clock tree meets every clock report target at SS and FF. The
  balance stage upsizes the tree for slew before it balances, levels means
  corrected by their measured difference from extraction, and pads in fine
  rounds (Menai-HRE Specification, section 15.4). R16's region spread of
  31.9 ps at SS came from the route stage's upsizing after the balance.
* The grade's leakage recovery with the floor at its own worst slack, its
  views with the leakage in the Liberty models and the LEF equal to
  release 1.0's.
* Setup by stage with its limiting path class (Menai-HRE Specification,
  section 15.3, scripts/stage_timing.py). The ECO stage repaired a 24.1 ps
  residue local to one lane's multiplier, not the broadcast.
* The power report and its bench at any period (--period-ps), the clock
  arrival against 1.1 (scripts/compare_clock_arrival.py), and the grade's
  constraints and configurations in CI (make check-grade).
* Releases 1.0 and 1.1 rebuilt with unchanged checksums in R12, R15, R17
  and R18, at the commits whose shared scripts changed for the grade.
* The release run R18. ``make -j4 -k signoff`` on a clean clone of 6854b93
  with an empty build/ built 1.0, 1.1, the grade and its recovery and gave
  SIGNOFF PASS on all four configurations with every own check, in
  2 h 29 min (runs/r17_release.rst).

11.4 Closed for the Derivative L16
----------------------------------

Runs R19 to R22 closed the items below.

* LANES from one setting, MENAI_HRE_LANES, defined by design_l16.json for
  sign-off and passed to synthesis. The block's RTL default stays 8.
* The derivative's bench cases (tests/cases/l16_*), the bench's drain
  window by +lanes (40 cycles at 8 lanes, 56 at 16), and bench, coverage
  (97.8%, 97.9%) and mutants (30 of 30, 20 of 20) passing in CI.
* The own checks and the power report take the design file (--design) and
  fail on a lane count that differs from it.
* Synthesis at 63,904 cells (estimate 63,000), placement at -19.7 ps with
  the lane bands raised 10 um, the first full pass at +10.5 ps setup and
  +7.3 ps hold, 52.42% utilization, 24.7% SLVT, 58.43 mW, 1.13% drop.
* The outline fixed by FLOORPLAN_DIE with a floorplan comparison against
  the text reference flow/l16_floorplan.txt.
* Releases 1.0 to 1.2 rebuilt with their checksums at 5e9dd86, the last
  commit that changes a shared script (run R22).

Runs R23 to R26 closed the items below (Menai-HRE Specification, sections
16.7 to 16.13).

* The phase broadcast's slew: the reference select is shared by half and
  long nets get repeaters, so the worst broadcast slew fell from 309.3 to
  231.1 ps and the ECO stage found no driver over its margin in either
  mode. ECO_FIRST_PASS is set by no configuration.
* The clock region spread: 6.8 ps at SS and 7.7 ps at FF, by the region
  schedule and the post-route clock step, with no correction measured on
  another database.
* The closed database signed off (SIGNOFF PASS, 28 checks, setup +16.1 ps,
  hold +5.9 ps) with the outline goal, and its leakage recovery (SIGNOFF
  PASS, 29 checks, [frozen] 0 changes, 48.5% of the closed database's
  standard-cell leakage at SS, SLVT 9.8%), with both records written.
* The views under the cell name menai_hre_l16 with SS, TT and FF Liberty,
  read back, and the recovery's LEF equal to the closed database's.
* Releases 1.0 to 1.2 rebuilt with their checksums at f8f7008 (run R24).
* The release run R26 at 420a49b: all six configurations built and signed
  off (SIGNOFF PASS) from one command in 3 h 48 min, every own check
  passing except the recovery's clock comparison below.

11.5 Open Items
---------------

The items below are open for the derivative L16.

* The recovery's clock report differs from the closed database's by
  0.1 ps in 9 region rows at SS (signoff/pending, recovery_clock_l16). The
  recovery swaps the test_mode buffer at input B2 of the core_clk root
  multiplexer, the timer takes the root's slew over every input arc, and
  every core_clk arrival moves by 0.028 ps (runs/r26_release.rst,
  section 5). Keeping the drivers of the clock multiplexers' select inputs
  in the recovery would remove it and has not been done.
* The derivative's databases of R26 differ in bytes from R23's and R25's,
  with equal netlists and figures; the differing bytes were not found, and
  a second run of the release command was not made.
* The post-route clock step and the balance repeat the table of regional
  gates and the clock trace of scripts/clock_report, and the step's
  incremental route repeats the ECO stage's.

The items below are open at release 1.2.

* The flow's ECO stage times SS and FF in one session, so its core_clk port
  reference sits 1.682 ps from sign-off's at SS (ports with about 290 ps of
  slack).
* The recovery's check names no path at port endpoints (scan_out) and
  reverts by fan-in there.
* The balance corrections of flow/g1125.mk were measured on R16's routed
  tree and hold for this placement only. A new placement of the grade
  needs them measured again.
* Synthesis at 888 ps gives the netlist of 941 ps (ABC's script), so all of
  the grade's speed comes from placement, repair and the ECO stage. Its
  setup margin after the ECO stage is +4.7 ps, on the dwell control's
  broadcast into lane 6.

The items below are open since release 1.1.

* The SRAM views are typical only, so the SRAM lines of every power table,
  and sign-off's power and drop, are estimates.
* The recovery's hold check reverts swaps in a fixed search order, most for
  loads that speed another cell's hold path by a few fs to 2 ps. Falls up
  to 5 fs count as none. Registers keep their cells.

The items below are open since release 1.0.

* Sign-off's DRC judges a sample of the die's windows, not the whole die.
* Three strap edges lie further from a strap of the feeding layer than the
  specification's half-pitch rule (Menai-HRE Specification, section 13.4).
  Sign-off's drop there stays below the worst.

12 Derivative L16 (Release 2.0)
===============================

The derivative L16 is the block with LANES = 16 (Menai-HRE Specification,
section 16). Function, ports, clocks, modes, resets, scan, latency and the
register map are those of the releases, but its outline, pin positions,
M7 straps and feed points differ, so it is a second footprint and not a
drop-in for releases 1.0 to 1.2. Its views carry the cell name
menai_hre_l16, so that a chip library can hold both footprints.

12.1 Outline and Pins
---------------------

The outline follows the rules of section 1.1 and is listed below.

============================  ==================================================
Item                          Value
============================  ==================================================
Die and macro size            195.264 x 122.040 um (23,830.2 um2)
Core                          inset by 1.08 um (four rows) on every side
Keep-out                      x = 78.084 to 117.180 um, y = 0 to 30.744 um
Signal pins                   286 on the four edges
Supply pins                   VDD and VSS on M7
============================  ==================================================

The pins keep their edges, order, layers and shapes (section 1.2). Their
positions in the derivative's LEF are listed below.

======  ==================================================  =====  ===================  ===================
Edge    Ports, first to last                                Layer  Position (um)        Pitch (um)
======  ==================================================  =====  ===================  ===================
west    phase_sample[0] to phase_sample[63]                 M4     32.748 to 63.084     0.480, 0.528
west    phase_diode, phase_frame, phase_valid               M4     63.564 to 64.524     0.480
west    phase_sample[64] to phase_sample[127]               M4     65.004 to 95.340     0.480, 0.528
east    band_q[0] to band_q[15]                             M4     32.748 to 51.948     1.248, 1.296
east    band_frame, band_valid                              M4     53.196, 54.492       1.296
east    band_i[0] to band_i[15]                             M4     55.788 to 74.940     1.248, 1.296
north   reg_clk, reg_req, reg_rst_n, reg_write              M5     106.188 to 107.868   0.528, 0.576
north   reg_addr[0] to reg_addr[13]                         M5     108.396 to 115.644   0.528, 0.576
north   reg_wdata[0] to reg_wdata[31]                       M5     116.172 to 133.356   0.528, 0.576
north   reg_ack, reg_error                                  M5     133.932, 134.460     0.528
north   reg_rdata[0] to reg_rdata[31]                       M5     135.036 to 152.220   0.528, 0.576
south   scan_in[0] to scan_in[15]                           M5     11.100 to 63.948     3.504, 3.552
south   core_rst_n, scan_en, scan_clk, test_mode, core_clk  M5     67.932 to 75.948     1.008, 2.976, 3.024
south   scan_out[0] to scan_out[15]                         M5     127.164 to 184.188   3.792, 3.840
======  ==================================================  =====  ===================  ===================

The LEF obstructs the layers as section 1.3 gives, over this outline and
keep-out.

12.2 Supply Straps and Feed Points
----------------------------------

The M7 straps keep the pitch of the chip's M8 feed grid: 18 straps on each
rail, 0.544 um wide, VDD from x = 3.704 um and VSS from x = 2.808 um (left
edges) every 10.8 um, four of each above the keep-out starting at its north
side (y = 30.816 um). The chip's M8 straps cross them every 21.6 um from
y = 10.8 um, as in section 2.2, which gives 104 feed points on each rail, at
the same coordinates as release 1.0's. They are the [power] sources of
signoff/menai_hre_l16.toml and signoff/menai_hre_l16_lp.toml.

The power of one instance of the derivative's recovered database, from
scripts/power_report with sign-off's parasitics (run R25, the derivative's
own workload case at 16 lanes), is listed below in mW with the chip's four
instances beside it. The SRAM column and the block totals are estimates.

========  ======  ===============  ==================  ============  ===========  ==========
Mode      Corner  Standard cells   of it, leakage      SRAMs, est.   Block, est.  Four, est.
========  ======  ===============  ==================  ============  ===========  ==========
workload  SS      22.50            0.70                4.35          26.86        107.4
workload  TT      26.78            0.10                4.35          31.14        124.5
workload  FF      35.44            0.06                4.35          39.79        159.2
idle      SS      1.81             0.92                0.90          2.72         10.9
idle      TT      1.17             0.12                0.90          2.07         8.3
idle      FF      1.47             0.08                0.90          2.37         9.5
shift     SS      4.21             0.59                2.79          7.00         28.0
shift     TT      4.53             0.08                2.79          7.32         29.3
shift     FF      5.92             0.05                2.79          8.71         34.8
========  ======  ===============  ==================  ============  ===========  ==========

The worst case of one instance is the workload at FF, 39.8 mW, and
159.2 mW for four, against 32.6 mW and 130.5 mW for release 1.1 (section
2.3). Sign-off's figure with the SRAM additions is 56.06 mW, and the
static drop 1.13% on the worse rail. The Liberty views carry 1.520 mW of
leakage at SS, 0.985 mW at TT and 0.954 mW at FF, of which 0.902 mW is
the SRAMs' figure.

12.3 Clocks
-----------

core_clk and reg_clk enter and are balanced as in section 3, with the
derivative's own insertion. The chip balances against the figures below:
sign-off's mean clock arrival of the port registers in func mode, and the
rising clock tree paths of the derivative's Liberty views, on the
recovered database (run R25). They differ from release 1.1's, so a chip
that holds both footprints balances each on its own figures.

==========================================  ===========  ===========
Figure, ps                                  Release 1.1  L16, R25
==========================================  ===========  ===========
core_clk mean register arrival, SS          263.4        268.7
core_clk mean register arrival, FF          174.6        175.7
reg_clk mean register arrival, SS           235.5        228.5
reg_clk mean register arrival, FF           148.2        144.6
core_clk clock tree path, SS, min to max    239.1-286.9  248.2-284.2
core_clk clock tree path, TT, min to max                 191.7-221.4
core_clk clock tree path, FF, min to max    158.6-190.3  160.8-190.5
reg_clk clock tree path, SS, min to max     227.8-238.1  220.0-231.9
reg_clk clock tree path, TT, min to max                  168.5-177.6
reg_clk clock tree path, FF, min to max     143.7-150.9  139.6-147.7
==========================================  ===========  ===========

The clock report of the derivative (scripts/clock_report on sign-off's SS
parasitics) gives an insertion of 301.9 ps at SS and 201.5 ps at FF, a
skew of 25.8 and 23.5 ps, region means within 6.8 and 7.7 ps, and 94.32%
of core registers behind a regional gate (runs R23 and R25).

12.4 Register Port
------------------

The register map is unchanged, and the figures that follow the lane count
are given in the Menai-HRE Interface, section 4.1. A host that drives both
footprints must note these differences:

* COUNT holds groups 0 to 15 of each bank. Group values 16 to 31, which
  releases 1.0 to 1.2 map, are unmapped and answer reg_error.
* CONFIG reads 0x00000710 (16 lanes, latency 7).
* A full sweep takes 16 dwells of each diode state instead of 32, and each
  group covers one whole row of the covariance matrix.
* A dump takes 38 cycles instead of 22, with 32 bank accesses and 6 cycles
  left free, so the shortest dwell length accepted with valid samples in
  every cycle is 38. A host read of the bank being dumped is granted in
  one of the dump's free cycles (Interface, section 6), within a dump
  that lasts 38 cycles instead of 22.

12.5 Views
----------

``make l16_views`` writes the derivative's views from its recovery
database (build/l16/lp) with the rules and read-back of section 8, under
the names below. The database and sign-off keep the RTL top menai_hre, and
the name changes only when the views are written (VIEW_CELL in
flow/l16.mk).

=======================  ==============================================================
View                     Files in build/l16/lp
=======================  ==============================================================
GDS                      menai_hre_l16.gds, top cell menai_hre_l16
LEF                      menai_hre_l16.lef, MACRO menai_hre_l16
Netlists                 menai_hre_l16.v and menai_hre_l16_power.v, module menai_hre_l16
Parasitics               menai_hre_l16.spef, design menai_hre_l16
Liberty, SS, TT and FF   menai_hre_l16_ss.lib, _tt.lib, _ff.lib, libraries menai_hre_l16_ss,
                         _tt, _ff, cell menai_hre_l16, with the block's leakage
SDC, func and shift      menai_hre_l16_func.sdc, menai_hre_l16_shift.sdc, core_clk 941 ps
=======================  ==============================================================

The views of run R25 read back with no failure (section 8's checks with
the cell name menai_hre_l16), and the recovered database's LEF equals the
closed database's: outline, 288 pins and 33 obstruction shapes
(eco/compare_lef.py with LEF_REFERENCE, build/l16/lp/logs/6_views_lef.log).
