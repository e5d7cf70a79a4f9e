# ============================================================================
# power_report.tcl   Netlist, cell classes and power of one session
# ============================================================================

# ============================================================================
# Inputs
# ============================================================================

proc stop {message} {
  puts "POWER FAIL: $message"
  exit 1
}

foreach name {STEP CORNER ODB OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
}
set step $::env(STEP)
set corner [string toupper $::env(CORNER)]
set database [file normalize $::env(ODB)]
set out [file normalize $::env(OUT)]

# func.sdc sources its neighbours by relative path, so the session runs from
# the repository root.
cd [file dirname [file normalize [info script]]]/..
if {![file isfile $database]} {
  stop "database $database does not exist"
}
file mkdir $out

# ============================================================================
# Liberty of the one corner
# ============================================================================

set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set lib_files {}
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    set found {}
    foreach file [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*] {
      if {![string match *250407* $file]} {
        lappend found $file
      }
    }
    if {[llength $found] != 1} {
      stop "[llength $found] Liberty files for $group $vt at $corner in $lib_dir"
    }
    lappend lib_files {*}$found
  }
}

# The SRAM views are typical only and are read at every corner.
lappend lib_files $lib_dir/fakeram7_128x64.lib $lib_dir/fakeram_256x64.lib
foreach file $lib_files {
  if {![file isfile $file] || [catch {read_liberty $file} message]} {
    stop "cannot read $file"
  }
}

# ============================================================================
# Classification step
# ============================================================================

set core_root u_core_clock_mux/u_mux
set reg_root u_reg_clock_mux/u_mux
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

# Instance names of the clock network, as scripts/clock_network.tcl traces it
proc clock_network_cells {} {
  return [dict keys [lindex [clock_network] 0]]
}

# The database escapes the brackets of hierarchical names, and OpenSTA and
# the simulator do not.
proc plain {name} {
  regsub -all {\\(.)} $name {\1}
}

# Cells below a clock pin, through buffers and inverters, and the sink pins
# where the walk ends.
proc clock_subtree {driver} {
  set cells {}
  set sinks {}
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
        lappend cells [get_full_name $cell]
        lappend work {*}[get_pins -of_objects $cell -filter "direction == output"]
      } else {
        lappend sinks $load
      }
    }
  }
  return [list $cells $sinks]
}

if {$step eq "classify"} {
  if {![info exists ::env(NETLIST)] || $::env(NETLIST) eq ""} {
    stop "NETLIST is not set"
  }

  # Netlist for simulation
  set ::env(SCAN_DATABASE) $database
  set ::env(SCAN_NETLIST) [file normalize $::env(NETLIST)]
  if {[catch {source tests/scan_shift/write_netlist.tcl} message]} {
    stop "netlist not written: $message"
  }
  set block [ord::get_db_block]

  # Every cell that is not physical only must have a timing view.
  set unresolved {}
  foreach master [lsort -unique [lmap inst [$block getInsts] {[$inst getMaster] getName}]] {
    if {[string match FILLER* $master] || [string match TAPCELL* $master] || [string match DECAP* $master]} {
      continue
    }
    if {[get_lib_cells -quiet */$master] eq ""} {
      lappend unresolved $master
    }
  }
  if {[llength $unresolved]} {
    stop "no $corner timing view of [llength $unresolved] cells, first [lrange $unresolved 0 4]"
  }

  # Pins of every signal net, for the activity file and the region walk
  set channel [open $out/pins.tsv w]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set name [plain [$net getName]]
    foreach iterm [$net getITerms] {
      set direction [expr {[$iterm isOutputSignal] ? "output" : "input"}]
      puts $channel "$name\t[plain [[$iterm getInst] getName]]\t[[$iterm getMTerm] getName]\t$direction"
    }
    foreach bterm [$net getBTerms] {
      puts $channel "$name\t-\t[$bterm getName]\t[string tolower [$bterm getIoType]]"
    }
  }
  close $channel

  # Clock network
  if {![file isfile scripts/clock_network.tcl]} {
    stop "scripts/clock_network.tcl does not exist"
  }
  source scripts/clock_network.tcl
  if {[catch {clock_network_cells} clock_cells]} {
    stop "clock network: $clock_cells"
  }
  if {![llength $clock_cells]} {
    stop "clock network is empty"
  }

  # Regions of the clock cells and of the register and SRAM clock pins
  foreach name [list $core_root $reg_root {*}[dict values $regions]] {
    if {[get_cells -quiet $name] eq ""} {
      stop "clock cell $name not found"
    }
  }
  set region_of [dict create]
  set sink_region [dict create]
  dict for {region gate} $regions {
    dict set region_of $gate $region
    lassign [clock_subtree [get_pins $gate/GCLK]] cells sinks
    foreach cell $cells {
      dict set region_of $cell $region
    }
    foreach sink $sinks {
      dict set sink_region [get_full_name [get_cells -of_objects $sink]] $region
    }
  }
  lassign [clock_subtree [get_pins $reg_root/Y]] cells sinks
  dict set region_of $reg_root reg_clk
  foreach cell $cells {
    dict set region_of $cell reg_clk
  }
  foreach sink $sinks {
    dict set sink_region [get_full_name [get_cells -of_objects $sink]] reg_clk
  }

  # Below the core root, a buffer that leads to a gate is trunk and one that
  # leads only to registers is on the ungated branch.
  lassign [clock_subtree [get_pins $core_root/Y]] cells sinks
  foreach sink $sinks {
    set cell [get_full_name [get_cells -of_objects $sink]]
    if {![dict exists $region_of $cell]} {
      dict set sink_region $cell ungated
    }
  }
  foreach cell $cells {
    set reaches_gate 0
    lassign [clock_subtree [get_pins -of_objects [get_cells $cell] -filter "direction == output"]] below below_sinks
    foreach sink $below_sinks {
      if {[dict exists $region_of [get_full_name [get_cells -of_objects $sink]]]} {
        set reaches_gate 1
        break
      }
    }
    dict set region_of $cell [expr {$reaches_gate ? "trunk" : "ungated"}]
  }
  dict set region_of $core_root trunk

  # Instances by class. A register or SRAM that no clock reaches fails the
  # step, since its region is unknown.
  set unreached {}
  set channel [open $out/instances.tsv w]
  set clock_set [dict create]
  foreach cell $clock_cells {
    dict set clock_set [plain $cell] 1
  }
  foreach inst [$block getInsts] {
    set name [plain [$inst getName]]
    set master [[$inst getMaster] getName]
    if {[string match FILLER* $master] || [string match TAPCELL* $master] || [string match DECAP* $master]} {
      continue
    }
    if {[[$inst getMaster] isBlock]} {
      set class sram
      set region [expr {[dict exists $sink_region $name] ? [dict get $sink_region $name] : "-"}]
    } elseif {[dict exists $clock_set $name]} {
      set class clock
      set region [expr {[dict exists $region_of $name] ? [dict get $region_of $name] : "trunk"}]
    } elseif {[clock_network_is_register $master]} {
      set class register
      set region [expr {[dict exists $sink_region $name] ? [dict get $sink_region $name] : "-"}]
    } else {
      set class combinational
      set region -
    }
    if {$class in {sram register} && $region eq "-"} {
      lappend unreached $name
    }
    puts $channel "$name\t$master\t$class\t$region"
  }
  close $channel
  if {[llength $unreached]} {
    stop "[llength $unreached] registers and SRAMs below no clock root, first [lindex $unreached 0]"
  }
  puts "POWER classified [llength $clock_cells] clock network cells"
  exit 0
}

# ============================================================================
# Power step
# ============================================================================

if {$step ne "power"} {
  stop "unknown step $step"
}
foreach name {MODE SPEF VCD} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
}
set mode $::env(MODE)
set spef [file normalize $::env(SPEF)]
set vcd [file normalize $::env(VCD)]
foreach file [list $spef $vcd] {
  if {![file isfile $file]} {
    stop "$file does not exist"
  }
}

if {[catch {read_db $database} message]} {
  stop "cannot read $database: $message"
}

# Each mode is timed in a session of its own, since OpenSTA cannot hold the
# func and shift constraints together.
set sdc_file [expr {$mode eq "shift" ? "constraints/shift.sdc" : "constraints/func.sdc"}]
set ::clock_tree_built 1
if {[catch {read_sdc $sdc_file} message]} {
  stop "cannot read $sdc_file: $message"
}

# The report's period reaches the SDC through CORE_CLK_PERIOD_PS, so an SDC
# that is read at another period fails the session.
if {![info exists ::env(POWER_PERIOD_PS)] || ![string is double -strict $::env(POWER_PERIOD_PS)]} {
  stop "POWER_PERIOD_PS is not set"
}
if {[get_clocks -quiet core_clk] eq ""} {
  stop "no core_clk in $sdc_file"
}
set sdc_period [format %.1f [get_property [get_clocks core_clk] period]]
if {abs($sdc_period - $::env(POWER_PERIOD_PS)) > 0.5} {
  stop "core_clk period $sdc_period ps in $sdc_file, the report's is $::env(POWER_PERIOD_PS) ps"
}
puts "POWER session core_clk period $sdc_period ps"

set_propagated_clock [all_clocks]
if {[catch {read_spef $spef} message]} {
  stop "cannot read $spef: $message"
}
if {[catch {read_vcd -scope power_bench/u_dut $vcd} message]} {
  stop "cannot read $vcd: $message"
}

# Annotated pins, as OpenSTA counts them
report_activity_annotation > $out/annotation.txt
set annotated -1
set unannotated -1
set channel [open $out/annotation.txt]
foreach line [split [read $channel] \n] {
  if {[regexp {^vcd\s+(\d+)} $line -> count]} {
    set annotated $count
  } elseif {[regexp {^unannotated\s+(\d+)} $line -> count]} {
    set unannotated $count
  }
}
close $channel
if {$annotated < 0 || $unannotated < 0} {
  stop "no annotation counts in $out/annotation.txt"
}

report_power -digits 6 > $out/power.txt

# Power of every cell with a timing view, in W
set scene [sta::cmd_scene]
set channel [open $out/instances_power.tsv w]
puts $channel "# annotated_pins $annotated unannotated_pins $unannotated"
foreach inst [get_cells * -filter {ref_name !~ FILLER* && ref_name !~ TAPCELL* && ref_name !~ DECAP*}] {
  if {[get_lib_cells -quiet -of_objects $inst] eq ""} {
    continue
  }
  lassign [sta::instance_power $inst $scene] internal switching leakage
  puts $channel "[get_full_name $inst]\t$internal\t$switching\t$leakage"
}
close $channel
puts "POWER session $mode $corner done"
exit 0
