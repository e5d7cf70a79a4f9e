Run R11: release 1.1, leakage recovery ECO
==========================================

A clean clone of a32a676 was built with `make all` into an empty build/.
Its final database build/flow/6_final.odb has the same checksum as that of
the release run R10 (md5 fd03e347...), as have 6_final.v, so the frozen flow
rebuilds release 1.0 exactly. The clone was then moved to each later commit,
which changed no input of the frozen stages, and `make lp gds_lp` ran the
ECO at 5fda7a3. The other steps of `make signoff` were run one by one in
the same checkout, not as the one command at the final commit. `signoff run signoff/menai_hre.toml` on the rebuilt 1.0
database gave SIGNOFF PASS with 28 checks and R10's figures (power 53.722 mW,
setup +13.224 ps, hold +6.185 ps). Its own checks passed: scan shift,
four-state, gate terms, clock report at SS and FF, floorplan check. The
power report on it gave R10's figures (runs/r11_power_1_0.txt).

The ECO's log (build/lp/logs/leakage_recovery.log, apply.log):

::

   lp start mode func corner ss endpoints 19512 below_floor 1 worst_ps 13.22 floor_ps 18.30
   lp kept reference_pin_leaves 566
   lp kept clock_cells 500 register_clock_pins 6305 sram_clock_pins 7 port_cells 1347 ports 281
   lp candidates 20206
   lp round 1 qualified 20070 swapped 5000 undone 292 slew 0 kept 4708 worst_ps 13.23
   lp round 2 qualified 14798 swapped 5000 undone 987 slew 0 kept 4013 worst_ps 13.80
   lp round 3 qualified 9633 swapped 5000 undone 863 slew 0 kept 4137 worst_ps 13.94
   lp round 4 qualified 5282 swapped 5000 undone 1485 slew 0 kept 3515 worst_ps 14.29
   lp round 5 qualified 1032 swapped 1032 undone 452 slew 0 kept 580 worst_ps 14.82
   lp round 6 qualified 1381 swapped 1381 undone 1130 slew 0 kept 251 worst_ps 14.96
   lp round 7 qualified 444 swapped 444 undone 389 slew 0 kept 55 worst_ps 14.41
   lp round 7 kept fewer than 100 swaps, the last round
   lp end mode func corner ss swaps 17211 worst_ps 14.41
   lp check mode func corner ff hold endpoints 19512 first_failing 3532 worst_fall_ps -2.056 reverted 6279 remaining 0
   lp check mode func corner ss setup endpoints 19512 first_failing 0 worst_fall_ps 0.000 reverted 0 remaining 0
   lp check mode shift corner ff hold endpoints 19512 first_failing 192 worst_fall_ps -1.316 reverted 309 remaining 0
   lp check mode shift corner ss setup endpoints 19512 first_failing 0 worst_fall_ps 0.000 reverted 0 remaining 0
   lp: cycle 1 reverts 6283 swaps
   lp check mode func corner ff hold endpoints 19512 first_failing 0 worst_fall_ps 0.000 reverted 0 remaining 0
   lp check mode func corner ss setup endpoints 19512 first_failing 4 worst_fall_ps -1.548 reverted 21 remaining 0
   lp check mode shift corner ff hold endpoints 19512 first_failing 0 worst_fall_ps 0.000 reverted 0 remaining 0
   lp check mode shift corner ss setup endpoints 19512 first_failing 0 worst_fall_ps 0.000 reverted 0 remaining 0
   lp: cycle 2 reverts 21 swaps
   lp check mode func corner ff hold endpoints 19512 first_failing 1 worst_fall_ps -0.269 reverted 1 remaining 0
   lp check mode func corner ss setup endpoints 19512 first_failing 0 worst_fall_ps 0.000 reverted 0 remaining 0
   lp check mode shift corner ff hold endpoints 19512 first_failing 1 worst_fall_ps -0.269 reverted 1 remaining 0
   lp check mode shift corner ss setup endpoints 19512 first_failing 0 worst_fall_ps 0.000 reverted 0 remaining 0
   lp: cycle 3 reverts 1 swaps
   lp check mode func corner ff hold endpoints 19512 first_failing 0 worst_fall_ps 0.000 reverted 0 remaining 0
   lp check mode func corner ss setup endpoints 19512 first_failing 0 worst_fall_ps 0.000 reverted 0 remaining 0
   lp check mode shift corner ff hold endpoints 19512 first_failing 0 worst_fall_ps 0.000 reverted 0 remaining 0
   lp check mode shift corner ss setup endpoints 19512 first_failing 0 worst_fall_ps 0.000 reverted 0 remaining 0
   lp: every mode and corner within its bounds after cycle 4
   lp flavour SL cells  15266 ->   6787 leakage_uw   1582.6 ->    671.9
   lp flavour L  cells  11873 ->   9821 leakage_uw    248.2 ->    213.3
   lp flavour R  cells  32307 ->  42838 leakage_uw     62.4 ->     88.5
   lp standard_cell_leakage_ss_uw 1893.2 -> 973.7 (51.4% of start)
   lp swaps by region and flavour
   lp swaps 10906 worst_setup_ps func ss 13.22 -> 13.22

Sign-off of the ECO's database, `signoff run signoff/menai_hre_lp.toml
--record`, gave SIGNOFF PASS with 28 checks, record not compared since it
was written (runs/signoff.csv, committed as 49c7b58). [frozen] passed 13 of
13 items with cells_added 0, cells_removed 0, cells_moved 0 and
cells_resized 10,906, the ECO's count. Goals passed 5 of 5: setup +13.224 ps
(at least +13.2), power 53.116 mW (at most 53.7). Hold +6.185 ps, IR drop
1.148% (8.04 mV), clock slew 36.4 ps, port skew 14.9 ps, all as in R10.
At 49c7b58, `signoff run signoff/menai_hre_lp.toml --release` gave SIGNOFF
PASS with 29 checks under the release bars, the record compared within 2%
(power_mw=53.116). The lock check does not apply in a checkout away from the
shared folder.

Own checks on build/lp/6_final.odb: scan shift PASS (16 chains, 894
shifts), floorplan check 12 of 12 (utilization 52.23%, SLVT 11.0% of 61,726
cells with taps), clock report PASS at SS and FF with every region's row
equal to release 1.0's, power report PASS (runs/r11_power_1_1.txt).
`make views_lp`: every view read back with 0 failures, Liberty leakage
1.574 mW (SS) and 0.959 mW (FF) read back, and compare_lef outline, 288
pins and 33 obstruction shapes identical to release 1.0's LEF. (This record
first gave 1.949 mW and 0.996 mW, which are not the figures of R11's
build/lp/reports/leakage_ss.txt and leakage_ff.txt; run R12 gave the same
1.574 mW and 0.959 mW.)

==========================================  ===========  ===========
Figure                                      Release 1.0  Release 1.1
==========================================  ===========  ===========
Standard-cell leakage, SS, workload         1.447 mW     0.811 mW
Standard cells, workload, SS                20.635 mW    19.042 mW
Standard cells, workload, TT                23.153 mW    22.468 mW
Sign-off power (TT, SRAM additions)         53.72 mW     53.12 mW
SLVT / LVT / RVT cells                      15,266 /     6,787 /
                                            11,873 /     9,821 /
                                            32,307       42,838
SLVT share, floorplan check                 24.7%        11.0%
Worst setup, SS                             +13.2 ps     +13.2 ps
Worst hold, FF                              +6.2 ps      +6.2 ps
==========================================  ===========  ===========

Attempts. Three orders of the ECO were run on the R10 database. The first
also swapped flops (22,309 swaps after the recovery); its func-mode hold
check at FF found 1,702 endpoints below their start values and 2,013 after
its first reverts, because a flop's flavour moves its clock leaf's arrival
and its own hold time, so it was stopped and registers were kept. The second
reverted, after an endpoint's fan-in, every swap of its unit; it settled
with 4,130 swaps (leakage at SS 1.254 mW, 86.6% of release 1.0 by the power
report) and was built and signed off once (SIGNOFF FAIL on record alone, before the record was written). The
third, this run, reverts the loads of the fan-in's nets instead and keeps
10,906 swaps, 56.0%.

Not checked: glitch power (zero-delay activity), the SRAMs' power beyond
their typical views, and the lanes' swaps were not traced (section 14.4 of
the specification). The layout picture of R10 stands for 1.1, since no cell
or wire moved.
