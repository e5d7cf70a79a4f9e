# ============================================================================
# lp_recover.tcl   Threshold swaps by leakage saved per slack used
# ============================================================================

source [file dirname [info script]]/lp_session.tcl

# Bounds
# An endpoint already below the floor on the start database may not fall
# further; every other endpoint stays at the floor or above.
set start_slacks [endpoint_slacks setup]
set bounds [dict create]
set below 0
dict for {endpoint slack} $start_slacks {
  dict set bounds $endpoint [expr {min($lp_floor_ps, $slack)}]
  if {$slack < $lp_floor_ps} {
    incr below
  }
}
puts [format "lp start mode %s corner %s endpoints %d below_floor %d worst_ps %.2f floor_ps %.2f" \
  $lp_mode $lp_corner [dict size $start_slacks] $below [worst_slack -max] $lp_floor_ps]

lassign [kept_cells] kept register_pins macro_pins

proc violations {} {
  set failing {}
  set paths [find_timing_paths -path_delay max -slack_max [expr {$::lp_floor_ps - 0.0005}] \
    -group_path_count 5000 -endpoint_path_count 1]
  foreach path $paths {
    set endpoint [get_full_name [get_property $path endpoint]]
    set bound [expr {[dict exists $::bounds $endpoint] ? [dict get $::bounds $endpoint] : $::lp_floor_ps}]
    if {[get_property $path slack] < $bound - 0.0005} {
      lappend failing $endpoint
    }
  }
  return $failing
}

# ============================================================================
# Candidates
# ============================================================================

# An undone swap returns the cell to its master before the round, which is
# its start master or an earlier round's swap.
set original [dict create]
proc restore {name} {
  set master [get_property [cell_of $name] ref_name]
  if {$master eq [dict get $::original $name]} {
    dict unset ::swaps $name
  } else {
    dict set ::swaps $name $master
  }
}

set candidates {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [plain_name $inst]
  if {[flavour_of $master] ni {SL L} || [dict exists $kept $name]} {
    continue
  }
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
    continue
  }

  # Registers keep their cells. A flop's clock pin load changes with its
  # flavour (SDFHx1: 0.476, 0.462 and 0.448 fF), which moves its leaf's
  # arrival and the hold of every endpoint on that leaf, and its hold time
  # rises with the threshold.
  if {[clock_network_is_register $master]} {
    continue
  }
  if {[with_flavour $master R] eq ""} {
    continue
  }
  lappend candidates $name
  dict set original $name $master
}
set swaps [read_swaps $::env(LP_SWAPS)]
dict for {name master} $swaps {
  if {![dict exists $original $name]} {
    error "swapped cell $name is not a candidate"
  }
  swap_cell $name $master
}
puts "lp candidates [llength $candidates]"

# Leakage saved per ps of slack used, for the highest flavour whose
# estimated delay increase fits the cell's margin.
proc choice {name} {
  set master [get_property [cell_of $name] ref_name]
  set margin [expr {[cell_slack $name] - $::lp_floor_ps}]
  if {$margin <= 0.0} {
    return ""
  }
  set delay [cell_delay $name]
  set targets [expr {[flavour_of $master] eq "SL" ? {R L} : {R}}]
  foreach flavour $targets {
    set target [with_flavour $master $flavour]
    if {$target eq ""} {
      continue
    }
    set ratio [expr {[dict get $::lp_delay $target] / max(1e-3, [dict get $::lp_delay $master])}]
    set cost [expr {max(0.05, $delay * ($ratio - 1.0))}]
    set saved [expr {[dict get $::lp_leakage $master] - [dict get $::lp_leakage $target]}]
    if {$cost <= $margin && $saved > 0.0} {
      return [list [expr {$saved / $cost}] $name $target $master $cost $saved]
    }
  }
  return ""
}

# ============================================================================
# Rounds
# ============================================================================

set chunk [expr {[info exists ::env(LP_CHUNK)] ? $::env(LP_CHUNK) : 3000}]
set resting [dict create]
set blocked [dict create]
for {set round 1} {$round <= 40} {incr round} {
  set choices {}
  foreach name $candidates {
    if {[dict exists $resting $name] || [dict exists $blocked $name]} {
      continue
    }
    if {[dict exists $swaps $name] && [flavour_of [dict get $swaps $name]] eq "R"} {
      continue
    }
    set entry [choice $name]
    if {$entry ne ""} {
      lappend choices $entry
    }
  }
  set resting [dict create]
  if {[llength $choices] == 0} {
    puts "lp round $round: no cell qualifies"
    break
  }

  # Best ratio first
  set taken [lrange [lsort -real -decreasing -index 0 $choices] 0 [expr {$chunk - 1}]]
  set this_round [dict create]
  foreach entry $taken {
    lassign $entry score name target master cost saved
    swap_cell $name $target
    dict set swaps $name $target
    dict set this_round $name [list $master $score]
  }

  # Undo the swaps on failing paths, lowest ratio first, one a path a pass.
  # A pass that reverts nothing stops with an error below, so the passes are
  # bounded by the round's swaps. On the grade, the count read's long paths
  # took one revert a pass for over 30 passes (round 3 of run R17, which
  # stopped at the earlier bound of 50 passes).
  set undone 0
  set passes [expr {[dict size $this_round] + 1}]
  for {set pass 1} {$pass <= $passes} {incr pass} {
    set failing [violations]
    if {[llength $failing] == 0} {
      break
    }
    set reverted 0
    foreach endpoint $failing {
      set worst ""
      foreach name [swapped_on_path $endpoint setup $this_round] {
        set score [lindex [dict get $this_round $name] 1]
        if {$worst eq "" || $score < [lindex $worst 1]} {
          set worst [list $name $score]
        }
      }
      # A fall that no swap on the path explains comes from a load or slew
      # further off, so the round's swaps in the endpoint's fan-in go back.
      if {$worst eq ""} {
        foreach cell [get_fanin -to [endpoint_object $endpoint] -flat -only_cells] {
          set name [get_full_name $cell]
          if {[dict exists $this_round $name]} {
            swap_cell $name [lindex [dict get $this_round $name] 0]
            dict unset this_round $name
            restore $name
            dict set resting $name 1
            incr reverted
          }
        }
        continue
      }
      set name [lindex $worst 0]
      swap_cell $name [lindex [dict get $this_round $name] 0]
      dict unset this_round $name
      restore $name
      dict set resting $name 1
      incr reverted
    }
    incr undone $reverted
    if {$reverted == 0} {
      foreach endpoint [lrange $failing 0 2] {
        set path [lindex [find_timing_paths -path_delay max -to [endpoint_object $endpoint] -group_path_count 1] 0]
        puts [format "lp unrepaired %s slack %.2f bound %.2f" $endpoint [get_property $path slack] [dict get $bounds $endpoint]]
        foreach point [get_property $path points] {
          set pin [get_property $point pin]
          puts "  [get_full_name $pin] [get_property [get_cells -of_objects $pin] ref_name] [get_property $point arrival]"
        }
      }
      error "lp: [llength $failing] endpoints below their bound with no swap of this round on their paths"
    }
  }
  if {[llength [violations]] > 0} {
    error "lp: round $round did not settle"
  }

  # Weaker drivers above the slew margin go back. LP_SLEW_AT_LOADS judges
  # the slew at the loads of two stages instead of at the driver's output.
  set slow 0
  foreach name [dict keys $this_round] {
    set slew [expr {$lp_slew_at_loads ? [load_slew $name] : [output_slew $name]}]
    if {$slew > $lp_slew_ps} {
      swap_cell $name [lindex [dict get $this_round $name] 0]
      dict unset this_round $name
      restore $name
      dict set blocked $name 1
      incr slow
    }
  }
  write_swaps $::env(LP_SWAPS) $swaps
  set kept_count [dict size $this_round]
  puts [format "lp round %d qualified %d swapped %d undone %d slew %d kept %d worst_ps %.2f" $round \
    [llength $choices] [llength $taken] $undone $slow [dict size $this_round] [worst_slack -max]]

  # Rounds that keep few of their swaps are spent on paths at the floor.
  if {$kept_count < 100} {
    puts "lp round $round kept fewer than 100 swaps, the last round"
    break
  }
}

# ============================================================================
# Result
# ============================================================================

if {[llength [violations]] > 0} {
  error "lp: endpoints below their bound after the last round"
}
write_swaps $::env(LP_SWAPS) $swaps
puts [format "lp end mode %s corner %s swaps %d worst_ps %.2f" $lp_mode $lp_corner [dict size $swaps] [worst_slack -max]]
