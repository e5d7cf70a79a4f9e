# ============================================================================
# lp_check.tcl   Bounds of one mode and corner on the swapped database
# ============================================================================

source [file dirname [info script]]/lp_session.tcl

# Setup is judged at the slow corner against the floor, hold at the fast
# corner against each endpoint's start value.
set kind [expr {$lp_corner eq "ss" ? "setup" : "hold"}]
set start_slacks [endpoint_slacks $kind]
set start_slew [sta::max_slew_violation_count]
set start_capacitance [sta::max_capacitance_violation_count]
set start_worst [expr {$kind eq "setup" ? [worst_slack -max] : [worst_slack -min]}]

set bounds [dict create]
dict for {endpoint slack} $start_slacks {
  dict set bounds $endpoint [expr {$kind eq "setup" ? min($lp_floor_ps, $slack) : $slack}]
}

set swaps [read_swaps $::env(LP_SWAPS)]
set original [dict create]
dict for {name master} $swaps {
  dict set original $name [get_property [cell_of $name] ref_name]
  swap_cell $name $master
}

# A fall of up to 5 fs counts as none. After the incremental updates of a
# round, one endpoint read 2 fs low with every swap of its unit undone.
set tolerance_ps 0.005

proc failures {} {
  set failing {}
  dict for {endpoint slack} [endpoint_slacks $::kind] {
    if {$slack < [dict get $::bounds $endpoint] - $::tolerance_ps} {
      lappend failing [list $endpoint [expr {$slack - [dict get $::bounds $endpoint]}]]
    }
  }
  return $failing
}

set first [failures]
set reverts {}
set level [dict create]
for {set pass 1} {$pass <= 40} {incr pass} {
  set failing [failures]
  if {[llength $failing] == 0} {
    break
  }

  # Each failing endpoint widens its search by one step a pass: the
  # suspects of lp_procs.tcl, then its fan-in, then the loads of every net
  # in its fan-in. Reverting whole units instead kept 4,130 of 17,211 swaps
  # in run R11, this order 10,906.
  set reverted 0
  set open 0
  foreach entry $failing {
    set endpoint [lindex $entry 0]
    set step [expr {[dict exists $level $endpoint] ? [dict get $level $endpoint] : 0}]
    dict set level $endpoint [expr {$step + 1}]
    if {$step > 5} {
      continue
    }
    incr open
    set names {}
    if {$step <= 3} {
      if {[catch {suspects $endpoint $kind $swaps $step} names]} {
        puts "lp check no path attribution at $endpoint: $names"
        set names {}
      }
    } elseif {$step == 4} {
      foreach cell [get_fanin -to [endpoint_object $endpoint] -flat -only_cells] {
        if {[dict exists $swaps [get_full_name $cell]]} {
          lappend names [get_full_name $cell]
        }
      }
    } else {
      # Loads of every net in the fan-in, on paths other than the worst
      foreach cell [get_fanin -to [endpoint_object $endpoint] -flat -only_cells] {
        foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
          set net [get_nets -quiet -of_objects $pin]
          if {$net eq ""} {
            continue
          }
          foreach load [get_pins -of_objects $net -filter "direction == input"] {
            set other [get_full_name [get_cells -of_objects $load]]
            if {[dict exists $swaps $other]} {
              lappend names $other
            }
          }
        }
      }
    }
    foreach name $names {
      if {[dict exists $swaps $name]} {
        swap_cell $name [dict get $original $name]
        dict unset swaps $name
        lappend reverts $name
        incr reverted
      }
    }
  }
  puts [format "lp check pass %d failing %d reverted %d" $pass [llength $failing] $reverted]
  if {$open == 0} {
    foreach entry [lrange $failing 0 9] {
      puts [format "lp check unrepaired %s by %.3f ps" {*}$entry]
    }
    break
  }
}

# Slew and capacitance
set slew [sta::max_slew_violation_count]
set capacitance [sta::max_capacitance_violation_count]
set remaining [llength [failures]]
set worst [expr {$kind eq "setup" ? [worst_slack -max] : [worst_slack -min]}]

set worst_fall 0.0
foreach entry $first {
  set worst_fall [expr {min($worst_fall, [lindex $entry 1])}]
}
puts [format "lp check mode %s corner %s %s endpoints %d first_failing %d worst_fall_ps %.3f reverted %d remaining %d" \
  $lp_mode $lp_corner $kind [dict size $start_slacks] [llength $first] $worst_fall [llength $reverts] $remaining]
puts [format "lp check mode %s corner %s %s worst_ps start %.2f now %.2f slew_violations start %d now %d capacitance_violations start %d now %d" \
  $lp_mode $lp_corner $kind $start_worst $worst $start_slew $slew $start_capacitance $capacitance]

set channel [open $::env(LP_REVERTS) w]
foreach name [lsort -unique $reverts] {
  puts $channel $name
}
close $channel

if {$remaining > 0 || $slew > $start_slew || $capacitance > $start_capacitance} {
  puts "lp check FAIL mode $lp_mode corner $lp_corner"
  exit 1
}
puts "lp check PASS mode $lp_mode corner $lp_corner"
