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
readiness) and the register map (decode, refusals, staging and held halves),
for LANES = 16.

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
decides which.

3 Runs
======

The runs are listed below under the names that sign-off gives them. Each run
prints FIGURE latency_cycles, measured from the port of an isolated sample to
its band_valid, and ends with BENCH PASS.

================================  ==============================================================
Run                               Coverage
================================  ==============================================================
test=workload                     4,096 samples valid on every cycle with frames every 256,
                                  a set select every 512 and diode runs of 20 to 400 samples,
                                  correlator at dwell length 64, results, counts, pointers and
                                  overrun compared; FIGURE band_per_kcycle over the sustained
                                  input
test=registers                    reset values, every register field and unnamed bits, writes
                                  to read-only and unmapped addresses, DWELL_LENGTH limits,
                                  CTRL and CLEAR refusals, clear status and entry reads during a
                                  clear, a clear of one bank leaving the other, weight staging, held halves of weights, entries and
                                  counts, a held entry half and a held count half across dumps
test=recombination                offsets written before any engine is enabled, framed samples
                                  with phase_valid low and with recombination disabled, swap at
                                  the framed sample, frames on consecutive cycles, a set select
                                  under frames on every cycle, every shift with ties of both
                                  signs, saturation, recombination disabled and enabled under
                                  sustained samples and across gaps
test=sweep                        back-to-back dwells of one diode state over a full sweep and
                                  one more, alternating states ended by length and by the
                                  diode, dwells of D - 1 and D cycles, a 4,096-sample dwell at
                                  the largest products of both signs, every entry and count of
                                  both banks
test=dwells                       clear then enable at dwell length 1, enable refused during the
                                  clear, overrun stopping at 0xFFFF, pointer and overrun zeroed
                                  when a clear starts, diode ends decided after gaps D - 2,
                                  D - 1, D and D + 1 cycles after the last accepted decision,
                                  length ends after gaps, a dwell end
                                  1,500 cycles after the last dump, an open dwell keeping its
                                  length, a dwell abandoned when the correlator stops
test=core_reset                   core reset alone under sustained samples with a request in
                                  flight, an access in the first reg_clk cycle after it, reset
                                  values, a minimum-length core reset under samples, enable
                                  refused until both banks are cleared, zero weights after
                                  reset, weight and bank contents surviving, counts not, a core
                                  reset between the halves of a weight write, a core reset
                                  during a clear
test=reg_reset                    register port reset alone under sustained samples with a
                                  request in flight, an access in the first cycle after it,
                                  settings, band results and correlator unaffected, quiet
                                  resets of 4 and 9 cycles with an access after each
test=core_reset_sweep             minimum-length core reset at every core_clk offset from -12
                                  to 60 of a weight high-half write and of a read, with an
                                  access in the first cycle after each reset
test=reg_reset_sweep              minimum-length register port reset at every reg_clk offset
                                  from -4 to 8 of offset writes, reads and weight high-half
                                  writes, with an access in the first cycle after each reset
test=both_reset_sweep,seed=1      both resets at minimum length together at every core_clk
                                  offset from -12 to 60 of a weight high-half write
test=both_reset_sweep,seed=2      the same with another reg_clk phase and offsets between the
                                  two resets
test=dump_reset                   a host entry read waiting behind a dump, with a core reset at
                                  every offset from 0 to 47 core_clk cycles, answered with
                                  reg_error or a correct entry; banks not ready and the
                                  correlator refused after each reset
================================  ==============================================================

The review findings map to the runs as follows. R1 is covered by
test=recombination, test=dwells and test=core_reset, R2 by test=sweep and
test=workload, R3 by test=recombination and test=workload, and R4 by every
run. R5 is covered by the four reset sweep runs, test=core_reset and
test=reg_reset, and R6 by test=dwells and test=registers. R10 needs a count
crossing bit 32 and is covered by the count-hold unit test, because
test=registers checks the held count half only while it is 0. Of the
second-review cases, S1 is covered by test=dump_reset and
test=core_reset_sweep, S2 by test=core_reset and test=dump_reset, S3 by
test=core_reset and test=registers, S4 by test=dwells and S5 by
test=recombination. The Menai-HRE Design Review, section 1, gives the other
checks for each finding and the parts that no run covers yet.

4 Limits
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
