# ============================================================================
# eco.tcl   Last timing fixes on the routed database, one mode a session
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

set block [ord::get_db_block]

# Extracted parasitics

# ASAP7 has one set of extraction rules, so both corners read one SPEF.
proc extract {} {
  global platform_dir results_dir corners mode
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  set spef $results_dir/5_3_eco_$mode.spef
  write_spef $spef
  foreach corner $corners {
    read_spef -corner $corner $spef
  }
}

proc report_slack {label} {
  global corners mode
  set worst {}
  foreach corner $corners {
    set setup [worst_slack -corner $corner -max]
    set hold [worst_slack -corner $corner -min]
    puts [format "%s mode %s corner %s setup_wns_ps %.1f hold_wns_ps %.1f hold_tns_ps %.1f" $label $mode $corner \
      $setup $hold [total_negative_slack -corner $corner -min]]
    lappend worst $setup $hold
  }
  return [tcl::mathfunc::min {*}$worst]
}

# The margins stand above the small differences between this extraction and
# sign-off's own.
set hold_margin 5
set setup_margin 2

extract
set worst [report_slack before]

# ============================================================================
# Rounds
# ============================================================================

# Each round repairs on extracted parasitics with every existing cell
# locked, so that only new and resized cells move, and then routes the nets
# of those cells again.
set round 0
while {$worst < 0 && $round < 2} {
  incr round
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
    if {[$inst isPlaced] && ![$inst isFixed]} {
      $inst setPlacementStatus LOCKED
    }
  }

  global_route -start_incremental
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_last_gasp
  repair_timing -hold -hold_margin $hold_margin -repair_tns 100
  global_connect
  detailed_placement

  # New, resized and moved cells lose their wires, and their nets are
  # routed again.
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
      lappend changed $inst
      continue
    }
    lassign [dict get $before $name] master location status
    $inst setPlacementStatus $status
    if {$master ne [[$inst getMaster] getName] || $location ne [$inst getLocation]} {
      lappend changed $inst
    }
  }
  set nets {}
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
  puts "eco_round $round mode $mode cells_changed [llength $changed] nets_rerouted [dict size $nets]"
  global_route -end_incremental
  set_routing_layers -signal M2-M7 -clock M4-M7
  detailed_route -output_drc $reports_dir/5_3_eco_$mode.drc.rpt -verbose 1
  if {[check_antennas] > 0} {
    repair_antennas -iterations 3
    detailed_route -output_drc $reports_dir/5_3_eco_$mode.drc.rpt -verbose 1
  }
  if {[drt::detailed_route_num_drvs] > 0 || ![design_is_routed -verbose]} {
    puts "eco: round $round left [drt::detailed_route_num_drvs] routing violations or open nets"
    exit 1
  }

  extract
  set worst [report_slack "round $round"]
}

if {$round == 0} {
  puts "eco: nothing to fix in $mode mode"
}
if {$worst < 0} {
  puts [format "eco: %.1f ps left in %s mode after %d rounds" $worst $mode $round]
  exit 1
}
write_db $::env(ECO_OUTPUT)
