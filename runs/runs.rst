.. ============================================================================
.. runs.rst   Table of the decisive runs
.. ============================================================================

==========================
Menai-HRE Runs
==========================

Each run that decided something is listed below with its record. Slack is
setup at SS in func mode with 5% OCV and the uncertainty, in ps. Hold and
DRC are left blank where the stage does not measure them.

===  ===========================  ========  ======  ======  ====  ==========  ===  ===========  ======
Run  Stage reached                Commit    WNS     TNS     Hold  Overflow    DRC  Area (um2)   Cells
===  ===========================  ========  ======  ======  ====  ==========  ===  ===========  ======
R01  synthesis, LANES 16 (8, 32)  0f6c305   -170.8                                 10,920       66,232
R02  global placement, LANES 16   0f6c305   -71.4   -3,706                         8,333 cells
R03  detailed placement, LANES 8  6ebd09a+  -5.0    -27.8         4.99% est.       8,124 cells  65,695
R04  detailed placement, LANES 8  7b8f03f   -0.4    -0.4          0, GR est.       7,572 cells  58,796
R05  GDS, whole sign-off          8b3608a+  +30.8   0       -128  0           4    7,750 cells  58,959
R06  GDS, whole sign-off          d62c951   +30.7   0       -39   0           0    7,785 cells  59,346
R07  GDS, whole sign-off          c1cce0c   +35.4   0       -2.4  0           0    7,783 cells  59,314
R08  GDS at 52%, sign-off         11450b4   +18.8   0       +5.5  0           2    7,855 cells  59,446
R09  GDS, SIGNOFF PASS            25660da   +13.2   0       +6.2  0           0    7,855 cells  59,446
R10  release, clean checkout      e230f12   +13.2   0       +6.2  0           0    7,855 cells  59,446
R11  release 1.1, leakage ECO     49c7b58   +13.2   0       +6.2  0           0    7,855 cells  59,446
R12  1.0 and 1.1, make signoff    d0ed4bb   +13.2   0       +6.2  0           0    7,855 cells  59,446
R13  grade 888 ps, release place  6d1a509   +4.0    0       +3.9  0           0    7,946.9      59,634
R14  grade, broadcast placed      65a26fc   +0.3    0             0                7,930.6      59,540
R15  release run; grade stops     c91067a   +13.2   0       +6.2  0           0    7,855 cells  59,446
R16  grade 1.2, R15 stages        0bd2af7   +4.9    0       +7.2  0           0    7,933.9      59,578
R17  release run, grade 1.2       b66401c   +4.7    0       +7.9  0           0    7,947.0      59,759
R18  release run, one command     6854b93   +4.7    0       +7.9  0           0    7,947.0      59,759
R19  synthesis, derivative L16    175060b                                          7,666.2      63,904
R20  detailed placement, L16      175060b   -19.7   -192.0        0, GR est.       7,998.8      61,117
R21  GDS, L16 first pass          175060b   +10.5   0       +7.3  0           0    8,322.9      66,342
R22  rebuild of 1.0 to 1.2        5e9dd86   +13.2   0       +6.2  0           0    7,855 cells  59,446
R23  GDS, L16 closed              fa41ce7   +16.1   0       +5.9  0           0    8,049.0      63,456
R24  rebuild of 1.0 to 1.2        f8f7008   +13.2   0       +6.2  0           0    7,855 cells  59,446
R25  L16 leakage recovery         fa41ce7   +16.1   0       +6.7  0           0    8,049.0      63,456
R26  release run, six configs    420a49b   +16.1   0       +6.7  0           0    8,049.0      63,456
===  ===========================  ========  ======  ======  ====  ==========  ===  ===========  ======

R01 slack is with ideal clocks and no wires. R03 was run from commit
6ebd09a with the LANES default set to 8, before the carry-save products.
R03's overflow is the global placer's estimate, and R04's a global route of
the legal placement that is not kept. Every placed figure has ideal clocks.
From R05 on, slack and hold are sign-off's, the worst over both modes and the
SS, TT and FF corners on extracted parasitics, and DRC counts the markers
that sign-off judges. R10 was built from a clean checkout of d1f8442 and
signed off at e230f12, which adds only records and documents. R11 rebuilt the frozen flow from a clean checkout of a32a676, with a
database identical to R10's, and ran the leakage recovery ECO at 5fda7a3;
its figures are those of the ECO's database (runs/r11_release.rst). From R12 on, the 1.0 and
1.1 rows give release 1.1's sign-off figures. R13 to R17 are the 1125 MHz
grade at 888 ps, and their area is the routed cell area that the flow
reports over the core less the keep-out (7,921.9 um2 for release 1.0 on
that measure). R14 stopped at global route, so its slack is the flow's
there. R15 built and signed off 1.0 and 1.1 from one command; its grade
stopped at global route, and R16 continued the grade from R15's stages at
the fixed commit (runs/r15_release.rst). R16's figures are sign-off's on
the grade's recovered database. R17 built 1.0, 1.1 and the grade from one
command with the grade's new clock balance, and its grade recovery was
finished at 6854b93 in the same clone (runs/r17_release.rst); its figures
are sign-off's on the grade's recovered database. R18 repeated the whole
command at 6854b93 from an empty build/, with databases identical to R17's.
R19 to R21 are the derivative L16 (LANES = 16) on its own outline. R19's
area is the synthesized standard-cell area. R20's figures are the flow's,
with ideal clocks, and its area is the placed cell area over the core less
the keep-out, taps included. R21's slack and hold are sign-off's on the
first pass's final database, and its area and cells are the routed
standard cells, taps included (runs/r21_l16_first_pass.rst). R22 rebuilt
releases 1.0 to 1.2 at cb8ab1a and again at 5e9dd86, the last commit that
changes a shared file, with the checksums of R17 and R18; its row repeats
release 1.1's sign-off figures of R12 for databases that are byte-identical
to it (runs/r22_release_rebuild.rst). R23 closed the derivative with the
reference select by half, repeaters on long nets, the region schedule and
the post-route clock step, and R25 ran the leakage recovery on its
database; their slack and hold are sign-off's, their area sign-off's cell
area and their cells those of the floorplan check, taps included
(runs/r23_l16_closure.rst, runs/r25_l16_recovery.rst). R24 rebuilt releases 1.0 to 1.2 at f8f7008,
beside R23, with their checksums (runs/r24_release_rebuild.rst). R26 built
and signed off all six configurations from one command on a clean clone of
420a49b (SIGNOFF PASS on each); releases 1.0 to 1.2 kept their checksums,
the derivative's netlists equal R23's and R25's and its figures theirs, and
its row gives the recovered database's figures (runs/r26_release.rst).

