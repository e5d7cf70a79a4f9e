# ============================================================================
# detail_route.tcl   Detailed route, antenna repair and violations
# ============================================================================

source [file dirname [info script]]/load_design.tcl
read_db $results_dir/5_1_global_route.odb

set block [ord::get_db_block]

# Global route free of overflow

set property [odb::dbIntProperty_find $block global_route_overflow]
if {$property eq "NULL"} {
  puts "detail_route: 5_1_global_route.odb holds no global route overflow figure"
  exit 1
}
set overflow [$property getValue]
if {$overflow != 0} {
  puts "detail_route: the global route has an overflow of $overflow, see the 5_1 congestion reports"
  exit 1
}
if {![grt::have_routes]} {
  puts "detail_route: 5_1_global_route.odb holds no global routes"
  exit 1
}

# ============================================================================
# Detailed route
# ============================================================================

# A report is written every five iterations, so that a run that is stopped
# still leaves its markers.
set_routing_layers -signal M2-M7 -clock M4-M7
set route_options [list -output_drc $reports_dir/5_2_detail_route.drc.rpt -drc_report_iter_step 5 -verbose 1]
detailed_route {*}$route_options

# Antennas

if {[check_antennas -report_file $reports_dir/5_2_antennas.rpt] > 0} {
  repair_antennas -iterations 3
  detailed_route {*}$route_options
}
set antennas [check_antennas -report_file $reports_dir/5_2_antennas.rpt]

# ============================================================================
# Figures
# ============================================================================

puts "antenna_violations $antennas"
puts "detail_route_violations [drt::detailed_route_num_drvs]"

# A database with open nets is kept under another name for diagnosis only.
if {![design_is_routed -verbose]} {
  write_db $results_dir/5_2_detail_route_open.odb
  puts "detail_route: the design has unrouted nets"
  exit 1
}

report_design_area
save_stage 5_2_detail_route
