# ============================================================================
# views_liberty.tcl   Timing model of one corner
# ============================================================================

# One corner is loaded a session, since with both loaded the fast timing
# model took the slow clock-to-output delays.
set corner $::env(VIEW_CORNER)
set corners [list $corner]
source [file dirname [info script]]/load_design.tcl
set views_dir [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : $results_dir}]
read_db $results_dir/6_final.odb
set cell [expr {[info exists ::env(VIEW_CELL)] ? $::env(VIEW_CELL) : [[ord::get_db_block] getName]}]

# Model constraints

# write_timing_model counts the driving cell of the clock port into every
# arc, so the model is written from the func constraints less their
# set_driving_cell lines. The ports then see an ideal input transition.
set stream [open $func_sdc]
set model_lines {}
foreach line [split [read $stream] "\n"] {
  if {![regexp {^\s*set_driving_cell\M} $line]} {
    lappend model_lines $line
  }
}
close $stream
set model_sdc $reports_dir/${cell}_model.sdc
set stream [open $model_sdc w]
puts $stream [join $model_lines "\n"]
close $stream

# The parasitics are read after the constraints. Read before them, the
# set_load of the constraints left the clock-to-output arcs 20 ps slow.
set ::clock_tree_built 1
read_sdc $model_sdc
read_spef $views_dir/$cell.spef

# Timing model

set library ${cell}_$corner
set lib_file $views_dir/$library.lib
write_timing_model -library_name $library -cell_name $cell $lib_file

# The SRAM caveat goes into the library's own comment attribute.
set stream [open $lib_file]
set text [read $stream]
close $stream
regexp {nom_voltage\s*:\s*([0-9.]+)} $text -> voltage
regexp {nom_temperature\s*:\s*(-?[0-9.]+)} $text -> temperature
set comment "Menai-HRE routed block in func mode at [string toupper $corner], $voltage V and $temperature C,\
  with extracted parasitics. The SRAM views are typical only, so arcs and clock tree figures\
  that rest on them are estimates."
set count [regsub {comment\s*:\s*"";} $text "comment : \"$comment\";" text]
if {$count != 1} {
  error "views: $lib_file has no empty comment attribute to hold the SRAM caveat"
}
set stream [open $lib_file w]
puts -nonewline $stream $text
close $stream
