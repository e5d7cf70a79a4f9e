# ============================================================================
# load_design.tcl   Libraries, constraints and stage helpers
# ============================================================================

# Paths and threads

set platform_dir  [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "$::env(FLOW_HOME)/platforms/asap7"}]
set results_dir   [expr {[info exists ::env(RESULTS_DIR)] ? $::env(RESULTS_DIR) : "build/flow"}]
set reports_dir   [expr {[info exists ::env(REPORTS_DIR)] ? $::env(REPORTS_DIR) : "$results_dir/reports"}]
set func_sdc      [expr {[info exists ::env(FUNC_SDC)] ? $::env(FUNC_SDC) : "constraints/func.sdc"}]
set num_threads   [expr {[info exists ::env(NUM_THREADS)] ? $::env(NUM_THREADS) : 8}]
file mkdir $results_dir $reports_dir
set_thread_count $num_threads

# Liberty

# Stages before the clock tree time the slow corner alone. A stage that sets
# corners to {ss ff} before sourcing this file gets both, for hold repair.
# Every threshold flavour is read, since synthesis and repair may pick any of them.
if {![info exists corners]} {
  set corners {ss}
}
if {[llength $corners] > 1} {
  define_corners {*}$corners
}
set lib_dir $platform_dir/lib/NLDM
foreach corner $corners {
  set scene [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
  foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      foreach lib [glob $lib_dir/asap7sc7p5t_${group}_${vt}_[string toupper $corner]_nldm_*] {
        if {![string match *250407* $lib]} {
          read_liberty {*}$scene $lib
        }
      }
    }
  }
  read_liberty {*}$scene $lib_dir/fakeram7_128x64.lib
  read_liberty {*}$scene $lib_dir/fakeram_256x64.lib
}


# Libraries for a stage that starts from the netlist

proc read_physical_libraries {} {
  global platform_dir
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach vt {L R SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_lef $platform_dir/lef/fakeram7_128x64.lef
  read_lef $platform_dir/lef/fakeram_256x64.lef
}

# Constraints and wire parasitics

set shift_sdc [expr {[info exists ::env(SHIFT_SDC)] ? $::env(SHIFT_SDC) : "constraints/shift.sdc"}]

# A session reads one mode's constraints, since a second SDC cannot replace
# the input delays that the first one ties to reference pins.
proc read_constraints {{mode func}} {
  global func_sdc shift_sdc platform_dir corners

  # With TIME_AS_SIGNOFF set, a session on the routed tree reads its
  # parasitics ahead of the SDC, as sign-off does, so that at_mean_arrival
  # ranks the registers on the extracted clock tree. Read after the SDC, the
  # parasitics come too late and the reference pin is picked on pin loads
  # alone, 5.1 ps of late latency from sign-off's at SS.
  if {[info exists ::env(TIME_AS_SIGNOFF)] && [info exists ::clock_tree_built]} {
    foreach name {ECO_SPEF LP_SPEF} {
      if {[info exists ::env($name)]} {
        foreach corner $corners {
          read_spef {*}[expr {[llength $corners] > 1 ? [list -corner $corner] : {}}] $::env($name)
        }
        break
      }
    }
  }
  read_sdc [expr {$mode eq "shift" ? $shift_sdc : $func_sdc}]
  source $platform_dir/setRC.tcl

  # Repair must not pick the platform's weak and tiny cells, scan and clock
  # gate cells, or DFFHQx4, which has no scan twin.
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
}

# Utilization over the core less the keep-out

# The keep-out is recomputed from the die, as the floorplan defines it, so that
# the figure does not depend on blockages that a later stage may add.
proc report_core_utilization {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set core [$block getCoreArea]
  set die_width [expr {double([$die xMax] - [$die xMin]) / $dbu}]
  set die_height [expr {double([$die yMax] - [$die yMin]) / $dbu}]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  set keepout_width [expr {$die_width / 5.0}]
  set keepout_height [expr {$die_height / 4.0 - double([$core yMin]) / $dbu}]
  set keepout_area [expr {$keepout_width * $keepout_height}]
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] ne "CORE_SPACER" && ![string match DECAP* [$master getName]]} {
      set cell_area [expr {$cell_area + $area}]
    }
  }
  set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_area - $keepout_area)}]
  puts [format "utilization_core_less_keepout_pct %.2f" $utilization]
  puts [format "cell_area_um2 %.1f macro_area_um2 %.1f core_less_keepout_um2 %.1f" \
    $cell_area $macro_area [expr {$core_area - $keepout_area}]]
  return $utilization
}

# Database, picture and timing summary of a stage

# Pictures are drawn without a display.
if {![info exists ::env(QT_QPA_PLATFORM)]} {
  set ::env(QT_QPA_PLATFORM) offscreen
}

proc save_stage {name} {
  global results_dir reports_dir
  write_db $results_dir/$name.odb
  # Supply nets are hidden so that the cells show.
  set options [list -width 1600 -display_option {Nets/Power false} -display_option {Nets/Ground false}]
  if {[catch {save_image {*}$options $reports_dir/$name.png} message]} {
    puts "no picture of $name: $message"
  }
}

proc report_stage_timing {name} {
  global reports_dir
  estimate_parasitics -placement
  set report $reports_dir/$name.timing.rpt
  report_worst_slack -max -digits 1 > $report
  report_tns -digits 1 >> $report
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 >> $report
  puts [format "setup_wns_ps %.1f setup_tns_ps %.1f" [worst_slack -max] [total_negative_slack -max]]
}
