# ============================================================================
# g1125.mk   Settings of the 1125 MHz speed grade
# ============================================================================

# core_clk at 888 ps, on the outline of release 1.0
CORE_CLK_PERIOD_PS  = 888
FLOORPLAN_DIE       = 192.240 120.150
FLOORPLAN_REFERENCE = build/flow/2_2_power_grid.odb

# Placement
LANE_BAND_RAISE_UM  = 8
BROADCAST_REGISTERS = s3_first s3_count
BROADCAST_ABOVE_UM  = 2

# Clock balance (specification section 15.4). The route stage's clock
# buffer upsizing runs ahead of the balance, the global-route means are
# corrected by their measured difference from extraction on the grade's
# tree (run R16, against the median region), and fine rounds pad a root
# still more than 10 ps below the target. Only the balance stage reads the
# corrections and the fine step; CLOCK_UPSIZE_AT_BALANCE, in GRADE_ENV,
# also keeps the route stage from upsizing the balanced tree again.
BALANCE_CORRECTIONS = u_gate_input/u_cell -6.3 u_gate_array_i/u_cell -1.6 u_gate_array_q/u_cell -5.0 \
                      u_gate_format/u_cell 1.6 u_gate_weights/u_cell -0.5 \
                      u_covariance/u_gate_corr_b/u_cell 5.5 u_covariance/u_gate_dump/u_cell 2.3 \
                      u_covariance/u_gate_counts_on/u_cell 2.1
GRADE_BALANCE_ENV = BALANCE_CORRECTIONS_PS="$(BALANCE_CORRECTIONS)" BALANCE_FINE_PS=10

GRADE_SYNTH = ABC_CLOCK_PERIOD_IN_PS=$(CORE_CLK_PERIOD_PS) CORE_CLK_PERIOD_PS=$(CORE_CLK_PERIOD_PS)
GRADE_ENV   = CORE_CLK_PERIOD_PS=$(CORE_CLK_PERIOD_PS) FLOORPLAN_DIE="$(FLOORPLAN_DIE)" \
              LANE_BAND_RAISE_UM=$(LANE_BAND_RAISE_UM) BROADCAST_REGISTERS="$(BROADCAST_REGISTERS)" \
              BROADCAST_ABOVE_UM=$(BROADCAST_ABOVE_UM) CLOCK_UPSIZE_AT_BALANCE=1
GRADE_FILES = flow/g1125.mk

# The flow's sessions time ports and the gated registers in shift mode as
# sign-off does. The hand-off views and sign-off read the constraints without it.
GRADE_FLOW_ENV = TIME_AS_SIGNOFF=1

# Leakage recovery floor: the grade's own worst func setup at SS, at least 0.
# The guard band is 0, since with TIME_AS_SIGNOFF the recovery's sessions
# time every func endpoint as sign-off does.
LP_FLOOR_PS = worst+0.0
