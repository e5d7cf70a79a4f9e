# ============================================================================
# clock_route_balance.tcl   Region means levelled on the routed tree
# ============================================================================

set corners {ss}
set ::clock_tree_built 1
source [file dirname [info script]]/load_design.tcl
set script_dir [file dirname [info script]]
set log_dir [expr {[info exists ::env(LOG_DIR)] ? $::env(LOG_DIR) : "$results_dir/logs"}]
read_db $results_dir/5_2_detail_route.odb
read_constraints

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ============================================================================
# Settings
# ============================================================================

# CLOCK_SCHEDULE_PS holds pairs of a region and its offset in ps from the
# common target. A region is named as in the clock report (input, corr_a)
# or, for a root of the ungated branch, by its quadrant (ungated_south_east).
set schedule [expr {[info exists ::env(CLOCK_SCHEDULE_PS)] ? $::env(CLOCK_SCHEDULE_PS) : {}}]
if {[llength $schedule] % 2} {
  error "CLOCK_SCHEDULE_PS must hold pairs of a region and an offset in ps"
}

# The stage passes once every leaf root's mean, less its offset, lies in
# a band CLOCK_ROUTE_WINDOW_PS wide, and stops with an error when
# CLOCK_ROUTE_ROUNDS extractions have not reached it.
set window [expr {[info exists ::env(CLOCK_ROUTE_WINDOW_PS)] ? double($::env(CLOCK_ROUTE_WINDOW_PS)) : 4.0}]
set round_limit [expr {[info exists ::env(CLOCK_ROUTE_ROUNDS)] ? $::env(CLOCK_ROUTE_ROUNDS) : 4}]

# The gated regions' offsets and the window together must stay inside the
# 20 ps of the specification, less CLOCK_ROUTE_MARGIN_PS for the difference
# between this extraction and sign-off's and for the ECO stage's edits.
set margin [expr {[info exists ::env(CLOCK_ROUTE_MARGIN_PS)] ? double($::env(CLOCK_ROUTE_MARGIN_PS)) : 3.0}]
set spread_limit 20.0

# ============================================================================
# Leaf roots and their sinks
# ============================================================================

set regions {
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

# Loads below a driver that are not buffers or inverters, as the clock
# report traces them
proc clock_loads {driver} {
  set found {}
  set work [list $driver]
  while {[llength $work]} {
    set work [lassign $work pin]
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      continue
    }
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $load]
      set lib_cell [get_lib_cells -quiet -of_objects $cell]
      if {$lib_cell ne "" && ([get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter])} {
        lappend work {*}[get_pins -of_objects $cell -filter "direction == output"]
      } else {
        lappend found $load
      }
    }
  }
  return $found
}

set core_sinks {}
foreach pin [all_registers -clock core_clk -clock_pins] {
  dict set core_sinks [get_full_name $pin] 1
}

# Each root is {name instance input-pin output-pin gated}.
set roots {}
dict for {region gate} $regions {
  if {[$block findInst $gate] eq "NULL"} {
    error "regional gate $gate not found"
  }
  lappend roots [list $region $gate CLK GCLK 1]
}
foreach inst [$block getInsts] {
  if {[regexp {^clk_ungated_([a-z]+_[a-z]+)\d+$} [$inst getName] -> quadrant]} {
    lappend roots [list ungated_$quadrant [$inst getName] A Y 0]
  }
}

set sinks_of {}
foreach root $roots {
  lassign $root name inst input output
  set sinks {}
  foreach load [clock_loads [get_pins $inst/$output]] {
    if {[dict exists $core_sinks [get_full_name $load]]} {
      lappend sinks [lindex [[get_pins $load] vertices] 0]
    }
  }
  if {![llength $sinks]} {
    error "no register or SRAM clock pin below $inst"
  }
  dict set sinks_of $name $sinks
}

set offsets {}
foreach root $roots {
  dict set offsets [lindex $root 0] 0.0
}
foreach {name value} $schedule {
  if {![dict exists $offsets $name]} {
    error "CLOCK_SCHEDULE_PS names $name, which is no region or ungated root"
  }
  dict set offsets $name [expr {double($value)}]
}
set gated_offsets [lmap root $roots { expr {[lindex $root 4] ? [dict get $offsets [lindex $root 0]] : [continue]} }]
set schedule_span [expr {[tcl::mathfunc::max {*}$gated_offsets] - [tcl::mathfunc::min {*}$gated_offsets]}]
if {$schedule_span + $window > $spread_limit - $margin} {
  error [format "the gated offsets span %.1f ps, which with the %.1f ps window leaves less than the %.1f ps margin" \
    $schedule_span $window $margin]
}

# The dwell control's broadcast registers are named with their roots, so
# that the schedule can be read against the placement of the run.
set broadcast [expr {[info exists ::env(BROADCAST_REGISTERS)] ? $::env(BROADCAST_REGISTERS) : {}}]
foreach root $roots {
  lassign $root name inst input output
  set held {}
  foreach load [clock_loads [get_pins $inst/$output]] {
    foreach register $broadcast {
      if {[string match u_covariance/u_dwell_control/${register}* [get_full_name $load]]} {
        lappend held $register
      }
    }
  }
  if {[llength $held]} {
    puts "broadcast_root $name $inst registers [lsort -unique $held]"
  }
}

# ============================================================================
# Measurement
# ============================================================================

# Insertion is the late rise arrival at the clock pin less the rising edge
# at the clock port, as in the clock report.
proc root_mean {name} {
  sta::find_timing_cmd 0
  set total 0.0
  set count 0
  foreach vertex [dict get $::sinks_of $name] {
    set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
    if {$path eq "NULL" || $path eq ""} {
      error "no clock arrival at [get_full_name [$vertex pin]]"
    }
    set start [$path start_path]
    set total [expr {$total + ([$path arrival] - [$start arrival]) * 1e12}]
    incr count
  }
  return [expr {$total / $count}]
}

# Extraction runs in a session of its own, as in the ECO stage.
proc extract {database spef round} {
  set ::env(ECO_INPUT) $database
  set ::env(ECO_SPEF) $spef
  set failed [catch {exec openroad -exit -no_init -threads $::num_threads $::script_dir/eco_extract.tcl \
    > $::log_dir/5_2_clock_balance_extract_$round.log 2>@1} message]
  unset ::env(ECO_INPUT) ::env(ECO_SPEF)
  if {$failed || ![file isfile $spef]} {
    error "extraction of [file tail $database] failed, see 5_2_clock_balance_extract_$round.log"
  }
  read_spef $spef
}

# Returns the means less their offsets, and prints the round's table.
proc measure {round} {
  set means {}
  set gated {}
  foreach root $::roots {
    lassign $root name inst input output is_gated
    set mean [root_mean $name]
    dict set means $name $mean
    if {$is_gated} {
      lappend gated $mean
    }
  }
  set placed [dict map {name mean} $means { expr {$mean - [dict get $::offsets $name]} }]
  set values [dict values $placed]
  set centre [lindex [lsort -real $values] [expr {[llength $values] / 2}]]
  foreach root $::roots {
    set name [lindex $root 0]
    puts [format "clock_route_root %d %-20s %-40s mean_ps %6.1f offset_ps %5.1f error_ps %5.1f" $round $name \
      [lindex $root 1] [dict get $means $name] [dict get $::offsets $name] [expr {[dict get $placed $name] - $centre}]]
  }
  set spread [expr {[tcl::mathfunc::max {*}$gated] - [tcl::mathfunc::min {*}$gated]}]
  set band [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
  puts [format "clock_route_round %d region_spread_ps %.1f scheduled_band_ps %.1f" $round $spread $band]
  return [list $placed $centre $band $spread]
}

# ============================================================================
# Edits
# ============================================================================

# The fine step is the choice of drive strength and threshold flavour of
# the root and of the pad ahead of it, each tried on the extracted tree.
# A gap larger than those choices can cover gets a pad added or removed.
set root_cells {}
set pad_cells {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set name [$master getName]
    if {[regexp {^ICGx[2-5]_ASAP7_75t_(L|R|SL)$} $name]} {
      lappend root_cells $name
    } elseif {[regexp {^BUFx(2|3|4|4f|5|6f|8|10|12f)_ASAP7_75t_(L|R|SL)$} $name]} {
      lappend pad_cells $name
    }
  }
}
set pad_cell BUFx4_ASAP7_75t_SL

# A size that leaves a clock load slower than 45 ps at SS, the route
# stage's upsizing threshold, or slower than before, is not taken.
proc load_slew {inst} {
  set worst 0.0
  foreach output [get_pins -of_objects [get_cells $inst] -filter "direction == output"] {
    foreach load [get_pins -quiet -of_objects [get_nets -of_objects $output] -filter "direction == input"] {
      set worst [expr {max($worst, [get_property $load slew_max])}]
    }
  }
  return $worst
}

# The pad right ahead of a root drives the root alone.
proc pad_ahead {inst input} {
  set net [[[$::block findInst $inst] findITerm $input] getNet]
  set driver ""
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$driver ne "" && $loads == 1 && [string match *clk_pad_* [$driver getName]]} {
    return [$driver getName]
  }
  return ""
}

# Tries every cell of the list at one instance and keeps the one that puts
# the root's mean nearest its goal.
# A threshold flavour keeps the cell's footprint and wires, while another
# drive strength reroutes the nets at its pins, which moved a branch net's
# other loads by 2 to 6 ps on the derivative's tree. A new size must
# therefore come 1 ps nearer the goal than a flavour would.
proc footprint {name} {
  return [regsub {_(L|R|SL)$} $name ""]
}

proc best_size {inst cells name goal} {
  set cell [get_cells $inst]
  set start [get_property $cell ref_name]
  set slew_limit [expr {max(45.0, [load_slew $inst])}]
  set best $start
  set best_error [expr {abs([root_mean $name] - $goal)}]
  foreach candidate $cells {
    if {$candidate eq $start} {
      continue
    }
    replace_cell $cell $candidate
    set error [expr {abs([root_mean $name] - $goal) + ([footprint $candidate] eq [footprint $start] ? 0.0 : 1.0)}]
    if {$error < $best_error - 0.05 && [load_slew $inst] <= $slew_limit} {
      set best $candidate
      set best_error $error
    }
  }
  replace_cell $cell $best
  return $best
}

proc add_pad {inst input} {
  set target [$::block findInst $inst]
  set location [lmap value [$target getLocation] { expr {double($value) / $::dbu} }]
  set pad [insert_buffer -buffer_cell $::pad_cell -load_pins [list [get_pins $inst/$input]] -location $location \
    -buffer_name clk_pad_[$target getId]_ -net_name clk_pad_[$target getId]_net]
  return [get_full_name $pad]
}

# The root takes the pad's input net, and the pad and its net go.
proc remove_pad {pad inst input} {
  set pad_inst [$::block findInst $pad]
  set upstream [[$pad_inst findITerm A] getNet]
  set downstream [[$pad_inst findITerm Y] getNet]
  set root_term [[$::block findInst $inst] findITerm $input]
  $root_term disconnect
  odb::dbInst_destroy $pad_inst
  odb::dbNet_destroy $downstream
  $root_term connect $upstream
  return [$upstream getName]
}

# Brings one root to its goal in ps. Returns the instances and nets that
# changed.
proc fine_sizes {name inst input goal} {
  set changed {}
  set root_list [expr {[string match ICG* [get_property [get_cells $inst] ref_name]] ? $::root_cells : $::pad_cells}]
  for {set pass 0} {$pass < 2} {incr pass} {
    set before [get_property [get_cells $inst] ref_name]
    if {[best_size $inst $root_list $name $goal] ne $before} {
      lappend changed $inst
    }
    set pad [pad_ahead $inst $input]
    while {$pad ne ""} {
      set before [get_property [get_cells $pad] ref_name]
      if {[best_size $pad $::pad_cells $name $goal] ne $before} {
        lappend changed $pad
      }
      set pad [pad_ahead $pad A]
    }
  }
  return $changed
}

# A pad is removed when the sizes alone leave the root more than 8 ps late,
# about half the delay of a pad. One is added when they leave it more than
# half the window early, and taken out again unless the sizes then bring
# the root nearer its goal.
proc adjust_root {name inst input goal} {
  set changed [fine_sizes $name $inst $input $goal]
  set nets {}
  for {set coarse 0} {$coarse < 3} {incr coarse} {
    set gap [expr {$goal - [root_mean $name]}]
    set pad [pad_ahead $inst $input]
    if {$gap > $::window / 2.0} {
      set added [add_pad $inst $input]
      set sized [fine_sizes $name $inst $input $goal]
      if {abs($goal - [root_mean $name]) < abs($gap)} {
        lappend changed $added {*}$sized
        continue
      }
      lappend nets [remove_pad $added $inst $input]
      lappend changed {*}$sized {*}[fine_sizes $name $inst $input $goal]
      break
    } elseif {$gap < -8.0 && $pad ne ""} {
      lappend nets [remove_pad $pad $inst $input]
      set changed [lsearch -all -inline -not -exact $changed $pad]
      lappend changed {*}[fine_sizes $name $inst $input $goal]
    } else {
      break
    }
  }
  return [list [lsort -unique $changed] $nets]
}

# ============================================================================
# Rounds
# ============================================================================

# Each round extracts the current tree, measures every root, and edits the
# roots outside the window, first on the extracted figures within the
# session and then by rerouting the changed nets alone.
set database $results_dir/5_2_detail_route.odb
set spef $results_dir/5_2_clock_balance.spef

# Markers that detailed routing left are cleared first, by routing their
# nets again from scratch in this fresh session. One spacing marker between
# a dump net and the keep-out's obstruction, among the repeaters along its
# edge, survived the route stage and three such passes within that stage's
# own session, and went in a fresh one (run R23).
set marker_nets {}
set report [open $reports_dir/5_2_detail_route.drc.rpt]
foreach {- name} [regexp -all -inline {net:(\S+)} [read $report]] {
  lappend marker_nets $name
}
close $report
set marker_nets [lsort -unique $marker_nets]
puts "clock_route_markers nets [llength $marker_nets] $marker_nets"
if {[llength $marker_nets]} {
  set_routing_layers -signal M2-M7 -clock M4-M7
  global_route -start_incremental
  foreach name $marker_nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "the route stage's marker names net $name, which the design does not hold"
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $reports_dir/5_2_clock_balance.drc.rpt -verbose 1
  if {[drt::detailed_route_num_drvs] > 0 || ![design_is_routed -verbose]} {
    error "[drt::detailed_route_num_drvs] routing violations or open nets after the markers' nets were routed again"
  }
  set database $results_dir/5_2_clock_balance_0.odb
  write_db $database
}
set reached 0
for {set round 1} {$round <= $round_limit} {incr round} {
  extract $database $spef $round
  lassign [measure $round] placed centre band spread
  if {$band <= $window} {
    set reached 1
    break
  }
  if {$round == $round_limit} {
    break
  }

  # Every existing cell is locked, so that only the edited ones move.
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
    if {[$inst isPlaced] && ![$inst isFixed]} {
      $inst setPlacementStatus LOCKED
    }
  }
  set_routing_layers -signal M2-M7 -clock M4-M7
  global_route -start_incremental

  # The roots are adjusted in turn against the round's centre, twice, since
  # roots on one branch net load each other.
  set edited {}
  set freed_nets {}
  for {set pass 1} {$pass <= 2} {incr pass} {
    foreach root $roots {
      lassign $root name inst input
      set goal [expr {$centre + [dict get $offsets $name]}]
      if {abs([root_mean $name] - $goal) <= $window / 4.0} {
        continue
      }
      lassign [adjust_root $name $inst $input $goal] changed nets
      lappend edited {*}$changed
      lappend freed_nets {*}$nets
      puts [format "clock_route_edit %d %-20s goal_ps %6.1f mean_ps %6.1f cells %s" $round $name $goal \
        [root_mean $name] [lmap cell $changed { get_property [get_cells $cell] ref_name }]]
    }
  }
  foreach name [lsort -unique $edited] {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
      $inst setPlacementStatus PLACED
    }
  }
  global_connect
  detailed_placement
  check_placement

  # New, resized and moved cells lose their wires, and their nets are
  # routed again with the nets that a removed pad joined. A cell that only
  # changed its threshold flavour keeps its wires.
  set nets [dict create]
  foreach name $freed_nets {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      dict set nets $name $net
    }
  }
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]} {
      lassign [dict get $before $name] master location placement
      $inst setPlacementStatus $placement
      if {[footprint $master] eq [footprint [[$inst getMaster] getName]] && $location eq [$inst getLocation]} {
        continue
      }
    }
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
  puts "clock_route_reroute $round nets [dict size $nets]"

  global_route -end_incremental
  set route_options [list -output_drc $reports_dir/5_2_clock_balance.drc.rpt -verbose 1]
  detailed_route {*}$route_options
  if {[check_antennas] > 0} {
    repair_antennas -iterations 3
    detailed_route {*}$route_options
  }
  if {[drt::detailed_route_num_drvs] > 0 || ![design_is_routed -verbose]} {
    error "[drt::detailed_route_num_drvs] routing violations or open nets after round $round"
  }
  set database $results_dir/5_2_clock_balance_$round.odb
  write_db $database
}

# ============================================================================
# Figures
# ============================================================================

# Setup and hold are the ECO stage's to repair, which stops on a failing
# mode. Both modes are timed here in sessions of their own, as in that
# stage, and reported. On the derivative the step left shift-mode hold at
# FF at -0.6 ps and func setup at SS at -27.3 ps (run R23).
set ::env(ECO_INPUT) $database
set ::env(ECO_SPEF) $spef
set timing {}
foreach mode {func shift} {
  set ::env(ECO_MODE) $mode
  if {[catch {exec openroad -exit -no_init -threads $num_threads $script_dir/clock_route_timing.tcl \
      > $log_dir/5_2_clock_balance_$mode.log 2>@1}]} {
    error "$mode-mode timing failed, see 5_2_clock_balance_$mode.log"
  }
  set channel [open $log_dir/5_2_clock_balance_$mode.log]
  append timing [read $channel]
  close $channel
}
unset ::env(ECO_INPUT) ::env(ECO_SPEF) ::env(ECO_MODE)
if {![regexp {clock_route_setup func ss wns_ps (\S+)} $timing -> func_setup]
    || ![regexp {clock_route_hold shift ff wns_ps (\S+)} $timing -> shift_hold]} {
  error "the timing sessions printed no setup or hold figure"
}
puts "clock_route_setup func ss wns_ps $func_setup"
puts "clock_route_hold shift ff wns_ps $shift_hold"
if {!$reached} {
  error [format "the roots span %.1f ps about their schedule after %d rounds, more than the %.1f ps window" \
    $band $round_limit $window]
}

report_core_utilization
save_stage 5_2_clock_balance
