# ============================================================================
# views.tcl   Hand-off abstract, netlists and parasitics
# ============================================================================

source [file dirname [info script]]/load_design.tcl
set views_dir [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : $results_dir}]
file mkdir $views_dir
read_db $results_dir/6_final.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The database keeps the RTL top's name, and each view is renamed to the
# cell name after it is written, so that sign-off and the views read the
# same database. The default is the database's own name.
set design [$block getName]
set cell [expr {[info exists ::env(VIEW_CELL)] ? $::env(VIEW_CELL) : $design}]
if {![regexp {^[A-Za-z_][A-Za-z0-9_]*$} $cell]} {
  error "views: cell name '$cell' is not a plain identifier"
}

proc rename_cell {path pattern replacement} {
  if {$::cell eq $::design} {
    return
  }
  set stream [open $path]
  set text [read $stream]
  close $stream
  set count [regexp -all -line $pattern $text]
  if {$count != 1} {
    error "views: $path has $count lines that match {$pattern}, not one"
  }
  regsub -line $pattern $text $replacement text
  set stream [open $path w]
  puts -nonewline $stream $text
  close $stream
}

# ============================================================================
# Parasitics
# ============================================================================

# The platform has one set of extraction rules and no corner scale is
# applied, so this one file serves SS, TT and FF, as in sign-off.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $views_dir/$cell.spef
rename_cell $views_dir/$cell.spef "^\\*DESIGN \"$design\"\$" "*DESIGN \"$cell\""

# ============================================================================
# Netlists
# ============================================================================

# Both netlists leave out the physical-only cells (filler and taps), as the
# final stage does, so that they differ only in the supply pins.
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP}} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $views_dir/$cell.v
write_verilog -include_pwr_gnd -remove_cells $physical_only $views_dir/${cell}_power.v
foreach netlist [list $views_dir/$cell.v $views_dir/${cell}_power.v] {
  rename_cell $netlist "^module $design \\(" "module $cell ("
}

# ============================================================================
# Abstract
# ============================================================================

# Keep-out boxes

# The floorplan obstructs the keep-out on every routing and cut layer, so a
# box that stands on all of them is a keep-out.
set all_layers {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] in {ROUTING CUT}} {
    lappend all_layers [$layer getName]
  }
}
set layers_of_box [dict create]
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  dict lappend layers_of_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] [[$box getTechLayer] getName]
}
set keepouts {}
dict for {box layers} $layers_of_box {
  if {[llength [lsort -unique $layers]] == [llength $all_layers]} {
    lappend keepouts $box
  }
}
if {![llength $keepouts]} {
  error "views: no obstruction stands on every routing and cut layer, so no keep-out was found"
}
foreach box $keepouts {
  puts [format "keepout_um %.3f %.3f %.3f %.3f" {*}[lmap value $box { expr {double($value) / $dbu} }]]
}

# The keep-out's own obstructions are taken out of this session before the
# abstract is written. -bloat_occupied_layers would otherwise count M8, M9
# and Pad as occupied and block them over the whole outline, and it writes
# no cut layer at all. The keep-out is written back on every layer below.
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] in $keepouts} {
    odb::dbObstruction_destroy $obstruction
  }
}
set lef_file $views_dir/$cell.lef
write_abstract_lef -bloat_occupied_layers $lef_file

# Keep-out on every routing and cut layer

set keepout_lines {}
foreach layer $all_layers {
  lappend keepout_lines "    LAYER $layer ;"
  foreach box $keepouts {
    lappend keepout_lines [format "     RECT  %.3f %.3f %.3f %.3f ;" {*}[lmap value $box { expr {double($value) / $dbu} }]]
  }
}
set stream [open $lef_file]
set lines [split [read $stream] "\n"]
close $stream
set obs_start [lsearch -exact $lines "  OBS"]
set obs_end [lsearch -exact -start $obs_start $lines "  END"]
if {$obs_start < 0 || $obs_end < 0} {
  error "views: $lef_file has no OBS section to hold the keep-out"
}
set lines [linsert $lines $obs_end {*}$keepout_lines]
set stream [open $lef_file w]
puts -nonewline $stream [join $lines "\n"]
close $stream

# Macro name
rename_cell $lef_file "^MACRO $design\$" "MACRO $cell"
rename_cell $lef_file "^  FOREIGN $design " "  FOREIGN $cell "
rename_cell $lef_file "^END $design\$" "END $cell"
