# ============================================================================
# eco_misses.tcl   Remaining setup and hold misses by class
# ============================================================================

set corners {ss ff}
set ::clock_tree_built 1
source [file dirname [info script]]/load_design.tcl
set mode $::env(ECO_MODE)
read_db $::env(ECO_INPUT)
read_constraints $mode
set_propagated_clock [all_clocks]
foreach corner $corners {
  read_spef -corner $corner $::env(ECO_SPEF)
}

# Regions by instance path

set lanes 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^u_covariance/g_lane\\?\[(\d+)\\?\]} [$inst getName] -> lane]} {
    set lanes [expr {max($lanes, $lane + 1)}]
  }
}

proc region_of {pin} {
  set name [get_full_name $pin]
  if {[regexp {^u_covariance/g_lane\\?\[(\d+)\\?\]} $name -> lane]} {
    return [expr {$lane < $::lanes / 2 ? "corr_a" : "corr_b"}]
  }
  foreach {pattern region} {
    u_covariance/u_dwell_control* dwell    u_covariance/u_dump*     dump
    u_covariance/u_counts*        counts   u_covariance/*           covariance
    u_input_stage*                input    u_array_i*               array_i
    u_array_q*                    array_q  u_output_formatter*      format
    u_weight_store*               weights  u_control_sequencer*     sequencer
    u_register_port*              register_port
  } {
    if {[string match $pattern $name]} {
      return $region
    }
  }
  return [expr {[string first / $name] < 0 ? "port" : "other"}]
}

# Misses

foreach {check delay corner} {setup max ss hold min ff} {
  set classes [dict create]
  foreach path [find_timing_paths -path_delay $delay -corner $corner -slack_max 0 \
                  -group_path_count 1000000 -endpoint_path_count 1] {
    set class "[region_of [get_property $path startpoint]]>[region_of [get_property $path endpoint]]"
    set slack [get_property $path slack]
    if {[dict exists $classes $class]} {
      lassign [dict get $classes $class] count worst
      dict set classes $class [list [incr count] [expr {min($worst, $slack)}]]
    } else {
      dict set classes $class [list 1 $slack]
    }
  }
  if {[dict size $classes] == 0} {
    puts "eco_miss mode $mode check $check corner $corner none"
  }
  dict for {class figures} $classes {
    lassign $figures count worst
    puts [format "eco_miss mode %s check %s corner %s class %-28s endpoints %6d worst_ps %8.1f" \
      $mode $check $corner $class $count $worst]
  }
}
