.. ============================================================================
.. r10_release.rst   Release run of Menai-HRE 1.0
.. ============================================================================

==============================================
R10 Release Run
==============================================

1 Run
=====

The release run rebuilt the block from a clean checkout with an empty
build/ folder, in three steps on one build folder.

=====  ==========  =================================================  ===============================
Step   Commit      Command                                            Result
=====  ==========  =================================================  ===============================
1      d1f8442     ``make signoff THREADS=4`` (91 min)                SIGNOFF FAIL on record alone
2      d1f8442     ``signoff run signoff/menai_hre.toml --record``    SIGNOFF PASS, figures recorded
3      e230f12     ``make signoff THREADS=4``, no stage rebuilt       SIGNOFF PASS, 28 checks
4      e230f12     ``signoff run signoff/menai_hre.toml --release``   SIGNOFF PASS, 28 checks
=====  ==========  =================================================  ===============================

Step 1 built every stage from synthesis to GDS and the hand-off views, ran
the whole sign-off and the project's own checks. The checks of sign-off all
passed but record, which compared the figures with the runs/signoff.csv of
that commit, still those of run R07 on the larger outline.

.. code-block:: text

   FAIL  record       15 of 19 items passed, 0 s
           fail core_area_um2: 22428, recorded as 24708 (within 494)
           fail die_area_um2: 23098, recorded as 25411 (within 508)
           fail setup_slack_ns: 0.013224, recorded as 0.03538 (within 0.0188)
           fail wire_length_um: 4.064e+05, recorded as 3.5732e+05 (within 7.15e+03)

Step 2 recorded the figures of this database, and commit e230f12 holds them.
Between d1f8442 and e230f12 only records and documents changed, so in step 3
every stage's key was unchanged and make went straight to sign-off. Step 3
took 13.6 minutes and ran the sign-off and the project's own checks, and
step 4 judged the same database under the release bars, where only the
design's own bench counts for coverage (97.8% of lines, 97.9% of branches)
and mutants (28 of 30, 19 of 20).

2 Results
=========

The figures of the release run are listed below. Slack and slew are
sign-off's, on its own extraction, at SS, TT and FF in both modes.

==============================================  ==============================
Figure                                          Value
==============================================  ==============================
Die                                             192.240 x 120.150 um (23,097.6 um2)
Setup slack, worst (func, SS)                   +13.2 ps
Hold slack, worst (func and shift, FF)          +6.2 ps
Clock pin slew at TT, worst                     36.4 ps
Port registers from the mean clock              14.9 ps
Power at the workload (TT)                      53.7 mW, 33.4 mW of it SRAMs
Static IR drop, VDD                             1.15% (8.0 mV)
Cells placed                                    59,446 (52,481 logic)
Utilization, core less keep-out                 52.23%
SLVT share                                      24.7%
Clock report at SS: insertion, skew, spread     304.8 ps, 35.4 ps, 17.1 ps
Clock report at FF: insertion, skew, spread     201.3 ps, 26.0 ps, 12.9 ps
Gated share                                     94.76% (5,890 of 6,216)
==============================================  ==============================

The scan shift simulation flushed all 16 chains in 894 shifts, the
four-state reset simulation passed, the clock report passed at both corners
(excerpt in r10_clock_report.txt) and the floorplan check passed 12 of 12
items. ``make views`` built the GDS, LEF, both netlists, SPEF, Liberty at SS
and FF and the SDC of both modes, and read each one back with 0 failures.
Every figure above equals that of run R09, which rebuilt the stages from the
clock tree on in the build folder of run R08.

3 Not checked
=============

Sign-off's DRC judges a sample of the die's windows. The lock check was not
applicable in the release checkout, which has no copy of the locked limits
beside it; the limits file itself is part of the checkout. Slack through
the SRAMs, their power and the IR drop rest on typical-only SRAM views and
are estimates.

.. image:: r10_final.png
   :width: 600
