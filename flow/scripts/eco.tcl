# ============================================================================
# eco.tcl   One timing repair round on the routed database
# ============================================================================

set corners {ss ff}
set ::clock_tree_built 1
source [file dirname [info script]]/load_design.tcl
set mode $::env(ECO_MODE)
read_db $::env(ECO_INPUT)
read_constraints $mode

# The shift constraints have no port budgets, which propagate the clocks in
# func mode, so their clocks are propagated here. Left ideal, the handshake's
# shift hold read 23.7 ps where sign-off found -2.4 ps (run R07).
set_propagated_clock [all_clocks]

# ASAP7 has one set of extraction rules, so both corners read one SPEF.
foreach corner $corners {
  read_spef -corner $corner $::env(ECO_SPEF)
}

set block [ord::get_db_block]
set status [open $::env(ECO_STATUS) w]

proc worst_of_corners {} {
  global corners mode
  set worst {}
  foreach corner $corners {
    set setup [worst_slack -corner $corner -max]
    set hold [worst_slack -corner $corner -min]
    puts [format "eco mode %s corner %s setup_wns_ps %.1f hold_wns_ps %.1f hold_tns_ps %.1f" $mode $corner \
      $setup $hold [total_negative_slack -corner $corner -min]]
    lappend worst $setup $hold
  }
  return [tcl::mathfunc::min {*}$worst]
}

if {[worst_of_corners] >= 0} {
  puts "eco: nothing to fix in $mode mode"
  puts $status clean
  close $status
  exit
}

# ============================================================================
# Repair
# ============================================================================

# Every existing cell is locked, so that only new and resized cells move.
# The margins stand above the small differences between this extraction and
# sign-off's own.
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
  if {[$inst isPlaced] && ![$inst isFixed]} {
    $inst setPlacementStatus LOCKED
  }
}

global_route -start_incremental
repair_timing -setup -setup_margin 2 -repair_tns 100 -skip_last_gasp
repair_timing -hold -hold_margin 5 -repair_tns 100
global_connect
detailed_placement

# New, resized and moved cells lose their wires, and their nets are routed
# again.
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    lappend changed $inst
    continue
  }
  lassign [dict get $before $name] master location placement
  $inst setPlacementStatus $placement
  if {$master ne [[$inst getMaster] getName] || $location ne [$inst getLocation]} {
    lappend changed $inst
  }
}
set nets [dict create]
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set nets [$net getName] $net
    }
  }
}
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco mode $mode cells_changed [llength $changed] nets_rerouted [dict size $nets]"

global_route -end_incremental
set_routing_layers -signal M2-M7 -clock M4-M7
set route_options [list -output_drc $reports_dir/5_3_eco_$mode.drc.rpt -verbose 1]
detailed_route {*}$route_options
if {[check_antennas] > 0} {
  repair_antennas -iterations 3
  detailed_route {*}$route_options
}
if {[drt::detailed_route_num_drvs] > 0 || ![design_is_routed -verbose]} {
  puts "eco: [drt::detailed_route_num_drvs] routing violations or open nets left in $mode mode"
  exit 1
}
write_db $::env(ECO_OUTPUT)
puts $status repaired
close $status
