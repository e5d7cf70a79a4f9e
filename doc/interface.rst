.. ============================================================================
.. interface.rst   Menai-HRE ports, register map and access outcomes
.. ============================================================================

=========================
Menai-HRE Interface
=========================

Menai-HRE is seen from outside through four port groups: the phase input on
the west edge, the band output on the east edge, the register port on the
north edge, and the clock, reset and test pins on the south edge. This
document gives every port, the register handshake, the register map, and the
outcome wherever two requests can meet on one address or resource. Cycle
numbers refer to core_clk unless reg_clk is named.

1 Ports
=======

The ports of `menai_hre` are listed in the table below. Inputs on the phase
and register groups are sampled at the rising edge of their clock.

=================  =====  ======  =========  ======================================================
Port               Dir    Width   Clock      Function
=================  =====  ======  =========  ======================================================
core_clk           in     1       -          sample clock, 941 ps (888 ps for release 1.2), or
                                             any longer period up to 4 ns
core_rst_n         in     1       async      core reset, active low
phase_sample       in     128     core_clk   sixteen signed 8-bit samples, phase p at bits 8p+7:8p
phase_valid        in     1       core_clk   samples present in this cycle
phase_frame        in     1       core_clk   frame marker, qualified by phase_valid
phase_diode        in     1       core_clk   noise-diode state of this sample, 1 is on
band_i             out    16      core_clk   in-phase result, signed
band_q             out    16      core_clk   quadrature result, signed
band_valid         out    1       core_clk   band_i and band_q hold a result
band_frame         out    1       core_clk   result of a framed sample
reg_clk            in     1       -          register clock, 8.0 ns, asynchronous to core_clk
reg_rst_n          in     1       async      register port reset, active low
reg_req            in     1       reg_clk    request, held until reg_ack
reg_write          in     1       reg_clk    1 for a write
reg_addr           in     14      reg_clk    word address
reg_wdata          in     32      reg_clk    write data
reg_ack            out    1       reg_clk    one-cycle acknowledge
reg_rdata          out    32      reg_clk    read data, valid with reg_ack
reg_error          out    1       reg_clk    request refused, valid with reg_ack
scan_clk           in     1       -          scan shift clock, 10.0 ns
scan_en            in     1       scan_clk   scan shift enable, 0 in functional mode
test_mode          in     1       static     selects scan_clk for every register, 0 in functional mode
scan_in            in     16      scan_clk   chain inputs
scan_out           out    16      scan_clk   chain outputs
=================  =====  ======  =========  ======================================================

In functional mode test_mode and scan_en are 0 and scan_clk may be stopped.
scan_out then follows the last register of each chain and carries no
information.

2 Sample Path
=============

A sample is the set of sixteen phases present in a cycle with phase_valid
high. Its result appears on band_i and band_q exactly 7 cycles later: a sample
on phase_sample in cycle c gives band_valid in cycle c + 7. The latency does
not depend on any setting. A sample is accepted for recombination when the
recombination enable (CTRL bit 0) is 1 in the cycle that it is presented, and
for the correlator when the correlator enable (CTRL bit 1) is 1 in that cycle.

For each accepted sample, with x[p] the 8-bit sample of phase p and o[p] the
offset of phase p, the block computes

* y[p] = x[p] - o[p], a 9-bit signed value,
* I = sum over p of y[p] * w[p], and Q = sum over p of y[p] * w[16 + p], with
  the 32 signed 10-bit weights w of the active set,
* band_i = sat16(round(I, s)) and band_q = sat16(round(Q, s)), with s the
  value of BAND_SHIFT.

round(v, 0) is v. For s from 1 to 15, round(v, s) is floor((v + 2^(s-1)) /
2^s), so ties round towards positive infinity. sat16 limits the value to
-32768 to 32767.

band_valid is 1 in cycle c + 7 exactly when a sample was accepted for
recombination in cycle c. band_frame is 1 exactly when band_valid is 1 and
phase_frame was 1 with that sample. While band_valid is 0, band_i and band_q
hold the last result, and they are 0 after core reset.

3 Weight Sets
=============

The weight store holds 128 sets of 32 weights. Weight w of a set occupies bits
10w+9 to 10w of the 320-bit set, and weight word m (m from 0 to 4) holds bits
64m+63 to 64m, so every bit of the five words is used.

A write of WSET_SELECT starts a shadow load: the five words of the named set
are read into the shadow registers, and the shadow becomes valid (STATUS bit
0) at most 3 cycles after the write is decided. The shadow set becomes the active
set at the first framed sample (phase_frame and phase_valid both 1, accepted
for recombination) presented while the shadow is valid. That framed sample is
the first one multiplied by the new set, and its result carries band_frame.
The swap clears the shadow valid bit and updates WSET_ACTIVE. A framed sample
presented while the shadow is not valid, or while recombination is disabled,
changes nothing, so a pending set waits for the first framed sample after
recombination is enabled. After core reset no set is active and every active
weight is 0.

4 Correlator
============

4.1 Dwells
----------

The correlator accumulates, for each matrix entry e of one group, the sum of
y[r] * y[j] over the samples of a dwell, where r = e / 16 is the reference
phase and j = e mod 16. Group g covers the LANES entries g * LANES to g *
LANES + LANES - 1, so a full sweep takes G = 256 / LANES dwells of each diode
state. LANES is 8 in releases 1.0 to 1.2 and 16 in the derivative L16, and
CONFIG bits 7:0 read it. The figures seen at the ports and registers that
follow the lane count are listed below.

===============================================  =================  ==================
Figure                                           LANES = 8          LANES = 16
===============================================  =================  ==================
Groups G, pointer values 0 to G - 1              32                 16
Entries of group g                               8g to 8g + 7       16g to 16g + 15
Dump cycles D = 2 * LANES + 6                    22                 38
Bank accesses of a dump, cycles left free        16, 6              32, 6
Shortest L accepted on every dwell, with valid   22                 38
samples in every cycle
Counts of 40 bits in each bank, one per group    32                 16
COUNT groups mapped in each bank                 0 to 31            0 to 15
CONFIG read value (bits 15:8 and 7:0)            0x00000708         0x00000710
===============================================  =================  ==================

Only samples accepted for the correlator count. A dwell begins at the first
counted sample when no dwell is open. It takes its diode state from that
sample, its group from the pointer of that diode state, and its length L from
DWELL_LENGTH. It ends in one of two ways:

* length end: its L-th sample is counted;
* diode end: a counted sample arrives whose phase_diode differs from the
  dwell's. That sample begins the next dwell, so no sample is lost.

A dwell that is open when the correlator enable falls is abandoned: it is not
dumped, not counted and not an overrun.

4.2 Decision, pointers and overrun
----------------------------------

Every dwell end is decided in one cycle, the decision cycle. For a length
end it is the second cycle after the one in which its last sample is
presented (the last sample is then in S1). For a diode end it is the cycle
after the one in which the ending sample is presented (the ending sample is
then in S0). With valid samples in every cycle both rules give the same
cycle. Note that with
gaps in phase_valid a diode end is decided only when the next sample arrives,
which can be long after the dwell's last sample.

The dump engine is busy for D cycles (section 4.1) per accepted dwell. A
dwell is accepted when at least D cycles separate its decision cycle from
that of the previous accepted dwell (of either diode state), and is otherwise
discarded. The first dwell after core reset or after a clear is always
accepted. At acceptance the pointer of the dwell's diode state advances by
one, modulo G, in the decision cycle, so a dwell that begins in the decision
cycle already takes the next group, and the dwell after group G - 1 takes
group 0. A discarded dwell adds one to OVERRUN and leaves the pointers alone.

4.3 Snapshot and dump
---------------------

The sums of an accepted dwell are taken into the snapshot registers 3 cycles
after the decision cycle, whether or not another sample has arrived, and the
dump then adds each sum, sign-extended, into its 64-bit entry of the bank of
the dwell's diode state (the on bank for diode 1, the off bank for diode 0).
Entries wrap modulo 2^64. The dwell's sample count is added to the 40-bit
count of that bank and group. A dump that has been decided always completes,
even if the correlator is disabled meanwhile. STATUS bit 2 is 1 from the
decision cycle of an accepted dwell until its dump has completed.

4.4 Bank clear and readiness
----------------------------

A write of CLEAR with bit b set starts a clear of bank b (0 off, 1 on), and
both banks are cleared together when both bits are set. The pointer of the
bank's diode state and OVERRUN are set to zero when the clear starts, and
the bank's counts in the next cycle. The clear then writes zero to the bank's
256 entries.
It takes 256 cycles, during which STATUS shows the clear as running. When it
ends, the bank is ready (STATUS bits 5 and 6). A bank that is cleared again
keeps its ready bit during the clear, since the correlator cannot be enabled
while any clear runs. Counts wrap modulo 2^40.

After core reset both banks are not ready, because the sums in the SRAMs
survive a core reset while the counts do not. Core reset sets every count to 0.
The correlator can be enabled only while both banks are ready and no clear is
running, so that every entry always matches its count.

5 Register Port
===============

5.1 Handshake
-------------

The host raises reg_req together with reg_write, reg_addr and reg_wdata, and
holds all four until it sees reg_ack. reg_ack is high for exactly one reg_clk
cycle and carries reg_rdata and reg_error. In the cycle after reg_ack the host
may lower reg_req or present the next request. The port accepts a request at
the first reg_clk edge at which reg_req is 1 and the port is idle, and it is
not idle again until at least two reg_clk cycles after reg_ack, so a level
request is never taken twice outside reg_rst_n. One request is served at a
time. A request takes about 6 reg_clk cycles.

reg_rdata is 0 for writes and for refused requests. A request with reg_error
has no effect on any state.

5.2 Decision
------------

Each request is decided exactly once, in core_clk, at its access edge: the
edge at which its register is written or read, or at which its SRAM access is
granted. A request that meets the core_clk logic in reset at that point,
including one that is still waiting for an SRAM when core reset begins, is
acknowledged with reg_error and has no effect. A request that has been
granted is executed and acknowledged normally, and its read data are
returned, even if core_rst_n is asserted afterwards.

5.3 Address map
---------------

The word address space is divided as the next table shows. Every address not
listed is unmapped. An unmapped address and a write to a read-only register are
acknowledged with reg_error.

=============  =============  ==============================================
Address        Name           Content
=============  =============  ==============================================
0x0000         CTRL           enables
0x0001         STATUS         status, read only
0x0002         WSET_SELECT    next weight set
0x0003         WSET_ACTIVE    active weight set, read only
0x0004         BAND_SHIFT     output shift
0x0005         DWELL_LENGTH   dwell length
0x0006         CLEAR          bank clear, reads 0
0x0007         OVERRUN        discarded dwells, read only
0x0008         POINTERS       group pointers, read only
0x0009         CONFIG         build constants, read only
0x0040-0x004F  OFFSET         offset of phase p at 0x0040 + p
0x1000-0x17FF  WEIGHT         0x1000 + 16 * set + 2 * word + half
0x2000-0x23FF  ENTRY          0x2000 + 512 * bank + 2 * entry + half, read only
0x2400-0x247F  COUNT          0x2400 + 64 * bank + 2 * group + half, read only
=============  =============  ==============================================

In WEIGHT, word values 5 to 7 are unmapped. In COUNT, group values of G or
more are unmapped. Bank 0 is the off bank and bank 1 the on bank.

5.4 Registers
-------------

The registers are listed below with their fields. Bits not named read 0 and
are ignored on write. Reset values are those after core reset.

============  =======  ======  =====================  ====================================================
Register      Bits     Access  Reset                  Field
============  =======  ======  =====================  ====================================================
CTRL          0        RW      0                      recombination enable
CTRL          1        RW      0                      correlator enable
STATUS        0        RO      0                      shadow valid, a set waits for its framed sample
STATUS        1        RO      0                      shadow load running
STATUS        2        RO      0                      dump pending or running
STATUS        3        RO      0                      clear of the off bank running
STATUS        4        RO      0                      clear of the on bank running
STATUS        5        RO      0                      off bank ready
STATUS        6        RO      0                      on bank ready
WSET_SELECT   6:0      RW      0                      set to load into the shadow
WSET_ACTIVE   6:0      RO      0                      active set
WSET_ACTIVE   8        RO      0                      a set has been made active since reset
BAND_SHIFT    3:0      RW      0                      right shift s of the band results
DWELL_LENGTH  12:0     RW      4096                   dwell length L, 1 to 4096
CLEAR         0        WO      0                      start a clear of the off bank
CLEAR         1        WO      0                      start a clear of the on bank
OVERRUN       15:0     RO      0                      discarded dwells, stops at 0xFFFF
POINTERS      4:0      RO      0                      pointer of the off state
POINTERS      12:8     RO      0                      pointer of the on state
CONFIG        7:0      RO      LANES                  lane count
CONFIG        15:8     RO      7                      latency in cycles
OFFSET        7:0      RW      0                      signed offset o[p]
============  =======  ======  =====================  ====================================================

A write is refused with reg_error, and has no effect, in these cases:

* CTRL with bit 1 set while a clear is running or either bank is not ready;
* CLEAR while the correlator is enabled, a dump is pending or running, or a
  clear is running, whichever bits are set;
* DWELL_LENGTH with bits 12:0 at 0 or above 4096 (bits 31:13 are ignored).

A write of CLEAR with neither bit set that is not refused does nothing.

5.5 Wide items
--------------

Weight words and covariance entries are 64 bits wide, and counts 40 bits.
Each is accessed as two halves: half 0 is bits 31:0 and half 1 is bits 63:32
(for a count, bits 39:32 in reg_rdata 7:0).

A write of half 0 of a weight word stores the data in the staging register
together with the word's address, and marks it valid. A write of half 1
commits the 64-bit word to the SRAM if the staging register is valid and
holds the same address, and then marks it invalid. A write of half 1 without
such a match is refused with reg_error.

A read of half 0 of any wide item returns bits 31:0 and holds the rest,
together with the item's address. A read of half 1 returns the held bits if
they are valid and belong to the same item, and is otherwise refused with
reg_error. The held value does not change until the next half-0 read, so the
pair is consistent even while dumps continue. One held register serves all
wide items, so a half-0 read of another item replaces it. Other requests
between the two halves do not disturb the staging or held registers. Core
reset marks both invalid, and reg_rst_n marks the held register invalid.
reg_rst_n leaves the staging register as it is.

6 Requests That Meet
====================

The outcomes are listed below wherever two requests can meet on one address
or resource. Each SRAM is single-ported and serves one access a cycle.

======================================  ==============================================================
Meeting                                 Outcome
======================================  ==============================================================
shadow load and host weight write       The load has priority. The write is granted in the next free
                                        cycle. The shadow holds the word as it was before the write.
shadow load and host weight read        As above. A read never waits more than 2 cycles.
set select and pending swap             The swap at a framed sample uses the shadow as it stands in the
                                        cycle before that sample reaches S1. A new select clears the
                                        shadow valid bit, so a framed sample during the load does not
                                        swap, and the new set waits for the next framed sample.
set select and shadow load running      The running load is abandoned, and the new set is loaded.
dump and host read of the same bank     The dump has priority. The host read is granted in one of the
                                        idle cycles that every dump leaves (section 4.1), and returns
                                        the entry as it stands at the grant, with or without the
                                        dump's addition.
clear and host read of the same bank    The clear has priority. The read, of an entry or a count, is
                                        granted after the clear and returns 0.
dump and clear                          Cannot meet: a clear is refused while a dump is pending.
correlator enable and clear             The enable is refused while a clear runs.
two halves and dumps                    The held half keeps the pair consistent.
host count read and dump                Counts are registers. A count read is granted within a few
                                        cycles, and returns the count as it stands at the grant. A
                                        low-half read holds bits 39:32, so a dump between the halves
                                        cannot tear the pair.
offset write and samples in flight      Samples presented after the write's decision use the new
                                        offset. The order within one cycle is free.
BAND_SHIFT write and results in flight  Results leaving S5 after the write's decision use the new
                                        shift. The order within one cycle is free.
DWELL_LENGTH write and open dwell       An open dwell keeps the length it took at its first sample.
                                        A write decided in the cycle that a dwell's first sample is
                                        in S0 may or may not apply to it. The order is free.
CTRL write and samples in flight        A sample is accepted on the enables in the cycle that it is
                                        presented. Accepted samples complete, so band_valid falls
                                        7 cycles after recombination is disabled.
======================================  ==============================================================

7 Resets
========

core_rst_n and reg_rst_n are asynchronous and active low. Each is taken
through a two-stage synchronizer of its own clock, and every register resets
synchronously. Both core_clk and reg_clk must run while either reset is
asserted. The minimum lengths are given below.

==========  ============================  ===========================================================
Reset       Minimum length                Clears
==========  ============================  ===========================================================
core_rst_n  8 core_clk cycles             the control state of the core_clk logic, except the
                                          core_clk half of the register port
reg_rst_n   4 reg_clk cycles              both halves of the register port
==========  ============================  ===========================================================

core_rst_n alone stops the sample path within 4 cycles of its falling edge:
samples presented from then until the reset has ended are not accepted, and
band_valid is 0 until samples are accepted again. All settings
return to their reset values, the shadow, staging and held registers become
invalid, data registers that carry no meaning until written are left as they
are, both banks become not ready, and the weight and bank SRAM contents
stay as they were. A register request decided during core reset is refused
with reg_error. A request already granted is completed and acknowledged
normally. After the reset ends, the next request is served normally.

reg_rst_n alone returns reg_ack, reg_rdata and reg_error to 0 and abandons any
transfer. A request that was already decided in core_clk has had its effect,
but may not be acknowledged. Because the reset passes through the two-stage
synchronizer, an acknowledge can still appear at the first two reg_clk edges
after reg_rst_n falls. From the third edge, and until 2 reg_clk cycles after
reg_rst_n is removed, no request is accepted and reg_ack, reg_rdata and
reg_error stay 0. A request still held when the port leaves reset is taken as
a new request.
reg_rst_n does not affect the sample path or the correlator.
