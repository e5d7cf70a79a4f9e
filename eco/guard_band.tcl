# ============================================================================
# guard_band.tcl   Endpoint setup slacks for the guard band derivation
# ============================================================================

# GB_SIDE "eco" times the database as the leakage recovery does. GB_SIDE
# "signoff" reads what sign-off timed: its Liberty copies, its SS extraction
# and the effective constraints that it wrote for the mode.
if {$::env(GB_SIDE) eq "eco"} {
  source [file dirname [info script]]/lp_session.tcl
} else {
  source [file dirname [info script]]/lp_procs.tcl
  set signoff $::env(GB_SIGNOFF)
  set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
  set copies $signoff/liberty[file normalize $lib_dir]
  foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE} {
      foreach lib [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*] {
        if {![string match *250407* $lib]} {
          read_liberty $lib
        }
      }
    }
    read_liberty [glob $copies/asap7sc7p5t_SEQ_${vt}_SS_nldm_*.lib]
  }
  read_liberty $lib_dir/fakeram7_128x64.lib
  read_liberty $lib_dir/fakeram_256x64.lib
  read_db $::env(LP_START)
  # The effective constraints are written in ns.
  set_cmd_units -time ns -capacitance $::env(GB_CAP_UNIT)
  read_sdc $signoff/timing/$::env(LP_MODE)/SS/effective.sdc
  set_cmd_units -time ps -capacitance fF
  read_spef $signoff/parasitics/SS.spef
  set block [ord::get_db_block]
}

set channel [open $::env(GB_OUT) w]
dict for {endpoint slack} [endpoint_slacks setup] {
  puts $channel "$endpoint\t$slack"
}
close $channel
puts [format "guard_band side %s mode %s worst_ps %.2f" $::env(GB_SIDE) $::env(LP_MODE) [worst_slack -max]]
