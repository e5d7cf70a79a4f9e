# ============================================================================
# lp_floor.tcl   Setup floor from the start's own worst slack
# ============================================================================

source [file dirname [info script]]/lp_session.tcl

set band [expr {double($::env(LP_FLOOR_BAND_PS))}]
set worst [worst_slack -max]
puts [format "lp floor start_worst_ps %.3f band_ps %.3f floor_ps %.3f" $worst $band [expr {max($worst, 0.0) + $band}]]
