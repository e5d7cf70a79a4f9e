.. ============================================================================
.. r22_release_rebuild.rst   Released databases rebuilt beside the derivative
.. ============================================================================

Run R22: Released Databases Rebuilt Beside the Derivative
=========================================================

The derivative changed shared files: the RTL's lane setting, the
Makefile's design file and floorplan reference, the lane ranges of global
placement, the middle band's gate targets, the ECO stage's first-pass
setting, the floorplan comparison, the own checks and the power report. Each
takes the derivative's value by variable, with the released value as its
default. Releases 1.0 to 1.2 were rebuilt from a clean clone with an empty
build/, ``make -j2 lp g1125_lp`` with an empty HOME, at four threads and
eight for routing and the ECO stage, beside the derivative's runs.

The first rebuild was made at cb8ab1a, the commit that added the
derivative's flow settings, bench and own checks (08:42 to 10:30 UTC). The
second was made at 5e9dd86, the last commit that changes a shared file
(the power report's design file and the Makefile's recipe for the
derivative, after cb8ab1a), from 10:23 to 12:13 UTC. Both ended with exit
status 0. The md5 sums are
listed below against those of runs R17 and R18.

=====================================  ==========  ==========  ==========
Database                               R17, R18    cb8ab1a     5e9dd86
=====================================  ==========  ==========  ==========
1.0, build/flow/6_final.odb            fd03e347    fd03e347    fd03e347
1.0, build/flow/6_final.v              35d4121b    35d4121b    35d4121b
1.1, build/lp/6_final.odb              e781b1c5    e781b1c5    e781b1c5
1.1, build/lp/6_final.v                7fb31d8e    7fb31d8e    7fb31d8e
grade, build/g1125/flow/6_final.odb    b70dcf46    b70dcf46    b70dcf46
grade, build/g1125/flow/6_final.v      563f992c    563f992c    563f992c
grade recovery, build/g1125/lp/...odb  f1f15eeb    f1f15eeb    f1f15eeb
grade recovery, build/g1125/lp/...v    47c59187    47c59187    47c59187
=====================================  ==========  ==========  ==========

Every database and netlist of both rebuilds has the checksum of R17 and
R18, so the shared changes are inert for releases 1.0 to 1.2. The recovery
logs end as before (1.1: 10,906 swaps, worst func setup at SS 13.22 ps;
grade: 11,252 swaps, 4.65 to 4.72 ps).

Release 1.0's rebuilt database also served to compare the power report
before and after its --design option, with the parasitics that ``signoff
run signoff/menai_hre.toml --only parasitics`` extracted from it. The tables
were identical (tests/cases/power_report_failures.rst, case 8). Sign-off was
not run on the rebuilt databases, whose checksums equal those signed off in
R17 and R18.

