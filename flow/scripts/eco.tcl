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

# Signal pins whose slew exceeds 300 ps, a margin below the 320 ps that the
# SS Liberty allows, name their drivers for upsizing. Clock nets are left
# to the clock tree stages.
proc slew_drivers {limit} {
  set drivers {}
  foreach inst [$::block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match *_ASAP7_75t_* $master] || [string match SDF* $master] || [string match ICG* $master]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isOutputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      foreach load [$net getITerms] {
        if {[$load isInputSignal]} {
          set pin [sta::find_pin "[[$load getInst] getName]/[[$load getMTerm] getName]"]
          if {$pin ne "" && [get_property $pin slew_max] > $limit} {
            lappend drivers $inst
            break
          }
        }
      }
    }
  }
  return [lsort -unique $drivers]
}
set slew_limit 300.0

proc sta_cell {inst} {
  set iterm [lindex [$inst getITerms] 0]
  return [get_cells -of_objects [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]]
}

set slew_failures [llength [slew_drivers $slew_limit]]
puts "eco mode $mode slew_drivers $slew_failures"
if {[worst_of_corners] >= 0 && $slew_failures == 0} {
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

# Setup is repaired by threshold swaps and upsizing of the cells on the
# failing paths, timed on the extracted parasitics. repair_timing stopped
# here, since it rebuilds each net it touches from the global routes, which
# the detailed route no longer matches (RSZ-0074). Each pass swaps every
# non-SLVT gate of a failing path to SLVT while the share stays below 27.5%,
# and upsizes the gate with the slowest edge on it.
set sizes [dict create]
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(.+?)x(\d+)(f?)_ASAP7_75t_(L|R|SL)$} [$master getName] -> family drive fast flavour]} {
      dict lappend sizes $family,$flavour [list [expr {$drive + ($fast eq "f" ? 0.5 : 0.0)}] [$master getName]]
    }
  }
}

proc larger_cell {name} {
  if {![regexp {^(.+?)x(\d+)(f?)_ASAP7_75t_(L|R|SL)$} $name -> family drive fast flavour]} {
    return ""
  }
  set drive [expr {$drive + ($fast eq "f" ? 0.5 : 0.0)}]
  foreach entry [lsort -real -index 0 [dict get $::sizes $family,$flavour]] {
    if {[lindex $entry 0] > $drive} {
      return [lindex $entry 1]
    }
  }
  return ""
}

proc slvt_cell {name} {
  if {![regexp {^(.+)_ASAP7_75t_(L|R)$} $name -> base]} {
    return ""
  }
  if {[[ord::get_db] findMaster ${base}_ASAP7_75t_SL] eq "NULL"} {
    return ""
  }
  return ${base}_ASAP7_75t_SL
}

set cell_count 0
set slvt_count 0
foreach inst [$block getInsts] {
  if {[string match *_ASAP7_75t_* [[$inst getMaster] getName]] && ![string match TAPCELL* [[$inst getMaster] getName]]} {
    incr cell_count
    if {[string match *_ASAP7_75t_SL [[$inst getMaster] getName]]} {
      incr slvt_count
    }
  }
}

set edited {}
for {set pass 1} {$pass <= 12} {incr pass} {
  set paths [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -slack_max 0]
  if {[llength $paths] == 0} {
    break
  }
  set edits [dict create]
  foreach path $paths {
    set slowest ""
    set slowest_slew 0.0
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"} {
        continue
      }
      set cell [get_cells -of_objects $pin]
      set name [get_full_name $cell]
      set master [get_property $cell ref_name]
      if {[string match SDF* $master] || [string match ICG* $master] || [dict exists $edits $name]} {
        continue
      }
      set faster [slvt_cell $master]
      if {$faster ne "" && $slvt_count < 0.275 * $cell_count} {
        dict set edits $name $faster
        incr slvt_count
        continue
      }
      set slew [get_property $pin slew_max]
      if {$slew > $slowest_slew && [larger_cell $master] ne ""} {
        set slowest $name
        set slowest_slew $slew
      }
    }
    if {$slowest ne "" && ![dict exists $edits $slowest]} {
      dict set edits $slowest [larger_cell [get_property [get_cells $slowest] ref_name]]
    }
  }
  if {[dict size $edits] == 0} {
    break
  }
  dict for {name master} $edits {
    replace_cell [get_cells $name] $master
    lappend edited $name
  }
  puts [format "eco_setup pass %d failing_paths %d edits %d worst_ps %.1f" $pass [llength $paths] \
    [dict size $edits] [worst_slack -max]]
}

for {set pass 1} {$pass <= 3} {incr pass} {
  set drivers [slew_drivers $slew_limit]
  set upsized 0
  foreach inst $drivers {
    set larger [larger_cell [[$inst getMaster] getName]]
    if {$larger ne ""} {
      set cell [sta_cell $inst]
      replace_cell $cell $larger
      lappend edited [get_full_name $cell]
      incr upsized
    }
  }
  puts "eco_slew pass $pass drivers [llength $drivers] upsized $upsized"
  if {$upsized == 0} {
    break
  }
}

# Resized cells were locked with the rest, and are freed to be legalized.
foreach name [lsort -unique $edited] {
  [sta::sta_to_db_inst [get_cells $name]] setPlacementStatus PLACED
}

global_route -start_incremental

# The input nets are held during hold repair in the grade's sessions, as in
# global_route.tcl, since a port net whose only load is its port buffer
# stops the repair (RSZ-3009).
set held_inputs {}
if {[info exists ::env(TIME_AS_SIGNOFF)]} {
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] eq "INPUT" && [$bterm getNet] ne "NULL"} {
      lappend held_inputs {*}[get_nets [[$bterm getNet] getName]]
    }
  }
}
if {[llength $held_inputs]} {
  set_dont_touch $held_inputs
}
repair_timing -hold -hold_margin 5 -repair_tns 100
if {[llength $held_inputs]} {
  unset_dont_touch $held_inputs
}
global_connect
detailed_placement
check_placement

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
