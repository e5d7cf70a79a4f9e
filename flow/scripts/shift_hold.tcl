# ============================================================================
# shift_hold.tcl   Hold repair in scan shift mode
# ============================================================================

set corners {ss ff}
set ::clock_tree_built 1
source [file dirname [info script]]/load_design.tcl
read_db $results_dir/4_3_cts_repair.odb

# In shift mode scan_clk drives the core_clk and reg_clk trees alike, so the
# request and acknowledge paths of the register port handshake are timed
# from one clock, which the functional constraints leave asynchronous. The
# flow's other repairs run in func mode, so these paths are repaired here
# with the shift constraints loaded (run R07 missed one by 2.4 ps at FF).
read_constraints shift

# The shift constraints have no port budgets, which propagate the clocks in
# func mode, so their clocks are propagated here. Left ideal, the handshake's
# shift hold read 23.7 ps where sign-off found -2.4 ps (run R07).
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
estimate_parasitics -placement

foreach corner $corners {
  puts [format "before corner %s hold_wns_ps %.1f hold_tns_ps %.1f" $corner \
    [worst_slack -corner $corner -min] [total_negative_slack -corner $corner -min]]
}
repair_timing -hold -hold_margin 15 -repair_tns 100

global_connect
detailed_placement
optimize_mirroring
global_connect
check_placement

# ============================================================================
# Figures
# ============================================================================

estimate_parasitics -placement
foreach corner $corners {
  puts [format "after corner %s setup_wns_ps %.1f hold_wns_ps %.1f hold_tns_ps %.1f" $corner \
    [worst_slack -corner $corner -max] [worst_slack -corner $corner -min] [total_negative_slack -corner $corner -min]]
}
report_checks -path_delay min -corner ff -group_path_count 5 -format full_clock_expanded -digits 1 \
  > $reports_dir/4_4_shift_hold.timing.rpt
report_core_utilization
save_stage 4_4_shift_hold
