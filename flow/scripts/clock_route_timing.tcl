# ============================================================================
# clock_route_timing.tcl   Worst setup and hold of one mode
# ============================================================================

set corners {ss ff}
set ::clock_tree_built 1
source [file dirname [info script]]/load_design.tcl
set mode $::env(ECO_MODE)
read_db $::env(ECO_INPUT)
read_constraints $mode
set_propagated_clock [all_clocks]
foreach corner $corners {
  read_spef -corner $corner $::env(ECO_SPEF)
}

foreach corner $corners {
  puts [format "clock_route_setup %s %s wns_ps %.1f" $mode $corner [worst_slack -corner $corner -max]]
  puts [format "clock_route_hold %s %s wns_ps %.1f" $mode $corner [worst_slack -corner $corner -min]]
}
