.. ============================================================================
.. r19_l16_synthesis.rst   Synthesis of the derivative L16
.. ============================================================================

Run R19: Synthesis of the Derivative L16
========================================

``make GRADE=l16 synth`` synthesized the RTL of commit 175060b with the
released settings (ORFS, LVT RVT SLVT, CORNER WC, ABC at 941 ps, four
threads) and MENAI_HRE_LANES = 16 from design_l16.json. The floorplan and
scan stages then ran on it (``make GRADE=l16 scan``). The block's figures
are those of the same commit's 8-lane synthesis (build/flow).

The counts are listed below against the block, against run R01, which
synthesized LANES = 16 before the carry-save products of the S2 multiply,
and against the estimate of 63,000 on which the derivative's cell limit
(126,000) rests.

==========================================  ==========  ==========  ==========  ==========
Figure                                      L16, R19    Block       L16, R01    Estimate
==========================================  ==========  ==========  ==========  ==========
Cells, Yosys                                63,904      60,593      66,232      63,000
Cells of the lanes                          23,344      12,032
Cells of the 40-bit counts, both banks      8,098       16,528
Synthesized cell area, um2                  7,666.2     7,269.8     10,920 [1]
Scan flop area added by the swap, um2       420.9       459.6
Macro area, um2                             3,210.2     3,210.2
==========================================  ==========  ==========  ==========  ==========

[1] with the macros.

The count is 1.4% above the estimate, so the planned size stands. Doubling
the lanes adds 11,312 lane cells and halving the groups removes 8,430 count
cells, so the derivative is 3,311 cells and 396.4 um2 larger than the block.
The region table of specification section 16.2 is taken from the scan
database of this run.
