# ============================================================================
# clock_tree.tcl   Planned core_clk trunk, H-tree and leaf trees
# ============================================================================

set corners {ss}
source [file dirname [info script]]/load_design.tcl
read_db $results_dir/3_5_detail_place.odb
read_constraints

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { return [expr {double($value) / $::dbu}] }

# The platform's clock wire estimate is far above the M5 that the trunk and
# leaf trees are routed on, which would make CTS buffer every short branch.
set_wire_rc -clock -layer M5

# ============================================================================
# Floorplan geometry
# ============================================================================

set die [$block getDieArea]
set die_width [um [$die xMax]]
set die_height [um [$die yMax]]
set keepout_left [expr {0.4 * $die_width}]
set keepout_top [expr {0.25 * $die_height}]
set centre_x [expr {$die_width / 2.0}]
set centre_y [expr {$die_height / 2.0}]

# H-tree points: the central tap and one point for each quadrant, all on
# equal wire lengths from the tap.
set quadrant_points [dict create \
  south_west [list [expr {$centre_x / 2.0}] [expr {$centre_y / 2.0}]] \
  north_west [list [expr {$centre_x / 2.0}] [expr {$centre_y * 1.5}]] \
  south_east [list [expr {$centre_x * 1.5}] [expr {$centre_y / 2.0}]] \
  north_east [list [expr {$centre_x * 1.5}] [expr {$centre_y * 1.5}]]]

proc nearest_quadrant {x y} {
  set best ""
  dict for {name point} $::quadrant_points {
    set distance [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
    if {$best eq "" || $distance < $best_distance} {
      set best $name
      set best_distance $distance
    }
  }
  return $best
}

proc pin_location {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  set box [[$iterm getInst] getBBox]
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc centroid {pins} {
  set sum_x 0.0
  set sum_y 0.0
  foreach pin $pins {
    lassign [pin_location $pin] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  return [list [expr {$sum_x / [llength $pins]}] [expr {$sum_y / [llength $pins]}]]
}

# ============================================================================
# Root multiplexers
# ============================================================================

# Both root multiplexers take the SLVT flavour of their cell, as the trunk
# buffers do. The RTL names the LVT cell, and the swap keeps the footprint.
foreach mux {u_core_clock_mux/u_mux u_reg_clock_mux/u_mux} {
  [$block findInst $mux] swapMaster [[ord::get_db] findMaster AO22x2_ASAP7_75t_SL]
}

# The tree builder gives the SRAMs below a gate a macro tree of its own, and
# puts an extra buffer ahead of the registers to balance the two (22 ps on
# the weights region). The SRAM clock pins are taken off the gates here and
# joined to their leaf trees once those are built.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set iterm [$inst findITerm clk]
    lappend sram_clocks [list $iterm [$iterm getNet]]
    $iterm disconnect
  }
}

# ============================================================================
# Loads of the root net
# ============================================================================

# The root multiplexer drives the ten regional gates and the ungated branch
# directly after synthesis.
set root_net [get_nets clk_core_root]
set gate_pins {}
set ungated_pins {}
foreach pin [get_pins -of_objects $root_net -filter "direction == input"] {
  if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
    lappend gate_pins $pin
  } else {
    lappend ungated_pins $pin
  }
}
puts [format "root_net_gates %d root_net_ungated_sinks %d" [llength $gate_pins] [llength $ungated_pins]]

# ============================================================================
# Ungated branch
# ============================================================================

# insert_buffer takes the loads off their net and drives them from a new
# buffer at the point. It appends a number to the names, so the instance's
# own name is kept, and the net's name differs from it, since an instance and
# a net of one name break the netlist.
proc clock_buffer {cell loads point name} {
  set inst [insert_buffer -buffer_cell $cell -load_pins $loads -location $point \
    -buffer_name $name -net_name ${name}net]
  return [get_full_name $inst]
}

# The ungated registers are split by quadrant, and each group gets a buffer
# at its centre in place of a gate. The leaf trees then start at the same
# level of the H-tree in every region.
set ungated_groups [dict create]
foreach pin $ungated_pins {
  dict lappend ungated_groups [nearest_quadrant {*}[pin_location $pin]] $pin
}
set quadrant_loads [dict create]
set ungated_buffers {}
dict for {name pins} $ungated_groups {
  set buffer [clock_buffer BUFx6f_ASAP7_75t_SL $pins [centroid $pins] clk_ungated_$name]
  lappend ungated_buffers $buffer
  dict lappend quadrant_loads $name [get_pins $buffer/A]
}
foreach pin $gate_pins {
  dict lappend quadrant_loads [nearest_quadrant {*}[pin_location $pin]] $pin
}

# ============================================================================
# H-tree and trunk
# ============================================================================

# The tree is built from the leaves upwards, each level from the root net.
# The tap drives the four quadrant buffers over the H directly, since a
# buffer at each half would add about 30 ps for no gain in balance.
set tree_buffers {}
set loads {}
dict for {name quadrant} $quadrant_loads {
  set buffer [clock_buffer BUFx16f_ASAP7_75t_SL $quadrant [dict get $quadrant_points $name] clk_htree_$name]
  lappend tree_buffers $buffer
  lappend loads [get_pins $buffer/A]
}
set tap [clock_buffer BUFx24_ASAP7_75t_SL $loads [list $centre_x $centre_y] clk_tap]
lappend tree_buffers $tap

# The trunk leaves the root multiplexer north through the channel beside the
# keep-out and has one buffer at its north-west corner, on the way to the tap.
set channel_x [expr {$keepout_left - 2.16}]
set corner [clock_buffer BUFx16f_ASAP7_75t_SL [list [get_pins $tap/A]] [list $channel_x [expr {$keepout_top + 3.0}]] clk_trunk]
lappend tree_buffers $corner

# Trunk and H-tree wires get double spacing at the minimum width. The deck
# forbids a wrong-way width of an even multiple of the minimum on M4 to M7,
# and double-width jogs broke it on M4 (run R05) and on M5 (run R08).
create_ndr -name clock_trunk -width {M4 *1 M5 *1 M6 *1 M7 *1} -spacing {M4 *2 M5 *2 M6 *2 M7 *2}
foreach buffer [concat u_core_clock_mux/u_mux $tree_buffers] {
  set pin [get_pins -of_objects [get_cells $buffer] -filter "direction == output"]
  assign_ndr -ndr clock_trunk -net [get_full_name [get_nets -of_objects $pin]]
}

# The new buffers become legal where they stand and are then fixed, so that
# the leaf trees and later repair leave the trunk alone.
global_connect
detailed_placement
foreach buffer [concat $tree_buffers $ungated_buffers] {
  [$block findInst $buffer] setPlacementStatus FIRM
}
puts "trunk_and_htree_buffers $tree_buffers"
puts "ungated_buffers $ungated_buffers"

# ============================================================================
# Leaf trees
# ============================================================================

# Leaf trees are built below every gate, below each ungated buffer and from
# the reg_clk root, and nowhere else.
set leaf_nets {}
foreach gate [get_cells -hierarchical -filter "ref_name =~ ICG*" *] {
  lappend leaf_nets [get_full_name [get_nets -of_objects [get_pins [get_full_name $gate]/GCLK]]]
}
foreach buffer $ungated_buffers {
  lappend leaf_nets [get_full_name [get_nets -of_objects [get_pins $buffer/Y]]]
}
lappend leaf_nets clk_reg_root
puts "leaf_nets $leaf_nets"

set_max_transition -clock_path 45 [all_clocks]
clock_tree_synthesis \
  -clk_nets $leaf_nets \
  -buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL} \
  -root_buf BUFx8_ASAP7_75t_SL \
  -sink_clustering_enable \
  -sink_clustering_size 20 \
  -sink_clustering_max_diameter 30 \
  -apply_ndr none \
  -repair_clock_nets

# ============================================================================
# Leaf depth
# ============================================================================

# The builder can hang a cluster one level higher than the rest of its tree,
# which gave array_i leaves at two and three levels and 50 ps of its own skew
# (run R07). Every register below a leaf root that sits fewer buffers deep
# than the deepest gets buffers of its driver's size ahead of it, at the
# centre of its group, until all are at one depth.
proc sink_groups {net} {
  set groups {}
  set work [list [list $net 0]]
  while {[llength $work] > 0} {
    set next {}
    foreach item $work {
      lassign $item net depth
      set sinks {}
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match BUF* $master]} {
          set output [[$inst findITerm Y] getNet]
          if {$output ne "NULL"} {
            lappend next [list $output [expr {$depth + 1}]]
          }
        } elseif {[string match SDF* $master]} {
          lappend sinks $iterm
        }
      }
      if {[llength $sinks] > 0} {
        lappend groups [list $net $depth $sinks]
      }
    }
    set work $next
  }
  return $groups
}

proc sta_pin {iterm} {
  return [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

set depth_buffers 0
foreach net_name $leaf_nets {
  set groups [sink_groups [$block findNet $net_name]]
  set deepest [tcl::mathfunc::max {*}[lmap group $groups { lindex $group 1 }]]
  foreach group $groups {
    lassign $group net depth sinks
    if {$depth == $deepest} {
      continue
    }
    set driver [[$net getFirstOutput] getInst]
    set cell [expr {[string match BUF* [[$driver getMaster] getName]] ? [[$driver getMaster] getName] : "BUFx8_ASAP7_75t_SL"}]
    set pins [lmap iterm $sinks { sta_pin $iterm }]
    for {set level $depth} {$level < $deepest} {incr level} {
      clock_buffer $cell $pins [centroid $pins] clk_depth_${depth_buffers}_
      incr depth_buffers
    }
    puts [format "leaf_depth %s %d sinks from level %d to %d" $net_name [llength $sinks] $depth $deepest]
  }
}
puts "leaf_depth_buffers $depth_buffers"

# ============================================================================
# SRAM clocks
# ============================================================================

# Each SRAM clock pin gets a driver of its own, fed from the nearest buffer
# one level above the leaves of its gate's tree, so that it arrives with the
# registers of its region and sees a sharp edge.
proc tree_levels {net} {
  set levels {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set level {}
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
          set output [[$inst findITerm Y] getNet]
          if {$output ne "NULL"} {
            lappend level $inst
            lappend next $output
          }
        }
      }
    }
    if {[llength $level] > 0} {
      lappend levels $level
    }
    set nets $next
  }
  return $levels
}

foreach entry $sram_clocks {
  lassign $entry iterm net
  set levels [tree_levels $net]
  set candidates [lindex $levels [expr {max(0, [llength $levels] - 2)}]]
  set pin_box [$iterm getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set best ""
  foreach candidate $candidates {
    lassign [$candidate getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $candidate
      set best_distance $distance
    }
  }
  $iterm connect [[$best findITerm Y] getNet]
  set box [[$iterm getInst] getBBox]
  set x [expr {$pin_x < ([$box xMin] + [$box xMax]) / 2 ? [um [$box xMin]] - 2.0 : [um [$box xMax]] + 2.0}]
  clock_buffer BUFx12f_ASAP7_75t_SL [list [sta::find_pin "[[$iterm getInst] getName]/clk"]] \
    [list $x [um $pin_y]] clk_sram_[[$iterm getInst] getId]_
  puts [format "sram_clock %s from %s at %.1f um" [[$iterm getInst] getName] [$best getName] [um $best_distance]]
}

global_connect
detailed_placement
global_connect
check_placement

# ============================================================================
# Figures
# ============================================================================

set ::clock_tree_built 1
read_constraints
set_wire_rc -clock -layer M5
estimate_parasitics -placement
report_clock_skew -digits 1 > $reports_dir/4_1_clock_skew.rpt
puts [exec cat $reports_dir/4_1_clock_skew.rpt]
report_core_utilization
report_stage_timing 4_1_cts
save_stage 4_1_cts
