.. ============================================================================
.. menai_hre.rst   Menai-HRE specification and datasheet
.. ============================================================================

==========================
Menai-HRE Specification
==========================

1 Overview
==========

Menai-HRE is a harmonic-recombination matrix engine for the digitizer chip of
a radio-astronomy receiver. Four copies are placed on the chip, one for each
polarization and IF path. Each copy takes sixteen 8-bit phase samples per
core_clk cycle from the sampled-LO front end, forms I and Q of one harmonic
band with programmable weights, and accumulates a 16 x 16 covariance matrix of
the phases for the host's weight solver.

The block is implemented flat, as one sign-off level named ``menai_hre``, in
ASAP7. The RTL is SystemVerilog. Synthesis runs in OpenROAD-flow-scripts, and
every later stage is a Tcl script of the project run in OpenROAD. Ports,
registers and the outcome of every request are specified in the Menai-HRE
Interface (doc/interface.rst), which is authoritative where it is more precise
than this document.

The key figures are listed below. Each measured figure names the run that
gave it, R01 for the first synthesis and R10 for the routed design as
released. Run R10 is a clean checkout of commit d1f8442 built with ``make
signoff``, and its sign-off at the release commit e230f12, which adds only
records and documents, gives SIGNOFF PASS with 28 checks passed (the lock
check does not apply in that checkout). Run R08
(commit c6fb7b8, with its ECO stage run again at commit 11450b4) fixed the
floorplan and the placement. Run R10 repeats the stages up to detailed
placement unchanged, so the outline, placement, cell and region figures of
run R08 hold for it. From the clock tree on, run R10 differs from run R08 in
the trunk's routing rule (section 10.4) and in the slew repair of the ECO
stage (section 12.5). The plan's estimates are kept beside the figures that
replaced them.

=============================  ==========================================  ===============
Figure                         Value                                       Plan's estimate
=============================  ==========================================  ===============
Sample clock                   core_clk, 1062.5 MHz, written as 941 ps
Samples                        16 phases of 8 bits per cycle
Output                         one I and Q pair of 16 bits per accepted
                               sample
Latency                        7 cycles, constant (bound 9)
Correlator lanes               LANES = 8 (8, 16 or 32 legal), the lowest   16
                               legal value (runs R01 and R03)
Standard cells                 59,446 as routed at LANES = 8, and 2,280    about 50,000
                               well taps and end caps (runs R08 and R10)
SRAM macros                    five fakeram7_128x64, two fakeram_256x64
Outline                        192.240 x 120.150 um, 1.6 by 1 (runs R08    180 x 112 um
                               and R10)
Utilization                    52% over the core less the keep-out,
                               52.23% routed (runs R08 and R10)
SLVT share                     at most 28% of cells, 25.7% routed, taps
                               excluded (run R10)
Core_clk insertion, skew       at most 350 ps, at most 80 ps, 304.8 ps
                               and 35.4 ps at SS (clock report, run R10)
Setup and hold slack           +13.2 ps at SS in func, +6.2 ps at FF in
                               both modes (sign-off, run R10)
Static IR drop                 at most 3% per rail, 1.15% (8.04 mV) on
                               VDD and 1.13% (7.90 mV) on VSS, an
                               estimate (run R10)
=============================  ==========================================  ===============

2 Function
==========

Every cycle in which phase_valid is high, the block takes a sample of sixteen
signed phases x[p]. It removes a programmable 8-bit offset o[p] from each
phase, giving a 9-bit value y[p]. The recombination array multiplies y by
32 signed 10-bit weights of the active weight set and sums two groups of
sixteen products into I and Q. The output formatter shifts both sums right by
a programmable amount, rounds to nearest and saturates to 16 bits, and drives
band_i and band_q with band_valid and band_frame. One result leaves the block
for every accepted sample, so the throughput is one result per cycle.

At the same time, the covariance correlator accumulates products y[r] x y[j]
over a dwell of consecutive samples, in LANES lanes that each serve one
matrix entry. At the end of a dwell its sums are added into a bank in SRAM,
one bank for each state of the noise diode, together with the number of
samples. The host reads the banks through the register port, solves for new
weights and writes them into the weight store. A new weight set becomes active
at a sample marked by phase_frame.

The exact arithmetic (offset, rounding, saturation) is given in the Menai-HRE
Interface, section 2.

3 Units
=======

The block contains the units listed below. Their cells and cell area are
measured on the final database of run R08, at LANES = 8, by the instance
names of each unit. Run R10 repeats that placement unchanged and routes the
same 59,446 cells, its ECO stage resizing cells without adding any. Buffers
that repair inserted inside a unit count with it, and cells at the top level
and in the covariance control count in the rest of the block. Well taps and
end caps are not counted. The plan's estimates, which were made for LANES =
16, are kept in their own column.

======================  ==============================================  ==========  ==========  ==========
Unit                    Content                                         Plan's      Cells,      Area, R08
                                                                        estimate    R08         (um2)
======================  ==============================================  ==========  ==========  ==========
Input stage             phase capture, per-phase offset removal,        1,500       1,969       308.9
                        control flags
Recombination array     32 Booth products of 9 x 10 bits in             18,000      21,227      2,799.5
                        carry-save form, two 32-row compressor trees
                        with 23-bit adders, 320 active weights
Weight store            five 128x64 SRAMs, shadow registers, write      2,500       2,271       295.1
                        staging, load control
Covariance correlator   LANES lanes of 9 x 9 multiply and 29-bit        9,000       11,412      1,349.6
                        accumulate, snapshot registers
Covariance dump         read-modify-write of two 256x64 banks, clear,   4,000       1,858       235.4
                        count read register
Sample counts           one 40-bit count per bank and group             in the      13,103      1,920.1
                                                                        dump
Output formatter        shift, round, saturate, band output registers   1,000       766         92.4
Register port           reg_clk handshake, crossings, address decode,   2,000       1,362       179.9
                        read mux
Control sequencer       enables, dwell control, clock-gate enables,     1,500       298         39.8
                        status
Rest of the block       covariance control (dwell control, gate                     5,180       634.6
                        enables), clock tree, hold, port and repair
                        buffers, reset synchronizers
Total                                                                   39,500      59,446      7,855.2
======================  ==============================================  ==========  ==========  ==========

The seven macros add 3,210.2 um2, and the 2,280 well taps and end caps
66.5 um2. Of the rest of the block, 1,711 cells (236.1 um2) are the
covariance control, 502 (90.0 um2) the clock tree, 1,816 (132.4 um2) hold
buffers and 1,151 (176.1 um2) port and repair buffers and the reset
synchronizers.

The sizing parameter is LANES. It is 8, 16 or 32, since a full sweep of the
256 matrix entries takes 256/LANES dwells of each diode state. LANES was to
be set to the value whose placed cell count comes nearest the planned 50,000.
Run R01 synthesized all three values in OpenROAD-flow-scripts, with LVT, RVT
and SLVT cells at SS. Its counts are listed below, with the area of the seven
macros included.

=======  ======  ==========================  ======  ======  ==========
LANES    Cells   Without buffers and ties    Flops   SLVT    Area (um2)
=======  ======  ==========================  ======  ======  ==========
8        63,649  57,070                      5,902   25.1%   10,654
16       66,232  60,878                      5,371   26.3%   10,920
32       79,008  73,679                      6,232   28.1%   12,589
=======  ======  ==========================  ======  ======  ==========

Going from 16 lanes to 8 removes about 11,700 lane cells but doubles the
counts, which then hold 32 groups of 40 bits in each bank, so LANES = 8 is
only about 2,600 cells smaller. No lane count approaches the planned 50,000,
because the plan's estimates for the arrays (18,000) and for the counts
(part of the dump's 4,000) were low. LANES = 32 was ruled out at synthesis
(run R01), as the largest and the only one above the 28% SLVT limit. Run R03
then placed the design at LANES = 8, with 65,695 cells. That is fewer than
the 66,232 that LANES = 16 has before placement, and placement only adds
cells, so LANES is 8. LANES = 16 was not placed.

The groups, dump length and sweep that follow from each lane count are given
in section 6. LANES = 8 is the lowest legal value, so the sizing parameter
cannot bring the block any nearer the planned 50,000 cells, and the planned
size is corrected to the measured one. Runs R08 and R10 routed the present
RTL, with the carry-save products, in 59,446 cells of 7,855.2 um2, besides
the taps and the macros (7,921.7 um2 with the taps, 11,131.9 um2 with the
macros). The synthesized netlist of that RTL has
60,586 cells of 7,269.8 um2, before the scan flops and the cells that
placement, clock tree synthesis and repair add and remove.

4 Data Path
===========

4.1 Pipeline
------------

Samples are signed two's complement. A sample presented on the ports in cycle
c is in S0 during cycle c+1, in stage Sk during cycle c+1+k, and on band_i and
band_q during cycle c+7. The stages are given in the next table.

=====  ========================================================  ==================================
Stage  Recombination                                             Correlator
=====  ========================================================  ==================================
S0     capture phase_sample, phase_valid, phase_frame,           S0 flags (valid, diode, correlator
       phase_diode, the ten swap-enable copies                   enable), decision of a diode end
S1     y[p] = x[p] - o[p], 9 bits, active weights load at the    same y, decision of a length end
       edge that writes a framed sample here
S2     32 products of 9-bit sample and 10-bit weight, each       select y[r] and y[j] for each lane
       formed as radix-4 Booth partial products and compressed
       to a carry-save pair of rows
S3     each tree takes the 32 rows of its 16 products and        9 x 9 products
       compresses them to two, in 4:2 compressors
S4     sign-offset correction and carry-propagate add to 23      accumulate, 29 bits
       bits
S5     right shift, round to nearest, saturate to 16 bits        snapshot, 3 cycles after decision
S6     band_i, band_q, band_valid, band_frame registers          (dump engine follows)
=====  ========================================================  ==================================

The first RTL formed each product whole in S2, and its worst setup path at
synthesis, with ideal clocks at SS, was -170.8 ps at
u_array_q/s2_product[265] (run R01). The products therefore leave S2 in
carry-save form, and the only carry-propagate add is the one in S4. Each
partial product is kept with its sign bit inverted, so that every row is
non-negative, and the constant that this adds is removed in S4 by the same
add. The figures of run R03 are those of the first RTL. The word
widths follow from the operand ranges. y lies between -255 and 255 and a
weight between -512 and 511, so a product needs 18 bits and the largest sum,
16 x 255 x 512 = 2,088,960, needs 22. The trees carry 23 bits, one to spare. A
correlator product of two values of y is at most 65,025 in magnitude, and a
dwell of 4,096 samples sums to at most 266,342,400, which is below 2^28, so
29-bit signed accumulators cannot overflow.

4.2 Latency
-----------

Latency is the number of core_clk cycles from the cycle in which a sample is
on phase_sample to the cycle in which its result is on band_i and band_q. It
equals the number of register stages on the path, S0 to S6, which is 7. The
requirement bounds it at 9 because the channelizer aligns both polarizations
by sample count, so the latency is also constant and does not depend on any
setting. The two spare cycles are kept for fixes that a timing report calls
for. The bench reports the figure as latency_cycles.

5 Weight Sets
=============

A weight set is 32 signed 10-bit weights, 16 for I and 16 for Q, packed into
320 bits. Weight w occupies bits 10w+9 to 10w, and SRAM m holds bits 64m+63 to
64m, so the five SRAMs use one set address and a whole set is read in one
cycle. The store holds 128 sets.

The host writes the index of the next set into WSET_SELECT. The weight store
reads that set into 320 shadow registers and marks the shadow valid within 3
cycles of the write's decision. The 320 active registers load from the shadow
at the edge that writes the framed sample into S1. The framed sample
(phase_frame and phase_valid both high, accepted for recombination) is
therefore the first one multiplied by the new set, and its result carries
band_frame. No sample sees a mix of two sets.

The load enable is taken from S0. phase_frame and phase_valid are captured in
ten S0 registers, each placed beside its group of 32 active registers and
combined there with a local copy of shadow valid, so no net fans out to 320
loads. These ten copies are port registers for timing. A swap needs
recombination enabled, so a pending set waits for the first framed sample
after recombination is enabled. The rules for a set select that meets a
pending swap or a running load are in the Menai-HRE Interface, sections 3 and
6.

6 Covariance Correlator
=======================

This section summarizes the correlator. The register-visible rules are given
exactly in the Menai-HRE Interface, section 4, and are not restated here.

A dwell accumulates y[r] x y[j] over consecutive samples accepted for the
correlator. Lane k of group g serves matrix entry e = g x LANES + k, with
r = e / 16 and j = e mod 16, so there are G = 256/LANES groups. A dwell ends
after its programmed length L (1 to 4,096 samples) or at the first sample
whose diode state differs from the dwell's, and that sample starts the next
dwell, so no sample is lost.

The releases are built with LANES = 8 and the derivative L16 with LANES = 16.
The figures that follow the lane count are listed below for both.

=============================================  ====================  ====================
Figure                                         LANES = 8             LANES = 16
=============================================  ====================  ====================
Groups G, dwells of each diode state a sweep   32                    16
Dump cycles D = 2 x LANES + 6                  22                    38
Lanes of corr_a, of corr_b                     0 to 3, 4 to 7        0 to 7, 8 to 15
40-bit counts, one per group, in each bank     32                    16
Samples of each diode state in a full sweep    131,072 (123.4 us)    65,536 (61.7 us)
of 4,096-sample dwells, time at 1062.5 MHz
Time until a group's count reaches 2^40,       about 9.2 hours       about 4.6 hours
every sample in one diode state
=============================================  ====================  ====================

There is one group pointer for each diode state. A dwell takes its group and
diode state at its first sample, and both travel with its snapshot. Every
dwell end is decided in one cycle, the decision cycle: a length end when its
last sample is in S1, a diode end when the ending sample is in S0. The dump
engine is busy for D cycles per accepted dwell. A dwell is accepted when its
decision cycle is at least D cycles after that of the previous accepted
dwell. Its pointer then advances in the decision cycle, modulo G, so a dwell
that starts in that cycle already takes the next group, and the dwell after
group G - 1 takes group 0. Otherwise the dwell is discarded, OVERRUN counts
it, and the pointer stays. With valid samples in every cycle, length-ended
decisions are L cycles apart, so every dwell is accepted when L is at least
D.

The snapshot registers take the sums 3 cycles after the decision cycle. When
the next dwell follows directly, its first product enters the accumulators at
that same edge. The dump engine adds each sum, sign-extended, into its 64-bit
entry of the on or off bank, and adds the dwell's sample count to the 40-bit
count of that bank and group. A dump needs 2 x LANES bank accesses, one read
and one write per entry, so each dump leaves at least 6 of its D cycles free
for host reads.

A clear writes zeros into the 256 entries of a bank and sets its counts, the
pointer of its diode state and OVERRUN to zero, in at most 260 cycles. After
core reset both banks are not ready, because the sums in SRAM survive the
reset while the counts do not. The correlator can be enabled only while both
banks are ready and no clear runs. With every sample in one diode state, a
40-bit count of one group reaches 2^40 after the time given in the table
above, which bounds the time between clears.

7 Memories
==========

The seven macros are the kit's fakeram views, each behind a wrapper module.
The project writes their behavioural models, because the kit ships none for
fakeram7_128x64 and its fakeram_256x64 model ORs writes. The views are
typical-only, so every timing figure that involves an SRAM is an estimate. The
macros and their users, in priority order, are listed below.

====================  ================  ===============  =============================================
Instance group        Master            Size (um)        Users, highest priority first
====================  ================  ===============  =============================================
weight SRAM 0 to 4    fakeram7_128x64   16.72 x 21.60    shadow load, host write, host read
covariance bank on    fakeram_256x64    16.72 x 42.00    dump read-modify-write, clear, host read
covariance bank off   fakeram_256x64    16.72 x 42.00    dump read-modify-write, clear, host read
====================  ================  ===============  =============================================

Each SRAM is single-ported without a write mask. A host write of a weight word
goes through a staging register: the low half stages, and the high half
commits the whole word. A 64-bit entry and a 40-bit count are each read as
two halves, and the first read holds the second half so that the pair stays
consistent while dumps continue. The design relies neither on rd_out after a
write nor on rd_out more than one cycle after a read. A host read waits at
most 2 cycles behind a shadow load. The outcome of every meeting of two users
is given in the Menai-HRE Interface, section 6.

8 Clocks and Modes
==================

The clocks are listed below with their SDC names, which equal their port
names.

==========  ====================================  =========  ===================  =====
Clock       Source                                Period     Setup / hold         Mode
                                                             uncertainty
==========  ====================================  =========  ===================  =====
core_clk    LO synthesizer PLL, south edge        941 ps     28 ps / 8 ps         func
reg_clk     receiver control processor, north     8.0 ns     240 ps / 8 ps        func
scan_clk    tester, south edge                    10.0 ns    28 ps / 8 ps         shift
==========  ====================================  =========  ===================  =====

The period of core_clk is written as 941 ps, slightly shorter than
1/1.0625 GHz. core_clk is synchronous with both data neighbours, and reg_clk
is asynchronous to it. Timing is closed at SS (0.63 V, 100 C), and hold is
also met at FF.

There are two modes. In func, test_mode and scan_en are 0. In shift, both are
1, and scan_clk drives every register through a clock multiplexer at the root
of the core_clk trunk (clk_core_root) and a second one at the root of the
reg_clk tree (clk_reg_root). The multiplexers are built from kit cells.

9 Resets
========

9.1 Reset structure
-------------------

core_rst_n and reg_rst_n are active low and asynchronous. Each is taken
through a two-stage reset synchronizer, and every register resets
synchronously, because no ASAP7 scan flop has an asynchronous reset. The
synchronizers and the parts that they reset are listed below.

==========  =============  ===============  ===============================================
Signal      Input          Clock            Resets
==========  =============  ===============  ===============================================
rst_core    core_rst_n     clk_core_root    every core_clk register except the register port
rst_regc    reg_rst_n      clk_core_root    core_clk half of the register port
rst_reg     reg_rst_n      clk_reg_root     reg_clk half of the register port
==========  =============  ===============  ===============================================

Both clocks must run during either reset. What each reset alone does at the
ports is given in the Menai-HRE Interface, section 7, which also fixes the
minimum lengths: 8 core_clk cycles for core_rst_n and 4 reg_clk cycles for
reg_rst_n. The rest of this section derives why those lengths are enough.

A synchronizer's first stage samples an asynchronous level, so an edge that
falls close to a change of that level may capture either value. A reset that
is low for N cycles of its synchronizer's clock is therefore captured with
certainty at N - 1 edges at least, and the synchronized reset is then high
at the same number of edges.

9.2 Core reset length
---------------------

The sequence after core_rst_n falls is given below for the worst phase, with
the core_clk edges counted from the fall.

==========  ==================================================================
Edge        Event
==========  ==================================================================
1           the first synchronizer stage may miss the fall
2           the first stage holds the reset level
3           rst_core rises at the second stage
4           ungated registers reset: the S0 to S6 flags (band_valid low from
            this edge, within 4 cycles of the fall), the gate-enable registers
            (set to 1), the control registers, and the staged and held halves
            (invalid). The register port sees rst_core and refuses or aborts
            every request that it decides from this edge on.
5           one gated edge in every region, because every enable register is
            now 1: every gated register resets, the S1 to S6 data included
==========  ==================================================================

Edges 4 and 5 need rst_core high at two successive edges, so a core reset of
3 cycles is enough. The other terms add nothing. The pipeline is cleared at
edge 4 through its ungated flags, and no stage needs to be drained by
clocking. The register port's view of the core reset needs no crossing,
because its core_clk half reads rst_core on the same clock, and the reg_clk
side learns of the reset only through reg_error. The specified 8 cycles give
rst_core high at 7 edges, 5 more than needed.

9.3 Register reset length
-------------------------

The register port must come out of reset with both handshake levels at 0 on
both sides of the crossing. The request and acknowledge synchronizers carry no
reset, so they are cleared only by the levels that they carry. With
T_r = 8.0 ns and T_c = 0.941 ns, the sequence after reg_rst_n falls is as
follows.

* rst_regc rises within 3 T_c, and the core_clk half clears its acknowledge
  level by 4 T_c (3.8 ns). The reg_clk acknowledge synchronizer carries the 0
  through both stages by 4 T_c + 2 T_r (19.8 ns).
* rst_reg rises within 2 T_r, and the reg_clk half clears its request level
  at the next edge, by 3 T_r (24 ns). The core_clk request synchronizer
  carries the 0 through both stages within a further 2 T_c.
* After reg_rst_n rises, the core_clk half stays in reset for at least 2 T_c
  and the reg_clk half for at least 2 T_r.

The core_clk half must not leave reset while its synchronizer still shows a
request from before the reset, or it would execute that request again. The
cleared request reaches it at most 3 T_r + 2 T_c after the fall, and it leaves
reset at least L + 2 T_c after the fall, for a reset of length L. So L must
exceed 3 T_r, and 4 reg_clk cycles (32 ns) is the smallest whole number, with
8 ns to spare. The acknowledge side is clean after 19.8 ns, and the reg_clk
half leaves reset at least L + 2 T_r after the fall, so a reset of one
reg_clk cycle already covers it. The core_clk half always leaves reset first,
within 3 T_c of the release, while the reg_clk half needs at least 2 T_r, so
no request is accepted while the logic behind it is still in reset. The
derivation holds for any core_clk period up to 4 ns with reg_clk at 8.0 ns,
since 3 T_c then stays below 2 T_r.

10 Clock Regions and Gating
===========================

10.1 Core clock structure
-------------------------

The core_clk trunk is planned and placed by script. It starts at the root
multiplexer beside the keep-out on the south edge, runs north along the
keep-out's west side and reaches a central tap above it. A balanced H-tree
then reaches one regional clock gate per region. Each gate is a kit ICG cell
behind a wrapper, with its test enable on test_mode. The clock tree builder
builds only the leaf trees below each gate. A small region whose tree is a
level shallower than the others is padded ahead of its gate (section 10.6).

The tree as built in run R10 is listed below, from the port to the leaves.
The same script placed the trunk, H-tree and gate cells in run R08.
The root multiplexers take the SLVT flavour of their cell, and every trunk,
H-tree, pad and leaf buffer is SLVT.

=================  ==========================================  =====================================
Level              Cell and place                              Drives
=================  ==========================================  =====================================
root multiplexer   AO22x2, beside the core_clk pin             the trunk buffer
trunk              BUFx16f, keep-out's north-west corner       the tap
tap                BUFx24, die centre                          four quadrant buffers, equal wires
quadrant           BUFx16f in the south, BUFx24 in the         the gates and the ungated buffer of
                   north, centre of each quadrant              its quadrant
pad                BUFx4, beside its leaf root                 the leaf root or the next pad
regional gate      ICGx4, at the centre of its sinks           its leaf tree
ungated buffer     BUFx6f, at the centre of the ungated        its leaf tree
                   sinks of its quadrant
leaf tree          BUFx8 to BUFx16f, by the tree builder,      registers
                   BUFx8 at the leaves
SRAM clock         BUFx12f or BUFx16f beside the pin, one      one SRAM clock pin
                   level above the leaves of its region
=================  ==========================================  =====================================

The tree builder would put the SRAMs of a region on a macro tree of their
own, with one buffer for three clock pins and an extra level ahead of the
registers, so the SRAM clock pins are joined to the leaf trees by script.
Before the global route, every clock buffer whose loads see more than 45 ps
of slew at SS is upsized one step. That took 18 buffers in runs R08 and
R10, and in run R08 the two northern quadrant buffers and five SRAM clock
buffers were among them.

The lanes of each correlator half are placed on their own side of the
keep-out (section 12.3), so the leaf trees of corr_a and corr_b each stay on
one side. In run R07 the lanes of both halves were spread over the whole
south band, one leaf tree crossed the keep-out, and three clock pins of a
long corr_a leaf net reached 82.2 ps of slew at TT.

The builder can hang a cluster one level higher than the rest of its tree,
which gave array_i leaves at two and three levels and 50.3 ps of skew of its
own at SS in run R07. After the leaf trees are built, every register that
sits fewer buffers below its leaf root than the deepest register of that
tree therefore gets buffers of its driver's size ahead of it, until all are
at one depth. In runs R08 and R10 the builder already gave every tree one
depth, and this step added no buffer.

10.2 Regions and gate enables
-----------------------------

The regions, their sinks at LANES = 8, and their gate enables are listed
below. The sinks are counted on the elaborated RTL and not on a layout run.
Every enable is also true while the core_clk logic is in reset, so that the
synchronous reset reaches every gated register, and every gate-enable
register resets to 1 for the same reason.

==========  ========================================  =====  ==============================================
Region      Registers and SRAM clocks                 Sinks  Gate enabled, beside core reset, when
==========  ========================================  =====  ==============================================
input       S0 and S1 data, offsets                   400    an engine is enabled, or an offset write or a
                                                             CTRL write is pending
array_i     I products and tree, 160 active weights   820    recombination is enabled, or a sample is on
                                                             its way into S2 to S4
array_q     Q products and tree, 160 active weights   820    as array_i
format      S5 and S6 data                            64     a sample is on its way into S5 or S6
weights     363 registers (shadow, staging), five     368    a shadow load, a WSET_SELECT write, or a host
            weight SRAM clocks                               weight access is pending
corr_a      lanes 0 to LANES/2 - 1, snapshots         349    the correlator is enabled, a sample is on its
                                                             way into S2 to S4, or a snapshot is pending
corr_b      lanes LANES/2 to LANES - 1, snapshots     349    as corr_a
dump        207 registers (dump engine, count read    209    a dump, a clear, or a host entry or count read
            register), both bank SRAM clocks                 is pending
counts_off  40-bit sample counts of the off bank      1,280  a dump's count update, a clear, or a host
                                                             count read is pending
counts_on   40-bit sample counts of the on bank       1,280  as counts_off
==========  ========================================  =====  ==============================================

Synthesis keeps fewer registers than the elaborated RTL. The sinks as built
in run R10 are counted by the clock report (section 10.8), for example 772
in each array region and 376 in each correlator half.

Each enable comes from its own register, placed beside its gate and computed
one cycle ahead. The register is loaded from its terms at the edge that closes
cycle t - 1 and is latched by the gate during cycle t, so it decides the gated
edge that closes cycle t. It must be 1 in every cycle whose closing edge writes
a sample, a weight, a snapshot or a host value into the region. The valid and
frame flags of S0 to S6 sit on the ungated branch, so band_valid falls 7
cycles after recombination is disabled and the pipeline drains before its
gates close.

The input gate has no term for an accepted sample in S0, because the engine
terms imply it. A sample presented in cycle c is accepted when phase_valid and
recomb_enable or correlator_enable are 1 in cycle c. It is written into s1_y
at the edge that closes cycle c + 1, and input_gate_enable for that edge is
loaded at the edge that closes cycle c from those same enable bits. The gate
is therefore open even when a CTRL write clears both bits at that edge. The
CTRL write term is needed at the other end. An engine bit set at the edge that
closes cycle c - 1 accepts the sample of cycle c, whose capture into s0_x at
the edge that closes cycle c needs an enable loaded while the bit was still 0.
The write is in CORE_ACCESS during cycle c - 1, where input_access is 1, so
the enable loaded at the end of that cycle opens the gate for the capture.

The array gates have no swap term. The ten swap-enable copies are 1 while the
framed sample is in S0 only if recomb_enable was 1 in the cycle before, and
both array enable registers are loaded from recomb_enable in that cycle. The
active weights are therefore written at an open gate, at the edge that writes
the framed sample into S1.

The format gate has no recombination term. Its registers serve only samples
that carry the recombination flag. s5_i and s5_q take the rounded sums at the
edge that closes the cycle in which the sample is in S4 (flag_recomb[4]), and
band_i and band_q take s5_i and s5_q only where s5_recomb is 1.
format_gate_enable is loaded one cycle earlier from flag_recomb[3] and
flag_recomb[4], so it is 1 for both edges. With recombination enabled and no
valid sample, the gate stays closed and band_i and band_q hold the last
result.

The weights gate has no swap term, because a swap writes no register of the
weights region. At the swap edge the active weights of the array regions load
from shadow_weights, which is only read, and shadow_valid and its ten copies
clear on the ungated branch. The region is written by shadow loads and host
accesses alone. A WSET_SELECT write in CORE_ACCESS during cycle a reads the
five SRAMs at the edge that closes cycle a + 1 (load_reading) and writes
shadow_weights at the edge that closes cycle a + 2 (load_capture). The enable
for the first edge is loaded from the WSET_SELECT term of weights_access in
cycle a, and for the second from load_reading in cycle a + 1. A host weight
access holds weights_access from CORE_PREPARE through CORE_WAIT, which covers
the staging write at its access edge and the SRAM access at its grant.

These terms were checked on the RTL by tests/unit/gate_terms/run.sh, which
builds the testbench with a checker bound into the design. The checker fails
at any edge that must write a sample, an offset, a weight or a host value into
the input, array, format or weights region while the region's enable register
is 0. All twelve runs of design.json passed with every band result matching
the model. Among them, test=recombination wrote 2 accepted samples into S1
after both engine bits had cleared and captured 2 into S0 in the first cycle
after an engine was enabled. The runs made 25 swaps, every one with the
weights gate closed, and test=workload kept the format gate closed in 24,624
cycles with recombination enabled.

No region holds more than about 1,300 sinks. A region that grows past that
with LANES is split into two regions with the same enable. At LANES = 8 the
counts of both banks hold 2,560 registers, twice that limit, so they form two
regions, one per bank. counts_off and counts_on sit behind the gates
u_gate_counts_off and u_gate_counts_on, with 1,280 sinks each at LANES = 8
(640 at LANES = 16). The count read register moved to the dump region.

10.3 Ungated branch
-------------------

The control sequencer, the core_clk half of the register port, the
synchronizers, the pipeline flags, the ten swap-enable copies and the
gate-enable registers form an ungated branch, balanced to the same insertion
delay as the leaves. At least 90% of the core_clk registers must be behind a
regional gate. At LANES = 8 the elaborated RTL has 5,932 registers in the
regions (the sinks above less the seven SRAM clock pins), 325 on the ungated
core_clk branch and 89 on reg_clk. Of all 6,346 registers, 93.5% are behind
a regional gate, counting the reg_clk registers as ungated, and of the 6,257
core_clk registers 94.8% are. In run R10 the clock report finds 5,890 of
the 6,216 core_clk registers as built, 94.76%, behind a regional gate.

10.4 Insertion budget
---------------------

Insertion delay is measured from the core_clk port, after the modelled
driver, to every register and SRAM clock pin. The targets are at most 350 ps
and a skew of at most 80 ps, at SS and at FF. The budget at SS is divided as
follows.

======================================================  ========
Segment                                                 Budget
======================================================  ========
port and root multiplexer                               40 ps
trunk around the keep-out to the central tap            85 ps
H-tree branch to a regional gate                        55 ps
regional gate                                           45 ps
leaf tree, the same number of levels in every region    95 ps
reserve                                                 30 ps
total                                                   350 ps
======================================================  ========

A gate's clock pin is reached after 180 ps, and the enable register beside it
is clocked at full insertion, about 320 ps. The enable path therefore loses
140 ps, and with the 28 ps uncertainty it still has 773 ps of the 941 ps
period, which is ample for one register beside the gate. Small regions are
padded to the same insertion as large ones, ahead of their gates, because a
shallow leaf would arrive up to 60 ps early. Every region's mean insertion
lies within 20 ps of the others at both corners, which leaves 60 ps of the
skew target inside a region. The port registers (S0, the ten swap-enable
copies and S6) lie within 5% of the period, 47 ps, of the mean arrival. Trunk
and H-tree use SLVT buffers, and their wires on M4 to M7 keep the minimum
width with double spacing. A width of an even multiple of the minimum breaks
rule M5.W.3 and its like on a jog against the layer's direction, which is
why the double width of run R08 left two markers on M5 (section 12.5).
Registers are LVT, and SLVT stays below 28% of all cells. The figures of the
tree as built in run R10 are given in section 10.8.

10.5 Region boundaries
----------------------

The regions follow the units. Where a region must be split, or a group of
registers could join either of two neighbouring regions, the registers are
assigned by min-cut bisection with terminal propagation. The ports, the
regional gates and the registers already placed outside the region act as
fixed terminals on their side of the cut, so each register joins the side
nearer the logic that it connects to. As "Terminal propagation" describes in
its sections The template and Pitfalls, the terminals stay fixed, do not count
for the balance, and a pin on the cut line pulls to neither side. The report
"Mincut Placement with Terminal Propagation" (section Experimental Results)
found an average wirelength reduction of 27.8% over a plain min-cut on four
benchmark circuits, which is the reason to propagate terminals here.

10.6 Regional balance and the reg_clk tree
------------------------------------------

After the leaf trees are built, every leaf root (each regional gate, each
ungated buffer and the root buffer of the reg_clk tree) whose sinks arrive
early on average is padded with BUFx4 cells ahead of it. A pad adds about
30 ps at SS, so a root is padded only while its mean lies more than half a
pad below the target, which is the latest mean of the first round and stays
fixed. The means are taken on global-route parasitics. The placement
estimate with M5 clock wires had the regions level, while extraction of run
R07 put array_q 31.2 ps ahead of input.

The reg_clk tree is balanced to a target 65 ps below that of the core_clk
leaves. In shift mode scan_clk drives both trees, so the request and
acknowledge paths of the register port are timed between two trees of one
clock. With the reg_clk tree 220 ps early, the paths from its registers into
the core_clk synchronizers missed hold by 128 ps (run R05). With it at the
full target, the acknowledge paths the other way missed by 39 ps (run R06).
Shift-mode hold is then repaired in a stage of its own after the repair that
follows clock tree synthesis, with the shift constraints, propagated clocks
and a hold margin of 15 ps. The balance and the shift-mode repair of runs R08
and R10 are listed below.

=========================================  ==========================  ==========================
Figure                                     Run R08                     Run R10
=========================================  ==========================  ==========================
balance target, SS                         322.7 ps                    326.7 ps
pads added, rounds 1 to 3                  25, 4 and 0                 24, 5 and 0
spread of the region means, rounds 1 to 3  81.4, 31.8 and 19.6 ps      81.0, 23.2 and 19.6 ps
reg_clk root, pads                         7                           7
reg_clk root, mean and target              254.3 ps, 257.7 ps          254.3 ps, 261.7 ps
shift hold before the repair, SS and FF    +19.8 ps, -0.4 ps           +19.8 ps, -0.4 ps
hold buffers inserted in shift mode        36, at 34 endpoints         36, at 34 endpoints
shift hold after the repair, SS and FF     +39.1 ps, +15.0 ps          +39.1 ps, +15.0 ps
=========================================  ==========================  ==========================

The balance figures are on global-route parasitics and the shift-mode hold
on placement estimates with propagated clocks. The figures of the routed
design are those of the clock report (section 10.8) and of sign-off. The
minimum-width trunk of run R10 raised the balance target by 4.0 ps over run
R08. On sign-off's extraction of run R10, hold in shift mode is +37.1 ps at
SS and +6.2 ps at FF (+37.3 ps and +5.5 ps in run R08). The FF figure is on
a path into a data pin of a weight SRAM, so it rests on the SRAM's
typical-only view and is an estimate. The handshake path into
u_request_sync, which missed by 2.4 ps in run R07, is no longer the worst.

10.7 reg_clk offset window
--------------------------

In shift mode scan_clk drives the core_clk and the reg_clk tree, so the
paths of the register port handshake are timed for hold in both directions.
The request level and the held command go from reg_clk registers to core_clk
registers, and the acknowledge level and the response go the other way. Each
path is one register, an inverter or a short mux and the capturing pin, so
its hold slack follows the difference between the two trees almost one for
one. If the reg_clk tree arrives later by d, the first direction gains d and
the second loses it. The two slacks therefore have a fixed sum W, the width
of the window of offsets that meets hold both ways, and the offset must lie
inside it at both corners.

The worst hold slack in each direction, measured in shift mode on extracted
parasitics at each corner, is listed below in ps. Run R07 had no hold repair
in shift mode, and run R08 repairs that mode in its own stage.

==========  ======  ======================  ======================  ======
Run         Corner  reg_clk to core_clk     core_clk to reg_clk     W
==========  ======  ======================  ======================  ======
R07         SS      +25.1                   +23.9                   49.0
R07         FF      -2.4                    +8.9                    6.5
R08         SS      +64.5                   +41.8                   106.3
R08         FF      +18.7                   +13.6                   32.3
==========  ======  ======================  ======================  ======

Without repair the window at FF is 6.5 ps wide. Its centre lies 5.7 ps later
than the R07 tree, about 9 ps at SS, since FF delays are about 0.65 of SS
ones. The window is narrower than one BUFx4 pad at SS (about 22 ps), so the
offset alone cannot be set inside it with margin. The reg_clk root is
therefore padded to 65 ps below the regional target at SS, which puts the
offset inside the much wider SS window, and the hold repair of the shift
stage (4_4) pads whichever direction is short at FF. Each pad on one
direction widens the window by its own delay. In runs R08 and R10 that
stage raised the FF miss from -0.4 to +15.0 ps with 36 buffers. The final
database of run R08 keeps at least 13.6 ps in both directions at FF and
41.8 ps at SS. The two directions were not measured apart in run R10, whose
ECO stage reads +14.1 ps of shift-mode hold at FF over every path on its own
extraction. On sign-off's extraction of run R10 the reg_clk registers of the
port sit 32.7 ps (SS) and 29.8 ps (FF) ahead of the core_clk mean (30.9 ps
and 28.6 ps in run R08), well inside both windows.

10.8 Clock report of run R10
----------------------------

scripts/clock_report.sh measures the built tree on the final database of
the release run R10, with sign-off's extracted parasitics of the SS corner
and the derates of the func constraints, at SS and at FF. Its output is kept
in runs/r10_clock_report.txt. It times every register and SRAM clock pin
from the rising edge at the core_clk port and assigns it to the gate or root
above it. Its figures by region are listed below. The leaf levels count the
buffers from the gate to the sink, and those of the ungated branch and of
reg_clk count from their root multiplexer.

==========  ==========  =======  =========  ========  =========  ========
Region      Sinks       Leaf     Mean, SS   Skew, SS  Mean, FF   Skew, FF
                        levels   (ps)       (ps)      (ps)       (ps)
==========  ==========  =======  =========  ========  =========  ========
input       400         3        288.2      8.2       189.6      6.5
array_i     772         3        279.1      20.3      186.8      19.9
array_q     772         3        286.9      12.0      190.0      10.6
format      64          2        295.9      2.1       194.5      2.1
weights     368 and 5   3        278.9      21.2      184.0      20.7
            SRAMs
corr_a      376         3        279.4      7.8       181.6      6.9
corr_b      376         3        290.2      23.9      190.5      18.6
dump        209 and 2   3        281.5      7.6       183.8      10.9
            SRAMs
counts_off  1,280       3        280.6      10.7      185.9      10.1
counts_on   1,280       3        285.2      9.3       188.6      9.9
ungated     326         8 to 10  284.2      26.4      187.1      19.5
block       6,230                283.4      35.4      187.3      26.0
reg_clk     89          9        250.7      4.0       157.5      3.9
==========  ==========  =======  =========  ========  =========  ========

The block row holds the 6,223 core_clk registers and the seven SRAM clock
pins. Every gated region has its leaves at one depth, and format, the
smallest, reaches the same insertion through its pads. The figures are held
to the targets below, and the report passes at both corners. The figures of
run R08 are given beside them.

===============================  ==============  ===========  ===========  ===============
Figure                           Target          SS, R10      FF, R10      SS and FF, R08
===============================  ==============  ===========  ===========  ===============
insertion delay, latest pin      at most 350 ps  304.8 ps     201.3 ps     302.7, 200.0 ps
skew over the block              at most 80 ps   35.4 ps      26.0 ps      35.1, 25.6 ps
spread of the region means       at most 20 ps   17.1 ps      12.9 ps      16.8, 12.5 ps
registers behind a gate          at least 90%    94.76%       94.76%       94.76%
===============================  ==============  ===========  ===========  ===============

The minimum-width trunk of run R10 adds about 2 ps of insertion against the
double width of run R08. In run R07 the spread of the means was 31.2 ps at
SS, the block skew 64.9 ps and the skew of array_i alone 50.3 ps, with
leaves at two and three levels. On extraction the mean of the reg_clk tree
lies 32.7 ps below the block's mean at SS and 29.8 ps at FF, less than the
65 ps of the balance target, which is set on global-route parasitics.
Sign-off's clocks check of run R10 on the same database found the core_clk
port registers within 14.9 ps of the mean arrival, against the 47 ps
window, and a worst clock pin slew of 36.4 ps at TT, against 60 ps, and it
passed. In run R08 the same check found 13.2 ps and 35.3 ps but still
reported a failure, because its row in signoff/pending, written for the
slew of run R07, had no miss under it any more. The row has since been
removed.

11 Scan
=======

Every register is a scan flop. There are 16 chains, from scan_in[k] to
scan_out[k]. Chains 0 to 14 hold the core_clk registers, are stitched by
region and placement, and are balanced. The elaborated RTL at LANES = 8 has
6,257 core_clk registers, so each chain holds about 420 at most, and one
load at 100 MHz takes about 4.2 us. Chain 15 holds the 89 reg_clk registers.
In runs R08 and R10 the 6,216 core_clk scan flops as built fill chains 0 to
14 with 414 or 415 each.

No chain ends on the first stage of a synchronizer. That stage samples an
asynchronous level in functional mode, and a chain output taken from it would
carry a possibly metastable value to a port. In functional mode scan_out
follows the last register of its chain and carries no information, as the
Menai-HRE Interface, section 1, states.

The ASAP7 scan flop (SDFH) has only an inverting output, so each stage inverts
the shifted data. A pattern shifted through a chain of n registers leaves it
inverted when n is odd, and the project's shift simulation expects this.

12 Floorplan
============

12.1 Outline
------------

The die is a rectangle of 1.6 by 1, sized so that the routed design sits at
52% utilization. Utilization is the area of standard cells (taps included,
fill and decap excluded) and macros over the core area less the keep-out.
Sign-off's utilisation_pct divides by the whole core, keep-out included, so it
reads 0.95 times the figure, 49.4% for 52% (49.64% for the 52.23% of runs
R08 and R10), and is not used for this target.

The floorplan stage sizes the outline from the synthesized netlist. It takes
the standard-cell area, adds what the scan flops add over the plain flops
that they replace, and multiplies the sum by a growth factor for the taps,
timing repair, clock trees and hold buffers that are added before routing.
That area and the macros, at 52%, give the core less the keep-out. The stage
then takes the smallest 1.6 by 1 die that provides it, with the core inset by
1.08 um (four rows) and snapped to whole rows (0.27 um) and sites (0.054 um).

The growth factor is the ratio that run R07 measured between its routed
cells and its synthesized netlist, as the next table shows. Run R07 had the
same netlist as run R08 on a larger outline, so its ratio is the best
estimate for the routed design. It replaces a planning allowance of 16%,
about ten times the measured growth, on whose outline run R07 routed at
47.13%.

=============================================  ============  ==========================================
Quantity                                       Value         Basis
=============================================  ============  ==========================================
synthesized standard cells                     7,269.8 um2   netlist of runs R07 and R08, before scan
scan flops over the plain flops they replace   459.6 um2     SDFH against DFFHQN of the same drive
synthesized and scan area                      7,729.4 um2
routed standard cells of run R07               7,856.3 um2   taps included, fill and decap excluded
growth factor                                  1.0164        7,856.3 / 7,729.4
routed standard cells expected                 7,856.2 um2   7,729.4 x 1.0164
macros                                         3,210.2 um2   5 x 16.72 x 21.60 + 2 x 16.72 x 42.00 um
core less keep-out needed at 52%               21,281.5 um2  (7,856.2 + 3,210.2) / 0.52
=============================================  ============  ==========================================

The smallest die that gives this area is 192.240 x 120.150 um. The die one
step narrower (192.024 um) gives 21,265.5 um2 of core less keep-out, which
is too little. The outline of run R08 is listed below. Run R10 repeats it
and the placement unchanged and routes to the same 52.23%.

===================================  =====================  ==========================================
Item                                 Value                  Basis
===================================  =====================  ==========================================
die                                  192.240 x 120.150 um   23,097.6 um2, against a goal of at most
                                                            23,100 um2
core                                 190.080 x 117.990 um   3,520 sites by 437 rows, 22,427.5 um2
keep-out                             1,113.4 um2            a fifth of the die width by a quarter of
                                                            its height, less the inset
core less keep-out                   21,314.2 um2           21,281.5 um2 needed
standard cells after placement       7,631.1 um2            58,750 cells, taps included
standard cells routed                7,921.7 um2            61,726 cells, taps included
macros                               3,210.2 um2
utilization after placement          50.86%                 detailed placement (3_5_detail_place)
utilization routed                   52.23%                 final database
===================================  =====================  ==========================================

The utilization counts the keep-out at its nominal size. The placed keep-out
is snapped outwards to the site and row grid (section 12.2) and covers a
further 6.4 um2 of the core. The routed cells of run R08 grew by a factor of
1.0249 over the synthesized and scan area, more than the 1.0164 of run R07,
so the design reads 52.23% and not 52%. Detailed placement ended at
7,631.1 um2, 1.3% below that area with the taps included, and the clock
trees, the hold buffers and the repair after clock tree synthesis and global
route then added 3.8%.

The plan's first estimate, 180 x 112 um, was derived for about 50,000 cells
and was too small for the measured design. The outline is fixed at RTL
freeze.

12.2 Keep-out and ports
-----------------------

The keep-out is centred on the south edge, a fifth of the width wide and a
quarter of the height deep. In run R08 it lies at x = 76.896 to 115.344 um
and y = 0 to 30.204 um. The sides fall on the site grid, and the top is
snapped upwards to 36 nm below a row boundary, so that the rail on that
boundary keeps its spacing to the obstruction. It holds the PLL's loop
filter and no cell, buffer, power strap or wire on any layer. The port sides
follow the data flow, as the next table shows.

======  ===================================================  =====  ===================
Edge    Ports                                                Pins   Delay budget
======  ===================================================  =====  ===================
west    phase_sample[127:0], phase_valid, phase_frame,       131    380 ps input
        phase_diode
east    band_i[15:0], band_q[15:0], band_valid, band_frame   34     425 ps output
north   reg_clk, reg_rst_n, reg_req, reg_write,              84     4.0 ns each way
        reg_addr[13:0], reg_wdata[31:0], reg_ack,
        reg_rdata[31:0], reg_error
south   core_clk (beside the keep-out), core_rst_n,          37     tester budget
        scan_clk, scan_en, test_mode, scan_in[15:0],
        scan_out[15:0]
======  ===================================================  =====  ===================

12.3 Arrangement
----------------

Data flows from west to east. The input stage sits on the west edge, the two
array regions fill the middle band with array_i above array_q, and the
formatter sits on the east edge. The five weight SRAMs form a row along the
north edge in the west half, with the shadow registers below them. The
register port and the control sequencer sit at the north centre, below their
pins. The two covariance banks stand in the north-east corner, with the dump
engine and the counts below them. The correlator lanes fill the south band on
both sides of the keep-out, and their snapshots reach the dump engine over a
pipelined path. A free channel beside the keep-out's west side is kept for the
trunk. The first arrangement is sketched below on the plan's first outline
of 180 x 112 um. The outline of run R08 is given in section 12.1.

::

   0                          90                          144         180 um
   +---------------------------+---------------------------+-----------+ 112
   | W0  W1  W2  W3  W4        | register port, control    | bank bank |
   | shadow registers          |                           | dump,     |
   +------+--------------------+---------------------------+ counts    |
   | input| array_i                                        +-----------+
   | stage| array_q                                        |   format  |
   +------+-------------------+------------+---------------+-----------+ 28
   | corr_a                   |  keep-out  | corr_b                    |
   +--------------------------+------------+---------------------------+ 0
                              72  core_clk 108

Every signal pin of both SRAM masters lies on the macro's west edge, on M4,
and the macros obstruct only M1 to M4. The macros are placed unrotated (pins
west) or mirrored about the vertical axis (pins east), so that two macros face
one pin channel and their pins face the logic that uses them. W0 (mirrored)
and W1 face one channel, W2 (mirrored) and W3 a second, and W4 (mirrored)
faces east towards the register port. The off bank (mirrored) and the on bank
face a channel of their own, from which the dump engine is reached.
Each channel is 6.48 um wide (135 M4 tracks). The pins turn there from M4 to
M5, and signals then leave over the macros on M5 to M7. A channel is
narrower than the 14 um that a tapped row needs, so it is blocked for
placement. W1 and W2 stand back to back without a channel. In run R08 the
weight row runs from x = 1.08 to 97.72 um (5 x 16.72 + 2 x 6.48 um and the
site snapping), about half the die width, and the bank pair from x = 151.20
to 191.14 um, 42 um deep.

The south band is as deep as the keep-out. Global placement runs in two
passes. After the first, the lanes of each correlator half are moved into a
box on their own side of the keep-out, in the order that the first pass gave
them along each axis, and are held there while an incremental second pass
makes room around them. Left free, the placer spread both halves over the
whole band, and one leaf tree crossed the keep-out (run R07). Placement
regions are not used, because the placer counts every unplaceable area of
the die against a region (GPL-0301). The boxes of run R08 are listed below,
with the area that each half needs at 52% (section 12.4).

======  =============================  ==============  ===========  ============
Half    Box, x and y (um)              Box area (um2)  Cells, R08   Area at 52%
                                                                    (um2)
======  =============================  ==============  ===========  ============
corr_a  2.08 to 71.58, 2.08 to 29.04   1,873.7         5,691        1,291.1
corr_b  116.34 to 190.16, 2.08 to      1,990.2         5,721        1,304.2
        29.04
======  =============================  ==============  ===========  ============

Each box lies 1 um inside the core and the keep-out, and the west box also
clears the 4.32 um trunk channel. The lane cells alone fill about 35% of
each box, so both halves fit their sides. On the final database of run R08
every lane cell lies on its half's side except 30 wire and slew buffers that
repair placed on nets leaving the lanes. The banks are kept out of the band.

Apart from the macros and the lane halves, the regions are placed freely by
the timing-driven placer. In run R08 they follow the sketch only loosely.
array_i lies mostly in the west half and array_q east of it, rather than one
above the other, and 80% of the counts_on cells lie in the south band east
of the keep-out. The cells there, most of them lanes and counts, cover 69%
of the band's area on that side, against 49% on the west side, where part
of array_i lies beside the lanes.

12.4 Region areas
-----------------

Each region is sized from its cell area at 52%, in the next table. The cells,
their area and the flops are counted by instance name on the final database
of run R08, as in section 3, with well taps and end caps in a row of their
own. Run R10 repeats that placement unchanged. The regions follow the
hierarchy and not the clock gates, so their flops
differ somewhat from the sinks of section 10.2. The area at 52% is the cell
area and the macros divided by 0.52.

===========================  ======  ======  ======  ============  ============
Region                       Flops   Macros  Cells   Cell area     Area at 52%
                                                     (um2)         (um2)
===========================  ======  ======  ======  ============  ============
input                        415     0       1,969   308.9         593.9
array_i                      772     0       10,596  1,399.4       2,691.2
array_q                      772     0       10,631  1,400.0       2,692.4
format                       66      0       766     92.4          177.7
weights                      376     5       2,271   295.1         4,040.1
register port and control    280     0       1,660   219.7         422.5
dump                         207     2       1,838   232.7         3,148.4
counts_off                   1,280   0       6,540   958.7         1,843.6
counts_on                    1,280   0       6,563   961.5         1,848.9
corr_a                       376     0       5,691   671.4         1,291.1
corr_b                       376     0       5,721   678.2         1,304.2
covariance control           99      0       1,731   238.9         459.4
clock tree                   0       0       502     90.0          173.1
hold buffers                 0       0       1,816   132.4         254.6
port and repair buffers,     6       0       1,151   176.1         338.6
reset synchronizers
well taps and end caps       0       0       2,280   66.5          127.9
total                        6,305   7       61,726  7,921.7       21,407.5
===========================  ======  ======  ======  ============  ============

The regions need 21,407.5 um2 together, 93.3 um2 (0.4%) more than the core
less the keep-out of section 12.1, which is why the routed design reads
52.23%. The clock tree row holds the root multiplexers, the trunk and H-tree
buffers, the ten regional gates, the pads and the leaf and SRAM clock
buffers. The weight row needs the most area (4,040.1 um2, 1,805.8 um2 of it
the five macros), then the dump with both banks and the two arrays. The plan
counted the counts as one region of 1,300 registers, while the two banks
hold 2,560 at LANES = 8 and need 3,692.5 um2 at 52%.

12.5 Placement
--------------

Run R08 placed the design at LANES = 8 on the outline of section 12.1, and
the release run R10 repeats its placement unchanged and routes it again. The
figures after detailed placement (both runs), after global route, after the
ECO stage and at sign-off of run R10 are listed below, with the sign-off
figures of run R08 beside them. Slack is setup at SS in func mode, with 5%
OCV and the setup uncertainty. After placement the clocks are ideal and the
wires estimated from placement. After global route the clocks are propagated
on global-route parasitics. The ECO stage and sign-off each time the routed
design on their own extraction.

==================================  ==================  ==================  ==================  ==================  ==================
Figure                              Detailed            Global route,       ECO stage, R10      Sign-off, R10       Sign-off, R08
                                    placement, R08      R10
                                    and R10
==================================  ==================  ==================  ==================  ==================  ==================
Cells, taps excluded                56,470              59,446              59,446              59,446              59,446
SLVT share, taps excluded           26.0%               25.7%
Utilization, core less keep-out     50.86%              52.23%                                  52.23%              52.23%
Setup WNS                           -32.9 ps            +0.4 ps             +13.2 ps            +13.2 ps            +18.8 ps
Setup TNS                           -219.7 ps           0                   0                   0                   0
Hold WNS, func, SS and FF                               +39.3, +15.0 ps     +18.2, +5.2 ps      +25.1, +6.2 ps      +25.6, +5.5 ps
Hold WNS, shift, SS and FF                                                  +39.1, +14.1 ps     +37.1, +6.2 ps      +37.3, +5.5 ps
Global route overflow                                   0
Router violations                                                           0                   0                   0
Signal pins above 320 ps, SS                                                                    0                   21
DRC markers judged                                                                              0                   2
==================================  ==================  ==================  ==================  ==================  ==================

The setup miss after placement is closed by the repair after clock tree
synthesis and global route. In run R10 the ECO stage's extraction read
-11.8 ps at SS on the dwell control broadcast into the lanes, and 7 drivers
of signal pins above 300 ps. Its log gives the round.

.. code-block:: text

   eco mode func corner ss setup_wns_ps -11.8 hold_wns_ps 18.2 hold_tns_ps 0.0
   eco_setup pass 1 failing_paths 2 edits 16 worst_ps 13.2
   eco_slew pass 1 drivers 7 upsized 7
   eco_slew pass 2 drivers 0 upsized 0
   eco mode func cells_changed 23 nets_rerouted 55

The 16 edits (threshold swaps and upsizes) on the two failing paths gave
+13.2 ps, and the 7 slew drivers were upsized. Together the round
changed 23 cells and rerouted 55 nets. A second extraction found nothing to
fix in either mode, and the stage ended with "both modes clean after cycle
2". Sign-off's worst setup path at SS runs from the dwell control
(u_covariance/u_dwell_control/dump_cycle) into the count read register
(u_covariance/count_read), at the same +13.2 ps. Its worst hold at FF, in
both modes, is on a path from the register port into a data pin of weight
SRAM 4, so it rests on the SRAM's typical-only view and is an estimate.
Sign-off found no DRC marker and no pin above the 320 ps slew limit.

Run R08 differed in two points, and each left a miss at its sign-off. Its
trunk was routed at double width on M5 to M7, and two DRC markers of rule
M5.W.3 (an M5 wire at an even multiple of the minimum width) lay on a
double-width jog of the trunk at x = 144.92 um, y = 51.78 and 52.12 um. Its
ECO stage repaired setup alone, and sign-off's electrical check found 21
pins above the 320 ps slew limit at SS, the worst 365 ps at
u_covariance/u_dump/_2373_/A, and none at TT or FF. Run R10 keeps the trunk
at the minimum width (section 10.4), and its ECO stage upsizes the driver of
every signal pin above 300 ps on its extraction, a margin below the limit.
Setup is 5.6 ps lower than in run R08, on the same broadcast. Placing
u_dwell_control between the two halves of the correlator would shorten that
path, and this was not tried.

The global route of run R10 uses the layers as follows, after its repair.

======  =====
Layer   Usage
======  =====
M2      56.1%
M3      42.1%
M4      34.0%
M5      11.3%
M6      16.7%
M7      2.0%
======  =====

Earlier runs placed the design on larger outlines. Run R03 placed the RTL
from before the carry-save products at 47.19%, and runs R05 to R07 routed
the present RTL at about 47%, which led to the outline of section 12.1.

13 Power Grid
=============

13.1 Structure
--------------

The grid uses the layers listed below, as built in runs R08 and R10. Every
strap is a VDD and VSS pair, and the pitch is that of the pairs.

=====  ===========  =========  =========  ==================================================
Layer  Direction    Width      Pitch      Role
=====  ===========  =========  =========  ==================================================
M1     horizontal   0.018 um   0.54 um    rails along the cell rows
M2     horizontal   0.018 um   0.54 um    rails over the M1 rails
M5     vertical     0.120 um   5.4 um     straps, joined to the rails by via stacks
M5     vertical     0.120 um   2.7 um     macro grid, straps over each SRAM joined to its
                                          M4 supply bars
M6     horizontal   0.288 um   5.4 um     straps
M7     vertical     0.544 um   10.8 um    straps that are the block's VDD and VSS pins
=====  ===========  =========  =========  ==================================================

Each SRAM's supply pins are horizontal M4 bars across the macro's width. The
macro grid joins them to M5 straps at half the core pitch, which the macro
leaves free above M4, and these join the M6 straps. The grid is cut around
the keep-out on every layer. Signal routing uses M1 to M7. Outside the
macros the straps take 4.4% of M5, 10.7% of M6 and 10.1% of M7.

13.2 Sizing estimate
--------------------

The strap pitch was derived from the static IR budget of 3% per rail before
any layout run, from the power estimate below. The estimate is kept only as
the basis of that sizing, and the measured power and drop of the release run
R10 are given in section 13.4. The budget is taken at SS, 3% of 0.63 V or
18.9 mV, with the current of the block's power at 0.63 V. This is the harder
case, since sign-off's analysis at the 0.7 V typical corner allows 21 mV for
a smaller current. The block's power is estimated below from the planned
cell counts and the requirement's macro figures. Energies are taken at 0.7 V
from the kit's LVT Liberty.

==================  ==========================================================  ========
Part                Basis                                                       Power
==================  ==========================================================  ========
clock               6,400 clock pins x 2.0 fJ per cycle x 1.0625 GHz            13.6 mW
logic               43,600 cells x 0.25 transitions per cycle x 0.9 fJ          10.4 mW
                    x 1.0625 GHz
leakage             50,000 cells x 20 nW (DFFHQNx1 LVT at SS and 100 C)         1.0 mW
standard cells                                                                  25.0 mW
weight SRAMs        5 x 4 mW                                                    20.0 mW
covariance banks    2 x 6 mW                                                    12.0 mW
block                                                                           57.0 mW
==================  ==========================================================  ========

The 2.0 fJ per clock pin is a flop's clock internal energy (about 0.9 fJ per
cycle for DFFHQNx1), its pin (0.49 fF) and about 1.7 fF of leaf wire and
buffer input. The 0.9 fJ per logic transition is about 1 fF of load and
0.4 fJ internal. The activity of 0.25 allows for the glitching of multiplier
trees on random sample data. At 0.63 V the block draws 90.5 mA on each rail.

The current densities that size the grid follow from this estimate. The
standard cells draw 39.7 mA over 15,942 um2 (the core less the keep-out and
the macros), 2.49 uA/um2 on average, and the grid is sized for twice that,
4.98 uA/um2, in the multiplier arrays. A 128x64 macro draws 6.35 mA over
361 um2, 17.6 uA/um2, and a 256x64 macro 9.52 mA over 702 um2, 13.6 uA/um2.
The 128x64 macro is the densest load and sets the pitch.

13.3 Strap pitch
----------------

The technology LEF gives no sheet resistance, so the kit's layer RC settings
for OpenROAD (setRC.tcl of the ASAP7 platform) are used. They give resistance
per length at minimum width, which converts to the sheet resistances below.
Via resistances come from the same settings.

=======  ====================  ===============  ========================
Layer    Resistance per um     Sheet            At the grid's width
         at minimum width      resistance
=======  ====================  ===============  ========================
M1       70.4 ohm (0.018 um)   1.27 ohm/sq      27.9 ohm/um (M1 and M2
M2       46.2 ohm (0.018 um)   0.83 ohm/sq      rails in parallel)
M4       20.3 ohm (0.024 um)   0.49 ohm/sq      5.08 ohm/um (0.096 um macro pin)
M5       19.3 ohm (0.024 um)   0.46 ohm/sq      3.86 ohm/um (0.120 um)
M6       11.9 ohm (0.032 um)   0.38 ohm/sq      1.32 ohm/um (0.288 um)
M7       12.5 ohm (0.032 um)   0.40 ohm/sq      0.74 ohm/um (0.544 um)
=======  ====================  ===============  ========================

The M7 straps are the block's pins over their whole length and are taken as
the feed. Current then flows from the rails (or a macro's M4 bars) along M5 to
the nearest M6 strap and along M6 to the nearest M7 strap. A strap of
resistance r per um that collects a uniform current j per um between two feed
points a distance s apart drops j r s^2 / 8 at its middle. With a current
density J, M5 and M6 pitch P and M7 pitch P7, the worst drop per rail is the
sum of these terms.

* rails: J x 0.54 x 27.9 x P^2 / 8, and the rail to M5 via stack (one cut
  each of V2, V3 and V4, 46.2 ohm) carrying J x 0.54 x P
* macro pin bars: J x 0.768 x 5.08 x P^2 / 8
* M5: J x P x 3.86 x P^2 / 8, and the M5 to M6 via (4 cuts, 2.95 ohm)
  carrying J x P^2
* M6: J x P x 1.32 x P7^2 / 8, and the M6 to M7 via (4 cuts, 2.05 ohm)
  carrying J x P x P7

With P7 = 2P, the drop under a 128x64 macro reaches half the budget,
9.45 mV, at P = 6.1 um, and the whole budget at P = 8.0 um. The grid is sized
for half the budget, so that the current estimate can be wrong by a factor of
two, and the pitch is set to 5.4 um (ten rail pairs) for M5 and M6 and
10.8 um for M7. The drops at that pitch are listed below, in mV.

============================  ======  ======  =====  =====  =====  =====  ======
Load                          Rails   Rail    M5     V5     M6     V6     Total
                              or M4   stack
============================  ======  ======  =====  =====  =====  =====  ======
cells, 4.98 uA/um2            0.27    0.67    0.38   0.43   0.52   0.60   2.86
128x64 macro, 17.6 uA/um2     0.25    none    1.34   1.51   1.82   2.10   7.02
256x64 macro, 13.6 uA/um2     0.19    none    1.03   1.17   1.41   1.62   5.42
============================  ======  ======  =====  =====  =====  =====  ======

The worst drop, 7.0 mV under a weight SRAM, is 37% of the 18.9 mV budget.
These figures are an estimate from a planned power and a uniform-current
model. Section 13.4 compares them with sign-off's static IR analysis of run
R10.

13.4 Measured power and IR drop
-------------------------------

Sign-off's static analysis of the release run R10 takes the power of the
testbench's sustained workload at TT (0.7 V) and adds 4 mW for each 128x64
and 6 mW for each 256x64 macro to what the SRAMs' Liberty views state. The
views are typical-only, so the SRAM power, and every current and drop below
that rests on it, is an estimate. The activity comes from a simulation
without cell delays, so glitch power is left out. The power is listed below
beside the sizing estimate of section 13.2.

==========================  =========================================  =======  ===============
Part                        Basis                                      Run R10  Sizing estimate
==========================  =========================================  =======  ===============
clock network               sign-off's clock group                     2.7 mW
registers                   sign-off's sequential group                5.7 mW
combinational logic         sign-off's combinational group             11.9 mW
standard cells                                                         20.4 mW  25.0 mW
weight SRAMs                5 x (4 mW + 0.14 mW from Liberty)          20.7 mW  20.0 mW
covariance banks            2 x (6 mW + 0.33 mW from Liberty)          12.7 mW  12.0 mW
block                                                                  53.7 mW  57.0 mW
==========================  =========================================  =======  ===============

Run R08 gave the same figures to 0.1 mW.

At 0.7 V the block draws 76.7 mA on each rail. The current densities that
follow from the measured power are listed below. A region's density is its
power over its area at 52% (section 12.4), which takes every region as
placed at the mean density. The region powers are those of run R08, whose
total equals that of run R10.

=============================  ========  ==========  ==========  ============  ===============
Load                           Power     Current     Area        Density       Sizing basis
=============================  ========  ==========  ==========  ============  ===============
standard cells, average        20.4 mW   29.1 mA     18,104 um2  1.61 uA/um2   2.49 uA/um2
input stage                    1.38 mW   1.97 mA     594 um2     3.31 uA/um2   4.98 uA/um2
covariance control             1.08 mW   1.54 mA     459 um2     3.36 uA/um2   4.98 uA/um2
array_q                        4.44 mW   6.34 mA     2,692 um2   2.35 uA/um2   4.98 uA/um2
128x64 macro                   4.14 mW   5.92 mA     361 um2     16.4 uA/um2   17.6 uA/um2
256x64 macro                   6.33 mW   9.04 mA     702 um2     12.9 uA/um2   13.6 uA/um2
=============================  ========  ==========  ==========  ============  ===============

The standard-cell area is the core less the keep-out and the macros. At 0.7
V every measured density lies below the one that the grid was sized for, and
the densest cell regions reach about two thirds of it. The sizing basis is
taken at 0.63 V, where the 128x64 macro would draw 18.2 uA/um2, 3% above its
basis. The block is fed from the chip's M8 straps, which are taken to cross
the M7 straps every 21.6 um and to join them there. signoff/menai_hre.toml
lists these feed points, written from the routed database by
scripts/power_sources.py, with 104 on each rail in runs R08 and R10. Each
rail has 18 M7 straps crossed six times, and the four straps above the
keep-out stop at its north side and miss the lowest crossing. The drops that
sign-off found in run R10 are listed below. Run R08 gave the same worst
drops at the same places.

======  ==========  ==================  ===============================================
Rail    Worst drop  Share of 0.7 V      Place of the worst drop
======  ==========  ==================  ===============================================
VDD     8.04 mV     1.15%               under weight SRAM 3, at (72.6, 108.2) um
VSS     7.90 mV     1.13%               under weight SRAM 2, at (49.4, 107.9) um
======  ==========  ==================  ===============================================

The average drop is 1.08 mV on VDD and 1.07 mV on VSS. As the sizing
predicted, the worst drop lies under a weight SRAM. The model of section 13.3
gives 6.5 mV there at the measured 16.4 uA/um2, 19% below sign-off's figure.
The model takes each M7 strap as fed over its whole length, while sign-off
feeds it only at the crossings. Its macro rows also take M5 at the core pitch
of 5.4 um, where the macro grid has 2.7 um. Sign-off's figure is the one
of record. Its 8.04 mV is 38% of the 21 mV that 3% allows at 0.7 V.
Taken at SS with the same power at 0.63 V, every current grows by 0.7/0.63,
and the drop becomes about 8.9 mV, 47% of the 18.9 mV budget. Both figures
are estimates, since they rest on the SRAMs' stated power.

13.5 Cuts and edges
-------------------

Where a layer ends, at the keep-out or at the core edge, its last span is
fed from one side only, and an end of length s drops j r s^2 / 2. The end
therefore lies within half a pitch of a strap of the feeding layer, so that
it drops no more than an interior span. The distances of runs R08 and R10
are listed below, for the farther strap of each pair. Beside the keep-out,
M7 is counted only from the straps that pass it, because those above it stop
at its north side.

=====  ====================================  =================  ========
Layer  Edge                                  Distance           Rule
=====  ====================================  =================  ========
M5     keep-out's west and east sides        0.56 um            2.7 um
M5     core's west and east edges            0.78 um            2.7 um
M6     keep-out's north side                 1.61 um            2.7 um
M6     core's south edge                     0.90 um            2.7 um
M6     core's north edge                     4.08 um            2.7 um
M7     keep-out's west side                  9.02 um            5.4 um
M7     keep-out's east side                  7.43 um            5.4 um
M7     core's west and east edges            4.48 um            5.4 um
=====  ====================================  =================  ========

Three edges miss the rule. The last M6 pair lies 4.08 um below the core's
north edge, so the M5 ends there drop up to 2.3 times an interior span. The
M6 straps beside the keep-out end up to 9.02 um from the nearest M7 strap
that passes it, and drop up to 2.8 times an interior M6 span. Sign-off's
drops at these edges stay below those under the weight SRAMs. In run R08,
whose worst drops run R10 repeats, it found at most 1.8 mV along the north
edge between the macros, 4.5 mV beside the keep-out's west side and 1.9 mV
beside its east side, and 6.1 mV on VSS just above its north side. The M7
straps above the keep-out stop at its north side, and the rows inside it are
removed.

13.6 Integration
----------------

The 3% is the block's own part of the limit, from its M7 pins to its cells.
The chip's grid adds its own drop to the pins, since the drops of the levels
add. The chip's grid must reach the M7 pins along their length. Fed from the
north and south edges alone, the 18 M7 straps of a rail would carry the
block's current over the 120.15 um of the die. With the measured 53.7 mW
taken at 0.63 V (85.3 mA), they would drop about 52 mV, nearly three times
the block's budget.

14 Leakage Recovery ECO
=======================

14.1 What the ECO changes and keeps
-----------------------------------

Release 1.1 is release 1.0 with cells moved to higher-threshold flavours of
the same footprint. The frozen flow's RTL, constraints and scripts are
unchanged, so make still builds the release 1.0 database
(build/flow/6_final.odb), and eco/leakage_recovery.sh (make lp) starts from
it, named by the variable LP_START, and writes build/lp. The LVT, RVT and
SLVT versions of an ASAP7 cell share size and pin shapes, so a swap moves no
cell and no wire, and only the GDS changes below M1. Outline, pins, clock
tree and the LEF abstract stay as released, which makes 1.1 a drop-in
replacement. signoff/menai_hre_lp.toml judges build/lp with the same locked
limits and a [frozen] table started from the release 1.0 database, which
keeps logic, placement, pins, pin order, outline, the clock tree and the
wires and vias of M1 to M7.

The ECO keeps the cells of three groups:

- the clock network, every cell from core_clk, reg_clk and scan_clk through
  buffers, inverters, the root multiplexers and the regional gates to the
  register and SRAM clock pins, traced on the database by
  scripts/clock_network.tcl (500 cells, 6,305 register and 7 SRAM clock
  pins, which equals the clock report's 6,223 core_clk sinks with the seven
  SRAMs plus 89 reg_clk registers);
- the port cones, every cell from a data, reset or scan input to its first
  registers and from the last registers to each output, those registers
  included, so the block's port arcs stay as released (1,327 cells over 281
  ports; scan_en and test_mode are left out because they reach every scan
  flop);
- the flops on a clock leaf that serves as the reference pin of an input
  delay, since their clock pin load moves that reference.

Registers keep their cells as well. A flop's clock pin load changes with
its flavour (SDFHx1: 0.476, 0.462 and 0.448 fF for SLVT, LVT and RVT), which
moves its leaf's arrival and the hold of every endpoint on that leaf, and
its hold time rises with the threshold. A first run that swapped flops
found 1,702 hold endpoints at FF below their start values and chased them
for several passes. Every other standard cell with an RVT twin is a
candidate.

14.2 Threshold plan
-------------------

At SS an SLVT cell leaks about 6 times its LVT twin and 40 times its RVT
twin (section 14.5 gives the measured split), so the ECO takes each
candidate to RVT where timing allows and to LVT where only that fits. A
candidate's margin is its worst setup slack at SS in func mode less the
floor of section 14.3. Its cost is its slowest arc delay times the ratio of
the twins' table delays at 40 ps input slew and 11.52 fF less one, from the
kit's SS Liberty (eco/leakage_table.py). Each round takes the 5,000
candidates with the highest leakage saved per ps of cost whose cost fits the
margin, re-times on the extracted parasitics, and undoes, lowest ratio
first, the swaps on every path that has fallen below its bound. A swap
whose driver then exceeds 300 ps of slew goes back too. Rounds repeat until
one keeps fewer than 100 swaps.

Each mode and corner then judges the result in a session of its own (func
and shift, SS for setup and FF for hold): setup may not fall below the floor
or below the start value where that is lower, and hold at FF may not fall
below each endpoint's value on the release 1.0 database, to within 5 fs. A
higher threshold only slows a data path, so a hold fall comes from a load,
slew or clock-pin capacitance change beside the path. The check reverts the
swaps on the failing path, on its nets as loads and on the clock leaves of
its launch and capture registers, then those in its fan-in, then those of
its unit, and runs again until no endpoint fails. Slew and capacitance
violations may not grow.

14.3 Guard band
---------------

The floor is release 1.0's worst setup slack of 13.2 ps plus a guard band
for the difference between the ECO's own timing and sign-off's. The band was
measured on the release 1.0 database of run R10 by eco/guard_band.tcl and
eco/guard_band.py, endpoint by endpoint. The ECO's side is its own session
(flow libraries, flow constraints, the flow's extraction of the database).
Sign-off's side reads sign-off's Liberty copies, its SS extraction and the
effective constraints that it wrote for the mode. The worst endpoint reads
13.224 ps on both sides. The differences are listed below.

=====  ===================  ==============  ============================  ================
Mode   Endpoints timed      Differing       ECO above sign-off, at most   ECO below, at most
=====  ===================  ==============  ============================  ================
func   13,207 of 19,512     295             5.095 ps                      5.095 ps
shift  867 of 19,512        14              0.000 ps                      0.001 ps
=====  ===================  ==============  ============================  ================

Every difference in func mode is exactly 5.095 ps, at 84 ports and at 211
registers that the ports feed, whose cells the ECO keeps. The constant
points at the latency of the reference pin that the port delays are set
against, which was not traced further. The band is the
largest amount by which the ECO's timing is optimistic anywhere, 5.1 ps, so
the floor is 18.3 ps (LP_FLOOR_PS in the Makefile). In shift mode sign-off
also times 12,340 functional endpoints that the flow's shift constraints
leave untimed. Their setup slack is over 6 ns, and their hold paths are the
functional ones that the func-mode check judges.

14.4 Recovery by region
-----------------------

The release run R11 swapped 10,906 cells. The swaps that the recovery kept
and the checks left standing are listed below by region, taken from the unit
that holds each cell, and by flavour change. "other" holds the register
port, the control sequencer, the dwell control and the top level. The table
was counted from R11's swap list against the masters of release 1.0's
database. The region table in R11's own log (build/lp/logs/apply.log) put
every lane cell under "other", because its lane patterns lost their escapes
and matched no lane name; eco/lp_procs.tcl was corrected after R11.

==========  ======  ======  ======  ======
Region      SL>R    SL>L    L>R     Total
==========  ======  ======  ======  ======
array_i     1,749   1       380     2,130
array_q     1,700   0       396     2,096
counts_off  1,230   49      185     1,464
counts_on   1,109   70      113     1,292
weights     492     22      129     643
input       309     21      51      381
format      203     29      52      284
dump        129     2       113     244
corr_a      557     80      96      733
corr_b      505     100     104     709
other       121     1       808     930
total       8,104   375     2,427   10,906
==========  ======  ======  ======  ======

SLVT cells fell from 15,266 to 6,787 and RVT cells rose from 32,307 to
42,838. The eight lanes hold 11,411 cells, 752 of them registers, which the
ECO keeps. Of their 3,132 candidates (2,494 SLVT and 638 LVT cells outside
the port cones), the recovery kept 2,297, the mode and corner checks reverted 855 and
1,442 remain. The lanes' leakage at SS at the workload fell from 0.182 mW to
0.101 mW, 12.6% and 12.5% of the block's standard-cell leakage (power
report, R11). No lane output pin had less than 18.9 ps of setup slack at
the start, and the ECO's estimated cost of an RVT swap in the lanes had a
median of 19.5 ps, so most lane candidates fitted the margin above the
floor. The split of the 855 reverts by mode and corner was not traced.

The recovery itself kept 17,211 swaps with setup at SS no lower than the
floor in either mode. The hold check at FF in func mode then found 3,532
endpoints below their start values, by up to 2.06 ps, and reverted 6,279
swaps, and in shift mode 192 endpoints and 309 swaps. Most falls come from
loads. An RVT input has less capacitance than its SLVT twin, so a swapped
load speeds its driver on another cell's hold path. Only 2 of the 3,532
endpoints had a swapped cell on the worst path itself. Three more cycles
reverted 21 swaps whose return to a faster cell had pushed setup paths
below the floor, and then 1, and the fourth cycle found every mode and
corner within its bounds. An earlier order of the check, which reverted the
swaps of an endpoint's whole unit after its fan-in, kept only 4,130 swaps,
and a first run that also swapped flops found 1,702 hold endpoints falling
(runs/r11_release.rst).

14.5 Power by mode and corner
-----------------------------

The power of both releases, from scripts/power_report on the final
databases of the release run R11 with sign-off's parasitics of each, is
listed below in mW. Standard-cell leakage at SS at the workload fell from
1.447 mW to 0.811 mW, 56.0% of release 1.0's, and the flavour counts of the
report (RVT 42,838, LVT 9,821, SLVT 6,787) equal the ECO's log. The clock
network (0.108 mW) and the registers (0.152 mW) keep release 1.0's leakage,
and the combinational cells fell from 1.187 mW to 0.551 mW. The SRAM
figures are estimates and are left out of the standard-cell columns.

========  ======  ==========  ==========  ============  ============  ==========
Mode      Corner  Cells, 1.0  Cells, 1.1  Leakage, 1.0  Leakage, 1.1  SRAMs
========  ======  ==========  ==========  ============  ============  ==========
workload  SS      20.635      19.042      1.447         0.811         2.955
workload  TT      23.153      22.468      0.214         0.112         2.955
workload  FF      30.451      29.674      0.134         0.070         2.955
idle      SS      2.836       1.920       1.903         0.988         0.902
idle      TT      1.365       1.217       0.285         0.137         0.902
idle      FF      1.622       1.528       0.178         0.084         0.902
shift     SS      5.007       4.290       1.188         0.641         2.792
shift     TT      4.741       4.546       0.175         0.088         2.792
shift     FF      6.130       5.931       0.110         0.055         2.792
========  ======  ==========  ==========  ============  ============  ==========

Sign-off's own analysis of section 13.4 gives 53.12 mW for release 1.1
against 53.72 mW for release 1.0, at TT with the SRAM additions, and the
same drop of 1.15% (8.04 mV) on VDD.

15 Speed Grade 1125 MHz
=======================

15.1 What the grade changes and keeps
-------------------------------------

Release 1.2 is the same block, cycle for cycle, signed off with core_clk at
1125 MHz (888 ps). It is built by `make g1125` into build/g1125 with the
settings of flow/g1125.mk, from the RTL, constraints and flow scripts of
releases 1.0 and 1.1, which take the grade's values by variable with the
released values as defaults. No RTL file changed, so eco/ holds no patch
for the grade. The chip places its four instances in one footprint and
feeds them at the same points, so the grade keeps the outline of 192.240 x
120.150 um, the keep-out, the 288 pins in their order and the 36 M7 straps
of release 1.0, and its LEF abstract equals release 1.0's.

==========================  ==========================================  ===========================
Setting                     Grade                                       Releases 1.0 and 1.1
==========================  ==========================================  ===========================
CORE_CLK_PERIOD_PS          888, in every session that reads the SDC    941 (default)
Port budgets of 30%         267 ps, from the period                     283 ps
Crossing bounds             888 ps, and the budgets plus 888 ps         941 ps
ABC_CLOCK_PERIOD_IN_PS      888                                         941 (config.mk)
FLOORPLAN_DIE               192.240 120.150, the released die           derived from the area
LANE_BAND_RAISE_UM          8                                           0
BROADCAST_REGISTERS         s3_first s3_count, above the keep-out       placed freely
TIME_AS_SIGNOFF             1, in the flow's sessions only              unset
CLOCK_UPSIZE_AT_BALANCE     1, clock upsizing before the balance        unset, at the route stage
BALANCE_CORRECTIONS_PS      eight regions, -6.3 to +5.5 ps (15.4)       unset
BALANCE_FINE_PS             10                                          unset, no fine rounds
LP_FLOOR_PS                 worst+0.0                                   18.3
Design file                 design_g1125.json, core_clk 0.888 ns        design.json, 0.941 ns
==========================  ==========================================  ===========================

The floorplan stage of the grade takes the die by FLOORPLAN_DIE instead of
deriving it from the synthesized area, which moves it by a row for a
change of a few um2 (section 12.1). After the grid is built,
flow/scripts/compare_floorplan.py compares die, core, blockages and
obstructions, pins with their order and the M7 straps with release 1.0's
grid database, and the flow stops on any difference. Synthesis at 888 ps
wrote the same netlist as at 941 ps (run R13), so all of the area budget
of about 2% (8,086 um2 of cells at 53% against 7,921.7 um2 routed in
release 1.0) is left to repair and the clock trees.

15.2 Constraints read against sign-off
--------------------------------------

Two differences between the flow's timing and sign-off's were traced on the
release 1.0 database at 941 ps, and the grade's flow sessions time both as
sign-off does (TIME_AS_SIGNOFF=1). Unset, neither change has any effect, and
write_sdc of both modes is byte-identical to that of the constraints
before the change.

The port budgets count from the register nearest the mean clock arrival
(at_mean_arrival). Sign-off reads the parasitics before the SDC, so it
picks that register on the extracted tree. The flow's ECO and recovery
sessions read the SDC first and picked it on pin loads alone, another
register with an earlier late latency. The table gives the two picks at
SS. The earlier reference made the 158 registers fed by core_clk inputs
5.095 ps optimistic and the 49 core_clk outputs as pessimistic, and 35
reg_clk outputs and 53 registers differed by 0.993 ps. With TIME_AS_SIGNOFF set, a
session on the routed tree reads its parasitics first, and the endpoint
comparison of eco/guard_band.tcl gives no differing endpoint in func mode.

==========  ===========================================  ==========  =======================================  ==========
Clock       Flow's reference, SDC before parasitics      Late, SS    Sign-off's reference                     Late, SS
==========  ===========================================  ==========  =======================================  ==========
core_clk    u_covariance/u_counts_off/count_value[1002]  276.966 ps  u_covariance/u_dwell_control/overrun[5]  282.060 ps
reg_clk     u_register_port_reg/held_address[0]          251.687 ps  u_register_port_reg/reg_rdata[14]        250.694 ps
==========  ===========================================  ==========  =======================================  ==========

The recovery runs one corner per session, so it now times every func
endpoint as sign-off does, and its guard band is 0. The flow's ECO stage
loads SS and FF in one session, and one SDC holds one reference register,
while sign-off picks one per corner. Its core_clk reference then sits
1.682 ps late at SS. The ports concerned have about 290 ps of setup slack,
so the ECO stage's setup repair is not affected, and it was left as it is.

In shift mode test_mode holds the test enable of every regional clock gate
at 1. OpenSTA then keeps only the gate's conditional falling arc, so no
rising edge of scan_clk reaches the 5,890 gated flops, and the flow's shift
constraints left 12,340 endpoints untimed (5,891 scan inputs, 5,890 data
pins, 513 SRAM pins and 46 ports). Sign-off times them, and its worst hold
of releases 1.0 and 1.1 (+6.2 ps, shift, FF) lies on one of them. The grade's
shift constraints therefore leave the gates' test enables unknown
(set_logic_dc) in the flow's sessions, which keeps every arc of the gate,
and the flow's shift timing then covers the same 13,207 endpoints as
sign-off's, within 0.001 ps of setup and with no difference in hold at
SS.

15.3 Placement of the dwell control's broadcast
-----------------------------------------------

At 941 ps the ECO stage of every release run repaired 12 to 20 ps on the
dwell control's first-sample broadcast (section 12.5). The register
u_covariance/u_dwell_control/s3_first drives 233 endpoints in the eight
lanes, and s3_count as many. Placed freely, it sat beside the keep-out's
north-east corner (116.9, 43.5 um in run R13), more than 110 um from the
far lanes of corr_a, and its buffer tree took about 300 ps before 537 ps of
lane logic. The rows above the keep-out, between the halves, were nearly
empty, while the east half's lanes and counts_on filled the south-east band.

The grade holds s3_first and s3_count at the keep-out's centre, 2 um above
its top edge (96.1, 32.0 um), during the incremental global placement, so
that both halves are reached over the same distance, and raises each half's
lane band by 8 um into the empty rows. Global route then needed 2.7% less
routing demand, with every layer lower (R14 against R13).

The table gives the worst setup at SS in func mode after each stage, for
the release placement at 888 ps (R13), the grade's placement (R14, stopped
at global route), the grade of run R16 and the grade as released (R17,
whose clock balance is that of section 15.4), with the class of the worst
path of R17. Placement figures have ideal clocks, and the routed figures
are the ECO stage's extraction.

================  ======  ======  ======  ======  ==================================================
Stage             R13     R14     R16     R17     Worst path of R17, start to end
================  ======  ======  ======  ======  ==================================================
global place      -31.1   -85.9   -85.9   -85.9   dwell_control/s3_first to lane accumulator
repair            +0.5    +0.5    +0.5    +0.5    dwell_control/dump_cycle to count_read
detail place      -84.5   -20.0   -20.0   -20.0   dwell_control/s3_first to lane accumulator
clock tree        -108.4  -38.1   -38.1   -38.1   dwell_control/dump_cycle to count_read
balance           -111.1  -48.4   -48.4   -57.9   dwell_control/s3_first to lane accumulator
tree repair       +9.7    +7.7    +7.7    +9.2    dwell_control/dump_cycle to count_read
global route      -11.4   +0.3    +0.1    -5.7    dwell_control/s3_first to lane 6 accumulator
detail route      -16.1           -24.1   -24.1   g_lane[6] column_sample to product (lane multiplier)
ECO stage         +4.0            +4.3    +4.7    dwell_control/s3_first to lane 6 accumulator
================  ======  ======  ======  ======  ==================================================

The limiting class moves with each stage. After placement it is the dwell
control's broadcasts, into the lanes and into the count read. After the
tree repair it is the dump_cycle path into the count read. In R16, global
route left the register port's read path and the dump_cycle path at the
limit, and the routed worst path was local to lane 6 of the east half, from
a reference sample register into the lane's product register (-24.1 ps,
four endpoints), which the ECO stage repaired with 9 edits on 4 paths; the
broadcast read +10.8 ps there. After R16's ECO stage the worst path was the
register port's read of the command address (+4.3 ps), which no stage
changed. In R17 the balanced tree of section 15.4 launches s3_first, on the
ungated south-east root, later against corr_b's lanes, and the broadcast
into lane 6's accumulator limits global route at -5.7 ps. Routed, the
worst path was again local to lane 6's multiplier, from column_sample[0]
into product[15] (-24.1 ps, four endpoints), and the broadcast read
+4.5 ps. The ECO stage repaired the multiplier with 23 edits in two passes
(26 cells, 59 nets rerouted), and the broadcast into lane 6's accumulator
limits the grade after it at +4.7 ps.

15.4 Clock tree
---------------

The grade keeps the clock structure of section 10: the root multiplexers,
the planned trunk beside the keep-out, the H-tree, one regional gate per
region and the same regions. scripts/clock_report gives the figures below
on the grade's flow database with sign-off's parasitics, in run R17 and,
before the balance was changed, in run R16.

==================================  =================  =================  =================  ==========
Figure                              R16, SS            R17, SS            R17, FF            Limit
==================================  =================  =================  =================  ==========
Largest insertion to a clock pin    299.4 ps           295.8 ps           204.0 ps           350 ps
Skew over every flop and SRAM pin   39.7 ps            32.5 ps            32.8 ps            80 ps
Flops behind a regional gate        94.76%             94.76%             94.76%             90%
Spread of the region means          31.9 ps            15.6 ps            12.1 ps            20 ps
==================================  =================  =================  =================  ==========

In run R16 the spread at SS was 31.9 ps. Its cause was read from that run's
databases, with the arrival at each regional gate, through the gate and over
its leaf tree taken on the global-route estimate of each stage and on
sign-off's extraction of the final database. The balance stage levels the
regions' mean arrival on global-route parasitics, and had left them within
15.9 ps. The route stage then upsizes each clock buffer whose loads see more
than 45 ps at SS, for sign-off's clock pin slew limit. On the grade's
placement it upsized 22, most of them in the leaf trees of array_i,
array_q, weights, corr_a, corr_b and the counts, whose sinks then arrived
10 to 13 ps earlier, while format, dump and input kept theirs. Format, with
three pads, ended 31.9 ps after array_q, which had none.

The grade changes the balance in three ways, set in flow/g1125.mk and unset
for releases 1.0 and 1.1, whose databases are unchanged by them (run R17):

* CLOCK_UPSIZE_AT_BALANCE: the balance stage runs the route stage's
  upsizing (flow/scripts/clock_upsize.tcl) before it measures, and the
  route stage leaves the balanced tree as it is. Run at both stages, it
  took 14 buffers a second step (a development run of R17).
* BALANCE_CORRECTIONS_PS: on R16's routed tree, the global-route estimate
  read each region's mean 30.4 to 42.2 ps later than extraction, with a
  median of 35.9 ps. The trunk to each gate was about 30 ps late on every
  region but input (34.6 ps), and the leaf trees from 0.9 ps (corr_b) to
  8.8 ps (array_q). The balance adds each region's difference from the
  median to its mean (input -6.3, array_q -5.0, array_i -1.6, weights -0.5,
  format +1.6, counts_on +2.1, dump +2.3 and corr_b +5.5 ps), and so levels
  the means that extraction reads.
* BALANCE_FINE_PS = 10: a pad adds 21 to 23 ps on this tree, and the
  rounds at a step of 30 ps leave a root up to 15 ps short. Fine rounds
  give one more pad to a root still more than 10 ps short; in R17 they
  padded array_q and input.

In R17 the balance left the corrected means within 15.4 ps on global-route
parasitics, and extraction put the region means at SS between format's
272.4 ps and input's 287.9 ps, with array_q at 284.6 ps (265.8 ps in R16).
The route stage upsized no clock buffer, and the tree that sign-off reads
is the balanced one.

The corrections were measured on one routed database of this placement.
They hold while the placement and the trunk stay as they are, and a new
placement needs them measured again.

The chip balances its clock against the port registers' mean arrival and
the timing models' clock tree paths. The grade keeps them within 10 ps of
release 1.1's, as the table gives (sign-off's mean arrival in func mode,
and the Liberty views' rising clock tree paths; scripts/compare_clock_arrival.py
on the recovered databases of 1.1 and the grade, run R17).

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

15.5 Leakage recovery of the grade
----------------------------------

The recovery of section 14 runs on the grade's flow database (make
g1125_lp, build/g1125/lp) with the same rules, in sessions that time every
func endpoint as sign-off does. Its setup floor is the grade's own worst
func slack at SS, at least 0, with no guard band (LP_FLOOR_PS = worst+0.0),
which eco/lp_floor.tcl measured at 4.651 ps in run R17, the figure that
sign-off gives on that database. Hold at FF may not fall below any
endpoint's value on the grade's flow database. signoff/menai_hre_g1125_lp.toml
judges the result with a [frozen] table started from the grade's flow
database.

In run R17 the recovery stopped in its third round: after a first pass of
1,332 reverts, the count read's long paths lost one swap a pass, and
count_read[2] still failed at the bound of 50 passes. Each pass reverts at
least one swap or stops with an error, so eco/lp_recover.tcl now bounds the
passes by the round's swaps plus one (commit 6854b93). A round that settled
within 50 passes runs as before, and release 1.1's recovery at 6854b93 gave
R12's checksum again (run R18).

At 6854b93 the recovery kept 16,326 swaps in seven rounds, and the checks
of every mode and corner reverted 4,982, then 66, then 26, after which no
mode or corner failed. 11,252 cells were swapped, as listed below by
region (build/g1125/lp/logs/leakage_recovery.log), and the Liberty mean
leakage of the standard cells at SS fell from 1,910.2 uW to 992.5 uW
(52.0%). SLVT cells fell from 15,365 to 6,651. Worst func setup at SS went
from +4.65 to +4.72 ps, and hold at FF from +7.94 to +7.95 ps (shift).

==========  ======  ======  ======  ======
Region      SL>R    SL>L    L>R     Total
==========  ======  ======  ======  ======
array_i     1,706   6       338     2,050
array_q     1,731   2       421     2,154
counts_off  1,265   181     309     1,755
counts_on   1,302   194     253     1,749
weights     466     35      121     622
input       244     19      72      335
format      178     34      34      246
dump        123     0       95      218
corr_a      539     92      104     735
corr_b      377     104     94      575
other       93      23      697     813
total       8,024   690     2,538   11,252
==========  ======  ======  ======  ======

At hold endpoints on the scan_out ports the check's path steps cannot name
the cells (the endpoint is a port, STA-2204 or an unfound net, 16 lines in
the check logs of R17, 18 in R16's). It logs each, goes on with the fan-in of the endpoint and its
nets' loads, and judges the endpoint again, so no endpoint is left
unjudged, but those reverts are coarser than the path's.

15.6 Power of the grade
-----------------------

The power of the grade at 1125 MHz, from scripts/power_report --period-ps
888 on both grade databases with sign-off's parasitics of each (run R17),
is listed below in mW with release 1.1's at 1062.5 MHz (run R17, equal to
R12's). Block is standard cells and the SRAM estimate. The grade's dynamic
power rises with its clock rate for the same activity per cycle.
Standard-cell leakage at SS at the workload fell from 1.461 mW to 0.813 mW
in the grade's recovery, 55.6% of its start and 56.2% of release 1.0's
1.447 mW.

========  ======  ==============  ================  ===============  ==============  ==============
Mode      Corner  1.1, block      Grade start,      Grade, block     Grade start,    Grade, cell
                                  block                              cell leakage    leakage
========  ======  ==============  ================  ===============  ==============  ==============
workload  SS      21.998          24.952            23.326           1.461           0.813
workload  TT      25.424          27.695            26.998           0.216           0.112
workload  FF      32.630          35.464            34.674           0.135           0.070
idle      SS      2.823           3.807             2.888            1.921           1.003
idle      TT      2.119           2.331             2.181            0.288           0.139
idle      FF      2.430           2.605             2.510            0.180           0.085
shift     SS      7.082           7.795             7.078            1.198           0.655
shift     TT      7.338           7.517             7.320            0.177           0.089
shift     FF      8.723           8.901             8.699            0.111           0.056
========  ======  ==============  ================  ===============  ==============  ==============

Sign-off's own figure (TT, workload, with the SRAM additions of section
13.4) is 55.02 mW on the grade's flow database and 54.40 mW on its
recovered database, with a static drop of 1.15% on VDD (run R17).

The eight correlator lanes hold 11,470 of the grade's cells. Their leakage
at SS at the workload is 0.188 mW of the standard cells' 1.461 mW (12.9%)
on the flow database and 0.116 mW of 0.813 mW (14.3%) after the recovery,
which swapped 1,310 lane cells (section 15.5; OpenSTA's per-instance
leakage of the power report's workload run, R17). Release 1.1's recovery
also swapped lane cells, 1,442 of them, which its own log had counted under
"other" (section 14.4). In R16 the figures were 0.186 of 1.459 mW and
0.113 of 0.888 mW, with 1,343 lane cells swapped.

16 Derivative L16
=================

16.1 What the derivative changes and keeps
------------------------------------------

The derivative L16 is the block with LANES = 16, the lane count first
planned. Each group is then one full row of the covariance matrix, and a
full sweep takes 16 dwells of each diode state instead of 32. It is a
second footprint for chips that want the shorter sweep, and is not a
drop-in for releases 1.0 to 1.2, whose outline it does not keep. The
figures that follow the lane count are given in section 6 and in the
Menai-HRE Interface, section 4. Ports, clocks, modes, the register map,
the latency of 7 cycles and the 11 clock regions keep their names and
meaning.

The lane count is one setting. rtl/menai_hre.sv takes LANES from the define
MENAI_HRE_LANES, which is 8 when undefined. design_l16.json defines it as
16, so sign-off's benches, coverage, mutants and equivalence see the
derivative through that file, and the Makefile passes the same define to
synthesis (``make GRADE=l16``, settings in flow/l16.mk, build in
build/l16). The top module stays menai_hre with the same ports. The one
RTL difference is the reference select of section 16.8, which exists only
when the define is given, so the releases' netlist is unchanged.

Doubling the lanes doubles the fan-out of the dwell control's broadcast of
the selected group, the first-sample flag and the count, which is the
derivative's first timing risk. The lanes also double in area, while the
40-bit counts halve.

16.2 Region areas
-----------------

Each region is sized again from the derivative's own netlist before the
bands are placed. The next table counts the cells of the scan database of
run R19 by instance name (scripts/region_areas.py), beside the block's of
the same commit. The area at 52% is the cell area and the macros divided
by 0.52.

===========================  ======  ======  ======  ==========  ==========  ==========
Region                       Flops   Macros  Cells   Cell area   Area at     Block, at
                                                     (um2)       52% (um2)   52% (um2)
===========================  ======  ======  ======  ==========  ==========  ==========
input                        415     0       2,140   321.1       617.5       617.5
array_i                      772     0       11,190  1,442.9     2,774.7     2,783.3
array_q                      772     0       11,226  1,446.9     2,782.6     2,773.8
format                       66      0       835     99.1        190.7       190.7
weights                      376     5       2,074   280.3       4,011.6     4,011.6
register port and control    280     0       1,591   215.5       414.4       414.0
dump                         167     2       2,083   246.6       3,175.2     3,086.4
counts_off                   640     0       4,049   571.3       1,098.6     2,083.6
counts_on                    640     0       4,049   571.3       1,098.6     2,083.6
corr_a                       752     0       11,672  1,364.3     2,623.7     1,341.1
corr_b                       752     0       11,672  1,364.3     2,623.7     1,341.1
covariance control           136     0       1,280   157.8       303.4       300.2
taps and others              6       0       2,444   75.8        145.9       138.8
total                        5,774   7       66,305  8,157.3     21,860.7    21,165.7
===========================  ======  ======  ======  ==========  ==========  ==========

Each half of the lanes needs about 2,620 um2 at 52%, twice the block's.

16.3 Floorplan
--------------

The outline follows the rule of section 12.1 from the derivative's own
netlist: the synthesized and scan area (7,666.2 and 420.9 um2, run R19)
times the growth factor 1.0164, with the macros, at 52% of the core less
the keep-out. The floorplan stage gives the die below, 1.6% wider and
taller than the block's. The keep-out is a fifth of the new width and a
quarter of the new depth, centred on the south edge, and the pins keep
their edges and order. The M7 straps keep the 10.8 um pitch, and the chip's
M8 feed grid crosses them every 21.6 um.

===================================  =====================  ==========================================
Item                                 L16                    Block
===================================  =====================  ==========================================
die                                  195.264 x 122.040 um   192.240 x 120.150 um
core                                 193.104 x 119.880 um   190.080 x 117.990 um
keep-out                             78.084 to 117.180 um   76.896 to 115.344 um
                                     by 0 to 30.744 um      by 0 to 30.204 um
core less keep-out                   22,000.0 um2           21,314.2 um2
M7 straps                            36                     36
===================================  =====================  ==========================================

The order of section 12.3 stays, with eight lanes on each side of the
keep-out. Each half is held during the incremental global placement in a
band from the core's south edge to 10 um above the keep-out's top
(LANE_BAND_RAISE_UM = 10), whose depth comes from the table of section
16.2: corr_a from 2.08 to 72.79 um, west of the trunk channel, and corr_b
from 118.16 to 193.18 um, both from 2.08 to 39.51 um, which gives 2,647 and
2,808 um2 for 1,364 um2 of lane cells each. The middle band's gate targets
(input, array_i, array_q and format) and the lane gates' targets move north
by the same 10 um (MIDDLE_BAND_RAISE_UM). The dwell control's broadcast
registers (s3_first, s3_count and s1_group) are held above the keep-out's
centre, 4 um above its top, between the two raised halves, where the
broadcast to both is shortest. The counts, 640 registers a bank, and the
dump engine are placed freely below the banks, and the snapshot path runs
from both halves to the dump engine. The lane ranges are read from the
netlist, so that the same scripts serve both lane counts.

The picture below is the routed layout of the first full pass (run R21).
The two raised lane bands stand either side of the keep-out, and the
input stage's broadcast of the phase samples to both halves runs east
across the rows above it.

.. image:: ../runs/r21_final.png
   :width: 100%

Once the first pass had measured the outline, the derivative takes its die
by FLOORPLAN_DIE (195.264 x 122.040 um), from which the floorplan stage
derives the core, keep-out, pins and straps as before, and the floorplan
stage compares the grid with flow/l16_floorplan.txt. That text reference
holds the die and core, the keep-out's blockage and obstructions, the
channel blockages, the 288 pin boxes with their order and the 36 M7
straps, and was written by compare_floorplan.py --write from the first
pass's grid database. A grid built with the variable from the same netlist
passes the comparison, so a later synthesis cannot move the outline by a
row without the comparison failing. Built that way from a clean checkout,
the first pass gave R21's final database and netlist again, byte for byte
(runs/r21_l16_first_pass.rst, section 8).

The outline measured on the final database of run R21 is listed below.

===================================  =====================  ==========================================
Item                                 Value                  Basis
===================================  =====================  ==========================================
die                                  195.264 x 122.040 um   23,830.0 um2, sign-off's die_area_um2
core                                 193.104 x 119.880 um   3,576 sites by 444 rows, 23,149.3 um2
core less keep-out                   22,000.0 um2           21,980.6 um2 needed at 52% from R19
standard cells routed                8,322.9 um2            66,342 cells, taps included, fill and
                                                            decap excluded
macros                               3,210.2 um2
utilization routed                   52.42%                 final database, floorplan check
utilization after placement          50.95%                 detailed placement, run R20
===================================  =====================  ==========================================

16.4 Clock structure
--------------------

The clock structure of section 10 stays: the root multiplexers, the
planned trunk beside the keep-out, the H-tree, one regional gate per region
and the same 11 regions. scripts/clock_report gives the figures below on
the final database of run R21, with sign-off's SS parasitics.

==================================  ========  ========  ========
Figure                              SS        FF        Limit
==================================  ========  ========  ========
largest insertion                   297.9 ps  204.8 ps  350 ps
skew over every flop and SRAM pin   35.1 ps   30.3 ps   80 ps
spread of the region means          25.9 ps   14.4 ps   20 ps
registers behind a regional gate    94.32%    94.32%    90%
==================================  ========  ========  ========

The region means at SS are listed below, in ps, with their sinks.

===========  =====  ======  ===========  =====  ======
Region       Sinks  Mean    Region       Sinks  Mean
===========  =====  ======  ===========  =====  ======
input        400    270.3   corr_b       752    289.0
array_i      772    271.6   dump         211    281.7
array_q      772    268.8   counts_off   640    291.3
format       64     265.4   counts_on    640    279.2
weights      373    282.3   ungated      323    279.3
corr_a       752    283.5   reg_clk      89     244.6
===========  =====  ======  ===========  =====  ======

The spread at SS exceeds its limit by 5.9 ps. The balance stage left the
means within 20.1 ps on its own estimate, with a pad step of about 21 ps,
and the route stage then upsized 14 clock buffers for the slew limit, the
two causes that section 15.4 found at the grade.

16.5 Setup by stage
-------------------

The table gives the worst setup at SS in func mode after each stage of run
R21, with the class of its worst path, in the terms of section 15.3.

================  ========  ==================================================
Stage             WNS, ps   Worst path, start to end
================  ========  ==================================================
global place      -177.8    dwell_control/s3_first to lane accumulator
repair            +0.2      dwell_control/s1_group to lane reference_sample
detail place      -19.7     dwell_control/s3_first to lane accumulator
clock tree        -14.7     dwell_control/dump_cycle to count_read
balance           -54.5     dwell_control/s3_first to lane accumulator
tree repair       +10.5     dwell_control/s3_first to lane accumulator
global route      +0.2      dwell_control/s1_group to lane reference_sample
detail route      +9.2      (ECO stage's extraction)
ECO stage         +10.5     (ECO stage's extraction)
sign-off          +10.5     dwell_control/s3_first to g_lane[1] accumulator
================  ========  ==================================================

The broadcast of the first-sample flag and of the group into the sixteen
lanes limits every stage but the clock tree. Before legalization the
repaired placement met timing, and detailed placement cost the broadcast
20 ps (run R20). The held registers sit 90 um from the far lanes of each
half, and the tree repair and routing stages take the loss back.

16.6 First pass
---------------

Sign-off of the first pass's final database passed every check of every
mode and corner once its record was written (run R21, SIGNOFF PASS with
28 checks): setup +10.5 ps at SS, hold +7.3 ps at FF in shift mode, port
registers within 16.6 ps of the mean arrival, 58.43 mW at the workload and
a static drop of 1.13%. scripts/power_report gives the power of one
instance below, in mW, beside release 1.1's (the derivative runs its own
workload case, and the SRAM lines are estimates).

====================  ==========  ==========
Mode, corner          L16, R21    1.1
====================  ==========  ==========
workload, SS          30.145      21.998
workload, TT          33.638      25.424
workload, FF          42.942      32.630
idle, TT              2.269       2.119
shift, TT             7.763       7.338
cell leakage, SS      1.427       0.811
====================  ==========  ==========

The first pass left the items below, which the closure of sections 16.7
to 16.10 answers:

* The clock report's region spread at SS is 25.9 ps against 20 ps. A
  development run from the same clock tree with the upsizing moved ahead of
  the balance and fine rounds of 10 ps gave 21.6 ps (runs/r21_l16_first_pass.rst,
  section 7). The rest is the global-route estimate's error by region,
  which must be measured on the derivative's own database.
* The ECO stage's slew margin (300 ps) is not met on one copy of the phase
  broadcast, which reaches lane 10 of corr_b from the west half over about
  100 um through one buffer (309.3 ps at sign-off, limit 320 ps). The stage
  only resizes, so it cannot repair a wire's slew, and the first pass kept
  its last round by ECO_FIRST_PASS. Shift mode had no ECO round.
* The setup margin is +10.5 ps, on the broadcast of s3_first into the
  lanes.
* ECO_FIRST_PASS was still set in flow/l16.mk.
* The derivative had no hand-off views or release, and its locked limits
  had no outline goal. The goal (die area at most 23,840 um2) has since
  been added to them.

16.7 Closure settings
---------------------

Every closure step is a setting of flow/l16.mk, so that releases 1.0 to 1.2,
which set none of them, build as before. The settings are listed below.

========================  ====================================  ==================================================
Setting                   Value                                 Effect
========================  ====================================  ==================================================
MAX_WIRE_LENGTH_UM        60                                    repeaters on longer signal nets in placement and
                                                                route repair
CLOCK_UPSIZE_AT_BALANCE   1                                     the route stage's clock buffer upsizing runs
                                                                ahead of the balance
BALANCE_FINE_PS           10                                    fine balance rounds of one pad
CLOCK_SCHEDULE_PS         corr_a 6, corr_b 6,                   region schedule of section 16.9
                          ungated_south_east -6
CLOCK_ROUTE_BALANCE       1, band 6 ps, at most 6 rounds        post-route clock step before the ECO stage
ECO_FIRST_PASS            unset                                 the ECO stage stops on a failing mode
========================  ====================================  ==================================================

The ECO stage reads its input as ECO_DATABASE, the route stage's database
unless the post-route clock step runs.

16.8 Reference select by half
-----------------------------

At 16 lanes the reference phase r = e / 16 of section 6 is the group g
for every lane, so all sixteen lanes select the same phase. In the
first pass each lane's own select read all 144 bits of s1_y, so every phase
bit ran from the input stage into both halves. One buffer drove a copy of
s1_y[84] to four lanes of corr_a and, about 100 um further, lane 10 of
corr_b, with 309.3 ps of slew at sign-off (section 16.6). A buffer placed
among the far half's loads would still be fed over the same wire.

When the lane-count define is given and LANES exceeds 8, the correlator
now selects the reference once per half (u_covariance/g_half in
rtl/covariance.sv), and each lane registers the selected sample in its own
S2 register instead of its own select (rtl/cov_lane.sv). Function and
latency are unchanged. Without the define the RTL elaborates as before,
and the 8-lane synthesis netlist is byte-identical to the releases'
(md5 208ba6e2 before and after the change). At 16 lanes the two halves'
selects are the same logic, which synthesis may share. The derivative
synthesizes to 59,867 cells against 63,904 (run R19).

A 9-bit register per half, held at the centre of its half, was tried first
(run R23, first try). Its broadcast into the eight multipliers of the half
went through four buffers and read -46.8 ps of setup at global route, from
g_half[1].reference_sample to lane 8's product, because the multiply takes
most of the cycle that the lane's own register had left it. The register
was dropped and the shared select kept.

Signal nets longer than 60 um get repeaters in placement repair (806 nets,
2,559 buffers with the fan-out repair) and route repair (463 nets, 521
buffers), so that no long net reaches its far loads through one driver.
The repeaters crowd the keep-out's west edge, and the route stage left one
spacing marker there between a dump net and the keep-out's obstruction.
The post-route clock step routes the nets of such markers again in a fresh
session before its first round, which cleared it.

16.9 Region schedule and post-route balance
-------------------------------------------

The dwell control's broadcast registers (s3_first, s3_count and s1_group)
are clocked by the south-east root of the ungated branch, 13 sinks, not by
a regional gate. On the first pass's final database at SS the limiting
setup paths ran from that root into corr_a (+10.5 ps) and corr_b
(+11.8 ps), the next from the north-east ungated root into dump (+16.5 ps),
and no path into the dwell control's registers or launched from the lanes
had less than 80 ps. The schedule therefore sets the dwell control's root
6 ps early and both lane regions 6 ps late, which gives the broadcast
12 ps. A larger shift would make the north-east root's paths into dump the
limit, and the hold paths that it shortens (the input stage into corr_a,
+20.3 ps at FF) would lose about 4 ps. The gated regions' offsets span
6 ps, which with the post-route step's 6 ps band and 3 ps for the
difference between the flow's extraction and sign-off's leaves 5 ps of the
20 ps limit. The two extractions gave the same region means to 0.1 ps on
the first pass.

Both clock stages read the schedule (CLOCK_SCHEDULE_PS). The balance stage
pads leaf roots on the global-route estimate, after the route stage's clock
buffer upsizing has been moved ahead of it, with fine rounds of one pad.
The estimate's error by region against extraction is then taken from the
routed tree itself: the post-route clock step (flow/scripts/clock_route_balance.tcl,
stage 5_2_clock_balance) extracts the routed database, measures every
regional gate's and ungated root's mean as scripts/clock_report does,
chooses the drive and threshold flavour of each root's gate and pads, adds
or removes a pad where the sizes cannot cover the gap, routes only the
changed nets again and measures again. It passes once every root lies
within a 6 ps band about the schedule, stops with an error after six
rounds, and reports func setup at SS and shift hold at FF, which the ECO
stage that follows repairs. No correction measured on another database is
set.

On the derivative (run R23) the routed tree's region means spread 19.9 ps
on the step's first extraction, with the roots 19.6 ps apart about the
schedule. One round of edits at 13 roots, with 31 nets routed again, left
the region means within 6.8 ps and the roots within 3.8 ps of the schedule.

16.10 Setup by stage of the closed run
--------------------------------------

The table gives the worst setup at SS in func mode after each stage of the
closed run R23 beside the first pass's, with the class of the closed run's
worst path (scripts/stage_timing.py on the stage reports, and the
post-route clock step's and ECO stage's own timing on their extraction).

=================  ========  ========  ==================================================
Stage              R21, ps   R23, ps   R23 worst path, start to end
=================  ========  ========  ==================================================
global place       -177.8    -123.7    dwell_control/s3_first to lane accumulator
repair             +0.2      +4.0      register_port_core/command_address to count_read
detail place       -19.7     +0.9      dwell_control/s3_first to lane accumulator
clock tree         -14.7     -19.1     dwell_control/dump_cycle to count_read
balance            -54.5     -26.2     dwell_control/s3_first to lane accumulator
tree repair        +10.5     +12.8     dwell_control/dump_cycle to count_read
global route       +0.2      +0.8      dwell_control/s3_first to lane accumulator
detail route       +9.2                not timed in the closed run
post-route clock             -27.3     lane 1 reference_sample to product, within corr_a
ECO stage          +10.5     +16.1     func clean at SS and FF, shift clean
sign-off           +10.5     +16.1     lane 1 column_sample to product, within corr_a
=================  ========  ========  ==================================================

The shared reference select removes the phase selects from the lanes, so
placement starts nearer timing, and the schedule gives the broadcast 12 ps
from the balance on. At sign-off the broadcast no longer limits: the worst
path is a lane's own multiply, and the worst hold (+5.9 ps) is a register
write into a weight SRAM at FF in func mode. The post-route step's sizing of the regional gates
left one multiply path inside corr_a 27.3 ps short, which the ECO stage
repaired with 15 cell changes in one round. Shift mode's one hold miss
(-0.7 ps at FF) took two cell changes. Neither stage's slew check found a driver over
its 300 ps margin.

16.11 Leakage recovery
----------------------

The recovery of section 14 runs on the derivative's final database (make
l16_lp, build/l16/lp) with the rules of the grade (section 15.5). Its setup
floor is the database's own worst func slack at SS, at least 0, with no
guard band (LP_FLOOR_PS = worst+0.0 in flow/l16.mk). eco/lp_floor.tcl
measures it when the recovery starts, so the floor follows whichever
database closes the derivative. signoff/menai_hre_l16_lp.toml judges the
result with the derivative's locked limits and a [frozen] table started
from build/l16/flow/6_final.odb. The regions and the lane table of the
summary take the lane count from the netlist, the lower half of the lanes
forming corr_a.

The derivative sets two recovery settings of its own (GRADE_LP_ENV in
flow/l16.mk). Some nets into the lanes are driven from the west half and
reach corr_b over 80 to 110 um, so their far loads see 55 to 70 ps more
slew than the driver's output pin. A first run on the final database of
run R21 kept every swapped driver's own slew below the 300 ps margin, and
its checks then found 14 input pins in lanes 8 to 15 at up to 324.7 ps
against the 320 ps limit, with no failing endpoint to revert, so it
stopped. With LP_SLEW_AT_LOADS set, a swap goes back when the slew at the
loads of its cell, or at the loads of the cells that those loads drive,
exceeds the margin. LP_LANE_TABLE adds the swaps of each lane to the summary. Neither
is set for releases 1.1 and 1.2.

The recovery was first developed on the first pass's database (run R21),
where it kept 12,394 swaps and cut the standard-cell leakage of the
workload at SS from 1.427 to 0.746 mW (52.3%), and sign-off passed on the
result except for its record. Its figures are not those of the release.

On the closed database (run R25, build/l16/lp) the floor was measured at
+16.072 ps, the figure that sign-off gives on that database. The recovery
kept 19,336 swaps in eight rounds, and the checks of both modes at SS and
FF reverted 5,320, then 154, then 9, after which every mode and corner was
within its bounds. It swapped 13,853 cells, and its figures are listed
below (build/l16/lp/logs/leakage_recovery.log, and the project's own
checks on both databases, the power report with sign-off's parasitics of
each).

=============================================  ==================  ==================
Figure                                         Closed, R23         Recovered, R25
=============================================  ==================  ==================
Liberty mean cell leakage at SS                2,046.5 uW          911.6 uW (44.5%)
Cell leakage at SS, workload, power report     1.448 mW            0.703 mW (48.5%)
SLVT / LVT / RVT cells                         16,371 / 12,166 /   6,248 / 9,001 /
                                               32,511              45,799
SLVT share, floorplan check                    25.8%               9.8%
Worst func setup at SS, recovery session       +16.07 ps           +16.08 ps
Clock report, every region row at SS and FF    R23's               FF equal, SS 9 rows
                                                                   0.1 ps apart
=============================================  ==================  ==================

The swaps are listed below by region and flavour change. The sixteen lanes
had 36 to 254 of their cells swapped each, 3,423 in all. Lane 5 had the
fewest, 36, and its cause was not traced.

==========  ======  ======  ======  ======
Region      SL>R    SL>L    L>R     Total
==========  ======  ======  ======  ======
array_i     1,489   0       337     1,826
array_q     2,044   0       393     2,437
counts_off  845     55      217     1,117
counts_on   833     64      184     1,081
weights     477     15      232     724
input       196     18      46      260
format      178     32      47      257
dump        319     10      570     899
corr_a      1,118   193     200     1,511
corr_b      1,518   129     265     1,912
other       541     49      1,239   1,829
total       9,558   565     3,730   13,853
==========  ======  ======  ======  ======

``signoff run signoff/menai_hre_l16_lp.toml --record`` on the recovered
database gave SIGNOFF PASS with 29 checks. [frozen] found 0 changes in
logic, placement, pins, pin order, outline, clock tree and every routing
layer. Setup was +16.08 ps at SS, hold +6.74 ps at FF in shift mode,
power at the workload 56.06 mW against the closed database's 56.82 mW,
the static drop 1.13%, and the worst signal slew 268.9 ps against
320 ps. The scan shift simulation passed on it (16 chains, 822 shifts),
the floorplan check passed 12 of 12 (51.50%, SLVT 9.8%), and the clock
report passed at SS and FF.

scripts/compare_recovery.py holds the recovery to its targets against the
closed database's reports of the same build. The leakage (48.5% of the
start, at most 60%) and the SLVT share (9.8% against 25.8%) pass. The
clock report's region rows are equal at FF but not at SS, where 9 of 11
rows differ by 0.1 ps in one figure (array_q's mean reads 289.0 ps against
288.9 ps, for example). Every core_clk sink arrives 0.028 ps later and
every reg_clk sink at the same time (runs/r26_release.rst, section 5). The
recovery leaves the test_mode cone out of its kept cells and swaps the
test_mode buffer that drives input B2 of the core_clk root multiplexer, an
AO22 cell. The timer takes the multiplexer's output slew over every input
arc, although test_mode is held at 0 by case analysis, so the root slew
rises by 0.21 ps. Restoring that buffer and the two other swapped cells at
the multiplexer's select inputs gives the closed database's arrivals. The
item stands open in signoff/pending (recovery_clock_l16).

16.12 Hand-off views
--------------------

The views carry the cell name menai_hre_l16 in every file and library
name, written from the recovered database by ``make l16_views`` (VIEW_CELL
and VIEW_CORNERS = ss tt ff in flow/l16.mk). Database, LVS and equivalence
keep the RTL top menai_hre. The Liberty views at SS, TT and FF carry the
block's leakage (1.520, 0.985 and 0.954 mW, the SRAMs' 0.902 mW included),
every view was read back with no failure, and the LEF equals the closed
database's (run R25). The Menai-HRE Integration Notes, section 12, give
the derivative's hand-off.

16.13 Release 2.0 and open items
--------------------------------

Release 2.0 is the recovered database build/l16/lp/6_final.odb of the
release run R26 at commit 420a49b (md5 93d6e296, netlist 69456e8d), whose
closed database is build/l16/flow/6_final.odb (a3fbfc0b, netlist
f837fcd0). R26 built and signed off all six configurations from one
command on a clean checkout (SIGNOFF PASS on each, 28 and 29 checks for
the derivative), releases 1.0 to 1.2 kept their checksums, and the
derivative's netlists equal those of runs R23 and R25, in which both
configurations' records were written, as do sign-off's slack, hold, power,
drop and cell area and the own checks' leakage, SLVT, utilization and clock
figures. These items stay
open:

* The recovery's clock report differs from the closed database's by
  0.1 ps in 9 region rows at SS (section 16.11).
* R26's derivative databases differ in bytes from R23's and R25's, which
  were built stage by stage in one tree; the differing bytes were not
  found, and the release command was run once.

``signoff run --release`` on both derivative configurations gave SIGNOFF
PASS at commit 8da26b3 on the databases of R23 and R25, and at 420a49b on
those of R26, the records included.
