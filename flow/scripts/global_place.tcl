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

# ============================================================================
# Correlator halves
# ============================================================================

# Left free, the placer spreads the lanes of both halves over the whole south
# band, so one leaf tree crossed the keep-out (run R07). Each half's lanes are
# held to their side of the keep-out, below its top edge, for global placement
# only. The regions are removed before legalization, since the legalizer keeps
# other cells out of a region and the repair and clock buffers join no group.
set die [$block getDieArea]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set keepout_left [expr {round(0.4 * [$die xMax])}]
set keepout_right [expr {round(0.6 * [$die xMax])}]
set band_top [expr {[$core yMin] + (round(0.25 * [$die yMax]) - [$core yMin]) / $row_height * $row_height}]
set trunk_width [expr {round(4.32 * $dbu)}]
set halves [dict create \
  corr_a [list 0 3 [list [$core xMin] [$core yMin] [expr {$keepout_left - $trunk_width}] $band_top]] \
  corr_b [list 4 7 [list $keepout_right [$core yMin] [$core xMax] $band_top]]]
set guides {}
dict for {name half} $halves {
  lassign $half first last box
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}$box
  set group [odb::dbGroup_create $region $name]
  set members 0
  foreach inst [$block getInsts] {
    if {[regexp {^u_covariance/g_lane\\?\[(\d+)\\?\]} [$inst getName] -> lane] && $lane >= $first && $lane <= $last} {
      $group addInst $inst
      incr members
    }
  }
  puts [format "guide %s lanes %d-%d cells %d box_um %.2f %.2f %.2f %.2f" $name $first $last $members \
    {*}[lmap value $box { expr {double($value) / $dbu} }]]
  lappend guides $region $group
}

# ============================================================================
# Placement
# ============================================================================

global_placement \
  -timing_driven \
  -routability_driven \
  -density $density \
  -pad_left 1 \
  -pad_right 1

foreach {region group} $guides {
  odb::dbGroup_destroy $group
  odb::dbRegion_destroy $region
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
