# ============================================================================
# views_sdc.tcl   Constraints of one mode as the timer reads them
# ============================================================================

# The port budgets take a reference pin from the mean clock arrival, so the
# parasitics are read first and the pin is chosen on the routed tree at SS.
set mode $::env(VIEW_MODE)
source [file dirname [info script]]/load_design.tcl
set views_dir [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : $results_dir}]
read_db $results_dir/6_final.odb
set cell [expr {[info exists ::env(VIEW_CELL)] ? $::env(VIEW_CELL) : [[ord::get_db_block] getName]}]
read_spef $views_dir/$cell.spef

set ::clock_tree_built 1
read_sdc [dict get [list func $func_sdc shift $::env(SHIFT_SDC)] $mode]
set sdc_file $views_dir/${cell}_$mode.sdc
write_sdc -digits 3 -no_timestamp $sdc_file

# write_sdc names the database's top, so the cell name replaces it.
set design [[ord::get_db_block] getName]
if {$cell ne $design} {
  set stream [open $sdc_file]
  set text [read $stream]
  close $stream
  if {[regsub -all -line "^current_design $design\$" $text "current_design $cell" text] != 1} {
    error "views: $sdc_file does not hold one current_design $design"
  }
  set stream [open $sdc_file w]
  puts -nonewline $stream $text
  close $stream
}
