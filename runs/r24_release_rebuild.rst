.. ============================================================================
.. r24_release_rebuild.rst   Released databases rebuilt beside the closure
.. ============================================================================

Run R24: Released Databases Rebuilt Beside the Closure
======================================================

The derivative's closure changed shared files: the correlator RTL (the
reference select by half, only when the lane-count define is given), global
placement (a broadcast name that matches nothing stops it), placement and
route repair (MAX_WIRE_LENGTH_UM), the clock balance (CLOCK_SCHEDULE_PS), the
ECO stage's input (ECO_DATABASE), the view scripts (VIEW_CELL, the corners,
the leakage of every Liberty view, the LEF reference), the recovery's lane
ranges and its slew and lane settings, and the Makefile. Each takes the
derivative's value by variable, with the released value as its default.

Releases 1.0 to 1.2 were rebuilt from a clean clone of f8f7008 with an
empty build/, ``make -j2 lp g1125_lp`` with an empty HOME, at four threads
and eight for routing and the ECO stage, beside the derivative's runs,
16:18 to 17:55 UTC, with exit status 0. Commit f8f7008 holds every shared
file as the closure leaves it: the later commits change only the
derivative's post-route clock step, which no release runs, and documents.
The md5 sums are listed below against those of runs R17, R18 and R22.

=====================================  ===============  ==========
Database                               R17, R18, R22    R24
=====================================  ===============  ==========
1.0, build/flow/6_final.odb            fd03e347         fd03e347
1.0, build/flow/6_final.v              35d4121b         35d4121b
1.1, build/lp/6_final.odb              e781b1c5         e781b1c5
1.1, build/lp/6_final.v                7fb31d8e         7fb31d8e
grade, build/g1125/flow/6_final.odb    b70dcf46         b70dcf46
grade, build/g1125/flow/6_final.v      563f992c         563f992c
grade recovery, build/g1125/lp/...odb  f1f15eeb         f1f15eeb
grade recovery, build/g1125/lp/...v    47c59187         47c59187
=====================================  ===============  ==========

Every database and netlist has the released checksum, so the shared
changes are inert for releases 1.0 to 1.2. The recovery logs end as before
(1.1: 10,906 swaps, worst func setup at SS 13.22 ps; grade: 11,252 swaps,
4.65 to 4.72 ps). The released views were not rebuilt here; the view
scripts' defaults were shown to write them byte-identical, except SPEF
dates, from release run R18's databases (tests/cases/views_check_failures.rst).
Sign-off was not run on the rebuilt databases, whose checksums equal those
signed off in R17 and R18.
