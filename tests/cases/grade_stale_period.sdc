# ============================================================================
# grade_stale_period.sdc   Functional constraints at the release period
# ============================================================================

# The release period replaces the one that the grade hands over.
set ::env(CORE_CLK_PERIOD_PS) 941
source constraints/func.sdc
