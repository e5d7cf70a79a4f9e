# ============================================================================
# g1125.mk   Settings of the 1125 MHz speed grade
# ============================================================================

# core_clk at 888 ps, on the outline of release 1.0
CORE_CLK_PERIOD_PS = 888
FLOORPLAN_DIE      = 192.240 120.150

GRADE_SYNTH = ABC_CLOCK_PERIOD_IN_PS=$(CORE_CLK_PERIOD_PS) CORE_CLK_PERIOD_PS=$(CORE_CLK_PERIOD_PS)
GRADE_ENV   = CORE_CLK_PERIOD_PS=$(CORE_CLK_PERIOD_PS) FLOORPLAN_DIE="$(FLOORPLAN_DIE)"
GRADE_FILES = flow/g1125.mk
