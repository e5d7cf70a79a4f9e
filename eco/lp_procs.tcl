# ============================================================================
# lp_procs.tcl   Helpers of the leakage recovery ECO
# ============================================================================

# ============================================================================
# Names and flavours
# ============================================================================

proc flavour_of {master} {
  if {[regexp {_ASAP7_75t_(SL|L|R)$} $master -> flavour]} {
    return $flavour
  }
  return ""
}

proc with_flavour {master flavour} {
  regsub {_ASAP7_75t_(SL|L|R)$} $master "_ASAP7_75t_$flavour" twin
  if {[[ord::get_db] findMaster $twin] eq "NULL"} {
    return ""
  }
  return $twin
}

# Regions of the specification's section 10.2, taken from the unit that
# holds the cell. Cells of the top level and of the small units count as
# "other". The lane count is read from the netlist, and the lower half of
# the lanes forms corr_a, as at placement. Names lose the database's escapes
# before they are matched.
proc lane_count {} {
  if {![info exists ::lp_lanes]} {
    set ::lp_lanes 0
    foreach inst [$::block getInsts] {
      if {[regexp {^u_covariance/g_lane\\?\[(\d+)\\?\]} [$inst getName] -> lane]} {
        set ::lp_lanes [expr {max($::lp_lanes, $lane + 1)}]
      }
    }
  }
  return $::lp_lanes
}

proc lane_of {name} {
  if {[regexp {^u_covariance/g_lane\[(\d+)\]} [string map {\\ {}} $name] -> lane]} {
    return $lane
  }
  return ""
}

proc region_of {name} {
  set lane [lane_of $name]
  if {$lane ne ""} {
    return [expr {$lane < [lane_count] / 2 ? "corr_a" : "corr_b"}]
  }
  set name [string map {\\ {}} $name]
  foreach {pattern region} {
    u_array_i/*                   array_i
    u_array_q/*                   array_q
    u_covariance/u_counts_on/*    counts_on
    u_covariance/u_counts_off/*   counts_off
    u_covariance/u_dump/*         dump
    u_covariance/u_bank_*         dump
    u_input_stage/*               input
    u_weight_store/*              weights
    u_output_formatter/*          format
  } {
    if {[string match $pattern $name]} {
      return $region
    }
  }
  return other
}

# ============================================================================
# Swap lists
# ============================================================================

# A swap list holds one line per changed cell, instance and new master
# apart by a tab.
proc read_swaps {path} {
  set swaps [dict create]
  if {![file exists $path]} {
    return $swaps
  }
  set channel [open $path]
  while {[gets $channel line] >= 0} {
    set fields [split $line \t]
    if {[llength $fields] == 2} {
      dict set swaps [lindex $fields 0] [lindex $fields 1]
    } elseif {[string trim $line] ne ""} {
      error "unparsed swap line: $line"
    }
  }
  close $channel
  return $swaps
}

proc write_swaps {path swaps} {
  set channel [open $path w]
  dict for {name master} $swaps {
    puts $channel "$name\t$master"
  }
  close $channel
}

# Names are the timer's, without the database's escapes, and are looked up
# exactly, since their brackets would read as patterns.
proc cell_of {name} {
  set cell [sta::find_instance $name]
  if {$cell eq "NULL" || $cell eq ""} {
    error "instance $name not found"
  }
  return $cell
}

proc plain_name {inst} {
  string map {\\ {}} [$inst getName]
}

proc swap_cell {name master} {
  set cell [cell_of $name]
  set old [[ord::get_db] findMaster [get_property $cell ref_name]]
  set new [[ord::get_db] findMaster $master]
  if {$new eq "NULL"} {
    error "no master $master"
  }
  if {[$old getWidth] != [$new getWidth] || [$old getHeight] != [$new getHeight]} {
    error "$master differs in size from [$old getName]"
  }
  replace_cell $cell $master
}

# ============================================================================
# Cells the ECO keeps
# ============================================================================

# The clock network, and the port registers with every cell between them and
# their ports. scan_en and test_mode reach every scan flop and select the
# mode, so their cones are left out.
proc kept_cells {} {
  lassign [clock_network] clock_cells register_pins macro_pins
  set kept $clock_cells
  set ports 0
  foreach port [all_inputs] {
    set name [get_full_name $port]
    if {$name in {core_clk reg_clk scan_clk scan_en test_mode VDD VSS}} {
      continue
    }
    foreach cell [get_fanout -from $port -flat -only_cells] {
      dict set kept [get_full_name $cell] port
    }
    incr ports
  }
  foreach port [all_outputs] {
    foreach cell [get_fanin -to $port -flat -only_cells] {
      set name [get_full_name $cell]
      if {![dict exists $clock_cells $name]} {
        dict set kept $name port
      }
    }
    incr ports
  }
  # Input delays taken from a register's clock pin move with that pin's
  # leaf, so every flop on such a leaf keeps its cell.
  set channel [file tempfile sdc_file]
  close $channel
  write_sdc $sdc_file
  set channel [open $sdc_file]
  set text [read $channel]
  close $channel
  file delete $sdc_file
  set leaves 0
  foreach {match reference} [regexp -all -inline -- {-reference_pin \[get_pins \{([^\}]+)\}\]} $text] {
    set net [get_nets -quiet -of_objects [endpoint_object $reference]]
    if {$net eq ""} {
      continue
    }
    foreach load [get_pins -of_objects $net -filter "direction == input"] {
      dict set kept [get_full_name [get_cells -of_objects $load]] reference
    }
    incr leaves
  }
  puts [format "lp kept reference_pin_leaves %d" $leaves]
  puts [format "lp kept clock_cells %d register_clock_pins %d sram_clock_pins %d port_cells %d ports %d" \
    [dict size $clock_cells] $register_pins $macro_pins [expr {[dict size $kept] - [dict size $clock_cells]}] $ports]
  return [list $kept $register_pins $macro_pins]
}

# ============================================================================
# Timing
# ============================================================================

proc cell_slack {name} {
  set worst 1e9
  foreach pin [get_pins -of_objects [cell_of $name]] {
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc cell_delay {name} {
  set worst 0.0
  foreach pin [get_pins -of_objects [cell_of $name] -filter "direction == output"] {
    foreach edge [get_timing_edges -to $pin] {
      foreach property {delay_max_rise delay_max_fall} {
        set delay [get_property $edge $property]
        if {[string is double -strict $delay] && $delay > $worst} {
          set worst $delay
        }
      }
    }
  }
  return $worst
}

proc output_slew {name} {
  set worst 0.0
  foreach pin [get_pins -of_objects [cell_of $name] -filter "direction == output"] {
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > $worst} {
      set worst $slew
    }
  }
  return $worst
}

# Worst slew at the inputs that a cell drives and at the inputs that those
# cells drive in turn. On a long net the far load sees well above the
# driver's own slew, and a slower driver also slows the next stage's edge.
proc load_slew {name} {
  set worst [output_slew $name]
  set cells [list [cell_of $name]]
  for {set level 0} {$level < 2} {incr level} {
    set next {}
    foreach cell $cells {
      foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} {
          continue
        }
        foreach load [get_pins -of_objects $net -filter "direction == input"] {
          set slew [get_property $load slew_max]
          if {$slew ne "" && $slew > $worst} {
            set worst $slew
          }
          lappend next [get_cells -of_objects $load]
        }
      }
    }
    set cells $next
  }
  return $worst
}

# Endpoints are register and SRAM data pins and output ports.
proc endpoint_pins {} {
  set pins [all_registers -data_pins]
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      foreach pin [get_pins -of_objects [cell_of [plain_name $inst]] -filter "direction == input"] {
        if {![get_property $pin is_register_clock]} {
          lappend pins $pin
        }
      }
    }
  }
  return [concat $pins [all_outputs]]
}

proc endpoint_slacks {kind} {
  set slacks [dict create]
  foreach pin [endpoint_pins] {
    set slack [get_property $pin [expr {$kind eq "setup" ? "slack_max" : "slack_min"}]]
    if {[string is double -strict $slack]} {
      dict set slacks [get_full_name $pin] $slack
    }
  }
  return $slacks
}

proc endpoint_object {name} {
  # Brackets of an instance name are escaped, those of a bus bit are not.
  set escaped [string map {[ \\[ ] \\]} $name]
  set object [get_pins -quiet $escaped]
  if {$object eq ""} {
    set object [get_ports -quiet $name]
  }
  if {$object eq ""} {
    regexp {^(.*)/([^/]+)$} $name -> cell pin
    set object [get_pins -quiet "[string map {[ \\[ ] \\]} $cell]/$pin"]
  }
  if {[llength $object] != 1} {
    error "endpoint $name matches [llength $object] objects"
  }
  return $object
}

# Swapped cells that can move an endpoint's slack, nearest first: the
# capture register, the cells of the worst path, the other loads of its nets
# (a load's pin capacitance changes with its flavour), and the flops on the
# clock leaves of its launch and capture registers.
proc suspects {endpoint kind swaps level} {
  set found {}
  set object [endpoint_object $endpoint]
  set capture {}
  if {[string match *_p_Pin $object]} {
    set capture [get_cells -of_objects $object]
  }
  if {$level == 0} {
    if {$capture ne "" && [dict exists $swaps [get_full_name $capture]]} {
      lappend found [get_full_name $capture]
    }
    return $found
  }

  set delay [expr {$kind eq "setup" ? "max" : "min"}]
  set path [lindex [find_timing_paths -path_delay $delay -to $object -group_path_count 1] 0]
  if {$path eq ""} {
    return $found
  }
  set registers [list $capture]
  set start [get_property $path startpoint]
  if {[string match *_p_Pin $start]} {
    lappend registers [get_cells -of_objects $start]
  }
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {![string match *_p_Pin $pin]} {
      continue
    }
    set cell [get_full_name [get_cells -of_objects $pin]]
    if {$level == 1 && [dict exists $swaps $cell]} {
      lappend found $cell
    }
    if {$level == 2 && [get_property $pin direction] eq "output" && [get_nets -quiet -of_objects $pin] ne ""} {
      foreach load [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"] {
        set other [get_full_name [get_cells -of_objects $load]]
        if {[dict exists $swaps $other]} {
          lappend found $other
        }
      }
    }
  }
  if {$level == 3} {
    foreach cell $registers {
      if {$cell eq ""} {
        continue
      }
      foreach clock_pin [get_pins -of_objects $cell -filter "is_register_clock == 1"] {
        foreach load [get_pins -of_objects [get_nets -of_objects $clock_pin] -filter "direction == input"] {
          set other [get_full_name [get_cells -of_objects $load]]
          if {[dict exists $swaps $other]} {
            lappend found $other
          }
        }
      }
    }
  }
  return [lsort -unique $found]
}

proc swapped_on_path {endpoint kind swaps} {
  set found {}
  foreach level {0 1 2 3} {
    set found [concat $found [suspects $endpoint $kind $swaps $level]]
  }
  return [lsort -unique $found]
}
