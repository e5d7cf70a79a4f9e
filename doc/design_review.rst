.. ============================================================================
.. design_review.rst   Menai-HRE plan review findings and their coverage
.. ============================================================================

==========================
Menai-HRE Design Review
==========================

Before design work, the plan of Menai-HRE was worked through case by case
against the requirements, its budgets were recomputed, and every fault that
could be shown with a failing case was recorded. Findings R1 to R11 come from
that review, and cases S1 to S5 from a second reading of the plan. Each fault
is fixed in the specification or carries the reason why it is not.

In the table, "Specification" is the Menai-HRE Specification
(doc/menai_hre.rst) and "Interface" is the Menai-HRE Interface
(doc/interface.rst), each with a section number. A run named test=NAME is a
run of the top-level testbench, described in the Menai-HRE Verification
(doc/verification.rst), section 3. Sign-off's gate-level runs repeat all
twelve runs on the synthesized netlist from three random starts and from all
ones. A part that no run or check reaches is marked not covered yet, and a
layout report that does not exist yet is marked not built yet.

1 Findings
==========

The findings, their severity, their fix and the test or run that covers each
are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 34 7 32 22

   * - Case
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - After core reset no engine is enabled, so every regional gate stays
       closed and the synchronous reset never reaches the gated registers,
       leaving band_valid unknown. An offset written before enabling is
       acknowledged but not stored. Disabling recombination in mid-traffic
       freezes band_valid high, and a dwell that ends while the dump gate is
       closed loses its snapshot.
     - high
     - Every gate enable is true during core reset, for a host write to its
       region, while samples are in flight and while a snapshot is pending.
       The gate-enable registers reset to 1, the S0 to S6 flags are ungated,
       and the minimum core reset covers one gated edge (Specification 9.2
       and 10.2).
     - test=recombination (offsets written before any engine is enabled,
       recombination disabled under sustained samples), test=dwells (a
       dwell end 1,500 cycles after the last dump), test=core_reset (a
       minimum-length core reset under samples), the four-state reset
       simulation (tests/fourstate) and sign-off's gate-level runs
   * - R2
     - With LANES = 16, dwells of 4,096 samples and a steady diode, the
       group pointer advanced only when the dump finished, about 40 cycles
       after the next dwell had started. That dwell's products for group g
       were added to group g+1 on every sweep.
     - high
     - A dwell takes its group and diode state at its first sample and
       carries them with its snapshot. Acceptance is decided in the decision
       cycle, and the pointer advances there (Interface 4.2).
     - test=sweep (back-to-back dwells of one diode state over a full sweep
       and one more, alternating states, every entry and count of both
       banks against the model) and test=workload
   * - R3
     - The swap-enable copies were registered in S1, so the active weights
       loaded one edge late, after S2 had multiplied the framed sample by
       the old set. band_frame then marked a result of the old set.
     - high
     - The ten swap-enable copies are S0 registers taken from phase_frame
       and phase_valid and combined with local copies of shadow valid, so
       the active weights load at the edge that writes the framed sample
       into S1 (Specification 5).
     - test=recombination (swap at the framed sample, frames on consecutive
       cycles, a set select under frames on every cycle, so that frames
       arrive before the shadow load completes) and test=workload
   * - R4
     - The stages S0 to S7 were eight registers, so the latency was 8 and
       not 7, with one cycle left against the bound of 9.
     - medium
     - The transport stage was merged into the shift and round stage. S0 to
       S6 give 7 cycles, and latency is defined port to port as the number
       of register stages (Specification 4.2).
     - every run, whose checker expects each result 7 cycles after its
       sample and which prints latency_cycles, bounded at 9 on the worst
       run by the locked goal
   * - R5
     - The core raised its acknowledge and core_rst_n fell 0.5 ns later. The
       acknowledge was cleared within 2.8 ns, less than a reg_clk period, so
       the host saw no acknowledge, or an error for a write already
       committed to SRAM.
     - medium
     - Both halves of the handshake belong to the register port. Its
       core_clk half is reset by reg_rst_n through a core_clk synchronizer,
       never by core_rst_n, and decides each request exactly once, executed
       or refused with reg_error (Interface 5.2 and 7).
     - test=core_reset_sweep, test=reg_reset_sweep,
       test=both_reset_sweep,seed=1 and test=both_reset_sweep,seed=2 (each
       reset at minimum length in each cycle of a transfer, alone and
       together, with an access in the first cycle after each),
       test=core_reset, test=reg_reset, and sign-off's gate-level runs for
       the random start
   * - R6
     - The host clears the on bank and enables the correlator. Dumps, which
       have priority, write entries 48 to 63 while the clear is still at
       entry 58, so six entries are zeroed after receiving a dwell whose
       count survives.
     - medium
     - A status bit shows a running clear, and enabling the correlator
       during a clear is refused with reg_error. A clear also zeroes the
       bank's counts and its pointer (Interface 4.4 and 5.4).
     - test=dwells (clear then enable at dwell length 1, enable refused
       during the clear, pointer and overrun zeroed when a clear starts) and
       test=registers (clear status, CTRL and CLEAR refusals)
   * - R7
     - East of the keep-out the south band was 72 x 28 um. The two 256x64
       banks took 37 um of its width, leaving about 980 um2 against about
       2,200 um2 for corr_b and the dump at 52%.
     - high
     - The banks, the dump engine and the counts moved to the north-east
       corner, and the lanes fill the south band on both sides of the
       keep-out. Every region is sized from its area in a table
       (Specification 12.3 and 12.4).
     - the region area table (Specification 12.4), measured on the final
       database of run R08, and the lane boxes (Specification 12.3), which
       in run R08 hold every lane cell but 30 repair buffers on its half's
       side of the keep-out
   * - R8
     - The root multiplexer (AO22 and inverter) took 30 ps at SS, and the
       dump region had about 2,050 sinks at LANES = 16, needing a fourth
       leaf level. Insertion reached 345 ps, and about 370 ps at LANES = 8.
     - medium
     - Insertion is measured from the core_clk port after the modelled
       driver, with 40 ps for the root. The dump region is split into dump
       and counts, and the counts again per bank into counts_off and
       counts_on, 1,280 sinks each at LANES = 8. No region exceeds about
       1,300 sinks (Specification 10.2 and 10.4).
     - the per-region clock report of the release run R10
       (runs/r10_clock_report.txt, scripts/clock_report.sh on the final
       database with sign-off's SS parasitics), which passed at SS and FF:
       latest insertion 304.8 and 201.3 ps, block skew 35.4 and 26.0 ps,
       94.76% of the core registers gated, the largest region 1,280 sinks
       (Specification 10.8)
   * - R9
     - The format region (about 110 sinks) needed one leaf level and a
       counts region of about 1,300 sinks three, a gap of 60 ps, so the
       global skew reached about 90 ps and S0 and S6 arrived outside the
       47 ps port-register window.
     - medium
     - Every region has the same leaf depth, small ones padded. Region means
       lie within 20 ps of each other, and port registers within 5% of the
       period of the mean arrival (Specification 10.4).
     - the per-region clock report of the release run R10
       (runs/r10_clock_report.txt), which passed at SS and FF with region
       means within 17.1 ps at SS and 12.9 ps at FF. format keeps two leaf
       levels against three elsewhere and is padded ahead of its gate
       instead. Sign-off's clocks check of run R10 passed, with the port
       registers within 14.9 ps of the mean arrival and a worst clock pin
       slew of 36.4 ps at TT (Specification 10.8)
   * - R10
     - A count holds 0x00_FFFF_F800. The host reads the low word, a dump
       adds 4,096, and the high word then reads 0x01, giving a value 2^32
       too large.
     - low
     - Reading the low half of a count holds its high half, as for entries
       (Interface 5.5).
     - the count-hold unit test (tests/unit/count_hold) with a count
       crossing bit 32, which the top-level bench cannot reach.
       test=registers checks the held count half only while it is 0.
   * - R11
     - Sign-off's utilisation_pct divides by the whole core, keep-out
       included, so the plan's 52% reads 49.4% there.
     - low
     - None to the definition, because the keep-out holds nothing by
       requirement and is not placeable area. The specification states the
       difference, and the project's floorplan script measures over the core
       less the keep-out (Specification 12.1).
     - scripts/check_floorplan.py in CI, which measures utilization over
       the core less the keep-out
   * - S1
     - A dump is running and the host reads an entry of the same bank. The
       read waits behind the dump, and core_rst_n takes effect ten cycles
       later. The dump engine, arbitration and read return are reset but the
       register port is not, so reg_ack never rises, or reset data is
       acknowledged without reg_error. A weight write waiting behind a
       shadow load fails the same way.
     - high
     - A request is decided at its access edge. One still waiting when core
       reset begins is refused with reg_error and has no effect. A granted
       access completes, and its return path carries no core reset
       (Interface 5.2 and 7).
     - test=dump_reset (an entry read waiting behind a dump, with a core
       reset at every offset from 0 to 47), test=core_reset_sweep (weight
       high-half writes at every core reset offset) and test=load_reset (a
       core reset at every offset from -12 to 60 of a set select and of a
       weight high-half write presented right behind it). The write cannot
       be made to wait behind the load from the ports, because the load
       ends within 3 cycles of the select's decision and one request is
       served at a time.
   * - S2
     - A group's sums hold 8,192 samples. core_rst_n alone clears the 40-bit
       count but not the SRAM, so after one more dwell of 4,096 samples the
       entries are three times too large for their count, and nothing shows
       it. A core reset during a clear leaves the rest of the bank
       uncleared, yet enabling is accepted.
     - high
     - Core reset leaves both banks not ready, and the correlator enable is
       refused with reg_error until a clear of each bank has completed
       (Interface 4.4 and 5.4).
     - test=core_reset (enable refused until both banks are cleared, a
       core reset during a clear), test=dump_reset (banks not ready and
       the correlator refused after each reset) and test=registers
   * - S3
     - The host writes the low half of a weight word and is acknowledged.
       core_rst_n alone then clears the staging register, and the high half
       written after the reset commits the word with a zero low half and no
       reg_error. A 64-bit entry read across a core reset pairs its low half
       with a cleared high half in the same way.
     - medium
     - Staged and held halves carry a valid bit and the item's address, both
       cleared by core reset. A high-half access without its matching low
       half is refused with reg_error and has no effect (Interface 5.5).
     - test=core_reset (a core reset between the halves of a weight write),
       test=registers (high halves without their low half, held halves
       across dumps) and test=split_read (64-bit entry reads split by a
       core reset at every offset from -12 to 60 of the high-half read, and
       count reads at eight offsets, each high half refused after the
       reset).
   * - S4
     - The dump engine is busy until cycle 20. Sample A (diode off) is in S1
       at cycle 5, and phase_valid then stays low until sample B (diode on)
       arrives at cycle 100. A model deciding at A discards the dwell, while
       logic that can only decide at B accepts it and advances the pointer,
       so later off dwells go to other groups. The snapshot, tied to the
       next dwell's first product, had no predictable cycle after a gap.
       Tests with continuous valid samples pass.
     - high
     - A diode end is decided when the ending sample is in S0, and a length
       end when the last sample is in S1. The snapshot is taken 3 cycles
       after the decision cycle whether or not another sample arrives
       (Interface 4.2 and 4.3).
     - test=dwells (diode ends decided after gaps of D - 2 to D + 1 cycles
       after the last accepted decision, length ends after gaps, a dwell
       end 1,500 cycles after the last dump) and test=sweep (dwells of
       D - 1 and D cycles)
   * - S5
     - Only recombination is enabled, with valid samples Z then A, and the
       host disables it. At that edge A enters S0, Z enters S1 and the input
       gate's enable falls. S1 keeps Z while A's ungated flag moves on, so Z
       is multiplied a second time and its result leaves as A's with
       band_valid high.
     - high
     - The input gate stays open for the edge that writes every accepted S0
       sample into S1 (Specification 10.2).
     - test=recombination (only recombination enabled, then disabled and
       enabled again under sustained samples and across gaps)

Sign-off's coverage and mutant checks judge the runs as a whole and belong to
no single finding. In the release sign-off of run R10, as in run R08, the
twelve runs reach 97.8% of the RTL's lines and 97.9% of its branches. With the second bench build,
which adds the gate monitors, they catch all 30 drawn mutants and all 20 in
control logic. The design's own bench alone catches 28 of 30 and 19 of 20.

2 Second-Review Cases
=====================

The status of each case from the second reading is given below. A case is
fixed when its rule was in the specification before the RTL was written, the
RTL follows the rule and the named run exercises it. S5 is already handled
by the plan's own structure: each gate-enable register samples the
recombination enable before the edge at which the enable falls, so the input
gate passes one more edge, the one that writes the last accepted sample into
S1.

======  ================  ==============================================
Case    Status            Exercised by
======  ================  ==============================================
S1      fixed             test=dump_reset, test=core_reset_sweep
S2      fixed             test=core_reset, test=dump_reset
S3      fixed             test=core_reset, test=registers
S4      fixed             test=dwells
S5      already handled   test=recombination
======  ================  ==============================================

3 Release 1.1 Plan Cases
========================

The plan of the leakage recovery ECO (release 1.1) was read against the
released design of run R10 before the ECO was written. Each case below was
fixed in the plan, and the last column names the run or check that covers
it. The figures are those of the release run R11 (runs/r11_release.rst).

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 46

   * - Case
     - Finding
     - Severity
     - Fix and coverage
   * - P1
     - A recovery stage placed ahead of the fill stage, which opens the ECO
       stage's database by file name, is read by nothing, so GDS, views and
       sign-off carry release 1.0's cells.
     - high
     - The ECO has its own target (make lp) and folder (build/lp), its start
       is the variable LP_START, and GDS, views and the ECO's sign-off read
       build/lp. Covered by the flavour counts of the power report on the
       signed-off database of run R11 against the ECO's log.
   * - P2
     - A rule of "every path a guard above zero" rejects every swap, since
       release 1.0's hold is +6.2 ps, and a recovery that pushes many paths
       to exactly +13.2 ps in its own timing leaves some below it at
       sign-off.
     - high
     - Setup floor at release 1.0's worst plus a guard band derived endpoint
       by endpoint (Specification 14.3), and hold at FF held at each
       endpoint's start value. Covered by sign-off's slack on
       signoff/menai_hre_lp.toml in run R11.
   * - P3
     - The SRAM views are typical only and state one leakage at every
       corner, so a 40% cut of the total would need most cells at RVT, and
       the SS and FF rows would show a typical figure.
     - medium
     - The target and the comparison are on standard-cell leakage, and the
       SRAMs stand on a line of their own, marked estimate. Covered by the
       power report's layout and its baseline on release 1.0 (run R11).
   * - P4
     - Clock pins carry no data slack, so a slack-ordered swap takes the
       large SLVT clock buffers first and moves region insertion by tens of
       ps.
     - high
     - The untouchable set is every cell from core_clk, reg_clk and scan_clk
       to the register and SRAM clock pins (scripts/clock_network.tcl), with
       its 6,305 register and 7 SRAM clock pins equal to the clock report's
       count. Covered by [frozen] clock_tree and the clock report at SS and
       FF of run R11.
   * - P5
     - With [frozen] started from the same build's own ECO stage, a change
       that rebuilds everything would still pass.
     - medium
     - The frozen flow's scripts stay as released, [frozen] starts from its
       final database, and the LEF is compared with release 1.0's in make
       views_lp. Covered by [frozen] on the ECO configuration, sign-off's
       record on the frozen configuration and the LEF comparison of run R11.

4 Release 1.2 Plan Cases
========================

The plan of the 1125 MHz speed grade (release 1.2) was read against the
design of releases 1.0 and 1.1 before the grade was built. Each case below
was fixed in the plan, and the last column names the run or check that
covers it. Run R12 is the release check of 1.1, R13 and R14 are the grade's
placement attempts, R15 is the release run and R16 the grade's
continuation of it (runs/runs.rst).

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 46

   * - Case
     - Finding
     - Severity
     - Fix and coverage
   * - G1
     - A period set only in the SDC leaves the bench, the power workload
       and the power report at 941 ps, while sign-off wants the workload at
       the SDC's period within 1%.
     - high
     - The grade's configurations name design_g1125.json (core_clk 0.888 ns)
       and set CORE_CLK_PERIOD_PS by mode. scripts/power_report and its
       bench take --period-ps (941 by default), and the report fails when
       the SDC's period, the workload's or the bench's differs from it.
       Covered by the bench at 888 ps (bench 17/17, latency 7, 1000 per
       1000 cycles), sign-off's power and IR checks on both grade
       configurations in R16 and R17, and check-grade in CI.
   * - G2
     - floorplan.tcl derives the die from the synthesized area, so a new
       synthesis target moves the outline by a row.
     - high
     - The grade takes the released die by FLOORPLAN_DIE, and
       flow/scripts/compare_floorplan.py compares die, core, keep-out and
       blockages, the 288 pins and their order and the 36 M7 straps with
       release 1.0's grid database before anything is placed. Synthesis at
       888 ps gave the same netlist as at 941 ps (R13), so no area went to
       synthesis. Covered by the comparison in R13 to R17 (seen failing on
       a moved pin, tests/cases/compare_floorplan_failures.rst), the
       floorplan check and compare_lef in R16 and R17.
   * - G3
     - An equal LEF is not a drop-in if the port registers' clock arrival
       moves.
     - high
     - The clock structure and its scripts are those of release 1.0. The
       port registers' arrival and the models' clock tree paths are
       compared with release 1.1's at SS and FF. Covered by the clock
       report and the Liberty views of R17 (specification section 15.4,
       scripts/compare_clock_arrival.py: every figure within 8.4 ps; 8.1 ps
       in R16).
   * - G4
     - A missed 888 ps with the ECO stage forced on, or a recovery floor
       below 0, would degrade a passing design.
     - high
     - eco.sh keeps its stop, so the grade's recovery cannot start from a
       failing database. The recovery's floor is worst+0.0: the grade's own
       worst func setup at SS, at least 0 (eco/lp_floor.tcl prints it).
       Covered by the ECO and recovery logs and the goal period_ns on both
       grade configurations in R16 (floor 4.328 ps) and R17 (floor
       4.651 ps).
   * - G5
     - Release 1.1's rebuild had no checksum, and one stamps folder, ORFS
       work folder and recovery key served every build.
     - medium
     - R12 records the checksums of both releases. A grade builds under
       build/GRADE with its own keys, ORFS work folder and recovery folder,
       and compare_lef names release 1.0's LEF. Covered by the checksums of
       R12, R15 and R17, with R15 and R17 building 1.0, 1.1 and the grade
       side by side from one command (R15's grade stopped at global route
       and was continued in R16, R17's stopped in its recovery and was
       continued at 6854b93), and R18 building all four configurations
       from one command at 6854b93 with R17's checksums.

5 Derivative L16 Plan Cases
===========================

The plan of the derivative L16 (LANES = 16, specification section 16) was
read against the design of releases 1.0 to 1.2 before the derivative was
built. Each case below was fixed in the plan, and the last column names the
run or check that covers it. Runs R19 to R22 are listed in runs/runs.rst.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 46

   * - Case
     - Finding
     - Severity
     - Fix and coverage
   * - H1
     - The bench's correlator drain window of 40 cycles was sized for the
       22-cycle dump. At 16 lanes the 38-cycle dump's last bank write is
       judged at cycle 40, and the gate bench fails a correct design.
     - high
     - The window follows the bench's +lanes plusarg: decision, snapshot
       and dump cycles plus the margin that the old window had, 40 at
       8 lanes and 56 at 16. Covered by the old window failing six l16
       gate-bench runs (tests/cases/l16_drain_window_failure.rst), every
       8-lane run printing the same lines as before, and the derivative's
       bench, coverage and mutants passing (doc/verification.rst,
       section 9, and make check-bench-l16 in CI).
   * - H2
     - The four-state, gate-term and scan shift checks read design.json by
       name with no defines and shared a build folder, so for the
       derivative they would have passed on the 8-lane RTL.
     - high
     - Each check takes --design, passes its defines to Icarus and
       Verilator, builds in a folder per design file and fails when the
       lane count it sees differs from the design file's. Covered by the
       failure runs of tests/cases/own_check_failures.rst, section 6, and
       by the derivative's runs showing 16 lanes (make check-own in CI,
       and the scan shift on the placed and final databases of R20 and
       R21).
   * - H3
     - The ECO stage stops with no final database when a mode fails, so a
       dirty first pass could not reach GDS and sign-off.
     - medium
     - ECO_FIRST_PASS, set only in flow/l16.mk for the first pass, keeps
       the last round's database, logs the misses by class
       (flow/scripts/eco_misses.tcl) and lets fill and GDS run. No release
       sets it. Covered by R21's ECO log and by the released databases of
       R22 keeping their checksums.
   * - H4
     - The floorplan-stage comparison always read release 1.0's grid,
       which the derivative's outline fails by design, and after the
       outline is fixed there would be no reference but the build itself.
     - medium
     - The comparison takes FLOORPLAN_REFERENCE: release 1.0's grid for
       the grade, none for the derivative's first pass, and then the text
       reference flow/l16_floorplan.txt written from R21's database by
       compare_floorplan.py --write. Covered by the comparison passing on
       the derivative's grid and failing on a moved die edge and pin
       (tests/cases/compare_floorplan_failures.rst).
   * - H5
     - Eight lanes a side need about 2,600 um2 each at 52%, against boxes
       of about 1,900 um2 in a band as deep as the keep-out.
     - high
     - Each half rises 10 um above the keep-out (LANE_BAND_RAISE_UM), its
       depth taken from the region table of specification section 16.2,
       and the middle band's gate targets move north by as much. Covered
       by R20 (boxes of 2,647 and 2,808 um2 for 1,364 um2 of lane cells
       each) and by the floorplan check of R20 and R21.

6 Release 2.0 Plan Cases
========================

The plan that closes the derivative L16 and releases it as 2.0
(specification sections 16.7 to 16.13) was read against the first pass
(run R21) before the closure runs. Each case below was fixed in the plan,
and the last column names the run or check that covers it, or says that it
is not covered yet.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 46

   * - Case
     - Finding
     - Severity
     - Fix and coverage
   * - J1
     - A buffer placed among the far half's loads would still be fed over
       the same 100 um, because every lane's reference multiplexer reads
       all 144 bits of s1_y.
     - high
     - Above eight lanes, and only when the lane-count define is given,
       the reference is selected once per half and each lane registers it
       (specification section 16.8). A 9-bit register per half was tried
       first and cost the multiply 46.8 ps of setup at global route, so
       the lanes keep their own S2 registers. Signal nets over 60 um get
       repeaters in placement and route repair. Covered by the 8-lane
       synthesis netlist staying byte-identical, the derivative's bench,
       coverage and mutants (make check-bench-l16), sign-off's
       equivalence on the closed database, and the broadcast slew before
       and after (runs/r23_l16_closure.rst, section 3).
   * - J2
     - A view cell renamed in the database would fail LVS and equivalence
       against the RTL top, the read-back checks and the LEF comparison
       named menai_hre, the Liberty library names of the two footprints
       clash, and there is no TT Liberty.
     - high
     - VIEW_CELL (default menai_hre) renames every view only when it is
       written; the read-back and eco/compare_lef.py take the name, the LEF
       reference is LEF_REFERENCE, and the derivative writes SS, TT and FF
       Liberty. Covered by the released views written again byte-identical
       except SPEF dates, and by the read-back failing on wrong names
       (tests/cases/views_check_failures.rst and
       tests/cases/compare_lef_failures.rst, section 3).
   * - J3
     - Closure steps placed in shared scripts would rebuild releases 1.0
       to 1.2: the same queries find broadcast nets at 8 lanes, and a step
       that levels region means would pad release 1.0 (17.1 ps) and the
       grade (15.6 ps).
     - medium
     - Every closure step is a setting of flow/l16.mk (MAX_WIRE_LENGTH_UM,
       CLOCK_SCHEDULE_PS, CLOCK_ROUTE_BALANCE and the step's band), and the
       ECO stage reads its input as ECO_DATABASE with the route stage's
       database as default. Covered by the rebuild of the four released
       databases with their checksums (run R24).
   * - J4
     - Per-half broadcast registers would be held at one point by the
       prefix match of BROADCAST_REGISTERS, or not at all inside a
       generate block.
     - medium
     - No per-half copy of the dwell control's registers was needed: the
       setup margin was kept by the clock schedule (section 16.9). A name
       of BROADCAST_REGISTERS that matches no register now stops global
       placement (tests/cases/broadcast_hold_failure.rst). The exact-name
       hold by half was written for the per-half reference register and
       left with it.
   * - J5
     - The one-command release run would fail on the recovery's missing
       sign-off record and would lack the closed database's reference
       figures.
     - medium
     - make signoff holds all six configurations, the recovery is held to
       its targets by scripts/compare_recovery.py on the power, floorplan
       and clock reports of the same build, and both derivative
       configurations are recorded before the release run. Covered for the
       recovery by the failure runs of
       tests/cases/compare_recovery_failures.rst. The six-configuration
       release run R26 at 420a49b gave SIGNOFF PASS on every configuration;
       its one failure is the recovery's clock comparison at SS
       (runs/r26_release.rst).
