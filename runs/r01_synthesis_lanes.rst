.. ============================================================================
.. r01_synthesis_lanes.rst   First synthesis at three lane counts
.. ============================================================================

==========================================
R01 First Synthesis and the Lane Count
==========================================

1 Run
=====

The RTL at commit 0f6c305 was synthesized with ``make synth`` (ORFS,
LVT RVT SLVT, CORNER WC, four threads, 3 min 56 s) at LANES = 16, and again
at LANES = 8 and 32 with the same settings. Cells were counted on
1_synth.odb by a short odb query.

2 Results
=========

The counts are listed below.

=======  ======  ===========================  =====  ======  ============
LANES    Cells   Without buffers and ties     Flops  SLVT    Area (um2)
=======  ======  ===========================  =====  ======  ============
8        63,649  57,070                       5,902  25.1%   10,654
16       66,232  60,878                       5,371  26.3%   10,920
32       79,008  73,679                       6,232  28.1%   12,589
=======  ======  ===========================  =====  ======  ============

At LANES = 16 the two recombination arrays hold 24,181 cells, the sixteen
lanes 23,344 and the 40-bit counts 9,142. Halving the lanes removes 11,700
lane cells but doubles the counts (32 groups of 40 bits in each bank), so
LANES = 8 is only 2,600 cells smaller. No lane count reaches the planned
50,000, because the plan's unit estimates for the arrays (18,000) and the
counts (part of 4,000) were low.

The worst setup path at synthesis, with ideal clocks at SS, was -170.8 ps at
``u_array_q/s2_product[265]``: the 9 x 10 signed multiply of S2 takes the
whole cycle. The worst hold was -14.5 ps at the S0 input registers.

3 Decision
==========

LANES is taken from the placed count (run R03), which decides between 8
and 16. LANES = 32 is out, since it is furthest from 50,000 and already
exceeds the 28% SLVT share at synthesis. The S2 multiply is restructured in
the RTL before further layout work.
