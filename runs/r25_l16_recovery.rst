.. ============================================================================
.. r25_l16_recovery.rst   Leakage recovery of the derivative L16
.. ============================================================================

Run R25: Leakage Recovery of the Derivative L16
===============================================

1 Run
-----

``make GRADE=l16 gds_lp`` on the closed database of run R23
(build/l16/flow/6_final.odb, md5 6e6a7fd0), with the recovery of release
1.1, the floor at the database's own worst slack and the derivative's
recovery settings (LP_SLEW_AT_LOADS, LP_LANE_TABLE in flow/l16.mk), four
threads, 17:58 to 18:14 UTC at commit fa41ce7. The views followed with
``make GRADE=l16 views_lp``, and sign-off with ``signoff run
signoff/menai_hre_l16_lp.toml --record`` (record committed in
f9d43be). The final database is build/l16/lp/6_final.odb (md5 3cc7d5e0...
netlist 69456e8d..., GDS 96641ca1...).

2 Recovery
----------

.. code-block:: text

   lp floor start_worst_ps 16.072 band_ps 0.000 floor_ps 16.072
   lp end mode func corner ss swaps 19336 worst_ps 16.08
   lp: cycle 1 reverts 5320 swaps
   lp: cycle 2 reverts 154 swaps
   lp: cycle 3 reverts 9 swaps
   lp: every mode and corner within its bounds after cycle 4
   lp flavour SL cells  16371 ->   6248 leakage_uw   1715.0 ->    612.4
   lp flavour L  cells  12166 ->   9001 leakage_uw    267.1 ->    199.5
   lp flavour R  cells  32511 ->  45799 leakage_uw     64.4 ->     99.7
   lp standard_cell_leakage_ss_uw 2046.5 -> 911.6 (44.5% of start)
   lp swaps 13853 worst_setup_ps func ss 16.07 -> 16.08

The swaps by region are listed in specification section 16.11.

3 Sign-off and own checks
-------------------------

.. code-block:: text

   PASS  frozen       13 of 13 items passed, 167 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS menai_hre_l16_lp: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Setup +16.08 ps at SS (lane 6 multiply), hold +6.74 ps at FF in shift
mode, 56.06 mW at the workload, static drop 1.13%, worst signal slew
268.9 ps. Scan shift simulation PASS (16 chains, 822 shifts), floorplan
check 12 of 12 (51.50%, SLVT 9.8%), clock report PASS at SS and FF, views
read back with no failure, LEF equal to R23's (outline, 288 pins, 33
obstruction shapes), power report PASS.

scripts/compare_recovery.py on the reports of R23 and R25:

.. code-block:: text

   PASS  cell leakage SS   0.703 of 1.448 mW, 48.5%, at most 60%
   PASS  slvt share        9.8% against 25.8% at the start
   FAIL  clock regions ss  differ: input, array_q, format, weights, corr_a, corr_b, dump, counts_off, ungated
   PASS  clock regions ff  11 regions equal
   compare_recovery: FAIL (clock_ss)

Each differing row differs by 0.1 ps in one or two figures, for example:

.. code-block:: text

   R23  array_q     u_gate_array_q/u_cell    772  0  3  3-3  282.0  288.9  295.8  13.8
   R25  array_q     u_gate_array_q/u_cell    772  0  3  3-3  282.0  289.0  295.8  13.8
   R23  weights     u_gate_weights/u_cell    368  5  3  3-3  277.5  285.9  298.2  20.7
   R25  weights     u_gate_weights/u_cell    368  5  3  3-3  277.6  285.9  298.3  20.7

The recovery keeps every clock cell and clock pin, and sign-off's SS
parasitics of the two databases differ only in the swapped cells' names
(``diff`` of the two SPEF files without their dates). The path by which
the swaps move the clock arrival by hundredths of a ps was not traced.
The miss stands in signoff/pending as recovery_clock_l16.
