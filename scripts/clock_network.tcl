# ============================================================================
# clock_network.tcl   Cells and sinks of the clock network
# ============================================================================

# The network is traced on the database from the clock ports through every
# buffer, inverter, root multiplexer and clock gate up to the register and
# SRAM clock pins. Every multiplexer input is followed, so the result holds
# the cells of both modes. A clock gate is followed from its clock pin only.
# Cells are named as the timer names them, without the database's escapes.

proc clock_network_is_register {master} {
  regexp {^(DFF|SDF|DHL|DLL|ASYNC_DFF)} $master
}

proc clock_network {{ports {core_clk reg_clk scan_clk}}} {
  set block [ord::get_db_block]
  set cells [dict create]
  set register_pins 0
  set macro_pins 0
  set nets {}
  set seen [dict create]
  foreach port $ports {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      error "clock port $port not found"
    }
    lappend nets [$bterm getNet]
  }

  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set name [$master getName]
      set pin [[$iterm getMTerm] getName]

      if {[$master isBlock]} {
        incr macro_pins
        continue
      }
      if {[clock_network_is_register $name]} {
        if {$pin eq "CLK"} {
          incr register_pins
        }
        continue
      }
      if {[string match ICG* $name] && $pin ne "CLK"} {
        continue
      }

      dict set cells [string map {\\ {}} [$inst getName]] $name
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return [list $cells $register_pins $macro_pins]
}
