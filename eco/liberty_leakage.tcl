# ============================================================================
# liberty_leakage.tcl   Block leakage of one corner
# ============================================================================

set corner        $::env(VIEW_CORNER)
set database      [file normalize $::env(LEAKAGE_DATABASE)]
set spef          [file normalize $::env(LEAKAGE_SPEF)]
set report        $::env(LEAKAGE_REPORT)
set platform_dir  [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "$::env(FLOW_HOME)/platforms/asap7"}]
set func_sdc      [expr {[info exists ::env(FUNC_SDC)] ? $::env(FUNC_SDC) : "constraints/func.sdc"}]
set num_threads   [expr {[info exists ::env(NUM_THREADS)] ? $::env(NUM_THREADS) : 4}]
set_thread_count $num_threads
file delete $report

# ============================================================================
# Libraries of the corner
# ============================================================================

# Every threshold flavour is read, as in the flow, since an ECO may have
# swapped any cell to any of them. The SRAMs have one typical view each, so
# their part of the figure is the same at every corner.
set lib_dir $platform_dir/lib/NLDM
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    foreach lib [glob $lib_dir/asap7sc7p5t_${group}_${vt}_[string toupper $corner]_nldm_*] {
      if {![string match *250407* $lib]} {
        read_liberty $lib
      }
    }
  }
}
read_liberty $lib_dir/fakeram7_128x64.lib
read_liberty $lib_dir/fakeram_256x64.lib

# ============================================================================
# Design, constraints and parasitics
# ============================================================================

read_db $database
set ::clock_tree_built 1
read_sdc $func_sdc
read_spef $spef

# Instances without a timing view

# Filler and tap cells have no Liberty view and add nothing. Any other cell
# without one would drop out of the figure unnoticed, so it stops the run.
set physical_types {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}
set unmodelled [dict create]
set macros 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    incr macros
  }
  if {[get_lib_cells -quiet */[$master getName]] ne ""} {
    continue
  }
  if {[$master getType] ni $physical_types} {
    error "leakage: [$inst getName] ([$master getName], [$master getType]) has no Liberty view"
  }
  dict incr unmodelled [$master getName]
}
dict for {master count} $unmodelled {
  puts "leakage: $count $master without a Liberty view left out"
}

# ============================================================================
# Leakage
# ============================================================================

report_power -digits 6

# design_power gives internal, switching, leakage and total power for the
# whole block and then for the sequential, combinational, clock, macro and
# pad groups. The groups' leakage must add up to the block's, to within
# 0.1% because the tool sums each group in single precision.
set power [sta::design_power [sta::cmd_scene]]
if {[llength $power] != 24} {
  error "leakage: design_power gave [llength $power] figures, not 24"
}
set groups {}
set index 2
foreach group {total sequential combinational clock macro pad} {
  dict set groups $group [lindex $power $index]
  incr index 4
}
set total [dict get $groups total]
set macro [dict get $groups macro]
set cells [expr {[dict get $groups sequential] + [dict get $groups combinational] + [dict get $groups clock]}]
if {!($total > 0) || abs($cells + $macro + [dict get $groups pad] - $total) > 1e-3 * $total} {
  error "leakage: group leakage [dict values $groups] does not add up"
}
if {$macros && !($macro > 0)} {
  error "leakage: the block has $macros SRAMs but no macro leakage"
}

set stream [open $report w]
puts $stream "corner          $corner"
puts $stream "database        $database"
puts $stream "spef            $spef"
puts $stream "macros          $macros"
puts $stream [format "cells_w         %.6e" $cells]
puts $stream [format "macros_w        %.6e" $macro]
puts $stream [format "total_w         %.6e" $total]
close $stream
puts [format "leakage: %s total %.4f mW, standard cells %.4f mW, %d SRAMs %.4f mW" \
  [string toupper $corner] [expr {$total * 1e3}] [expr {$cells * 1e3}] $macros [expr {$macro * 1e3}]]
