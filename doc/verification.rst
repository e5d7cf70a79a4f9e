.. ============================================================================
.. verification.rst   Menai-HRE testbench, reference model and runs
.. ============================================================================

=========================
Menai-HRE Verification
=========================

1 Testbench
===========

The top-level testbench `menai_hre_tb` (tb/menai_hre_tb.sv) instantiates
`menai_hre` as `dut` with its default parameters and drives it only through
its ports. It was written from the interface specification and the
architecture, not from the RTL. Every expected value comes from the
bit-exact reference model model/menai_hre_model.py, which
model/make_cases.py runs over each case and writes into tests/cases/ as
$readmemh files. The files are generated and are not edited by hand.

The model counts time in presentation cycles, the cycle in which a sample is
on the phase ports. It covers the recombination path (offset, weights, the
swap at the framed sample, shift, round and saturation), the correlator and
dump (dwells, diode changes, decision cycles, acceptance after D = 2 x LANES
+ 6 cycles, pointers, overrun, 64-bit entries, 40-bit counts, clear and bank
readiness) and the register map (decode, refusals, staging and held halves).
Its module constants are those of LANES = 8, and set_lanes() rebinds the
figures that follow the lane count (G, D, the CONFIG value) for another
configuration (section 9).

The same bench is also built as a gate bench, with
tb/menai_hre_gate_monitor.sv added and +gates given to every run. That file
binds a monitor into every kit ICG cell, so that the bench can judge the
clock of each region (section 4). Sign-off requires that the bench of
design.json never reaches inside the design, so the monitor is never part of
that bench.

Each case consists of the files below.

==================  ===========================================================
File                Content
==================  ===========================================================
sample_pool.hex     512 phase_sample words shared by every case
NAME.script.hex     bench commands: samples to play, register requests, resets
NAME.stim.hex       per presented cycle: flags, pool index, expected band result
NAME.alt.hex        band results under the next weight set, in a set change
NAME.image.hex      expected bank entries and counts for whole-bank reads
==================  ===========================================================

2 Operation
===========

core_clk runs at the period given by +period_ns, reg_clk at 8.0 ns with a
phase set by +seed, and scan_clk at 10.0 ns with test_mode and scan_en at 0.
Both resets are asserted from time zero at their minimum lengths, 8 core_clk
and 4 reg_clk cycles, and the first register request is raised in the first
reg_clk cycle after reg_rst_n rises.

The sample driver presents one script entry per core_clk cycle, or an idle
cycle with random data and phase_valid low. A checker compares band_i,
band_q, band_valid and band_frame in cycle c + 7 with the model's result for
the sample presented in cycle c. While band_valid is 0 the outputs must hold
the last result, and they must be 0 from the end of a core reset.

The register host holds reg_req, reg_write, reg_addr and reg_wdata until
reg_ack, and lowers reg_req or presents the next request in the following
cycle, sometimes back to back. A monitor fails the run on an acknowledge
without a request, an acknowledge longer than one cycle, or any register port
output other than 0 from the third reg_clk cycle of reg_rst_n until two
cycles after it ends. Every request has a time-out of 500 reg_clk cycles,
and every run has a watchdog.

Requests whose decision cycle the bench cannot fix are judged over a window
of 120 core_clk cycles. A set select is made between framed samples. A CTRL
write under sustained samples must give one cut, before which every sample
has its result and after which none has. A set select under framed samples
on every cycle must switch once from the old set to the new one. Requests
that meet a clear must be acknowledged within 240 cycles of the CLEAR
request, shorter than the clear.

A raced request meets a core reset, a register port reset or both at a set
offset from the rising edge of reg_req, in core_clk or reg_clk cycles. It
must end as executed, refused with reg_error or, under reg_rst_n, abandoned.
The next read of the item then shows the write's effect exactly when the
write was executed. An abandoned write may have had its effect, and that read
decides which. A core reset that falls at least 4 cycles before the rising
edge of reg_req leaves only a refusal, because the register port refuses
every request from the fourth core_clk edge after core_rst_n falls.

A run may name several tests, separated by commas (+test=A,B). Each later
test is loaded when the one before it ends, and starts like the first, from
both resets at their minimum lengths. Every test's watchdog counts from its
own start. A test whose script cannot be read fails the run.

3 Runs
======

The runs are listed below under the names that sign-off gives them. Each run
prints FIGURE latency_cycles, measured from the port of an isolated sample to
its band_valid, and ends with BENCH PASS.

======================================  ==============================================================
Run                                     Coverage
======================================  ==============================================================
test=workload                           4,096 samples valid on every cycle with frames every 256,
                                        a set select every 512 and diode runs of 20 to 400 samples,
                                        correlator at dwell length 64, results, counts, pointers and
                                        overrun compared; FIGURE band_per_kcycle over the sustained
                                        input
test=registers                          reset values, every register field and unnamed bits, writes
                                        to read-only and unmapped addresses, DWELL_LENGTH limits,
                                        CTRL and CLEAR refusals, clear status and entry reads during a
                                        clear, a clear of one bank leaving the other, weight staging, held halves of weights, entries and
                                        counts, a held entry half and a held count half across dumps
test=recombination                      offsets written before any engine is enabled, framed samples
                                        with phase_valid low and with recombination disabled, swap at
                                        the framed sample, frames on consecutive cycles, a set select
                                        under frames on every cycle, every shift with ties of both
                                        signs, saturation, recombination disabled and enabled under
                                        sustained samples and across gaps
test=sweep                              back-to-back dwells of one diode state over a full sweep and
                                        one more, alternating states ended by length and by the
                                        diode, dwells of D - 1 and D cycles, a 4,096-sample dwell at
                                        the largest products of both signs, every entry and count of
                                        both banks
test=dwells                             clear then enable at dwell length 1, enable refused during the
                                        clear, overrun stopping at 0xFFFF, pointer and overrun zeroed
                                        when a clear starts, diode ends decided after gaps D - 2,
                                        D - 1, D and D + 1 cycles after the last accepted decision,
                                        length ends after gaps, a dwell end
                                        1,500 cycles after the last dump, an open dwell keeping its
                                        length, a dwell abandoned when the correlator stops
test=core_reset                         core reset alone under sustained samples with a request in
                                        flight, an access in the first reg_clk cycle after it, reset
                                        values, a minimum-length core reset under samples, enable
                                        refused until both banks are cleared, zero weights after
                                        reset, weight and bank contents surviving, counts not, a core
                                        reset between the halves of a weight write, a core reset
                                        during a clear
test=reg_reset                          register port reset alone under sustained samples with a
                                        request in flight, an access in the first cycle after it,
                                        settings, band results and correlator unaffected, quiet
                                        resets of 4 and 9 cycles with an access after each
test=core_reset_sweep                   minimum-length core reset at every core_clk offset from -12
                                        to 60 of a weight high-half write and of a read, with an
                                        access in the first cycle after each reset
test=reg_reset_sweep                    minimum-length register port reset at every reg_clk offset
                                        from -4 to 8 of offset writes, reads and weight high-half
                                        writes, with an access in the first cycle after each reset
test=both_reset_sweep,seed=1            both resets at minimum length together at every core_clk
                                        offset from -12 to 60 of a weight high-half write
test=both_reset_sweep,seed=2            the same with another reg_clk phase and offsets between the
                                        two resets
test=dump_reset,load_reset,split_read   three tests in one run, each from both resets

                                        dump_reset: a host entry read waiting behind a dump, with a
                                        core reset at every offset from 0 to 47 core_clk cycles,
                                        answered with reg_error or a correct entry; banks not ready
                                        and the correlator refused after each reset

                                        load_reset: a core reset at every offset from -12 to 60 of a
                                        set select made while a low half is staged, after which the
                                        high half is refused and the word is unchanged; the same
                                        offsets over a weight high-half write presented right behind
                                        a set select, whose word then shows the write exactly when it
                                        was executed; STATUS and WSET_SELECT after every reset

                                        split_read: a count read split by a quiet core reset and by
                                        core resets at offsets -6 to 29 of its high-half read, and
                                        entries of both signs split at every offset from -12 to 60,
                                        each high half answered with reg_error or the held bits and
                                        refused once more after the reset; whole pairs afterwards
======================================  ==============================================================

The sign-off bench takes at most twelve runs, so load_reset and split_read
run behind dump_reset. Each can also be run alone, as +test=load_reset or
+test=split_read.

The review findings map to the runs as follows. R1 is covered by
test=recombination, test=dwells and test=core_reset, R2 by test=sweep and
test=workload, R3 by test=recombination and test=workload, and R4 by every
run. R5 is covered by the four reset sweep runs, test=core_reset and
test=reg_reset, and R6 by test=dwells and test=registers. R10 needs a count
crossing bit 32 and is covered by the count-hold unit test, because
test=registers checks the held count half only while it is 0. Of the
second-review cases, S1 is covered by test=dump_reset,
test=core_reset_sweep and test=load_reset, S2 by test=core_reset and
test=dump_reset, S3 by test=core_reset, test=registers and test=split_read,
S4 by test=dwells and S5 by test=recombination. The Menai-HRE Design
Review, section 1, gives the other checks for each finding and the parts
that no run covers yet.

4 Clock-Gate Rules
==================

The Menai-HRE Specification, section 10.2, lists for every region the terms
that may open its gate, beside core reset. In every cycle in which none of
them can hold, the region's clock must be stopped. The gate bench counts the
rising edges of each gated clock between two falling edges of core_clk and
fails the run when a region's clock has run in a cycle that its rule judges.
The rule does not ask a gate to be open.

The bench knows the terms only from the ports and from its own requests, so
each rule holds back by a margin. Every rule waits 6 cycles after core reset
ends, because the gate-enable registers are 1 through the reset and compute
from their terms only after the synchronizer releases. "No request" means no
register request in flight and no register port reset for 4 cycles. "Known
off" means that the bench is sure of the CTRL bit. Core reset sets both bits
off, a CTRL write acknowledged without reg_error and without meeting a reset
sets them, and a CTRL write in flight, or one that met a reset, leaves them
unknown until the next such write or core reset. A sample counts for an
engine if it was presented while that engine was on or unknown. The rules
are listed below.

============================  ==========================================  ==========================================
Region                        Gate may open for                           Clock must be stopped when
============================  ==========================================  ==========================================
input                         an engine enabled, an offset or CTRL        no request, both engines known off, no
                              write pending                               sample for either engine for 4 cycles
array_i, array_q              recombination enabled, a sample on its      recombination known off, no sample for
                              way into S2 to S4                           it for 8 cycles
format                        a sample on its way into S5 or S6           recombination known off, no sample for
                                                                          it for 11 cycles
weights                       a shadow load, a WSET_SELECT write or a     no request, no framed sample for 4
                              host weight access pending                  cycles
corr_a, corr_b                correlator enabled, a sample on its way     correlator known off, no sample for it
                              into S2 to S4, a snapshot pending           for the drain window
dump, counts_off, counts_on   a dump, a clear, or a host entry or count   no request, no sample for the
                              read pending                                correlator for the drain window, no
                                                                          CLEAR write acknowledged in the last
                                                                          270 cycles
============================  ==========================================  ==========================================

A sample presented in cycle c is in S6 in cycle c + 7, and the enable
register is computed one cycle ahead, which gives the margins of 4, 8 and 11
cycles. The format and weights rules also wait for recombination and framed
samples, which the enables as built do not use, so those rules judge
fewer cycles than they could. The drain window follows the lane count,
which the bench takes from +lanes (8 when it is not given). A length end is
decided 2 cycles after its last sample, its snapshot is taken 3 cycles after
the decision and its dump of D cycles follows, and the window adds 13 cycles
of margin to those 5 + D, which gives 40 cycles at LANES = 8 and 56 at
LANES = 16. A clear starts before its acknowledge and takes 256 cycles,
within 270.

With +gates, a run also fails when a gate has no monitor by the second
core_clk cycle, and when a region has not been judged in a single cycle by
the end of the run. At the end it prints the number of cycles judged for
each region, for example these lines of test=registers.

.. code-block:: text

   clock gate input stopped as required in 1876 judged cycles
   clock gate weights stopped as required in 3598 judged cycles
   clock gate dump stopped as required in 1889 judged cycles

The sign-off configuration, signoff/menai_hre.toml, lists the gate bench
as an extra bench of the same top ([[extra_bench]]), with the files
rtl/models/fakeram7_128x64.sv, rtl/models/fakeram_256x64.sv,
tb/menai_hre_tb.sv and tb/menai_hre_gate_monitor.sv and the twelve runs of
design.json, each with +gates added. Sign-off's mutant and coverage checks
run it beside the design's own bench. In the release run R10 every one of
the twelve runs passed with +gates on the RTL.

5 Checks Seen to Fail
=====================

Each new check was run once on a bad input. A bad RTL input was made in a
copy of rtl/, outside the repository, by ``patch -p1`` with a patch kept in
tests/cases/, and the bench was built on that copy with Verilator as
sign-off builds it. The mutants are those of sign-off's draw, simulated with
its own mutated netlist. The results are listed below.

=========================  ========================================  ========================================
Check                      Bad input                                 Result
=========================  ========================================  ========================================
gate rules, five regions   mutants 1, 14 and 104 of the draw, which  test=core_reset,gates and
                           hold enable terms of the weights, dump,   test=registers,gates fail, from core_clk
                           count and format gates at 1               cycle 14 (format) or 88 (the others)
gate rules, all regions    gate_enables_open.patch, every gate       test=registers,gates fails for each of
                           enable register held at 1                 the ten regions, seen with the bench's
                                                                     stop after 8 errors raised for the run
monitors bound             the bench built without                   test=registers,gates fails with "no
                           tb/menai_hre_gate_monitor.sv              monitor on the input clock gate" and
                                                                     nine more
every region judged        a one-off bench edit that never lets a    "no cycle in which the input clock had
                           rule start, reverted                      to be stopped" and nine more
test=load_reset            staging_kept_in_core_reset.patch, the     fails at the first offset, where the
                           staged low half survives core reset       high half is executed, not refused
test=split_read            held_half_kept_in_core_reset.patch, the   fails where the high-half read after
                           held half survives core reset             the reset is executed, not refused
chained tests              +test=registers,nosuch                    "no script for test nosuch"
enable at each write,      gate_terms_ctrl_term_dropped.patch, no    test=recombination fails, "input gate
unit test gate_terms       CTRL write term in the input enable       closed at 15017.890 ns for an accepted
                                                                     sample into S0", and its bench with 2
                                                                     errors
enable at each write,      gate_terms_s6_term_dropped.patch, no      all twelve runs fail, "format gate
unit test gate_terms       S4 sample term in the format enable       closed at 150.090 ns for a sample into
                                                                     S6"
enable at each write,      gate_terms_load_term_dropped.patch, no    seven runs fail, "weights gate closed
unit test gate_terms       shadow load term in the weights enable    at 3363.605 ns for a shadow load
                                                                     capture" in test=workload
=========================  ========================================  ========================================

The unit test gate_terms is run as ``tests/unit/gate_terms/run.sh``, with
``--patch`` for a bad input. It builds the bench with a checker bound into a
copy of the RTL, which fails a run at every edge that must write into the
input, array, format or weights region while that region's enable register
is 0, and runs the twelve runs of design.json. On the RTL all twelve pass.
The CTRL term patch leaves eleven runs passing, because only in
test=recombination does a valid sample arrive in the cycle right after an
engine is enabled.

The staging patch leaves test=core_reset_sweep passing, and the held-half
patch leaves test=core_reset and test=registers passing, so the two cases
were not covered before these tests. test=load_reset printed these lines on
the staging patch.

.. code-block:: text

   BENCH FAIL: write 1641 ended with outcome 0, allowed 2 (rdata 00000000)
   BENCH FAIL: read 1640 gave 46cbd355, expected 797d76de
   BENCH FAIL: read 1641 gave 7f90925c, expected 44dcda6a

6 Mutants and Coverage
======================

The mutant draw is sign-off's own and was not changed. Its kill counts are
given below, each with the run that gave it.

============================================  ============  ============  =====================
Run                                           All modules   Control       Survivors
============================================  ============  ============  =====================
bench and mutants, commit b64d5cf             28 of 30      19 of 20      1, 14, 104
design, bench, coverage and mutants on a      30 of 30      20 of 20      none
copy of commit 5a737d4 whose configuration
lists the gate bench
lock, design, bench, coverage and mutants,    28 of 30      19 of 20      1, 14, 104
commit 3dad00a, configuration without the
gate bench
release run R10, commit e230f12, whole        30 of 30      20 of 20      none
sign-off with the gate bench
release run R10, commit e230f12, the          28 of 30      19 of 20      1, 14, 104
design's own bench alone
============================================  ============  ============  =====================

The survivors were three clock-gate enables: the weights enable and the
format enable stuck at 1, and the clear term of the dump and count enables
stuck at 1. The first two change no port. The third keeps the dump and count
gates open, so an entry or count read that meets no dump and no clear is
granted one cycle earlier and returns the same data. Mutant 14 was run on
all twelve runs with the acknowledge of every request logged. Addresses,
outcomes and data agreed with the unmutated design except for raced
requests whose offset the earlier grant moved, and the acknowledges moved
by one to three reg_clk cycles, which the Menai-HRE Interface, section 5.1,
leaves free. No port test can therefore see it, and the dump gate's rule
catches it. In the copy that lists the gate bench and in run R10,
test=core_reset,gates caught all three. Sign-off notes that the design's own
bench alone still catches 93.3% and 95.0%, and only that part counts at a
release, so run R10 passed its release sign-off on 28 of 30 and 19 of 20.

The run at commit 3dad00a passed lock, design, bench, coverage and mutants.
Its runs reached 97.8% of the RTL's lines (435 of 445) and 97.9% of its
branches (228 of 233), as on the copy with the gate bench, and took 1.49 s
of simulation against the 3 s that design.json allows. Run R10 reached the
same line and branch coverage, with the gate bench and with the design's own
bench alone.

7 Limits
========

The items below are outside what the bench reaches from the ports in its
time budget.

* A 40-bit count crossing bit 32 needs 2^32 samples, so the held high half
  of a count is checked only while it is 0.
* A 64-bit entry wrap needs more than 2^63 of accumulated products.
* A CLEAR refused because a dump is pending cannot be placed in that window,
  because a register request is slower than a dump.
* A random start state is reached in the gate-level runs, which start from
  random and all-ones register values. The RTL runs start from zero.
* A host weight write cannot be made to wait behind a shadow load from the
  ports. One request is served at a time, and the load ends within 3 cycles
  of the set select's decision, long before the next request reaches its
  access edge. test=load_reset places the write as close behind the select
  as the port allows.
* After a raced set select, STATUS and WSET_SELECT may read either the
  reset values or the selected set with a valid shadow, because an executed
  select keeps its effect only when it was decided after the reset.
* The clock-gate rules run only in the gate bench, and only a gate that runs
  when nothing may open it is caught. A gate closed too early is seen through
  lost results, and at a release sign-off counts the design's own bench
  alone. For the input, array, format and weights regions the unit test
  gate_terms also checks the enable at every edge that writes the region.

8 Speed Grade 1125 MHz
======================

The grade of release 1.2 runs the same RTL, bench, runs and gate bench as
releases 1.0 and 1.1. Its sign-off configurations,
signoff/menai_hre_g1125.toml and menai_hre_g1125_lp.toml, name
design_g1125.json, which differs from design.json only in core_clk: 0.888
ns for period_ns and target_ns. The bench takes the core_clk period from
+period_ns, so every run of section 3 runs with core_clk at 888 ps against
reg_clk at 8.0 ns and scan_clk at 10.0 ns, and the reset sweeps and
crossings meet the other clock at other phases than at 941 ps. Both
configurations list the gate bench as an [[extra_bench]] with the same
runs, as signoff/menai_hre.toml does.

Release run R17 gave the figures below on both grade configurations
(report.json of build/signoff/menai_hre_g1125 and menai_hre_g1125_lp of
that run).

============================  ================================  ================================
Figure                        menai_hre_g1125                   menai_hre_g1125_lp
============================  ================================  ================================
bench                         17 of 17 items, latency 7,        17 of 17 items, latency 7,
                              1000 per 1000 cycles              1000 per 1000 cycles
coverage                      lines 97.8% (435 of 445),         lines 97.8% (435 of 445),
                              branches 97.9% (228 of 233)       branches 97.9% (228 of 233)
mutants                       30 of 30, control 20 of 20        30 of 30, control 20 of 20
gatesim                       24 of 24 items                    24 of 24 items
equiv and crossings           6 of 6 and 5 of 5 items           6 of 6 and 5 of 5 items
RTL simulation time           1.92 s                            1.52 s
============================  ================================  ================================

The grade adds no bench run of its own. Its own checks beyond sign-off's
are the scripts of the specification's section 15: the floorplan
comparison (flow/scripts/compare_floorplan.py), the grade's constraints in
CI (scripts/check_grade_constraints.sh), the power report at 888 ps and the
clock arrival against release 1.1 (scripts/compare_clock_arrival.py). Each
was seen to fail on a bad input: tests/cases/grade_constraints_failures.rst,
compare_clock_arrival_failures.rst and power_report_failures.rst, and the
floorplan comparison in run R13 (runs/r13_grade_baseline.rst).

9 Derivative L16
================

The derivative L16 runs the same RTL with MENAI_HRE_LANES = 16, set by the
top-level and bench "defines" of design_l16.json, and the same testbench.
Its cases come from the same model and generator, written by
``python3 model/make_cases.py --lanes 16`` into tests/cases/ as
l16_NAME.script.hex, .stim.hex, .alt.hex and .image.hex, each headed
"generated by model/make_cases.py --lanes 16". The generator writes a file
only when its content changes, and run with no option it reproduces the
8-lane files byte for byte. The sample pool does not depend on the lane
count, so both configurations share sample_pool.hex. Every case keeps the
seed of its 8-lane case.

9.1 Cases and the edges they reach
----------------------------------

Each of the thirteen tests of section 3 has an l16 case, and none had to be
left out. test=l16_recombination, l16_load_reset and l16_both_reset_sweep
differ from their 8-lane cases only in the CONFIG value that they expect,
because nothing in them depends on the lane count. The others follow G and
D through the model. The edges that the derivative adds are reached as the
next table shows.

==========================  ========================  ===============================================
Edge at LANES = 16          Case                      What is checked
==========================  ========================  ===============================================
CONFIG reads 0x00000710     every l16 case            the first request of every case reads CONFIG
                                                      and expects 0x00000710, and several cases read
                                                      it again after resets
pointer wrap at 16 groups   l16_registers,            registers: 18 dwells of 40 samples in the off
                            l16_sweep                 state, the 17th back in group 0, then POINTERS
                                                      reads 2, with a held entry half of group 0
                                                      kept across the wrap; sweep: 17 back-to-back
                                                      dwells of the on state and every entry and
                                                      count of both banks
COUNT groups 16 and 31      l16_registers             both halves of groups 16 and 31 of both banks
unmapped                                              read and written, each refused with
                                                      reg_error; both halves of group 15, the last
                                                      mapped, read 0 in both banks
16-entry dump meeting       l16_dump_reset            48 reads of entry 41 (group 2, lane 9) of the
register reads                                        on bank raised into back-to-back 38-cycle
                                                      dumps at DWELL_LENGTH 38, each under a core
                                                      reset at offsets 0 to 47
dwell shorter than 38       l16_sweep, l16_dwells     sweep: six back-to-back dwells of 37 samples,
cycles discarded                                      three discarded, then four of 38, all
                                                      accepted, with OVERRUN and POINTERS compared;
                                                      dwells: diode ends decided 36, 37, 38 and 39
                                                      cycles after the last accepted decision
38-cycle dump drained       every run with +gates     the drain window of section 4 at 56 cycles
==========================  ========================  ===============================================

The l16 cases were also run on the RTL built at 8 lanes, where they must
fail. test=l16_registers then printed, among others, these lines.

.. code-block:: text

   BENCH FAIL: read 0009 gave 00000708, expected 00000710 (core cycle 92, command 1, 87.231 ns)
   BENCH FAIL:  read 2420 ended with outcome 0, allowed 2 (rdata 00000000) (core cycle 5159, command 88, 4855.231 ns)

9.2 Drain window
----------------

The drain window of section 4 keeps, at LANES = 8, the 40 cycles of
releases 1.0 to 1.2. A fixed window of 40 cycles fails six of the twelve
runs at 16 lanes on the correct design, because the 38-cycle dump's last
bank write is judged 40 cycles after the last sample and the edge after it
at 41. The runs and their lines are recorded in
tests/cases/l16_drain_window_failure.rst.

The twelve runs of design.json, on the design's own bench and on the gate
bench, were built with the testbench of commit 72fc5a1 and with the present
one, and their printed lines were compared. Every run printed the same
lines, and only Verilator's closing report differed (the source line of
$finish and the run times), so every 8-lane run is unchanged.

9.3 Runs and results
--------------------

design_l16.json lists the twelve runs of section 3 with the l16 cases and
+lanes=16 (for example ``+test=l16_workload +lanes=16``), and
signoff/menai_hre_l16.toml lists the same runs with +gates as its
[[extra_bench]]. The extra bench needs no "defines" key of its own, because
sign-off builds it with the top-level defines of the design file. Its
coverage build command carries -DMENAI_HRE_LANES=16, and the first read of
every l16 run, CONFIG at 0x00000710, passes on both benches.

Both configurations were run with ``signoff run CONFIG --only
lock,design,bench,coverage,mutants`` on the working tree that became commit
ddabced. Both ended with SIGNOFF PARTIAL, with the five checks passed and
the rest not run. Their figures are listed below, from report.json of each
run. The simulation times are those of the last of two runs of each
configuration, and they moved by about 0.4 s between the two with the load
of the machine. The same two runs pass in CI (make check-bench and
check-bench-l16) on a clean clone of commit cb8ab1a.

=============================  ===================================  ===================================
Figure                         signoff/menai_hre.toml               signoff/menai_hre_l16.toml
=============================  ===================================  ===================================
lock, design, bench            3, 14 and 17 items passed            3, 14 and 17 items passed
latency, band per 1000 cycles  7, 1000                              7, 1000
lines                          97.8% (435 of 445)                   97.8% (435 of 445)
branches                       97.9% (228 of 233)                   97.9% (228 of 233)
mutants, all modules           30 of 30                             30 of 30
mutants, control               20 of 20                             20 of 20
design's own bench alone       28 of 30 and 19 of 20                28 of 30 and 19 of 20
RTL simulation time            2.16 s                               1.71 s
time of the sign-off run       48 s                                 50 s
=============================  ===================================  ===================================

The draw at 16 lanes differs from the 8-lane draw in two of its 50 mutants,
because the lanes and the dump counter have other widths: a sum bit of lane
13, caught by test=l16_workload, and bit 5 of the dump cycle in the snapshot
load, caught by test=l16_core_reset. They replace bit 20 of lane 0's
accumulator and bit 4 of the dump cycle, and the mutants numbered 4 to 12
moved by one place. No mutant survived in either configuration. In both,
the design's own bench alone misses mutants 1, 14 and 104, the weights and
format gate enables stuck at 1 and the clear term of the dump and count
enables stuck at 1. Section 6 explains why no port test can see them. The
gate bench caught all three in test=l16_core_reset with +gates, so the rule
of the dump and count clocks, with its window of 56 cycles, was seen to fail
on mutant 14.

The ten lines and five branches not reached are the same in both
configurations, all in rtl/register_port_core.sv between lines 219 and 255,
where the core_clk half of the register port sees the request level fall
before it has acknowledged.

9.4 Own checks
--------------

The four-state simulation, the count-hold and gate-term unit tests and the
scan shift simulation take the configuration's design file as ``--design
FILE`` (design.json when not given). Each check compiles the design file's
RTL list and passes every entry of its "defines" to Icarus as ``-D
NAME=VALUE`` or to Verilator as ``+define+NAME=VALUE``. The gate-term test
adds the defines of "bench". Each check builds in a folder named after the
design file, build/own_checks/STEM/CHECK, and for the scan shift
build/scan_shift/STEM/PATH, where PATH is the input's path under build/, so
the block and the derivative can be checked side by side.

The expected lane count is MENAI_HRE_LANES, or 8 where it is not defined,
and a check fails when the count that it sees differs from it. The
four-state simulation reads the count from CONFIG bits 7:0, the count-hold
test from the number of COUNT groups that are granted, the gate-term test
from LANES of the menai_hre under test, and the scan shift from the
correlator lanes u_covariance/g_lane[k] in the netlist. A design file that
cannot be read, or a define that cannot be passed, fails the check. The
failure runs are recorded in tests/cases/own_check_failures.rst, section 6.
make check-own runs the first three checks on both design files, and the
derivative's scan shift runs on its placed database (run R20) and in the
recipe signoff_l16 on its final database.

