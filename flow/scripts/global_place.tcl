# ============================================================================
# global_place.tcl   Timing-driven global placement
# ============================================================================

source [file dirname [info script]]/load_design.tcl
read_db $results_dir/3_1_gates.odb
read_constraints

# Target density

# The free area is the core less keep-out, macros and blockages. Cells are
# packed 15 points above their mean density, which leaves room for repair
# buffers and the clock trees where the logic is densest.
set block [ord::get_db_block]
set free_area 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set free_area [expr {$free_area + double([$box dx]) * [$box dy]}]
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    set width [expr {min([$box xMax], [$row_box xMax]) - max([$box xMin], [$row_box xMin])}]
    set height [expr {min([$box yMax], [$row_box yMax]) - max([$box yMin], [$row_box yMin])}]
    if {$width > 0 && $height > 0} {
      set free_area [expr {$free_area - double($width) * $height}]
    }
  }
}
set cell_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
  }
}
set density [expr {min(0.75, $cell_area / $free_area + 0.15)}]
puts [format "cell_density %.3f target_density %.3f" [expr {$cell_area / $free_area}] $density]

global_placement \
  -timing_driven \
  -routability_driven \
  -density $density \
  -pad_left 1 \
  -pad_right 1

# ============================================================================
# Correlator halves
# ============================================================================

# Left free, the placer spreads the lanes of both halves over the whole south
# band, so one leaf tree crossed the keep-out (run R07). Placement regions do
# not serve: the placer counts every unplaceable area of the die against a
# region (GPL-0301 at 389% for the west band). Each half's lanes are therefore
# moved into their side of the keep-out, below its top edge, in the order
# that the first pass gave them along each axis, and are held there while a
# second, incremental pass makes room around them.
set die [$block getDieArea]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set keepout_left [expr {round(0.4 * [$die xMax])}]
set keepout_right [expr {round(0.6 * [$die xMax])}]
set band_top [expr {round(0.25 * [$die yMax]) - 1000}]

# A speed grade may let the lanes rise into the rows above the keep-out,
# which otherwise stay nearly empty between the halves.
if {[info exists ::env(LANE_BAND_RAISE_UM)]} {
  set band_top [expr {$band_top + round($::env(LANE_BAND_RAISE_UM) * $dbu)}]
}

# The lane count is read from the netlist, the first half going to corr_a.
set lanes 0
foreach inst [$block getInsts] {
  if {[regexp {^u_covariance/g_lane\\?\[(\d+)\\?\]} [$inst getName] -> lane]} {
    set lanes [expr {max($lanes, $lane + 1)}]
  }
}
if {$lanes < 2} {
  error "no correlator lanes found in the netlist"
}
set trunk_width [expr {round(4.32 * $dbu)}]
set edge [expr {round(1.0 * $dbu)}]
set halves [dict create \
  corr_a [list 0 [expr {$lanes / 2 - 1}] [list [expr {[$core xMin] + $edge}] [expr {[$core yMin] + $edge}] \
    [expr {$keepout_left - $trunk_width - $edge}] $band_top]] \
  corr_b [list [expr {$lanes / 2}] [expr {$lanes - 1}] [list [expr {$keepout_right + $edge}] [expr {[$core yMin] + $edge}] \
    [expr {[$core xMax] - $edge}] $band_top]]]

proc spread_by_rank {insts axis low high} {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    lappend keyed [list [expr {$axis eq "x" ? $x : $y}] $inst]
  }
  set count [llength $keyed]
  set rank 0
  set positions [dict create]
  foreach entry [lsort -integer -index 0 $keyed] {
    dict set positions [lindex $entry 1] [expr {$low + round(($high - $low) * ($rank + 0.5) / $count)}]
    incr rank
  }
  return $positions
}

set held {}
dict for {name half} $halves {
  lassign $half first last box
  lassign $box left bottom right top
  set members {}
  foreach inst [$block getInsts] {
    if {[regexp {^u_covariance/g_lane\\?\[(\d+)\\?\]} [$inst getName] -> lane] && $lane >= $first && $lane <= $last} {
      lappend members $inst
    }
  }
  set xs [spread_by_rank $members x $left [expr {$right - 1000}]]
  set ys [spread_by_rank $members y $bottom [expr {$top - 270}]]
  foreach inst $members {
    $inst setLocation [dict get $xs $inst] [dict get $ys $inst]
    $inst setPlacementStatus FIRM
  }
  lappend held {*}$members
  puts [format "half %s lanes %d-%d cells %d box_um %.2f %.2f %.2f %.2f" $name $first $last [llength $members] \
    {*}[lmap value $box { expr {double($value) / $dbu} }]]
}

# The dwell control's first-sample and count registers drive every lane of
# both halves. A speed grade may hold them above the keep-out's centre,
# between the halves, so that each half is reached over the same distance.
if {[info exists ::env(BROADCAST_REGISTERS)]} {
  set broadcast_x [expr {($keepout_left + $keepout_right) / 2}]
  set broadcast_y [expr {round(0.25 * [$die yMax]) + round($::env(BROADCAST_ABOVE_UM) * $dbu)}]
  foreach name $::env(BROADCAST_REGISTERS) {
    set matched 0
    foreach inst [$block getInsts] {
      if {[string match "u_covariance/u_dwell_control/$name*" [$inst getName]]} {
        $inst setLocation $broadcast_x $broadcast_y
        $inst setPlacementStatus FIRM
        lappend held $inst
        incr matched
        puts [format "broadcast %s at %.2f %.2f" [$inst getName] [expr {double($broadcast_x) / $dbu}] \
          [expr {double($broadcast_y) / $dbu}]]
      }
    }
    if {$matched == 0} {
      error "BROADCAST_REGISTERS names $name, which matches no register of the dwell control"
    }
  }
}

global_placement \
  -incremental \
  -timing_driven \
  -density $density \
  -pad_left 1 \
  -pad_right 1
foreach inst $held {
  $inst setPlacementStatus PLACED
}

# ============================================================================
# Regional gates onto their sinks
# ============================================================================

# The gates were fixed at their regions' centres in the floorplan, which pulls
# each region towards its place, but only weakly. Each gate and the enable
# register that drives it now move to the mean location of the gate's sinks,
# where the leaf tree will start, and detailed placement makes them legal.
# The report keeps the distance that each gate moved.
set report [open $reports_dir/3_2_gates.rpt w]
puts $report [format "%-40s %6s %9s %9s %9s" gate sinks x_um y_um moved_um]
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} {
    continue
  }
  set sum_x 0.0
  set sum_y 0.0
  set sinks 0
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      set box [[$iterm getInst] getBBox]
      set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
      set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
      incr sinks
    }
  }
  if {$sinks == 0} {
    continue
  }
  set x [expr {round($sum_x / $sinks)}]
  set y [expr {round($sum_y / $sinks)}]
  lassign [$gate getLocation] gate_x gate_y
  set moved [expr {hypot($x - $gate_x, $y - $gate_y) / $dbu}]
  $gate setPlacementStatus PLACED
  $gate setLocation $x $y
  foreach iterm [[[$gate findITerm ENA] getNet] getITerms] {
    set driver [$iterm getInst]
    if {[$iterm isOutputSignal] && [string match SDF* [[$driver getMaster] getName]]} {
      $driver setPlacementStatus PLACED
      $driver setLocation [expr {$x - [[$driver getMaster] getWidth]}] $y
    }
  }
  puts $report [format "%-40s %6d %9.2f %9.2f %9.2f" [$gate getName] $sinks \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $moved]
}
close $report
puts [exec cat $reports_dir/3_2_gates.rpt]

report_core_utilization
report_stage_timing 3_2_global_place
save_stage 3_2_global_place
