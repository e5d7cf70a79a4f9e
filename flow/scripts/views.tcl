# ============================================================================
# views.tcl   Hand-off LEF, Liberty, SPEF and SDC
# ============================================================================

# One corner is loaded a session, since with both loaded the fast timing
# model took the slow clock-to-output delays.
set corner [expr {[info exists ::env(VIEW_CORNER)] ? $::env(VIEW_CORNER) : "ss"}]
set mode [expr {[info exists ::env(VIEW_MODE)] ? $::env(VIEW_MODE) : "func"}]
set corners [list $corner]
source [file dirname [info script]]/load_design.tcl
read_db $results_dir/6_final.odb

set ::clock_tree_built 1
read_constraints

# Constraints of the mode, with the port budgets resolved against this tree
write_sdc -digits 3 $results_dir/menai_hre_$mode.sdc
if {$mode ne "func"} {
  exit
}

# Extraction

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules

# Timing model

# The model starts at the ports, and the tree inside it counts in each arc.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name menai_hre_$corner $results_dir/menai_hre_$corner.lib

# Abstract and parasitics, once

if {$corner eq "ss"} {
  write_spef $results_dir/menai_hre.spef
  write_abstract_lef -bloat_occupied_layers $results_dir/menai_hre.lef
}
