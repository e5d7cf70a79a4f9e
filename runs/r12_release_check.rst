Run R12: release check of 1.1, make signoff as one command
==========================================================

A clean clone of d0ed4bb (main at the start of the grade's work) with an
empty build/ ran `make signoff` as one command, from 19:19 to 21:53 UTC
(2 h 34 min, 4 threads, 8 for detailed routing), and ended with exit 0:
every piece passed. It built release 1.0, release 1.1's ECO and both
releases' views, then ran both sign-off configurations and the project's
own checks on both databases.

The final databases have the checksums below. Release 1.0's equal those of
runs R10 and R11. Release 1.1's equal those of run R11's ECO database, which
no record had given before.

==========  ===========================  ================================
Release     File                         md5
==========  ===========================  ================================
1.0         build/flow/6_final.odb       fd03e34709419972b3a47c63232661d7
1.0         build/flow/6_final.v         35d4121b52650833c8fd3c488f2bec1c
1.1         build/lp/6_final.odb         e781b1c592eae5ef894622501ca9f6d1
1.1         build/lp/6_final.v           7fb31d8e72fa2000fb3122542cadbcbe
==========  ===========================  ================================

The run's figures against those that the README gave at d0ed4bb are
listed below. Every figure that the README states equals R12's.

=====================================  ==================  ==================
Figure                                 Release 1.0         Release 1.1
=====================================  ==================  ==================
Sign-off verdict                       PASS, 28 checks     PASS, 29 checks
Setup, worst                           +13.224 ps          +13.224 ps
Hold, worst                            +6.185 ps           +6.185 ps
Sign-off power                         53.722 mW           53.116 mW
Static IR drop                         1.148%              1.148%
Clock pin slew at TT                   36.4 ps             36.4 ps
Port registers from the mean           14.9 ps             14.9 ps
Power report                           PASS, R11's table   PASS, R11's table
Scan shift, clock report, floorplan    PASS                PASS
=====================================  ==================  ==================

The power reports differ from R11's only in their paths and in the order
of the session lines. The Liberty views of 1.1 carry 1.574 mW of leakage at
SS and 0.959 mW at FF, as R11's did, but the integration notes (section
2.3) and the R11 record gave 1.949 mW and 0.996 mW. Both were corrected.
The lock comparison was not applicable, since the clone has no lock folder
beside it.
