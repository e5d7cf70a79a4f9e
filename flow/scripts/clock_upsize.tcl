# ============================================================================
# clock_upsize.tcl   Clock buffers upsized for the clock pin slew limit
# ============================================================================

# Sign-off holds every clock pin to 60 ps at TT. On the first routed
# database three register pins behind one leaf buffer read 86 ps there,
# where the placement estimate at SS with M5 clock wires gave 58. Every
# clock buffer whose loads see more than 45 ps at SS, with the platform's
# heavier clock wire estimate, is upsized one step. The caller has read the
# constraints and the platform's layer RC, and legalizes after the call.
# Returns the number of buffers upsized.
proc upsize_clock_buffers {} {
  set block [ord::get_db_block]
  estimate_parasitics -placement
  set clock_sizes {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
  set upsized {}
  foreach inst [$block getInsts] {
    set size [lsearch -exact $clock_sizes [[$inst getMaster] getName]]
    if {$size < 0 || $size == [llength $clock_sizes] - 1} {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
      continue
    }
    set worst 0.0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        set worst [expr {max($worst, [get_property $pin slew_max])}]
      }
    }
    if {$worst > 45.0} {
      set pin [sta::find_pin "[$inst getName]/A"]
      lappend upsized [list [$pin instance] [lindex $clock_sizes [expr {$size + 1}]]]
    }
  }
  foreach entry $upsized {
    replace_cell {*}$entry
  }
  return [llength $upsized]
}
