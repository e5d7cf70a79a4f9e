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

# With TIME_AS_SIGNOFF set, the test enable of every regional clock gate is
# left unknown. Held at 1 by test_mode, it leaves OpenSTA only the gate's
# conditional fall arc, so no rising edge of scan_clk reaches the gated
# registers, and their shift paths, which sign-off times, go untimed.
if {[info exists ::env(TIME_AS_SIGNOFF)]} {
  set_logic_dc [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ ICG*"] -filter "lib_pin_name == SE"]
}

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
