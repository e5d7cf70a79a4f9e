# ============================================================================
# views_sdc.tcl   Constraints of one mode as the timer reads them
# ============================================================================

# The port budgets take a reference pin from the mean clock arrival, so the
# parasitics are read first and the pin is chosen on the routed tree at SS.
set mode $::env(VIEW_MODE)
source [file dirname [info script]]/load_design.tcl
set views_dir [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : $results_dir}]
read_db $results_dir/6_final.odb
read_spef $views_dir/menai_hre.spef

set ::clock_tree_built 1
read_sdc [dict get [list func $func_sdc shift $::env(SHIFT_SDC)] $mode]
write_sdc -digits 3 -no_timestamp $views_dir/menai_hre_$mode.sdc
