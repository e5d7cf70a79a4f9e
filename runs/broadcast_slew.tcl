# ============================================================================
# broadcast_slew.tcl   Slew over the phase broadcast trees of s1_y
# ============================================================================

# Usage: DATABASE=... SPEF=... openroad -exit -no_init broadcast_slew.tcl
# Every pin reached from an s1_y register through buffers and inverters is
# timed at SS with the given parasitics, and the worst slew is listed per
# tree with the pin that sees it and the farthest load.

set corners {ss}
set ::clock_tree_built 1
set results_dir [file dirname $::env(DATABASE)]
source [file dirname [info script]]/../flow/scripts/load_design.tcl
read_db $::env(DATABASE)
read_constraints func
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# Drivers, then every load pin down the buffer and inverter chain
set rows {}
foreach reg [get_cells -hierarchical *s1_y*DFF*] {
  set register [sta::sta_to_db_inst $reg]
  lassign [centre $register] x0 y0
  set worst 0.0
  set worst_pin ""
  set far 0.0
  set pins 0
  set work [get_pins -of_objects $reg -filter "direction == output"]
  while {[llength $work]} {
    set work [lassign $work driver]
    foreach pin [list $driver {*}[get_pins -quiet -of_objects [get_nets -quiet -of_objects $driver] -filter "direction == input"]] {
      set slew [get_property $pin slew_max]
      incr pins
      if {$slew > $worst} {
        set worst $slew
        set worst_pin [get_full_name $pin]
      }
      if {$pin ne $driver} {
        set cell [get_cells -of_objects $pin]
        lassign [centre [sta::sta_to_db_inst $cell]] x y
        set far [expr {max($far, hypot($x - $x0, $y - $y0) / $dbu)}]
        set lib_cell [get_lib_cells -of_objects $cell]
        if {[get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter]} {
          lappend work {*}[get_pins -of_objects $cell -filter "direction == output"]
        }
      }
    }
  }
  lappend rows [list $worst [get_full_name $reg] $worst_pin $far $pins]
}

puts [format "%-36s %8s %7s %6s  %s" register slew_ps far_um pins "worst pin"]
foreach row [lrange [lsort -real -decreasing -index 0 $rows] 0 19] {
  lassign $row slew reg pin far pins
  puts [format "%-36s %8.1f %7.1f %6d  %s" $reg $slew $far $pins $pin]
}
puts [format "broadcast_slew trees %d worst_ps %.1f" [llength $rows] [lindex [lsort -real -decreasing -index 0 $rows] 0 0]]
