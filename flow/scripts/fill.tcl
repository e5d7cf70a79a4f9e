# ============================================================================
# fill.tcl   Filler cells, final database, DEF and netlist
# ============================================================================

set corners {ss ff}
set ::clock_tree_built 1
source [file dirname [info script]]/load_design.tcl
read_db $results_dir/5_3_eco.odb
read_constraints

# Filler in every flavour

# The platform's decap cells are left out, because their M1 obstructions
# can break spacing to the routed pins beside them. Taps stay where they are.
set fillers {}
foreach flavour {L R SL} {
  lappend fillers FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
filler_placement $fillers
global_connect
check_placement -verbose

# ============================================================================
# Final views
# ============================================================================

save_stage 6_final
write_def $results_dir/6_final.def

# The netlist has no supply pins and no physical-only cells (filler and
# taps), as in the final stage of OpenROAD-flow-scripts.
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP}} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $results_dir/6_final.v

# ============================================================================
# Timing summary
# ============================================================================

# Sign-off extracts its own parasitics, so the summary takes estimates from
# the global route that the database holds. The estimator finds no route to
# some pins of the routed database, most of them scan enables, and warns of
# each (EST-0026). Placement estimates were further from a trial extraction.
estimate_parasitics -global_routing

set report $reports_dir/6_final.timing.rpt
file delete $report
foreach corner $corners {
  report_checks -path_delay max -scenes $corner -group_path_count 5 -format full_clock_expanded -digits 1 >> $report
  report_checks -path_delay min -scenes $corner -group_path_count 5 -format full_clock_expanded -digits 1 >> $report
  puts [format "%s setup_wns_ps %.1f setup_tns_ps %.1f hold_wns_ps %.1f hold_tns_ps %.1f" $corner \
    [worst_slack -corner $corner -max] [total_negative_slack -corner $corner -max] \
    [worst_slack -corner $corner -min] [total_negative_slack -corner $corner -min]]
}

report_core_utilization
report_design_area
