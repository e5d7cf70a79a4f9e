# ============================================================================
# lp_apply.tcl   Swapped database, its views and the recovery summary
# ============================================================================

source [file dirname [info script]]/lp_session.tcl

# Counts and Liberty leakage at SS by flavour
proc flavour_totals {} {
  set totals [dict create]
  foreach flavour {SL L R} {
    dict set totals $flavour [list 0 0.0]
  }
  foreach inst [$::block getInsts] {
    set master [[$inst getMaster] getName]
    set flavour [flavour_of $master]
    if {$flavour eq "" || ![dict exists $::lp_leakage $master]} {
      continue
    }
    lassign [dict get $totals $flavour] count leakage
    dict set totals $flavour [list [incr count] [expr {$leakage + [dict get $::lp_leakage $master]}]]
  }
  return $totals
}

proc total_leakage {totals} {
  set sum 0.0
  dict for {flavour entry} $totals {
    set sum [expr {$sum + [lindex $entry 1]}]
  }
  return $sum
}

set before [flavour_totals]
set start_worst [worst_slack -max]
set swaps [read_swaps $::env(LP_SWAPS)]
set moves [dict create]
set lane_moves [dict create]
dict for {name master} $swaps {
  set old [get_property [cell_of $name] ref_name]
  swap_cell $name $master
  set key "[region_of $name] [flavour_of $old]>[flavour_of $master]"
  dict incr moves $key
  set lane [lane_of $name]
  if {$lane ne ""} {
    dict incr lane_moves [list $lane [region_of $name] [flavour_of $old]>[flavour_of $master]]
  }
}
set after [flavour_totals]

# Summary
if {[dict size $swaps] == 0} {
  puts "lp: nothing to recover"
}
puts "lp summary: cells by flavour and Liberty mean leakage at SS, before and after"
foreach flavour {SL L R} {
  lassign [dict get $before $flavour] count_before leakage_before
  lassign [dict get $after $flavour] count_after leakage_after
  puts [format "lp flavour %-2s cells %6d -> %6d leakage_uw %8.1f -> %8.1f" $flavour \
    $count_before $count_after [expr {$leakage_before / 1e6}] [expr {$leakage_after / 1e6}]]
}
set total_before [total_leakage $before]
set total_after [total_leakage $after]
puts [format "lp standard_cell_leakage_ss_uw %.1f -> %.1f (%.1f%% of start)" [expr {$total_before / 1e6}] \
  [expr {$total_after / 1e6}] [expr {100.0 * $total_after / $total_before}]]
puts "lp swaps by region and flavour"
foreach key [lsort [dict keys $moves]] {
  puts [format "lp swapped %-12s %-6s %6d" {*}[split $key] [dict get $moves $key]]
}
if {[info exists ::env(LP_LANE_TABLE)] && $::env(LP_LANE_TABLE)} {
  puts "lp swaps by lane and flavour, [lane_count] lanes"
  foreach key [lsort -integer -index 0 [lsort -index 2 [dict keys $lane_moves]]] {
    puts [format "lp swapped lane %2d %-6s %-6s %6d" {*}$key [dict get $lane_moves $key]]
  }
}
puts [format "lp swaps %d worst_setup_ps func ss %.2f -> %.2f" [dict size $swaps] $start_worst [worst_slack -max]]

# Views, as the final stage of the frozen flow writes them
set output $::env(LP_OUTPUT)
write_db $output/6_final.odb
write_def $output/6_final.def
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP}} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $output/6_final.v
