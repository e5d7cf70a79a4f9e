# ============================================================================
# repair.tcl   Electrical and setup repair on the global placement
# ============================================================================

source [file dirname [info script]]/load_design.tcl
read_db $results_dir/3_3_scan_chains.odb
read_constraints
estimate_parasitics -placement

# Slew, capacitance and fanout

# Case analysis holds scan_en and test_mode at 0 in func mode, which hides
# their nets from repair, although both toggle in shift mode. The case is
# lifted here so that scan_en, to every flop, and test_mode, to every gate and
# root multiplexer, get buffer trees under the fanout limit.
#
# The gates and multiplexers carry no dont_touch, because repair cannot
# buffer a net before a dont_touch pin (RSZ-3006). They keep their cells all
# the same: every ICG is dont_use, and the drivers of clock nets are not
# resized.
# MAX_WIRE_LENGTH_UM, where set, splits every longer signal net with
# repeaters, for a broadcast whose far loads no driver size can reach.
set wire_options {}
if {[info exists ::env(MAX_WIRE_LENGTH_UM)]} {
  set wire_options [list -max_wire_length $::env(MAX_WIRE_LENGTH_UM)]
}
unset_case_analysis [get_ports {scan_en test_mode}]
set_max_fanout 24 [current_design]
repair_design -slew_margin 10 -cap_margin 10 {*}$wire_options
set_case_analysis 0 [get_ports {scan_en test_mode}]

# Setup at the slow corner

# Hold waits for the clock trees, since ideal clocks say nothing of it.
estimate_parasitics -placement
repair_timing -setup -setup_margin 0 -repair_tns 100

# New buffers join the supplies by the grid's connection rules
global_connect

report_core_utilization
report_stage_timing 3_4_repair
save_stage 3_4_repair
