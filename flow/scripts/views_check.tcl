# ============================================================================
# views_check.tcl   Read-back of the abstract, netlists and timing views
# ============================================================================

set check $::env(VIEW_CHECK)
set views_dir $::env(VIEWS_DIR)
set cell [expr {[info exists ::env(VIEW_CELL)] ? $::env(VIEW_CELL) : "menai_hre"}]
set failures {}

proc fail {message} {
  lappend ::failures $message
  puts "views_check $::check: $message"
}

# Messages of a load, which must hold no warning or error but those that
# match the allowed pattern. The log is returned.
proc load_quietly {script {allowed {^$}}} {
  utl::teeStringBegin
  set status [catch {uplevel 1 $script} message]
  set log [utl::teeStringEnd]
  if {$status} {
    fail "load failed: $message"
  }
  foreach line [split $log "\n"] {
    if {[regexp {^(\[(WARNING|ERROR|CRITICAL)|Warning:|Error:)} $line] && ![regexp $allowed $line]} {
      fail "load reported: $line"
    }
  }
  return $log
}

# Ports of the RTL, one bit a line, as yosys lists them
proc rtl_ports {} {
  set ports [dict create]
  set stream [open $::env(RTL_PORTS)]
  foreach line [split [read $stream] "\n"] {
    if {[regexp {^(input|output|inout)\s+\[\d+:\d+\]\s+(\S+)$} $line -> direction name]} {
      dict set ports $name $direction
    }
  }
  close $stream
  if {![dict size $ports]} {
    error "views_check: no ports in $::env(RTL_PORTS)"
  }
  return $ports
}

# Each port of a view against the RTL, by name and direction
proc compare_ports {view found expected} {
  dict for {name direction} $expected {
    if {![dict exists $found $name]} {
      fail "$view has no port $name"
    } elseif {[dict get $found $name] ne $direction} {
      fail "$view has $name as [dict get $found $name], the RTL as $direction"
    }
  }
  dict for {name direction} $found {
    if {![dict exists $expected $name]} {
      fail "$view has a port $name that the RTL does not have"
    }
  }
  puts "views_check $::check: $view has [dict size $found] ports"
}

# Whether one of the boxes covers the target box
proc covered {boxes target} {
  lassign $target left bottom right top
  foreach box $boxes {
    lassign $box box_left box_bottom box_right box_top
    if {$box_left <= $left && $box_bottom <= $bottom && $box_right >= $right && $box_top >= $top} {
      return 1
    }
  }
  return 0
}

set expected [rtl_ports]
set supplies {VDD inout VSS inout}

# ============================================================================
# Abstract against the final database
# ============================================================================

if {$check eq "abstract"} {
  read_db $::env(RESULTS_DIR)/6_final.odb
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set outline [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]

  # Routing and cut layers, bottom up
  set routing_layers {}
  set all_layers {}
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "ROUTING"} {
      lappend routing_layers [$layer getName]
    }
    if {[$layer getType] in {ROUTING CUT}} {
      lappend all_layers [$layer getName]
    }
  }

  # Keep-out boxes of the database, on every routing and cut layer
  set layers_of_box [dict create]
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    dict lappend layers_of_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] [[$box getTechLayer] getName]
  }
  set keepouts {}
  dict for {box layers} $layers_of_box {
    if {[llength [lsort -unique $layers]] == [llength $all_layers]} {
      lappend keepouts $box
    }
  }
  if {![llength $keepouts]} {
    fail "the database has no keep-out on every layer to check against"
  }

  load_quietly { read_lef -library $views_dir/$cell.lef }
  set master [[ord::get_db] findMaster $cell]
  if {$master eq "NULL"} {
    fail "$cell.lef defines no macro $cell"
    puts "views_check $check: [llength $failures] failures"
    exit 1
  }

  # Outline
  if {![$master isBlock] || [$master getWidth] != [$die dx] || [$master getHeight] != [$die dy]} {
    fail "macro is [$master getType] [$master getWidth] x [$master getHeight], the die [$die dx] x [$die dy]"
  }

  # Pins, their direction and layers
  set found [dict create]
  set pin_layers [dict create]
  foreach mterm [$master getMTerms] {
    set direction [string tolower [$mterm getIoType]]
    dict set found [$mterm getName] $direction
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        dict lappend pin_layers [$mterm getName] [[$box getTechLayer] getName]
      }
    }
  }
  compare_ports $cell.lef $found [dict merge $expected $supplies]
  dict for {name layers} $pin_layers {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      continue
    }
    set database_layers {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend database_layers [[$box getTechLayer] getName]
      }
    }
    if {[lsort -unique $layers] ne [lsort -unique $database_layers]} {
      fail "pin $name is on [lsort -unique $layers], in the database on [lsort -unique $database_layers]"
    }
  }

  # The supply pins' layer is the block's top layer.
  set top_layer [lindex [lsort -unique [dict get $pin_layers VDD]] end]
  set top_index [lsearch -exact $all_layers $top_layer]
  puts "views_check $check: top layer $top_layer"

  # Obstructions: the outline up to the top layer, the keep-out on every layer
  set obstructions [dict create]
  foreach box [$master getObstructions] {
    dict lappend obstructions [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach layer $all_layers {
    set boxes [expr {[dict exists $obstructions $layer] ? [dict get $obstructions $layer] : {}}]
    foreach keepout $keepouts {
      if {![covered $boxes $keepout]} {
        fail "the keep-out is open on $layer"
      }
    }
    set below_top [expr {[lsearch -exact $all_layers $layer] <= $top_index}]
    if {$below_top && $layer in $routing_layers} {
      if {![covered $boxes $outline]} {
        fail "the outline is open on $layer, which the block routes"
      }
    }
    if {!$below_top} {
      foreach box $boxes {
        if {![covered $keepouts $box]} {
          fail "$layer is obstructed outside the keep-out at $box"
        }
      }
    }
  }

  # Figures for the integration notes

  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  proc um {value} { return [format %.3f [expr {double($value) / $::dbu}]] }
  puts "views_check $check: outline [um [$die dx]] x [um [$die dy]] um"
  foreach keepout $keepouts {
    puts "views_check $check: keep-out [join [lmap value $keepout { um $value }]] um"
  }

  # Signal pins by edge, in order along it, with their layers and pitch
  set edges [dict create]
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    set box [[lindex [$mterm getMPins] 0] getBBox]
    set centre_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set centre_y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[$box xMin] == [$die xMin]} {
      dict lappend edges west [list $centre_y [$mterm getName]]
    } elseif {[$box xMax] == [$die xMax]} {
      dict lappend edges east [list $centre_y [$mterm getName]]
    } elseif {[$box yMin] == [$die yMin]} {
      dict lappend edges south [list $centre_x [$mterm getName]]
    } else {
      dict lappend edges north [list $centre_x [$mterm getName]]
    }
  }
  dict for {edge pins} $edges {
    set pins [lsort -integer -index 0 $pins]
    set steps {}
    for {set index 1} {$index < [llength $pins]} {incr index} {
      lappend steps [expr {[lindex $pins $index 0] - [lindex $pins [expr {$index - 1}] 0]}]
    }
    set steps [lsort -integer $steps]
    set layers [lsort -unique [concat {*}[lmap pin $pins { dict get $pin_layers [lindex $pin 1] }]]]
    puts "views_check $check: $edge [llength $pins] pins on $layers from [lindex $pins 0 1] at\
      [um [lindex $pins 0 0]] to [lindex $pins end 1] at [um [lindex $pins end 0]] um, pitch\
      [um [lindex $steps 0]] to [um [lindex $steps end]] um, median [um [lindex $steps [expr {[llength $steps] / 2}]]] um"
  }

  # Supply straps, the full-height shapes of the supply pins
  foreach supply {VDD VSS} {
    set straps {}
    foreach mpin [[$master findMTerm $supply] getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getDY] > [$die dy] / 2} {
          lappend straps [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
        }
      }
    }
    set straps [lsort -integer -index 0 -unique $straps]
    set short 0
    foreach strap $straps {
      if {[lindex $strap 3] - [lindex $strap 2] < [$die dy]} {
        incr short
      }
    }
    puts "views_check $check: $supply [llength $straps] straps on $top_layer,\
      [um [expr {[lindex $straps 0 1] - [lindex $straps 0 0]}]] um wide, first at x [um [lindex $straps 0 0]],\
      pitch [um [expr {[lindex $straps 1 0] - [lindex $straps 0 0]}]] um, $short short of the full height"
  }
}

# ============================================================================
# Netlists and parasitics
# ============================================================================

if {$check in {netlist power}} {
  set corners {ss}
  source [file dirname [info script]]/load_design.tcl
  read_physical_libraries
  set netlist [dict get [list netlist $cell.v power ${cell}_power.v] $check]

  # The kit's fakeram Liberty views have no pg_pin, so the reader warns of
  # each macro's VDD and VSS connection and leaves it open. Those warnings
  # are allowed, and each macro must have both of them.
  set macro_supply {STA-0201.* instance (\S+)\s+port (VDD|VSS) not found}
  set log [load_quietly {
    read_verilog $views_dir/$netlist
    link_design $cell
  } [expr {$check eq "power" ? $macro_supply : {^$}}]]

  set found [dict create]
  foreach port [get_ports *] {
    dict set found [get_full_name $port] [string map {bidirect inout} [get_property $port direction]]
  }
  compare_ports $netlist $found [expr {$check eq "power" ? [dict merge $expected $supplies] : $expected}]
  puts "views_check $check: $netlist has [llength [get_cells -hierarchical *]] instances"
}

if {$check eq "power"} {
  set named [dict create]
  foreach line [split $log "\n"] {
    if {[regexp $macro_supply $line -> instance supply]} {
      dict set named [string map {\\ {}} $instance] $supply 1
    }
  }
  set joined 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      foreach supply {VDD VSS} {
        if {![dict exists $named [string map {\\ {}} [$inst getName]] $supply]} {
          fail "macro [$inst getName] has no $supply connection in $netlist"
        }
      }
      continue
    }
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      set supply [expr {$type eq "POWER" ? "VDD" : "VSS"}]
      if {$net eq "NULL" || [$net getName] ne $supply} {
        fail "[$inst getName]/[[$iterm getMTerm] getName] is not on $supply"
      } else {
        incr joined
      }
    }
  }
  puts "views_check $check: $joined cell supply pins on VDD and VSS, [dict size $named] macros named on both"
}

if {$check eq "netlist"} {
  load_quietly { read_spef $views_dir/$cell.spef }

  # A driver without a load (the tree builder's dummy loads) has no wire
  # to annotate. Every other driver must be annotated.
  utl::teeStringBegin
  report_parasitic_annotation -report_unannotated
  set report [utl::teeStringEnd]
  set unannotated 0
  foreach line [split $report "\n"] {
    if {![regexp {^\s+(\S+)$} $line -> pin_name]} {
      continue
    }
    set pin [get_pins -quiet $pin_name]
    if {$pin eq ""} {
      set pin [get_ports -quiet $pin_name]
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
      fail "driver $pin_name has loads but no parasitics"
      incr unannotated
    }
  }
  if {![regexp {Found (\d+) unannotated drivers} $report -> listed]} {
    fail "report_parasitic_annotation gave no count"
  } else {
    puts "views_check $check: $cell.spef leaves $listed drivers unannotated, $unannotated of them with loads"
  }
}

# ============================================================================
# Timing models
# ============================================================================

# write_timing_model gives the supply pins as plain inputs without arcs.
if {$check eq "liberty"} {
  foreach corner $::env(VIEW_CORNERS) {
    set library ${cell}_$corner
    load_quietly { read_liberty $views_dir/$library.lib }
    if {[get_lib_cells -quiet $library/$cell] eq ""} {
      fail "$library.lib has no library $library with a cell $cell"
      continue
    }
    set found [dict create]
    foreach pin [get_lib_pins -quiet $library/$cell/*] {
      if {![$pin is_bus]} {
        dict set found [get_name $pin] [get_property $pin direction]
      }
    }
    compare_ports $library.lib $found [dict merge $expected {VDD input VSS input}]

    # Insertion at each clock port, as the model gives it
    set stream [open $views_dir/$library.lib]
    set text [read $stream]
    close $stream
    foreach clock {core_clk reg_clk} {
      set start [string first "pin(\"$clock\")" $text]
      set body [string range $text $start [string first "pin(" $text [expr {$start + 4}]]]
      set figures {}
      foreach side {min max} {
        set pattern [string map [list SIDE $side] {timing_type : SIDE_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.]+)"\);\s*\}\s*cell_fall\(scalar\) \{\s*values\("([-0-9.]+)"\)}]
        if {[regexp $pattern $body -> rise fall]} {
          lappend figures "$side [format %.1f $rise] rise [format %.1f $fall] fall"
        }
      }
      if {[llength $figures] != 2} {
        fail "$library.lib gives no clock tree insertion for $clock"
      }
      puts "views_check $check: $library $clock insertion [join $figures {, }] ps"
    }
  }
}

# ============================================================================
# Constraints of a mode on the netlist and parasitics
# ============================================================================

# Every input must have its delay and every func endpoint its constraint,
# as check_setup sees them. In shift, test_mode holds the test enable of
# every regional clock gate at 1, and OpenSTA passes no edge through such an
# ICG, so the registers and SRAMs behind the gates and the outputs that they
# drive read as unconstrained here. Sign-off times them, and shift is not
# checked for unconstrained endpoints.
if {$check in {func shift}} {
  set corners {ss}
  source [file dirname [info script]]/load_design.tcl
  read_physical_libraries
  read_verilog $views_dir/$cell.v
  link_design $cell
  load_quietly { read_sdc $views_dir/${cell}_$check.sdc }
  read_spef $views_dir/$cell.spef
  set endpoints [expr {$check eq "func" ? "-unconstrained_endpoints" : ""}]
  load_quietly { check_setup -verbose -no_input_delay {*}$endpoints -no_clock -generated_clocks -loops }
  set clocks [lsort [lmap clock [all_clocks] { get_name $clock }]]
  if {$clocks ne {core_clk reg_clk scan_clk}} {
    fail "${cell}_$check.sdc defines the clocks $clocks"
  }
  puts "views_check $check: ${cell}_$check.sdc read with clocks $clocks"
}

puts "views_check $check: [llength $failures] failures"
exit [expr {[llength $failures] ? 1 : 0}]
