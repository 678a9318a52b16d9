# SETTINGS
# One corner a session, so each register's latency is that corner's alone.
set platform_dir $::env(PLATFORM_DIR)
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
set database $::env(CLOCK_ODB)

set insertion_limit [expr {[info exists ::env(INSERTION_LIMIT)] ? $::env(INSERTION_LIMIT) : 350.0}]
set skew_limit [expr {[info exists ::env(SKEW_LIMIT)] ? $::env(SKEW_LIMIT) : 80.0}]
set port_limit [expr {[info exists ::env(PORT_LIMIT)] ? $::env(PORT_LIMIT) : 50.0}]
set slvt_limit 0.25

# DATABASE
source $platform_dir/liberty_suppressions.tcl
read_db $database

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The views of the named corner for every Vt in the database, and the macros' single view.
set vts {LVT RVT}
foreach library [[ord::get_db] getLibs] {
  if {[string match *_SL [[lindex [$library getMasters] 0] getName]]} {
    lappend vts SLVT
  }
}
foreach vt $vts {
  read_liberty $::env(LIBRARY_DIR)/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib
  read_liberty $::env(LIBRARY_DIR)/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib
  read_liberty $::env(LIBRARY_DIR)/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib
  read_liberty $::env(LIBRARY_DIR)/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib
  read_liberty $::env(LIBRARY_DIR)/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
foreach macro {fakeregfile_64x64 fakeregfile_32x46 fakeram7_128x64} {
  read_liberty $platform_dir/lib/NLDM/$macro.lib
}

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc $::env(SDC)

# PARASITICS
# A routed database is timed on its extraction (CLOCK_SPEF, written by flow/eco_extract.tcl), and a
# database before routing on placement estimates. On run R3 the estimate put the slowest dsp_clk
# leaf at 440.3 ps and the extraction at 391.8 ps.
source $platform_dir/setRC.tcl
set_wire_rc -signal -layer M3
set_wire_rc -clock -layer M5
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) != ""} {
  read_spef $::env(CLOCK_SPEF)
  utl::teeStringBegin
  report_parasitic_annotation
  set annotation [utl::teeStringEnd]
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    error "the parasitic annotation report could not be read"
  }
  puts "clock_report: parasitics extracted from $::env(CLOCK_SPEF), $unannotated drivers unannotated"
} else {
  estimate_parasitics -placement
  puts "clock_report: parasitics estimated from placement"
}

# ARRIVALS
# The late arrival of the rising clock edge at a pin, in ps, or an empty string for a pin that no
# propagated clock reaches.
proc rise_arrival {pin_name clock} {
  set pin [sta::find_pin $pin_name]
  if {$pin == "NULL"} {
    return ""
  }
  set vertex [lindex [$pin vertices] 0]
  set arrival ""
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp "\\m$clock\\M \\^ \\(clock prop\\)" [$path tag]]} {
      continue
    }
    set time [expr {1e12 * [$path arrival]}]
    if {$arrival == "" || $time > $arrival} {
      set arrival $time
    }
  }
  $paths finish
  return $arrival
}

# Clock pins of registers and macros. The OCC's own control flops run on the raw clock ahead of
# the gate and are not leaves of the tree.
proc clock_sinks {} {
  global block
  set sinks {}
  foreach instance [$block getInsts] {
    set name [$instance getName]
    if {[string match u_occ_* $name]} {
      continue
    }
    set master [[$instance getMaster] getName]
    if {[string match SDFH* $master] || [string match DFFHQN* $master]} {
      lappend sinks "$name/CLK"
    } elseif {[[$instance getMaster] isBlock]} {
      foreach pin {clk wclk rclk} {
        if {[$instance findITerm $pin] != "NULL"} {
          lappend sinks "$name/$pin"
        }
      }
    }
  }
  return $sinks
}

# The registers that take an input port or drive an output port, by their clock pins, found by
# walking through combinational cells from the port.
proc is_register {instance} {
  set master [$instance getMaster]
  set name [$master getName]
  return [expr {[$master isBlock] || [string match SDFH* $name] || [string match DFFHQN* $name]}]
}

proc register_clock_pin {instance side} {
  if {![[$instance getMaster] isBlock]} {
    return "[$instance getName]/CLK"
  }
  foreach pin [expr {$side == "input" ? {wclk clk} : {rclk clk}}] {
    if {[$instance findITerm $pin] != "NULL"} {
      return "[$instance getName]/$pin"
    }
  }
  return ""
}

proc port_registers {patterns side} {
  global block
  set found {}
  set visited {}
  set queue {}
  foreach bterm [$block getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]] && [$bterm getNet] != "NULL"} {
        lappend queue [$bterm getNet]
      }
    }
  }
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $visited [$net getName]]} {
      continue
    }
    dict set visited [$net getName] 1
    foreach iterm [$net getITerms] {
      if {$side == "input" && [$iterm isOutputSignal]} {
        continue
      }
      if {$side == "output" && ![$iterm isOutputSignal]} {
        continue
      }
      set instance [$iterm getInst]
      if {[is_register $instance]} {
        set pin [register_clock_pin $instance $side]
        if {$pin != ""} {
          dict set found $pin 1
        }
        continue
      }
      foreach other [$instance getITerms] {
        set other_net [$other getNet]
        if {$other_net == "NULL" || [$other_net getSigType] in {POWER GROUND}} {
          continue
        }
        if {($side == "input") == [$other isOutputSignal]} {
          lappend queue $other_net
        }
      }
    }
  }
  return [dict keys $found]
}

sta::worst_slack_cmd max
set failures {}
set sinks [clock_sinks]
puts "clock_report: corner $corner, [llength $sinks] register and macro clock pins"

# FAST DOMAINS
set domains [dict create \
  dsp_clk {{samp_valid samp_data* rx_in*} {samp_ready dac_valid dac_data* rx_out*}} \
  mon_clk {{cap_valid cap_data*} {}}]

dict for {clock port_lists} $domains {
  set arrivals {}
  set macro_count 0
  foreach sink $sinks {
    set arrival [rise_arrival $sink $clock]
    if {$arrival == ""} {
      continue
    }
    dict set arrivals $sink $arrival
    if {![string match */CLK $sink]} {
      incr macro_count
    }
  }
  if {[dict size $arrivals] == 0} {
    lappend failures "$clock reaches no register"
    continue
  }
  set values [dict values $arrivals]
  set minimum [tcl::mathfunc::min {*}$values]
  set maximum [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set skew [expr {$maximum - $minimum}]
  puts [format "%s %s sinks %d (macro pins %d)" $corner $clock [dict size $arrivals] $macro_count]
  puts [format "%s %s insertion min %.1f mean %.1f max %.1f ps, skew %.1f ps" $corner $clock $minimum $mean $maximum $skew]
  dict for {sink arrival} $arrivals {
    if {$arrival == $minimum} {
      puts "  earliest $sink"
    }
    if {$arrival == $maximum} {
      puts "  latest $sink"
    }
  }
  if {$maximum > $insertion_limit} {
    lappend failures [format "%s insertion %.1f ps over %.1f" $clock $maximum $insertion_limit]
  }
  if {$skew > $skew_limit} {
    lappend failures [format "%s skew %.1f ps over %.1f" $clock $skew $skew_limit]
  }

  # Port registers against the mean of all sinks
  lassign $port_lists inputs outputs
  set port_pins [lsort -unique [concat [port_registers $inputs input] [port_registers $outputs output]]]
  set worst_offset 0.0
  set worst_pin ""
  set early 0.0
  set late 0.0
  foreach pin $port_pins {
    if {![dict exists $arrivals $pin]} {
      set arrival [rise_arrival $pin $clock]
      if {$arrival == ""} {
        lappend failures "$clock port register $pin has no clock"
        continue
      }
    } else {
      set arrival [dict get $arrivals $pin]
    }
    set offset [expr {$arrival - $mean}]
    set early [expr {min($early, $offset)}]
    set late [expr {max($late, $offset)}]
    if {abs($offset) > abs($worst_offset)} {
      set worst_offset $offset
      set worst_pin $pin
    }
  }
  puts [format "%s %s port registers %d, arrival from the mean %.1f to %+.1f ps, worst %s" \
    $corner $clock [llength $port_pins] $early $late $worst_pin]
  if {abs($worst_offset) > $port_limit} {
    lappend failures [format "%s port register %s %+.1f ps from the mean, limit %.1f" $clock $worst_pin $worst_offset $port_limit]
  }
}

# HOLD AND SETUP AT THIS CORNER
foreach clock {dsp_clk mon_clk ring_clk scan_clk} {
  foreach {side label} {max setup min hold} {
    set paths [find_timing_paths -path_group $clock -path_delay $side -group_path_count 1]
    if {[llength $paths] > 0} {
      puts [format "%s %s worst %s slack %.1f ps" $corner $clock $label [get_property [lindex $paths 0] slack]]
    }
  }
}

# CELL MIX AND UTILIZATION
set cells 0
set slvt 0
set fill_cells 0
set cell_area 0.0
set macro_area 0.0
foreach instance [$block getInsts] {
  set master [$instance getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  # Fill and decap cells of a routed database are neither logic nor utilization.
  if {[regexp {^(FILLER|DECAP)} [$master getName]]} {
    incr fill_cells
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[string match TAPCELL* [$master getName]]} {
    continue
  }
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set share [expr {double($slvt) / $cells}]
puts [format "cells %d, SLVT %d (%.1f%%), fill and decap cells left out %d" $cells $slvt [expr {100.0 * $share}] \
  $fill_cells]
puts [format "utilization %.1f%% (cells and taps %.1f um2, macros %.1f um2, core %.1f um2)" \
  [expr {100.0 * ($cell_area + $macro_area) / $core_area}] $cell_area $macro_area $core_area]
if {$share > $slvt_limit} {
  lappend failures [format "SLVT share %.1f%% over 25%%" [expr {100.0 * $share}]]
}

# VERDICT
foreach failure $failures {
  puts "clock_report FAIL: $failure"
}
if {[llength $failures] > 0} {
  exit 1
}
puts "clock_report PASS at $corner"
