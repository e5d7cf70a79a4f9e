# ============================================================================
# detail_place.tcl   Legal placement and placed-design figures
# ============================================================================

source [file dirname [info script]]/load_design.tcl
read_db $results_dir/3_4_repair.odb
read_constraints

detailed_placement
optimize_mirroring
global_connect
check_placement -verbose

report_core_utilization
report_stage_timing 3_5_detail_place
report_design_area

# Threshold flavours

set block [ord::get_db_block]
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

# Congestion estimate

# A global route on the legal placement gives the overflow that the router
# will start from. It is not saved, because the clock trees come first.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -allow_congestion -verbose -congestion_report_file $reports_dir/3_5_congestion.rpt

save_stage 3_5_detail_place
