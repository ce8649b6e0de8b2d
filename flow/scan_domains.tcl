# Scan clock domains

namespace eval scan {
  # Each fast domain is clocked by its controller, the ring domain by its clock mux.
  variable roots {
    u_fabric_occ     fabric
    u_buffer_occ     buffer
    u_ring_clock_mux ring
  }

  # Clock nets already traced, since every register of a domain shares a few
  variable traced [dict create]

  # A register clocked straight from a clock pin belongs to that clock's domain.
  variable ports {
    fabric_clk fabric
    buffer_clk buffer
    ring_clk   ring
    scan_clk   scan
  }
}

# Name the cells that only pass a signal on
proc scan::is_buffer {master} {
  return [regexp {^(BUF|CKBUF|HB[0-9])} $master]
}

proc scan::is_inverter {master} {
  return [regexp {^(INV|CKINV)} $master]
}

proc scan::is_register {master} {
  return [regexp {^(DFF|SDF|DH|DL)} $master]
}

# Find the output pin or input port that drives a net
proc scan::driver {net} {
  if {$net eq "NULL" || $net eq ""} {
    return ""
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return $bterm
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Walk from a clock pin back to the controller or port that clocks it
proc scan::clock_domain {iterm} {
  variable traced
  set net [$iterm getNet]
  if {![dict exists $traced $net]} {
    dict set traced $net [scan::trace_clock $net]
  }
  return [dict get $traced $net]
}

proc scan::trace_clock {net} {
  variable roots
  for {set depth 0} {$depth < 100} {incr depth} {
    set driver [scan::driver $net]
    if {$driver eq ""} {
      return "undriven"
    }
    if {[string match "*dbBTerm*" $driver]} {
      return "port:[$driver getName]"
    }
    set inst [$driver getInst]
    set name [$inst getName]
    foreach {root domain} $roots {
      if {[regexp "^${root}\[./\]" $name]} {
        return $domain
      }
    }

    # step back through a buffer, an inverter or a clock gate
    set next ""
    set inputs {}
    foreach pin [$inst getITerms] {
      if {![$pin isInputSignal]} {
        continue
      }
      lappend inputs $pin
      if {[[$pin getMTerm] getSigType] eq "CLOCK"} {
        set next $pin
      }
    }
    if {$next eq "" && [llength $inputs] == 1} {
      set next [lindex $inputs 0]
    }
    if {$next eq ""} {
      return "logic:$name"
    }
    set net [$next getNet]
  }
  return "loop"
}

# Name the domain of a clock pin as the scan chains count it
proc scan::domain_name {label} {
  variable ports
  if {[regexp {^port:(.*)$} $label -> port] && [dict exists $ports $port]} {
    return [dict get $ports $port]
  }
  return $label
}

# Tell gates from registers, macros and tie cells
proc scan::is_logic {inst} {
  set master [$inst getMaster]
  return [expr {[$master getType] eq "CORE" && ![scan::is_register [$master getName]]}]
}

# Collect the registers that reach a data pin through at most depth gates
proc scan::source_registers {iterm depth} {
  set found {}
  set pins [list $iterm]
  for {set level 0} {$level <= $depth && [llength $pins] > 0} {incr level} {
    set next {}
    foreach pin $pins {
      set driver [scan::driver [$pin getNet]]
      if {$driver eq "" || [string match "*dbBTerm*" $driver]} {
        continue
      }
      set inst [$driver getInst]
      if {[scan::is_register [[$inst getMaster] getName]]} {
        lappend found $inst
      } elseif {[scan::is_logic $inst]} {
        foreach input [$inst getITerms] {
          if {[$input isInputSignal]} {
            lappend next $input
          }
        }
      }
    }
    set pins $next
  }
  return [lsort -unique $found]
}

# Collect the register data pins that an output reaches through at most depth gates
proc scan::load_registers {iterm depth} {
  set found {}
  set outputs [list $iterm]
  for {set level 0} {$level <= $depth && [llength $outputs] > 0} {incr level} {
    set next {}
    foreach output $outputs {
      set net [$output getNet]
      if {$net eq "NULL"} {
        continue
      }
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} {
          continue
        }
        set inst [$load getInst]
        if {[scan::is_register [[$inst getMaster] getName]]} {
          if {[[$load getMTerm] getName] eq "D"} {
            lappend found $inst
          }
        } elseif {[scan::is_logic $inst]} {
          foreach pin [$inst getITerms] {
            if {[$pin isOutputSignal]} {
              lappend next $pin
            }
          }
        }
      }
    }
    set outputs $next
  }
  return [lsort -unique $found]
}
