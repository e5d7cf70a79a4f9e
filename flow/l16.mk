# ============================================================================
# l16.mk   Settings of the derivative L16 (LANES = 16)
# ============================================================================

# The lane count comes from the derivative's design file, whose defines set
# MENAI_HRE_LANES for sign-off's benches and equivalence and, through
# DEFINES, for synthesis. core_clk keeps release 1.0's 941 ps.
DESIGN_FILE = design_l16.json
GRADE_SYNTH = VERILOG_DEFINES='$(DEFINES)'

# Outline of the first full pass (run R21), fixed so that a later synthesis
# cannot move it by a row. The floorplan stage compares the grid with the
# text reference written from that run's grid database.
FLOORPLAN_DIE       = 195.264 122.040
FLOORPLAN_REFERENCE = flow/l16_floorplan.txt

# Placement (specification section 16). Each correlator half rises above
# the keep-out's top by LANE_BAND_RAISE_UM, sized from the region table, and
# the middle band's gate targets move north by as much. The dwell control's
# broadcast registers are held above the keep-out between the two halves.
LANE_BAND_RAISE_UM   = 10
MIDDLE_BAND_RAISE_UM = 10
BROADCAST_REGISTERS  = s3_first s3_count s1_group
BROADCAST_ABOVE_UM   = 4

# A signal net longer than MAX_WIRE_LENGTH_UM gets repeaters in placement
# and route repair. The shared reference select still sends phase bits from
# the input stage to the far half, about 100 um, where one buffer gave
# 334 ps of slew in the first pass's ECO stage (run R21).
MAX_WIRE_LENGTH_UM = 60

# Clock. The route stage's upsizing of clock buffers runs before the
# balance, and fine rounds of one pad take each leaf root to within 10 ps.
CLOCK_UPSIZE_AT_BALANCE = 1
BALANCE_FINE_PS         = 10

# Region schedule. The dwell control's registers hang on the south-east
# quadrant of the ungated branch and launch the broadcast that limits setup
# into both lane regions, so that root is set 6 ps early and the lanes 6 ps
# late, 12 ps of the 20 ps window.
CLOCK_SCHEDULE = corr_a 6 corr_b 6 ungated_south_east -6

# The routed tree is levelled once more on its own extraction before the
# ECO stage (5_2_clock_balance), to within a 6 ps band about the schedule.
# A pad added in the step's session has no parasitics until the next
# extraction and read 15 ps early in a development run, so the step may take
# up to six rounds to settle.
CLOCK_ROUTE_BALANCE   = 1
GRADE_CLOCK_ROUTE_ENV = CLOCK_ROUTE_WINDOW_PS=6 CLOCK_ROUTE_ROUNDS=6

GRADE_ENV   = FLOORPLAN_DIE="$(FLOORPLAN_DIE)" \
              LANE_BAND_RAISE_UM=$(LANE_BAND_RAISE_UM) MIDDLE_BAND_RAISE_UM=$(MIDDLE_BAND_RAISE_UM) \
              BROADCAST_REGISTERS="$(BROADCAST_REGISTERS)" BROADCAST_ABOVE_UM=$(BROADCAST_ABOVE_UM) \
              MAX_WIRE_LENGTH_UM=$(MAX_WIRE_LENGTH_UM) \
              CLOCK_UPSIZE_AT_BALANCE=$(CLOCK_UPSIZE_AT_BALANCE) CLOCK_SCHEDULE_PS="$(CLOCK_SCHEDULE)"
GRADE_BALANCE_ENV = BALANCE_FINE_PS=$(BALANCE_FINE_PS)
# Every value here reaches the stage keys through the settings, so a stage
# reruns only when a setting that it reads changes.
GRADE_FILES =

# The flow's sessions time ports and the gated registers in shift mode as
# sign-off does.
GRADE_FLOW_ENV = TIME_AS_SIGNOFF=1

# Hand-off views carry the derivative's own cell name, so that a chip
# library can hold both footprints. The recovery's abstract is compared with
# the closed database's.
VIEW_CELL     = menai_hre_l16
VIEW_CORNERS  = ss tt ff
LEF_REFERENCE = $(FLOW)/$(VIEW_CELL).lef

# Leakage recovery floor: the closed database's own worst func setup at SS,
# at least 0, measured by eco/lp_floor.tcl when the recovery starts. As at
# the grade, the guard band is 0 because TIME_AS_SIGNOFF makes the
# recovery's sessions time every func endpoint as sign-off does.
LP_FLOOR_PS = worst+0.0

# The recovery's slew margin is judged at the loads of two stages, since on
# the first pass a swap that left a driver's own slew below the 300 ps
# margin took 14 far lane pins of corr_b past the 320 ps limit. The lane
# table adds each lane's swaps to the summary.
GRADE_LP_ENV = LP_SLEW_AT_LOADS=1 LP_LANE_TABLE=1
