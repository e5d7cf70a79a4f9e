# ============================================================================
# grade_unmatched.sdc   Functional constraints with a misspelt port
# ============================================================================

source constraints/func.sdc

set_input_delay -clock core_clk -max 380 [get_ports phase_sampel*]
