# PASS-THROUGH REGISTERS
# The stage registers are found from the rx_in and rx_out ports through buffers and inverters, so
# the placement and its check need no instance names.
proc is_register {master} {
  return [regexp {^(SDF|DFF)} [$master getName]]
}

proc single_input {master} {
  return [regexp {^(BUF|INV|HB)} [$master getName]]
}

proc register_from_input {bterm} {
  set net [$bterm getNet]
  for {set hops 0} {$hops < 16} {incr hops} {
    set next "NULL"
    foreach iterm [$net getITerms] {
      set instance [$iterm getInst]
      set master [$instance getMaster]
      if {[is_register $master] && [[$iterm getMTerm] getName] == "D"} {
        return $instance
      }
      if {[single_input $master] && [$iterm isInputSignal]} {
        foreach output [$instance getITerms] {
          if {[$output isOutputSignal]} {
            set next [$output getNet]
          }
        }
      }
    }
    if {$next == "NULL"} {
      break
    }
    set net $next
  }
  error "no register behind [$bterm getName]"
}

proc register_from_output {bterm} {
  set net [$bterm getNet]
  for {set hops 0} {$hops < 16} {incr hops} {
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver == "NULL"} {
      break
    }
    if {[is_register [$driver getMaster]]} {
      return $driver
    }
    if {![single_input [$driver getMaster]]} {
      break
    }
    set net "NULL"
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
  error "no register drives [$bterm getName]"
}
