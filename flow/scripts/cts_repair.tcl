# ============================================================================
# cts_repair.tcl   Setup and hold repair on the built clock trees
# ============================================================================

set corners {ss ff}
source [file dirname [info script]]/load_design.tcl
read_db $results_dir/4_2_balance.odb

# The port budgets count from the mean clock arrival, so the constraints are
# read once the tree is built.
set ::clock_tree_built 1
read_constraints
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# Slew, capacitance and fanout
set_max_fanout 24 [current_design]
repair_design -slew_margin 10 -cap_margin 10

# Setup, then hold

# The SRAM inputs need about 50 ps of hold at both corners, which the margin
# covers together with the routing still to come.
estimate_parasitics -placement
repair_timing -setup -setup_margin 10 -repair_tns 100
repair_timing -hold -hold_margin 15 -repair_tns 100

# Hold of the scan paths

# With scan_en at 1 every flop takes its SI pin, so the paths along the chains
# are timed on core_clk. Shift mode runs scan_clk through the same trees, so
# repairing them here serves that mode too. scan_en is not left free, since
# its paths into the reg_clk flops would then be timed from core_clk.
set_case_analysis 1 [get_ports scan_en]
repair_timing -hold -hold_margin 15 -repair_tns 100
set_case_analysis 0 [get_ports scan_en]

global_connect
detailed_placement
optimize_mirroring
global_connect
check_placement

# ============================================================================
# Figures
# ============================================================================

estimate_parasitics -placement
set report $reports_dir/4_3_cts_repair.timing.rpt
foreach corner $corners {
  puts [format "corner %s setup_wns_ps %.1f setup_tns_ps %.1f hold_wns_ps %.1f hold_tns_ps %.1f" $corner \
    [worst_slack -corner $corner -max] [total_negative_slack -corner $corner -max] \
    [worst_slack -corner $corner -min] [total_negative_slack -corner $corner -min]]
}
report_checks -path_delay max -corner ss -group_path_count 5 -format full_clock_expanded -digits 1 > $report
report_checks -path_delay min -corner ff -group_path_count 5 -format full_clock_expanded -digits 1 >> $report
report_core_utilization
save_stage 4_3_cts_repair
