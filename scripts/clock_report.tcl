# ============================================================================
# clock_report.tcl   Per-region core_clk insertion delay and skew
# ============================================================================

# ============================================================================
# Report lines and failures
# ============================================================================

set report_lines {}
set failures {}

proc say {line} {
  lappend ::report_lines $line
  puts $line
}

proc write_report {} {
  if {$::report_file eq ""} {
    return
  }
  file mkdir [file dirname $::report_file]
  set channel [open $::report_file w]
  puts $channel [join $::report_lines \n]
  close $channel
}

proc check {name passed detail} {
  say [format "%-5s %-22s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $detail]
  if {!$passed} {
    lappend ::failures $name
  }
}

# A step that cannot run ends the report as failed, with no figures.
proc stop {name detail} {
  check $name 0 $detail
  say "CLOCK REPORT FAIL"
  write_report
  exit 1
}

# ============================================================================
# Inputs
# ============================================================================

# Paths are taken from the caller's directory, then the session moves to the
# repository root, because func.sdc sources its neighbours by relative path.
set report_file [expr {[info exists ::env(REPORT)] && $::env(REPORT) ne "" ? [file normalize $::env(REPORT)] : ""}]
if {$report_file eq ""} {
  stop inputs "REPORT is not set"
}
foreach name {CORNER ODB} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop inputs "$name is not set"
  }
}
set corner [string tolower $::env(CORNER)]
set database [file normalize $::env(ODB)]
set spef [expr {[info exists ::env(SPEF)] && $::env(SPEF) ne "" ? [file normalize $::env(SPEF)] : ""}]
set root [file dirname [file dirname [file normalize [info script]]]]
cd $root
set sdc_file constraints/func.sdc

# Project folders reached through a link, such as build/, are matched by their
# target, because file normalize resolves the link.
set project_prefixes {}
foreach link [glob -nocomplain -types l -directory $root *] {
  lappend project_prefixes [file dirname [file normalize [file join $link .anchor]]] "[file tail $link]/"
}
lappend project_prefixes $root ""

# A path inside the project is printed from its root, any other path by its
# file name, so that the report names no folder of the machine that made it.
proc shown_path {path} {
  set absolute [file normalize $path]
  foreach {prefix shown} $::project_prefixes {
    if {[string first "$prefix/" $absolute] == 0} {
      return $shown[string range $absolute [string length "$prefix/"] end]
    }
  }
  return [file tail $absolute]
}

say "Clock report of menai_hre at the $corner corner"
say ""
say [format "%-12s %s" database [shown_path $database]]
foreach file [list $database $sdc_file {*}[expr {$spef ne "" ? [list $spef] : {}}]] {
  if {![file isfile $file]} {
    stop inputs "[shown_path $file] does not exist"
  }
}

# ============================================================================
# Liberty of the one corner
# ============================================================================

# Only one corner is read in a session, so that no latency can mix corners.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set lib_files {}
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    set found {}
    foreach file [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${vt}_[string toupper $corner]_nldm_*] {
      if {![string match *250407* $file]} {
        lappend found $file
      }
    }
    if {[llength $found] != 1} {
      stop libraries "[llength $found] files for $group $vt at corner $corner in the platform's lib/NLDM"
    }
    lappend lib_files {*}$found
  }
}
lappend lib_files $lib_dir/fakeram7_128x64.lib $lib_dir/fakeram_256x64.lib
foreach file $lib_files {
  if {![file isfile $file] || [catch {read_liberty $file} message]} {
    stop libraries "cannot read [shown_path $file]"
  }
}
if {[llength [get_libs *]] != [llength $lib_files]} {
  stop libraries "[llength [get_libs *]] libraries loaded, [llength $lib_files] expected"
}
say [format "%-12s %d files, %s" liberty [llength $lib_files] "LVT RVT SLVT [string toupper $corner] and both fakeram views"]

# ============================================================================
# Database, constraints and parasitics
# ============================================================================

if {[catch {read_db $database} message]} {
  puts stderr $message
  stop database "cannot read [shown_path $database], see the session log"
}

# Every cell that is not physical only must have a timing view.
set unresolved {}
foreach master [lsort -unique [lmap inst [[ord::get_db_block] getInsts] {[$inst getMaster] getName}]] {
  set type [[[ord::get_db] findMaster $master] getType]
  if {$type in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL} || [string match ENDCAP* $type]} {
    continue
  }
  if {[get_lib_cells -quiet */$master] eq ""} {
    lappend unresolved $master
  }
}
if {[llength $unresolved]} {
  stop libraries "no $corner timing view of [llength $unresolved] cells, first [lrange $unresolved 0 4]"
}

# With clock_tree_built set, func.sdc propagates every clock.
set ::clock_tree_built 1
if {[catch {read_sdc $sdc_file} message]} {
  puts stderr $message
  stop constraints "cannot read $sdc_file, see the session log"
}
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
if {$spef ne ""} {
  if {[catch {read_spef $spef} message]} {
    puts stderr $message
    stop parasitics "cannot read [shown_path $spef], see the session log"
  }
  say [format "%-12s %s" parasitics "extracted, [shown_path $spef]"]
} else {
  estimate_parasitics -placement
  say [format "%-12s %s" parasitics "estimated from placement with the layer RC of the platform setRC.tcl, no SPEF given"]
}
say [format "%-12s %s" arrival "late rise arrival at each clock pin from the rising edge at the clock port, with the derates of $sdc_file"]
say ""

# ============================================================================
# Regions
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

set missing {}
foreach name [list $core_root $reg_root {*}[dict values $regions]] {
  if {[get_cells -quiet $name] eq ""} {
    lappend missing $name
  } elseif {$name in [dict values $regions] && ![string match ICG* [get_property [get_cells $name] ref_name]]} {
    lappend missing "$name (not an ICG)"
  }
}
if {[llength $missing]} {
  stop gates "not found: [join $missing {, }]"
}

# ============================================================================
# Clock network tracing
# ============================================================================

# Returns {load levels} for every load below the driver that is not a buffer
# or an inverter, with the number of buffers and inverters passed.
proc clock_loads {driver} {
  set found {}
  set work [list [list $driver 0]]
  while {[llength $work]} {
    set work [lassign $work item]
    lassign $item pin levels
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      continue
    }
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $load]
      set lib_cell [get_lib_cells -quiet -of_objects $cell]
      if {$lib_cell ne "" && ([get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter])} {
        foreach output [get_pins -of_objects $cell -filter "direction == output"] {
          lappend work [list $output [expr {$levels + 1}]]
        }
      } else {
        lappend found [list $load $levels]
      }
    }
  }
  return $found
}

# Sinks are the register and SRAM clock pins that the clock reaches in STA.
proc clock_sinks {clock} {
  set sinks {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    dict set sinks [get_full_name $pin] [string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]
  }
  return $sinks
}

set core_sinks [clock_sinks core_clk]
set reg_sinks [clock_sinks reg_clk]
set gate_clock_pins {}
dict for {region gate} $regions {
  dict set gate_clock_pins $gate/CLK $region
}

# Region of each sink, and the buffer levels above it
set region_of {}
set levels_of {}
set trunk_levels {}
set unexpected {}
set twice {}
proc assign {sink region levels} {
  if {[dict exists $::region_of $sink]} {
    lappend ::twice $sink
  }
  dict set ::region_of $sink $region
  dict set ::levels_of $sink $levels
}

foreach item [clock_loads [get_pins $core_root/Y]] {
  lassign $item load levels
  set name [get_full_name $load]
  if {[dict exists $core_sinks $name]} {
    assign $name ungated $levels
  } elseif {[dict exists $gate_clock_pins $name]} {
    dict set trunk_levels [dict get $gate_clock_pins $name] $levels
  } else {
    lappend unexpected $name
  }
}
dict for {region gate} $regions {
  foreach item [clock_loads [get_pins $gate/GCLK]] {
    lassign $item load levels
    set name [get_full_name $load]
    if {[dict exists $core_sinks $name]} {
      assign $name $region $levels
    } else {
      lappend unexpected $name
    }
  }
}
foreach item [clock_loads [get_pins $reg_root/Y]] {
  lassign $item load levels
  set name [get_full_name $load]
  if {[dict exists $reg_sinks $name]} {
    assign $name reg_clk $levels
  } else {
    lappend unexpected $name
  }
}

set off_trunk {}
foreach region [dict keys $regions] {
  if {![dict exists $trunk_levels $region]} {
    lappend off_trunk $region
  }
}
set unassigned {}
foreach sink [list {*}[dict keys $core_sinks] {*}[dict keys $reg_sinks]] {
  if {![dict exists $region_of $sink]} {
    lappend unassigned $sink
  }
}

# ============================================================================
# Insertion delay of every sink
# ============================================================================

sta::find_timing_cmd 1

# Insertion is the late arrival of a rise at the pin, less the time of the
# rising edge at the clock port where the path starts.
set insertion {}
set untimed {}
set ideal {}
foreach {clock sinks} [list core_clk $core_sinks reg_clk $reg_sinks] {
  foreach sink [dict keys $sinks] {
    set vertex [lindex [[get_pins $sink] vertices] 0]
    set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
    if {$path eq "NULL" || $path eq ""} {
      lappend untimed $sink
      continue
    }
    set start [$path start_path]
    if {[get_full_name [$start pin]] ne $clock || [$start edge] ne "^"} {
      lappend untimed $sink
      continue
    }
    set delay [expr {([$path arrival] - [$start arrival]) * 1e12}]
    if {$delay <= 0.0} {
      lappend ideal $sink
    }
    dict set insertion $sink $delay
  }
}

# ============================================================================
# Table
# ============================================================================

proc statistics {sinks} {
  set times {}
  set total 0.0
  foreach sink $sinks {
    if {[dict exists $::insertion $sink]} {
      set time [dict get $::insertion $sink]
      lappend times $time
      set total [expr {$total + $time}]
    }
  }
  if {![llength $times]} {
    return {}
  }
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  return [list $low [expr {$total / [llength $times]}] $high [expr {$high - $low}]]
}

proc level_range {sinks} {
  set levels {}
  foreach sink $sinks {
    if {[dict exists $::levels_of $sink]} {
      lappend levels [dict get $::levels_of $sink]
    }
  }
  if {![llength $levels]} {
    return -
  }
  return "[tcl::mathfunc::min {*}$levels]-[tcl::mathfunc::max {*}$levels]"
}

proc sram_count {sinks} {
  set count 0
  foreach sink $sinks {
    if {[dict exists $::core_sinks $sink] && [dict get $::core_sinks $sink]} {
      incr count
    }
  }
  return $count
}

proc table_row {name driver sinks srams trunk leaf figures} {
  if {[llength $figures]} {
    set values [lmap value $figures {format %.1f $value}]
  } else {
    set values {- - - -}
  }
  say [format "%-11s %-38s %6d %5s %5s %5s %8s %8s %8s %8s" \
    $name $driver [llength $sinks] $srams $trunk $leaf {*}$values]
}

say "Insertion delay and skew are given in ps. Levels count the buffers and inverters from the root"
say "multiplexer to the gate (trunk) and from the gate to the sink (leaf). The leaf levels of the"
say "ungated branch and of reg_clk count from their root multiplexer."
say ""
say [format "%-11s %-38s %6s %5s %5s %5s %8s %8s %8s %8s" \
  region driver sinks srams trunk leaf min mean max skew]
say [string repeat - 117]

set members {}
dict for {sink region} $region_of {
  dict lappend members $region $sink
}
set means {}
set empty {}
dict for {region gate} $regions {
  set sinks [expr {[dict exists $members $region] ? [dict get $members $region] : {}}]
  set srams [sram_count $sinks]
  set trunk [expr {[dict exists $trunk_levels $region] ? [dict get $trunk_levels $region] : "-"}]
  set figures [statistics $sinks]
  table_row $region $gate $sinks $srams $trunk [level_range $sinks] $figures
  if {[llength $figures]} {
    dict set means $region [lindex $figures 1]
  } else {
    lappend empty $region
  }
}
set ungated [expr {[dict exists $members ungated] ? [dict get $members ungated] : {}}]
table_row ungated $core_root $ungated [sram_count $ungated] - [level_range $ungated] [statistics $ungated]
say [string repeat - 117]

set block_sinks [dict keys $core_sinks]
set block [statistics $block_sinks]
table_row block core_clk $block_sinks [sram_count $block_sinks] - - $block
set reg_members [expr {[dict exists $members reg_clk] ? [dict get $members reg_clk] : {}}]
table_row reg_clk $reg_root [dict keys $reg_sinks] 0 - [level_range $reg_members] [statistics [dict keys $reg_sinks]]
say ""

# Gated share counts registers only, without the SRAM clock pins.
set core_registers 0
set gated_registers 0
dict for {sink sram} $core_sinks {
  if {!$sram} {
    incr core_registers
    if {[dict exists $region_of $sink] && [dict exists $regions [dict get $region_of $sink]]} {
      incr gated_registers
    }
  }
}
if {[dict size $means]} {
  set earliest [lindex [lsort -real -stride 2 -index 1 $means] 0]
  set latest [lindex [lsort -real -stride 2 -index 1 -decreasing $means] 0]
  set spread [expr {[dict get $means $latest] - [dict get $means $earliest]}]
  say [format "%-24s %.1f ps, earliest %s, latest %s" "region mean spread" $spread $earliest $latest]
}
if {$core_registers} {
  set share [expr {100.0 * $gated_registers / $core_registers}]
  say [format "%-24s %.2f%%, %d of %d core registers" "gated share" $share $gated_registers $core_registers]
}
say ""

# ============================================================================
# Structure checks
# ============================================================================

proc first {items} {
  return "[llength $items], first [join [lrange $items 0 2] {, }]"
}

check libraries 1 "[llength $lib_files] files of the $corner corner, every cell resolved"

if {[llength $off_trunk]} {
  check gates 0 "not below $core_root: [join $off_trunk {, }]"
} elseif {[llength $empty]} {
  check gates 0 "no sinks below: [join $empty {, }]"
} else {
  check gates 1 "[dict size $regions] regional gates below $core_root"
}

if {[llength $unassigned]} {
  check "sink assignment" 0 "unassigned sinks [first $unassigned]"
} elseif {[llength $twice]} {
  check "sink assignment" 0 "sinks reached twice [first $twice]"
} elseif {[llength $unexpected]} {
  check "sink assignment" 0 "clock loads that are no sink, buffer or gate [first $unexpected]"
} else {
  check "sink assignment" 1 "[dict size $region_of] sinks assigned"
}

if {[llength $untimed]} {
  check "sink timing" 0 "no rise arrival from the rising edge at the clock port [first $untimed]"
} else {
  check "sink timing" 1 "[dict size $insertion] sinks timed"
}

# A sink directly on a gate or root multiplexer means that no leaf tree was
# built, and an arrival at the clock edge itself means an ideal clock.
set direct {}
dict for {sink levels} $levels_of {
  if {$levels == 0} {
    dict lappend direct [dict get $region_of $sink] $sink
  }
}
set direct_count [llength [concat {*}[dict values $direct]]]
set ideal_clocks {}
foreach clock {core_clk reg_clk} {
  if {![get_property [get_clocks $clock] is_propagated]} {
    lappend ideal_clocks $clock
  }
}
if {$direct_count} {
  check "clock tree" 0 "$direct_count sinks with no buffer below their gate or root, in [join [dict keys $direct] {, }]"
} elseif {[llength $ideal_clocks]} {
  check "clock tree" 0 "not propagated: [join $ideal_clocks {, }]"
} elseif {[llength $ideal]} {
  check "clock tree" 0 "arrival equals the ideal clock at [first $ideal]"
} else {
  check "clock tree" 1 "buffered leaf trees below every gate and root"
}

# ============================================================================
# Targets
# ============================================================================

if {[llength $block]} {
  lassign $block block_min block_mean block_max block_skew
  check "block max insertion" [expr {$block_max <= 350.0}] [format "%.1f ps, at most 350 ps" $block_max]
  check "block skew" [expr {$block_skew <= 80.0}] [format "%.1f ps, at most 80 ps" $block_skew]
} else {
  check "block max insertion" 0 "no core_clk sink timed"
  check "block skew" 0 "no core_clk sink timed"
}
if {$core_registers} {
  check "gated share" [expr {$share >= 90.0}] [format "%.2f%%, at least 90%%" $share]
} else {
  check "gated share" 0 "no core register found"
}
if {[dict size $means] == [dict size $regions]} {
  check "region mean spread" [expr {$spread <= 20.0}] [format "%.1f ps, at most 20 ps" $spread]
} else {
  check "region mean spread" 0 "[expr {[dict size $regions] - [dict size $means]}] regions without a figure"
}

say ""
if {[llength $failures]} {
  say "CLOCK REPORT FAIL"
  write_report
  exit 1
}
say "CLOCK REPORT PASS"
write_report
exit 0
