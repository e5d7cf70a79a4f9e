# ============================================================================
# global_route.tcl   Global route and repair on routed parasitics
# ============================================================================

set corners {ss ff}
set ::clock_tree_built 1
source [file dirname [info script]]/load_design.tcl
read_db $results_dir/4_4_shift_hold.odb
read_constraints

set block [ord::get_db_block]

# The router prints its congestion table only with -verbose, and the total
# overflow is taken from the table's last line. A run without that line
# stops the stage, so that a missing figure never reads as zero.
proc sta_pin {iterm} {
  return [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc route_with_overflow {args} {
  utl::teeStringBegin
  set failed [catch {global_route -verbose {*}$args} message]
  set log [utl::teeStringEnd]
  if {$failed} {
    error $message
  }
  set overflow ""
  foreach line [split $log "\n"] {
    regexp {^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)\s*$} $line -> overflow
  }
  if {$overflow eq ""} {
    error "global route printed no congestion table"
  }
  return $overflow
}

# Port buffers

# Timing repair removes buffers that it finds useless, port buffers among
# them, and sign-off found 17 ports that met logic directly. Each such input
# gets a buffer for all of its loads, and each such output a buffer of its
# own, both beside the pin and kept from repair. They are placed before the
# route, since the estimator refuses new nets on a routed database. The clock ports reach only
# their root multiplexers and are left as they are.
proc pin_point {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}
set dbu [$block getDbUnitsPerMicron]
set port_cell [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
set port_buffers {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [$bterm getName] in {core_clk reg_clk scan_clk}} {
    continue
  }
  set loads {}
  set driver ""
  set logic 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
      if {![string match BUF* [$master getName]]} {
        set logic 1
      }
    } else {
      set driver $master
    }
  }
  if {[$bterm getIoType] eq "INPUT" && $logic} {
    set name port_[regsub -all {[][]} [$bterm getName] _]
    set buffer [insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -location [pin_point $bterm] \
      -load_pins [lmap iterm $loads { sta_pin $iterm }] -buffer_name $name -net_name ${name}_net]
    lappend port_buffers [get_full_name $buffer]
  } elseif {[$bterm getIoType] eq "OUTPUT" && ($logic || ![string match BUF* [$driver getName]])} {
    # The port keeps its net, whose name is the port's, and the driver and
    # any logic loads move to a new inner net. Moved the other way, the old
    # net kept the port's name and the netlist looped through the buffer.
    set name port_[regsub -all {[][]} [$bterm getName] _]
    set inst [odb::dbInst_create $block $port_cell $name]
    set inner [odb::dbNet_create $block ${name}_net]
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $inner
    }
    [$inst findITerm A] connect $inner
    [$inst findITerm Y] connect $net
    lassign [pin_point $bterm] x y
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    lappend port_buffers $name
  }
}
# The buffers join the supplies before dont_touch, which global_connect
# respects.
global_connect
foreach buffer $port_buffers {
  set_dont_touch [get_cells $buffer]
}
puts "port_buffers_added [llength $port_buffers]"

# Clock slew

# Clock buffers that leave a clock pin above 45 ps at SS are upsized one
# step (clock_upsize.tcl). Where the balance stage has done so, as in a
# speed grade that sets CLOCK_UPSIZE_AT_BALANCE, the tree stays as it was
# balanced: upsized here again, 14 buffers took a second step and moved
# the region means after the balance (grade, development run of R17).
if {[info exists ::env(CLOCK_UPSIZE_AT_BALANCE)] && $::env(CLOCK_UPSIZE_AT_BALANCE)} {
  puts "clock_buffers_upsized 0, upsized at the balance stage"
} else {
  source [file dirname [info script]]/clock_upsize.tcl
  puts "clock_buffers_upsized [upsize_clock_buffers]"
}

# The estimate is renewed after the edits, or the first repair on the route
# stops with EST-0104.
global_connect
detailed_placement
estimate_parasitics -placement

# ============================================================================
# Global route
# ============================================================================

# With 0.25 on every layer, the route of the legal placement took 44% of the
# derated M2 tracks and 32% of M3, against 14% of M4 and under 7% of M5 to
# M7. M2 and M3 carry every pin access, so they keep more tracks back: at
# 0.50 and 0.35 the M2 demand fell by a fifth, moved to M4, for 0.4% more
# wire and 3% more vias, and the route still had no overflow.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2    0.50
set_global_routing_layer_adjustment M3    0.35
set_global_routing_layer_adjustment M4-M7 0.25

set overflow [route_with_overflow -allow_congestion -congestion_report_file $reports_dir/5_1_congestion.rpt]
puts "first_route_overflow $overflow"
estimate_parasitics -global_routing

# ============================================================================
# Repair on global-route parasitics
# ============================================================================

# Added and resized cells are legalized, and the nets of every cell that
# moved are routed again. The incremental route runs in either case, so
# that the overflow figure describes the routes that are saved.
proc legalize_and_reroute {masters_before congestion_report} {
  set masters_after [lmap inst [$::block getInsts] { [$inst getMaster] getName }]
  puts "repair_cell_count_change [expr {[llength $masters_after] - [llength $masters_before]}]"
  global_route -start_incremental
  if {$masters_after ne $masters_before} {
    detailed_placement
  }
  set overflow [route_with_overflow -end_incremental -congestion_report_file $congestion_report]
  estimate_parasitics -global_routing
  return $overflow
}

set masters_before [lmap inst [$block getInsts] { [$inst getMaster] getName }]



# Slew, capacitance and fanout

# As in placement repair, the case on scan_en and test_mode is lifted, so
# that their trees, which toggle in shift mode, keep within the limits.
# Repeaters placed for MAX_WIRE_LENGTH_UM in placement repair are kept by
# the same limit here.
set wire_options {}
if {[info exists ::env(MAX_WIRE_LENGTH_UM)]} {
  set wire_options [list -max_wire_length $::env(MAX_WIRE_LENGTH_UM)]
}
unset_case_analysis [get_ports {scan_en test_mode}]
set_max_fanout 24 [current_design]
repair_design -slew_margin 20 -cap_margin 10 {*}$wire_options
set_case_analysis 0 [get_ports {scan_en test_mode}]

# Setup, then hold at both corners

# The hold margin covers the difference between route estimates and
# extraction, which reached 10 ps at the SRAM inputs in a trial extraction
# of the routed design. Every fakeram input needs 50 ps of hold, which its
# Liberty states at both corners.
set hold_margin 15

# With TIME_AS_SIGNOFF the gated registers' shift paths are timed, and hold
# repair then asked to buffer a scan input's own net, whose only load is its
# dont_touch port buffer, which stops the stage (RSZ-3009, run R15). The
# input nets are held while hold is repaired, so buffers go after the port
# buffers.
proc repair_hold {margin} {
  set held {}
  if {[info exists ::env(TIME_AS_SIGNOFF)]} {
    foreach bterm [$::block getBTerms] {
      if {[$bterm getIoType] eq "INPUT" && [$bterm getNet] ne "NULL"} {
        lappend held {*}[get_nets [[$bterm getNet] getName]]
      }
    }
  }
  if {[llength $held]} {
    set_dont_touch $held
  }
  repair_timing -hold -hold_margin $margin
  if {[llength $held]} {
    unset_dont_touch $held
  }
}

repair_timing -setup -setup_margin 0 -repair_tns 100
repair_hold $hold_margin

repair_antennas -iterations 3

# New buffers join the supplies by the grid's connection rules
global_connect
set overflow [legalize_and_reroute $masters_before $reports_dir/5_1_congestion_repaired.rpt]

# Second pass on the rerouted design

# Legalization moves clock buffers as well, and their rerouted nets can
# shift a branch by tens of picoseconds, most at the SRAM clock pins, whose
# 25 fF loads sit at the end of long wires. One more pass repairs what
# that opened.
if {[worst_slack -max] < 0 || [worst_slack -min] < $hold_margin} {
  set masters_before [lmap inst [$block getInsts] { [$inst getMaster] getName }]
  repair_timing -setup -setup_margin 0 -repair_tns 100
  repair_hold $hold_margin
  global_connect
  set overflow [legalize_and_reroute $masters_before $reports_dir/5_1_congestion_second.rpt]
}
puts "global_route_overflow $overflow"
check_placement -verbose

# The detailed route refuses a database whose global route overflowed.
set property [odb::dbIntProperty_find $block global_route_overflow]
if {$property eq "NULL"} {
  odb::dbIntProperty_create $block global_route_overflow $overflow
} else {
  $property setValue $overflow
}

# ============================================================================
# Figures
# ============================================================================

set report $reports_dir/5_1_global_route.timing.rpt
file delete $report
foreach corner $corners {
  report_checks -path_delay max -scenes $corner -group_path_count 5 -format full_clock_expanded -digits 1 >> $report
  report_checks -path_delay min -scenes $corner -group_path_count 5 -format full_clock_expanded -digits 1 >> $report
  puts [format "%s setup_wns_ps %.1f setup_tns_ps %.1f hold_wns_ps %.1f hold_tns_ps %.1f" $corner \
    [worst_slack -corner $corner -max] [total_negative_slack -corner $corner -max] \
    [worst_slack -corner $corner -min] [total_negative_slack -corner $corner -min]]
}

set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match *_ASAP7_75t_* $name] && ![string match TAPCELL* $name]} {
    incr cells
    if {[string match *_ASAP7_75t_SL $name]} {
      incr slvt
    }
  }
}
puts [format "cells %d slvt_cells %d slvt_pct %.1f" $cells $slvt [expr {100.0 * $slvt / $cells}]]

report_core_utilization
save_stage 5_1_global_route
