# ============================================================================
# clock_balance.tcl   Leaf roots padded to one mean insertion delay
# ============================================================================

set corners {ss}
source [file dirname [info script]]/load_design.tcl
read_db $results_dir/4_1_cts.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { return [expr {double($value) / $::dbu}] }

# ============================================================================
# Regional balance
# ============================================================================

# The count regions need deeper leaf trees than the small regions, so every
# leaf root whose sinks arrive early on average gets buffers ahead of it,
# one a round, until its mean lies within half a buffer of the latest.
set ::clock_tree_built 1
read_constraints

# The route stage upsizes clock buffers for the clock pin slew limit. On the
# grade's placement that sped the leaf trees of the large regions by 10 to
# 13 ps after they were balanced, and not those of format, dump and input,
# so the extracted region means spread 31.9 ps where the balance had left
# 15.9 (run R16). With CLOCK_UPSIZE_AT_BALANCE set, the same upsizing runs
# here, ahead of the balance, on the platform's layer RC as in the route stage.
if {[info exists ::env(CLOCK_UPSIZE_AT_BALANCE)] && $::env(CLOCK_UPSIZE_AT_BALANCE)} {
  source [file dirname [info script]]/clock_upsize.tcl
  puts "clock_buffers_upsized [upsize_clock_buffers]"

  # The estimate is renewed after the edits, as in the route stage, or the
  # first route estimate stops with EST-0104.
  global_connect
  detailed_placement
  estimate_parasitics -placement
}
set_wire_rc -clock -layer M5

proc clock_buffer {cell loads point name} {
  set inst [insert_buffer -buffer_cell $cell -load_pins $loads -location $point \
    -buffer_name $name -net_name ${name}net]
  return [get_full_name $inst]
}

proc sta_pin {iterm} {
  return [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc tree_sinks {net} {
  set sinks {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set master [[$iterm getInst] getMaster]
        if {[$master isBlock] || [string match SDF* [$master getName]]} {
          lappend sinks $iterm
        } elseif {[string match BUF* [$master getName]]} {
          set output [[[$iterm getInst] findITerm Y] getNet]
          if {$output ne "NULL"} {
            lappend next $output
          }
        }
      }
    }
    set nets $next
  }
  return $sinks
}

proc mean_arrival {sinks} {
  set sum 0.0
  foreach iterm $sinks {
    set sum [expr {$sum + [get_property [sta_pin $iterm] arrival_max_rise]}]
  }
  return [expr {$sum / [llength $sinks]}]
}

# Leaf roots: each gate by its CLK pin, each ungated buffer by its A pin
set leaf_roots {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend leaf_roots [list $inst CLK [tree_sinks [[$inst findITerm GCLK] getNet]]]
  } elseif {[string match clk_ungated_* [$inst getName]]} {
    lappend leaf_roots [list $inst A [tree_sinks [[$inst findITerm Y] getNet]]]
  }
}

# A pad adds about 30 ps at SS, so a root is padded only while it lies more
# than half a pad below the latest mean of the first round. The target stays
# fixed, or each overshoot would raise it for every other root.
# The reg_clk tree joins them at its root buffer, with a target 65 ps below
# the others. In shift mode scan_clk drives both trees. With the reg_clk
# tree 220 ps early, the paths from its registers into the core_clk
# synchronizers and held registers missed hold by 128 ps (run R05). With it
# at the full target, the acknowledge paths the other way missed by 39 ps
# (run R06). Their slack moves one for one with the offset, so 65 ps leaves
# each side about 26 ps.
set reg_loads {}
foreach iterm [[$block findNet clk_reg_root] getITerms] {
  if {[$iterm isInputSignal]} {
    lappend reg_loads [$iterm getInst]
  }
}
if {[llength $reg_loads] != 1 || ![string match BUF* [[[lindex $reg_loads 0] getMaster] getName]]} {
  error "clk_reg_root must drive one tree root buffer, not [llength $reg_loads] loads"
}
set reg_root [lindex $reg_loads 0]
lappend leaf_roots [list $reg_root A [tree_sinks [[$reg_root findITerm Y] getNet]] 65.0]

# The means are taken on global-route parasitics, since the placement
# estimate with M5 clock wires put array_q 31 ps ahead of input once
# extracted (run R07) where it had them level. The route uses the layers
# and adjustments of the route stage.
proc route_estimate {} {
  set_routing_layers -signal M2-M7 -clock M4-M7
  set_global_routing_layer_adjustment M2    0.50
  set_global_routing_layer_adjustment M3    0.35
  set_global_routing_layer_adjustment M4-M7 0.25
  global_route -allow_congestion
  estimate_parasitics -global_routing
}

# Each round adds as many pads to a root as its gap holds, so that few
# routes are needed. Once a global route exists, insert_buffer legalizes
# each new buffer, which crashed in the legalizer (signal 8 in
# pointOffMacro) until detailed placement had run in the session.
detailed_placement
set pad_cell BUFx4_ASAP7_75t_SL
set pad_step 30.0

# BALANCE_CORRECTIONS_PS gives, for some leaf roots by instance name, the
# difference in ps between the extracted and the global-route mean of their
# sinks, less the median difference over the regions, measured on a routed
# database of the same placement. The balance then levels the corrected
# means. On the grade's tree the global route read the input and array_q
# sinks 6.3 and 5.0 ps later, and corr_b's 5.5 ps earlier, than extraction
# did against the median region (run R16), which no pad step can see.
set corrections [expr {[info exists ::env(BALANCE_CORRECTIONS_PS)] ? $::env(BALANCE_CORRECTIONS_PS) : {}}]
if {[llength $corrections] % 2} {
  error "BALANCE_CORRECTIONS_PS must hold pairs of a leaf root and a value in ps"
}
set corrected {}
foreach {name value} $corrections {
  if {[lsearch -exact [lmap root $leaf_roots {[lindex $root 0] getName}] $name] < 0} {
    error "BALANCE_CORRECTIONS_PS names $name, which is no leaf root"
  }
  dict set corrected $name [expr {double($value)}]
}

# CLOCK_SCHEDULE_PS places some leaf roots early or late by an offset in
# ps, each named as a region of the clock report (corr_a) or as a quadrant
# of the ungated branch (ungated_south_east). The post-route clock step
# reads the same setting. Unset, every root has the same target.
set region_gates {
  input       u_gate_input/u_cell
  array_i     u_gate_array_i/u_cell
  array_q     u_gate_array_q/u_cell
  format      u_gate_format/u_cell
  weights     u_gate_weights/u_cell
  corr_a      u_covariance/u_gate_corr_a/u_cell
  corr_b      u_covariance/u_gate_corr_b/u_cell
  dump        u_covariance/u_gate_dump/u_cell
  counts_off  u_covariance/u_gate_counts_off/u_cell
  counts_on   u_covariance/u_gate_counts_on/u_cell
}
set schedule [expr {[info exists ::env(CLOCK_SCHEDULE_PS)] ? $::env(CLOCK_SCHEDULE_PS) : {}}]
if {[llength $schedule] % 2} {
  error "CLOCK_SCHEDULE_PS must hold pairs of a region and an offset in ps"
}
set scheduled {}
foreach {region value} $schedule {
  set found {}
  foreach root $leaf_roots {
    set name [[lindex $root 0] getName]
    if {([dict exists $region_gates $region] && [dict get $region_gates $region] eq $name)
        || [regexp "^clk_${region}\\d+\$" $name]} {
      lappend found $name
    }
  }
  if {[llength $found] != 1} {
    error "CLOCK_SCHEDULE_PS names $region, which matches [llength $found] leaf roots"
  }
  dict set scheduled [lindex $found 0] [expr {double($value)}]
}

# BALANCE_FINE_PS adds fine rounds once the rounds above add no pad: each
# one gives a single pad to every root still more than BALANCE_FINE_PS below
# the target. Unset, there are none. A pad added 21 to 23 ps on the grade's
# tree, so the rounds of 30 ps leave a root up to 15 ps short, which the
# fine rounds at 10 ps take to within a pad's overshoot. The report's means
# are the corrected ones.
set fine_gap [expr {[info exists ::env(BALANCE_FINE_PS)] ? double($::env(BALANCE_FINE_PS)) : 0.0}]
set fine 0
set pads {}
for {set round 1} {$round <= 8} {incr round} {
  route_estimate
  set means {}
  foreach root $leaf_roots {
    set name [[lindex $root 0] getName]
    lappend means [expr {[mean_arrival [lindex $root 2]] + ([dict exists $corrected $name] ? [dict get $corrected $name] : 0.0)}]
  }
  if {$round == 1} {
    if {[dict size $scheduled]} {
      set target [tcl::mathfunc::max {*}[lmap root $leaf_roots mean $means {
        set name [[lindex $root 0] getName]
        expr {$mean - ([dict exists $scheduled $name] ? [dict get $scheduled $name] : 0.0)}
      }]]
    } else {
      set target [tcl::mathfunc::max {*}$means]
    }
  }
  set padded 0
  foreach root $leaf_roots mean $means {
    lassign $root inst term sinks offset
    if {$offset eq ""} {
      set offset 0.0
    }
    if {[dict exists $scheduled [$inst getName]]} {
      set offset [expr {$offset - [dict get $scheduled [$inst getName]]}]
    }
    set gap [expr {$target - $offset - $mean}]
    if {$fine} {
      set count [expr {$gap > $fine_gap ? 1 : 0}]
    } else {
      set count [expr {int(floor($gap / $pad_step + 0.5))}]
    }
    puts [format "balance_root %d %-45s mean_ps %6.1f gap_ps %6.1f pads_added %d" $round [$inst getName] $mean $gap $count]
    set location [lmap value [$inst getLocation] { um $value }]
    for {set pad 0} {$pad < $count} {incr pad} {
      lappend pads [clock_buffer $pad_cell [list [sta_pin [$inst findITerm $term]]] $location clk_pad_[$inst getId]_]
      incr padded
    }
  }
  set core_means [lrange $means 0 end-1]
  puts [format "balance_round %d target_ps %.1f spread_ps %.1f pads_added %d%s" $round $target \
    [expr {[tcl::mathfunc::max {*}$core_means] - [tcl::mathfunc::min {*}$core_means]}] $padded \
    [expr {$fine ? " fine" : ""}]]
  if {$padded == 0} {
    if {$fine || $fine_gap <= 0.0} {
      break
    }
    set fine 1
  } elseif {$round == 5 && !$fine} {
    break
  }
}

set report [open $reports_dir/4_1_balance.rpt w]
puts $report [format "%-45s %6s %9s %9s %5s" root sinks root_ps mean_ps pads]
foreach root $leaf_roots mean $means {
  lassign $root inst term sinks
  set arrival [get_property [sta_pin [$inst findITerm $term]] arrival_max_rise]
  set count [llength [lsearch -all -regexp $pads "(^|/)clk_pad_[$inst getId]_\[0-9\]+$"]]
  puts $report [format "%-45s %6d %9.1f %9.1f %5d" [$inst getName] [llength $sinks] $arrival $mean $count]
}
close $report
puts [exec cat $reports_dir/4_1_balance.rpt]

global_connect
detailed_placement
foreach pad $pads {
  [$block findInst $pad] setPlacementStatus FIRM
}
check_placement

# ============================================================================
# Figures
# ============================================================================

route_estimate
report_clock_skew -digits 1 > $reports_dir/4_2_clock_skew.rpt
puts [exec cat $reports_dir/4_2_clock_skew.rpt]
report_core_utilization
report_stage_timing 4_2_balance
save_stage 4_2_balance
