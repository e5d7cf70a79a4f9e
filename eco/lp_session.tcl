# ============================================================================
# lp_session.tcl   Timing session of the leakage recovery ECO
# ============================================================================

# One mode and one corner per session, since OpenSTA keeps one SDC and a
# second corner mixes latencies into the first.
set lp_mode   $::env(LP_MODE)
set lp_corner $::env(LP_CORNER)
set corners   [list $lp_corner]
set ::clock_tree_built 1
source flow/scripts/load_design.tcl
source scripts/clock_network.tcl
source $::env(LP_TABLE)

read_db $::env(LP_START)
read_constraints $lp_mode
set_propagated_clock [all_clocks]
read_spef $::env(LP_SPEF)

set block [ord::get_db_block]
set lp_floor_ps [expr {double($::env(LP_FLOOR_PS))}]
set lp_slew_ps  300.0
set lp_slew_at_loads [expr {[info exists ::env(LP_SLEW_AT_LOADS)] && $::env(LP_SLEW_AT_LOADS)}]
source [file dirname [info script]]/lp_procs.tcl

