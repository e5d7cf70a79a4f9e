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

GRADE_ENV   = FLOORPLAN_DIE="$(FLOORPLAN_DIE)" \
              LANE_BAND_RAISE_UM=$(LANE_BAND_RAISE_UM) MIDDLE_BAND_RAISE_UM=$(MIDDLE_BAND_RAISE_UM) \
              BROADCAST_REGISTERS="$(BROADCAST_REGISTERS)" BROADCAST_ABOVE_UM=$(BROADCAST_ABOVE_UM)
# Every value here reaches the stage keys through the settings, so a stage
# reruns only when a setting that it reads changes.
GRADE_FILES =

# The flow's sessions time ports and the gated registers in shift mode as
# sign-off does.
GRADE_FLOW_ENV = TIME_AS_SIGNOFF=1

# First full pass only: the ECO stage keeps its last round when a mode still
# fails, logs the misses by class and goes on to fill and GDS.
GRADE_ECO_ENV = ECO_FIRST_PASS=1
