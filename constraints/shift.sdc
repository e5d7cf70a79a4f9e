# ============================================================================
# shift.sdc   Scan shift mode constraints
# ============================================================================

source constraints/clocks.tcl

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# test_mode high selects scan_clk at both root multiplexers and opens every
# regional clock gate, so core_clk and reg_clk reach no register.
set_case_analysis 1 [get_ports test_mode]

# scan_en high selects the scan input of every scan flop.
set_case_analysis 1 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# ----------------------------------------------------------------------------
# Tester interface
# ----------------------------------------------------------------------------

# The tester forces inputs 30% into the cycle and strobes outputs 30% before
# the next edge, at its pins.
set_input_delay  -clock scan_clk -max 3000 [all_inputs -no_clocks]
set_input_delay  -clock scan_clk -min 3000 [all_inputs -no_clocks]
set_output_delay -clock scan_clk -max 3000 [all_outputs]
set_output_delay -clock scan_clk -min 0    [all_outputs]
