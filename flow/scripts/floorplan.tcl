# ============================================================================
# floorplan.tcl   Outline, keep-out, pins, macros and taps
# ============================================================================

source [file dirname [info script]]/load_design.tcl
read_physical_libraries
read_verilog $::env(SYNTH_NETLIST)
link_design menai_hre
read_constraints

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { return [expr {double($value) / [$::block getDbUnitsPerMicron]}] }

# ============================================================================
# Outline
# ============================================================================

# Synthesized area, with the scan flops that replace the plain ones

set cell_area 0.0
set macro_area 0.0
set scan_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive flavour]} {
    set scan_master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    set scan_area [expr {$scan_area + [um [$scan_master getWidth]] * [um [$scan_master getHeight]] - $area}]
  }
}

# Cell area grows by taps, repair, the clock trees and hold buffers between the
# scan netlist and the routed design. Run R07 routed 7,856.3 um2 of cells,
# taps included, from 7,729.4 um2 of synthesized and scan area, a growth of
# 1.0164.
set growth 1.0164
set routed_cell_area [expr {($cell_area + $scan_area) * $growth}]
set target_utilization 0.52
set placeable_area [expr {($routed_cell_area + $macro_area) / $target_utilization}]

# Die of 1.6 by 1, core inset by four rows, keep-out a fifth of the width and
# a quarter of the height of the die
set aspect 1.6
set margin 1.08
set row_height 0.27
set site_width 0.054

# A speed grade keeps the released outline, since its own synthesized area
# would move the die by a row or more.
if {[info exists ::env(FLOORPLAN_DIE)]} {
  lassign $::env(FLOORPLAN_DIE) die_width die_height
} else {
  set die_width 100.0
  while {1} {
    set die_height [expr {$die_width / $aspect}]
    set core_area [expr {($die_width - 2 * $margin) * ($die_height - 2 * $margin)}]
    set keepout_area [expr {$die_width / 5.0 * ($die_height / 4.0 - $margin)}]
    if {$core_area - $keepout_area >= $placeable_area} {
      break
    }
    set die_width [expr {$die_width + 4 * $site_width}]
  }
  set die_height [expr {2 * $margin + ceil(($die_width / $aspect - 2 * $margin) / $row_height) * $row_height}]
  set die_width [expr {2 * $margin + round(($die_width - 2 * $margin) / $site_width) * $site_width}]
}
puts [format "synth_cell_area_um2 %.1f scan_area_um2 %.1f macro_area_um2 %.1f" $cell_area $scan_area $macro_area]
puts [format "die_um %.3f x %.3f" $die_width $die_height]

initialize_floorplan \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]] \
  -site asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl

set core_left $margin
set core_bottom $margin
set core_right [expr {$die_width - $margin}]
set core_top [expr {$die_height - $margin}]

# ============================================================================
# Keep-out for the loop filter
# ============================================================================

# The sides snap outwards to the site grid. The top stops 36 nm short of a row
# boundary, so that the rail on that boundary keeps its spacing to the
# obstruction and stays whole.
set rail_clearance 0.036
set keepout_left [expr {$core_left + floor(($die_width * 0.4 - $core_left) / $site_width) * $site_width}]
set keepout_right [expr {$core_left + ceil(($die_width * 0.6 - $core_left) / $site_width) * $site_width}]
set keepout_top [expr {$core_bottom - $rail_clearance + \
  ceil(($die_height / 4.0 - $core_bottom + $rail_clearance) / $row_height) * $row_height}]
set keepout_box [list $keepout_left 0 $keepout_right $keepout_top]
puts [format "keepout_um %.3f %.3f %.3f %.3f" {*}$keepout_box]
set keepout_dbu [lmap value $keepout_box { expr {round($value * $dbu)} }]

odb::dbBlockage_create $block {*}$keepout_dbu
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] in {ROUTING CUT}} {
    odb::dbObstruction_create $block $layer {*}$keepout_dbu
  }
}

# Rows under a blocked area are split into the parts west and east of it.
proc cut_rows_under {box} {
  lassign $box left bottom right top
  foreach row [$::block getRows] {
    set row_box [$row getBBox]
    if {[$row_box yMin] >= $top || [$row_box yMax] <= $bottom || [$row_box xMin] >= $right || [$row_box xMax] <= $left} {
      continue
    }
    set name [$row getName]
    set site [$row getSite]
    set orient [$row getOrient]
    set site_width [$site getWidth]
    set west_sites [expr {($left - [$row_box xMin]) / $site_width}]
    set east_start [expr {[$row_box xMin] + (($right - [$row_box xMin] + $site_width - 1) / $site_width) * $site_width}]
    set east_sites [expr {([$row_box xMax] - $east_start) / $site_width}]
    odb::dbRow_destroy $row
    if {$west_sites > 0} {
      odb::dbRow_create $::block ${name}_west $site [$row_box xMin] [$row_box yMin] $orient HORIZONTAL $west_sites $site_width
    }
    if {$east_sites > 0} {
      odb::dbRow_create $::block ${name}_east $site $east_start [$row_box yMin] $orient HORIZONTAL $east_sites $site_width
    }
  }
}
cut_rows_under $keepout_dbu

# ============================================================================
# Trunk channel
# ============================================================================

# The core_clk trunk runs north along the keep-out's west side, so a strip
# there is kept free of logic for its buffers and the root multiplexer. The
# blockage is soft: global placement keeps out, while the fixed clock cells
# still count as placed in rows.
set trunk_width 4.32
set trunk_box [list [expr {$keepout_left - $trunk_width}] $core_bottom $keepout_left [expr {$keepout_top + $rail_clearance + 4 * $row_height}]]
set trunk_blockage [odb::dbBlockage_create $block {*}[lmap value $trunk_box { expr {round($value * $dbu)} }]]
$trunk_blockage setSoft

# ============================================================================
# Macros
# ============================================================================

# Pins of both masters lie on the west edge on M4. R0 keeps them west and MY
# turns them east, so each pair of macros faces one shared pin channel. The
# bottom edge is set on the M4 track pitch so that every pin lands on a track.
set channel_width 6.48
set track_pitch 0.048
proc macro_bottom {top height} {
  return [expr {floor(($top - $height) / $::track_pitch) * $::track_pitch}]
}
proc snap_site {x} {
  return [expr {$::core_left + round(($x - $::core_left) / $::site_width) * $::site_width}]
}

# Weight row along the north edge, west half

set weight_names [lsort -dictionary [lmap cell [get_cells -hierarchical -filter "ref_name == fakeram7_128x64"] { get_full_name $cell }]]
set weight_width [um [[[ord::get_db] findMaster fakeram7_128x64] getWidth]]
set weight_height [um [[[ord::get_db] findMaster fakeram7_128x64] getHeight]]
set weight_bottom [macro_bottom $core_top $weight_height]
set x $core_left
set channels {}
foreach name $weight_names orient {MY R0 MY R0 MY} {
  if {$orient eq "R0"} {
    lappend channels [list $x $weight_bottom [expr {$x + $channel_width}] $core_top]
    set x [expr {$x + $channel_width}]
  }
  set x [snap_site $x]
  place_macro -macro_name $name -location [list $x $weight_bottom] -orientation $orient
  set x [expr {$x + $weight_width}]
}
set weight_row_right $x

# Covariance banks in the north-east corner, the on bank at the east edge

set bank_width [um [[[ord::get_db] findMaster fakeram_256x64] getWidth]]
set bank_height [um [[[ord::get_db] findMaster fakeram_256x64] getHeight]]
set bank_bottom [macro_bottom $core_top $bank_height]
set bank_on [get_full_name [get_cells -hierarchical -filter "ref_name == fakeram_256x64" *bank_on*]]
set bank_off [get_full_name [get_cells -hierarchical -filter "ref_name == fakeram_256x64" *bank_off*]]
set bank_on_left [expr {$core_left + floor(($core_right - $bank_width - $core_left) / $site_width) * $site_width}]
set bank_off_left [snap_site [expr {$bank_on_left - $channel_width - $bank_width}]]
place_macro -macro_name $bank_on -location [list $bank_on_left $bank_bottom] -orientation R0
place_macro -macro_name $bank_off -location [list $bank_off_left $bank_bottom] -orientation MY
lappend channels [list [expr {$bank_off_left + $bank_width}] $bank_bottom $bank_on_left $core_top]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# Shared pin channels narrower than a tapped row are closed to placement. The
# east-facing pins of the last weight macro open onto the register port.
set tap_row_minimum 14.0
foreach channel $channels {
  lassign $channel left bottom right top
  if {$right - $left < $tap_row_minimum} {
    set channel_dbu [lmap value $channel { expr {round($value * $dbu)} }]
    odb::dbBlockage_create $block {*}$channel_dbu
    cut_rows_under $channel_dbu
  }
}

# ============================================================================
# Pins
# ============================================================================

# Each edge gets its ports in order, evenly spaced between two points and
# snapped to the tracks of the edge's layer.
proc place_edge_pins {ports edge first last} {
  set count [llength $ports]
  set step [expr {($last - $first) / max($count - 1, 1)}]
  switch $edge {
    west  { set layer M4; set fixed 0.0 }
    east  { set layer M4; set fixed $::die_width }
    south { set layer M5; set fixed 0.0 }
    north { set layer M5; set fixed $::die_height }
  }
  set offset 0.012
  set position $first
  foreach port $ports {
    set along [expr {$offset + round(($position - $offset) / $::track_pitch) * $::track_pitch}]
    if {$edge in {west east}} {
      set location [list $fixed $along]
      set size [list 0.24 0.024]
    } else {
      set location [list $along $fixed]
      set size [list 0.024 0.24]
    }
    place_pin -pin_name $port -layer $layer -location $location -pin_size $size -force_to_die_boundary
    set position [expr {$position + $step}]
  }
}
proc port_names {pattern} {
  return [lsort -dictionary [lmap port [get_ports $pattern] { get_full_name $port }]]
}

# West: phase input across the middle band, flags at its centre
set samples [port_names phase_sample*]
set west_ports [concat [lrange $samples 0 63] [port_names {phase_valid phase_frame phase_diode}] [lrange $samples 64 end]]
place_edge_pins $west_ports west [expr {$keepout_top + 2.0}] [expr {$weight_bottom - 4.0}]

# East: band_q below band_i, between the correlator band and the banks
set east_ports [concat [port_names band_q*] [port_names {band_valid band_frame}] [port_names band_i*]]
place_edge_pins $east_ports east [expr {$keepout_top + 2.0}] [expr {$bank_bottom - 4.0}]

# North: register port between the weight row and the banks
set north_ports [concat [port_names {reg_clk reg_rst_n reg_req reg_write}] [port_names reg_addr*] \
  [port_names reg_wdata*] [port_names {reg_ack reg_error}] [port_names reg_rdata*]]
place_edge_pins $north_ports north [expr {$weight_row_right + $channel_width + 2.0}] [expr {$bank_off_left - 2.0}]

# South: core_clk at the trunk channel, the root multiplexer's other inputs
# beside it, scan inputs to the west and scan outputs to the east
set trunk_centre [expr {$keepout_left - $trunk_width / 2.0}]
place_edge_pins {core_clk} south $trunk_centre $trunk_centre
place_edge_pins {scan_clk test_mode} south [expr {$trunk_centre - 4.0}] [expr {$trunk_centre - 3.0}]
place_edge_pins {core_rst_n scan_en} south [expr {$trunk_centre - 8.0}] [expr {$trunk_centre - 7.0}]
place_edge_pins [port_names scan_in*] south [expr {$core_left + 10.0}] [expr {$trunk_centre - 12.0}]
place_edge_pins [port_names scan_out*] south [expr {$keepout_right + 10.0}] [expr {$core_right - 10.0}]

# ============================================================================
# Taps
# ============================================================================

set tap_cell [expr {[info exists ::env(TAP_CELL_NAME)] ? $::env(TAP_CELL_NAME) : "TAPCELL_ASAP7_75t_L"}]
tapcell \
  -distance 25 \
  -tapcell_master $tap_cell \
  -endcap_master $tap_cell \
  -halo_width_x 2 \
  -halo_width_y 2

report_core_utilization
save_stage 2_1_floorplan
