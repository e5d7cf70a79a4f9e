# ============================================================================
# gate_place.tcl   Root multiplexers and regional clock gates
# ============================================================================

source [file dirname [info script]]/load_design.tcl
read_db $results_dir/2_3_scan.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { return [expr {double($value) / $::dbu}] }
proc dbu {value} { return [expr {round($value * $::dbu)}] }

# ============================================================================
# Floorplan geometry
# ============================================================================

set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die xMax]]
set die_height [um [$die yMax]]
set core_left [um [$core xMin]]
set core_right [um [$core xMax]]
set keepout_left [expr {0.4 * $die_width}]
set keepout_right [expr {0.6 * $die_width}]
set keepout_top [expr {0.25 * $die_height}]

set weight_left 1e9
set weight_right 0
set weight_bottom 1e9
set bank_left 1e9
set bank_right 0
set bank_bottom 1e9
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  switch [[$inst getMaster] getName] {
    fakeram7_128x64 {
      set weight_left [expr {min($weight_left, [um [$box xMin]])}]
      set weight_right [expr {max($weight_right, [um [$box xMax]])}]
      set weight_bottom [expr {min($weight_bottom, [um [$box yMin]])}]
    }
    fakeram_256x64 {
      set bank_left [expr {min($bank_left, [um [$box xMin]])}]
      set bank_right [expr {max($bank_right, [um [$box xMax]])}]
      set bank_bottom [expr {min($bank_bottom, [um [$box yMin]])}]
    }
  }
}

# ============================================================================
# Placing a group of cells side by side
# ============================================================================

# The cells go west to east into the row nearest the target, moved east one
# site at a time until they clear every placed cell, and are fixed there.
proc place_beside {insts x y} {
  set block $::block
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set width 0
  foreach inst $insts {
    incr width [[$inst getMaster] getWidth]
  }
  set target_x [dbu $x]
  set target_y [dbu $y]
  set best_row ""
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] > $target_x || [$box xMax] < $target_x + $width} {
      continue
    }
    set distance [expr {abs([$box yMin] - $target_y)}]
    if {$best_row eq "" || $distance < $best_distance} {
      set best_row $row
      set best_distance $distance
    }
  }
  set row_box [$best_row getBBox]
  set row_y [$row_box yMin]
  set occupied {}
  foreach inst [$block getInsts] {
    if {[$inst isPlaced]} {
      set box [$inst getBBox]
      if {[$box yMin] < $row_y + $row_height && [$box yMax] > $row_y} {
        lappend occupied [list [$box xMin] [$box xMax]]
      }
    }
  }
  set start [expr {[$row_box xMin] + (($target_x - [$row_box xMin]) / $site_width) * $site_width}]
  while {1} {
    set clear 1
    foreach span $occupied {
      if {[lindex $span 0] < $start + $width && [lindex $span 1] > $start} {
        set clear 0
        break
      }
    }
    if {$clear} {
      break
    }
    incr start $site_width
  }
  set x $start
  foreach inst $insts {
    $inst setOrient [$best_row getOrient]
    $inst setLocation $x $row_y
    $inst setPlacementStatus FIRM
    incr x [[$inst getMaster] getWidth]
  }
}

proc db_inst {cell} {
  return [$::block findInst [get_full_name $cell]]
}

# ============================================================================
# Root multiplexers
# ============================================================================

# The core_clk root multiplexer sits in the trunk channel at the core_clk pin,
# the reg_clk one under the reg_clk pin.
set core_clk_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set core_mux [lmap cell [get_cells -hierarchical *u_core_clock_mux*] { db_inst $cell }]
place_beside $core_mux [expr {[um [$core_clk_box xMin]] - 1.5}] [um [$core yMin]]

set reg_clk_box [[lindex [[$block findBTerm reg_clk] getBPins] 0] getBBox]
set reg_mux [lmap cell [get_cells -hierarchical *u_reg_clock_mux*] { db_inst $cell }]
place_beside $reg_mux [um [$reg_clk_box xMin]] [expr {[um [$core yMax]] - 1.0}]

# ============================================================================
# Regional gates and their enable registers
# ============================================================================

# Each target is the centre of the region in the floorplan: the middle band
# between the correlator lanes and the shadow registers holds input, the two
# arrays and the formatter, the lanes sit either side of the keep-out, and
# the weight, dump and count regions sit under their macros.
# The derivative L16 raises the lane bands above the keep-out's top, and the
# middle band's bottom with them.
set lane_top $keepout_top
if {[info exists ::env(MIDDLE_BAND_RAISE_UM)]} {
  set lane_top [expr {$keepout_top + $::env(MIDDLE_BAND_RAISE_UM)}]
}
set shadow_depth 10.0
set middle_bottom $lane_top
set middle_top [expr {$weight_bottom - $shadow_depth}]
set middle [expr {($middle_bottom + $middle_top) / 2.0}]
set bank_centre [expr {($bank_left + $bank_right) / 2.0}]
set region_centres [dict create \
  input   [list [expr {$core_left + 0.08 * $die_width}] $middle] \
  array_i [list [expr {0.45 * $die_width}] [expr {$middle + ($middle_top - $middle) / 2.0}]] \
  array_q [list [expr {0.45 * $die_width}] [expr {$middle - ($middle - $middle_bottom) / 2.0}]] \
  format  [list [expr {$core_right - 0.06 * $die_width}] [expr {$middle - 0.1 * $die_height}]] \
  weights [list [expr {($weight_left + $weight_right) / 2.0}] [expr {$weight_bottom - $shadow_depth / 2.0}]] \
  corr_a  [list [expr {($core_left + $keepout_left) / 2.0}] [expr {$lane_top / 2.0}]] \
  corr_b  [list [expr {($keepout_right + $core_right) / 2.0}] [expr {$lane_top / 2.0}]] \
  dump    [list $bank_centre [expr {$bank_bottom - $shadow_depth / 2.0}]] \
  counts_off [list [expr {$bank_centre - 0.25 * ($bank_right - $bank_left)}] [expr {$bank_bottom - 3.0 * $shadow_depth}]] \
  counts_on  [list [expr {$bank_centre + 0.25 * ($bank_right - $bank_left)}] [expr {$bank_bottom - 3.0 * $shadow_depth}]]]

# The enable register is found from the gate's ENA pin, through any buffers
# that synthesis left, and is placed just west of the gate.
proc enable_register {gate} {
  set pin [$gate findITerm ENA]
  while {1} {
    set driver ""
    foreach iterm [[$pin getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || [string match SDF* [[$driver getMaster] getName]]} {
      return $driver
    }
    set inputs {}
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      }
    }
    if {[llength $inputs] != 1} {
      return ""
    }
    set pin [lindex $inputs 0]
  }
}

set report [open $reports_dir/3_1_gates.rpt w]
puts $report [format "%-10s %-50s %8s %8s %6s %6s %s" region gate x_um y_um flops srams enable_register]
dict for {region centre} $region_centres {
  set gate [db_inst [get_cells -hierarchical -filter "ref_name =~ ICG*" *u_gate_${region}*]]
  set register [enable_register $gate]
  if {$register eq "" || [$register getPlacementStatus] eq "FIRM"} {
    puts "u_gate_$region has no enable register of its own"
    place_beside [list $gate] {*}$centre
  } else {
    place_beside [list $register $gate] {*}$centre
  }
  set flops 0
  set srams 0
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock]} {
      incr srams
    } elseif {[string match SDF* [$master getName]]} {
      incr flops
    }
  }
  set location [$gate getLocation]
  puts $report [format "%-10s %-50s %8.2f %8.2f %6d %6d %s" $region [$gate getName] \
    [um [lindex $location 0]] [um [lindex $location 1]] $flops $srams \
    [expr {$register eq "" ? "-" : [$register getName]}]]
}
close $report
puts [exec cat $reports_dir/3_1_gates.rpt]


save_stage 3_1_gates
