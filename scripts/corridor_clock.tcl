# SETTINGS
set database $::env(CORRIDOR_ODB)
set half_width [expr {[info exists ::env(CORRIDOR_HALF_WIDTH)] ? $::env(CORRIDOR_HALF_WIDTH) : 15.0}]
set crossing_layer M6
set stub_layers {M5 M7}

# A vertical M5 or M7 piece shorter than this only joins the vias of one stack (M4 to M6 or M6 to
# M7 land a few tracks apart). Anything longer runs along the corridor beside the bus.
set stub_limit 1.0

read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# CORRIDOR BAND
set centre [expr {([$die xMin] + [$die xMax]) / 2.0}]
set band_low [expr {$centre - $half_width * $dbu}]
set band_high [expr {$centre + $half_width * $dbu}]
puts [format "corridor x %.3f to %.3f um" [expr {$band_low / $dbu}] [expr {$band_high / $dbu}]]

# CLOCK NETS
set clock_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] == "CLOCK"} {
    dict set clock_nets [$net getName] $net
  }
}

# Trace from the clock ports through every non-register cell to cross-check the net type. A tree
# net that lost its CLOCK type in an ECO or a resizing step would otherwise escape the check.
set traced {}
set queue {}
foreach port {dsp_clk mon_clk ring_clk scan_clk} {
  set bterm [$block findBTerm $port]
  if {$bterm == "NULL" || [$bterm getNet] == "NULL"} {
    error "clock port $port missing"
  }
  lappend queue [$bterm getNet]
}
while {[llength $queue] > 0} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  if {[dict exists $traced [$net getName]]} {
    continue
  }
  dict set traced [$net getName] $net
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || [regexp {^(DFF|SDF|DHL|DLL|ASYNC)} [$master getName]]} {
      continue
    }
    if {[[$iterm getMTerm] getIoType] != "INPUT"} {
      continue
    }
    foreach output [[$iterm getInst] getITerms] {
      if {[[$output getMTerm] getIoType] == "OUTPUT" && [$output getNet] != "NULL"} {
        lappend queue [$output getNet]
      }
    }
  }
}

set untyped 0
dict for {name net} $traced {
  if {![dict exists $clock_nets $name]} {
    puts "traced net $name not of type CLOCK"
    incr untyped
    dict set clock_nets $name $net
  }
}
puts "clock nets [dict size $clock_nets], [dict size $traced] traced from the ports, $untyped of them not of type CLOCK"
if {[dict size $clock_nets] == 0} {
  error "no clock net found"
}

# WIRE DECODING
# totals per layer in um, vias per type
set wire {}
set vias {}
set stub_count 0
set stub_length 0.0
set routed_length 0.0
set violations {}
set lowest_level [[[[ord::get_db] getTech] findLayer M5] getRoutingLevel]

proc dict_get {dictionary args} {
  if {[dict exists $dictionary {*}$args]} {
    return [dict get $dictionary {*}$args]
  }
  return 0
}

proc add_segment {net layer x1 y1 x2 y2 {kind wire}} {
  global band_low band_high dbu wire stub_layers stub_limit crossing_layer
  global stub_count stub_length routed_length violations lowest_level
  if {$kind == "wire"} {
    set routed_length [expr {$routed_length + (abs($x2 - $x1) + abs($y2 - $y1)) / double($dbu)}]
  }
  if {$x1 == $x2 && $y1 == $y2} {
    return
  }
  if {$y1 == $y2} {
    set direction across
    set low [expr {max(min($x1, $x2), $band_low)}]
    set high [expr {min(max($x1, $x2), $band_high)}]
    if {$high <= $low} {
      return
    }
    set length [expr {($high - $low) / double($dbu)}]
  } else {
    set direction along
    if {$x1 < $band_low || $x1 > $band_high} {
      return
    }
    set length [expr {abs($y2 - $y1) / double($dbu)}]
  }
  set name [$layer getName]
  if {$kind == "patch"} {
    dict set wire $name patch [expr {[dict_get $wire $name patch] + $length}]
    if {$name == $crossing_layer || ($name in $stub_layers && $length < $stub_limit)} {
      return
    }
    set direction patch
  } elseif {$name == $crossing_layer} {
    dict set wire $name $direction [expr {[dict_get $wire $name $direction] + $length}]
  } elseif {$direction == "along" && $name in $stub_layers && $length < $stub_limit} {
    incr stub_count
    set stub_length [expr {$stub_length + $length}]
    set direction stub
    dict set wire $name stub [expr {[dict_get $wire $name stub] + $length}]
  } else {
    dict set wire $name $direction [expr {[dict_get $wire $name $direction] + $length}]
  }
  # Leaf wiring below M5 reaches the registers placed in the band, under the bus, and takes no
  # bus track. It is counted but allowed.
  if {$name != $crossing_layer && $direction != "stub" && [$layer getRoutingLevel] >= $lowest_level} {
    lappend violations [format "%s %s %s %.3f um at (%.3f %.3f) to (%.3f %.3f)" [$net getName] \
      $name $direction $length [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}] \
      [expr {$x2 / double($dbu)}] [expr {$y2 / double($dbu)}]]
  }
}

proc add_via {net via x y} {
  global band_low band_high dbu vias violations lowest_level
  if {$x < $band_low || $x > $band_high} {
    return
  }
  set bottom [$via getBottomLayer]
  set top [$via getTopLayer]
  dict incr vias "[$bottom getName]-[$top getName]"
}

# CLOCK WIRES
set decoder [odb::dbWireDecoder]
set wired_nets 0
dict for {name net} $clock_nets {
  set net_wire [$net getWire]
  if {$net_wire == "NULL"} {
    continue
  }
  incr wired_nets

  # The decoder cannot hand patch rectangles to Tcl, so they are read from the raw wire data,
  # where a patch is opcode 14 followed by three operands.
  set patches {}
  for {set index 0} {$index < [$net_wire length]} {incr index} {
    if {([$net_wire getOpcode $index] & 31) == 14} {
      lappend patches [list [$net_wire getData $index] [$net_wire getData [expr {$index + 1}]] \
        [$net_wire getData [expr {$index + 2}]] [$net_wire getData [expr {$index + 3}]]]
    }
  }

  $decoder begin $net_wire
  set layer NULL
  set point {}
  while {1} {
    set opcode [$decoder next]
    switch $opcode {
      0 - 1 - 2 - 3 {
        set layer [$decoder getLayer]
        set point {}
      }
      4 - 5 {
        set next [lrange [expr {$opcode == 4 ? [$decoder getPoint] : [$decoder getPoint_ext]}] 0 1]
        if {$point != {}} {
          add_segment $net $layer {*}$point {*}$next
        }
        set point $next
      }
      6 - 7 {
        set via [expr {$opcode == 6 ? [$decoder getVia] : [$decoder getTechVia]}]
        set bottom [$via getBottomLayer]
        set top [$via getTopLayer]
        if {$point != {}} {
          add_via $net $via {*}$point
        }
        set layer [expr {[$layer getName] == [$bottom getName] ? $top : $bottom}]
      }
      8 {
        # patch as a line on its long side
        lassign [lindex $patches 0] x1 y1 x2 y2
        set patches [lrange $patches 1 end]
        if {$point != {}} {
          lassign $point x y
          if {abs($x2 - $x1) >= abs($y2 - $y1)} {
            add_segment $net $layer [expr {$x + $x1}] $y [expr {$x + $x2}] $y patch
          } else {
            add_segment $net $layer $x [expr {$y + $y1}] $x [expr {$y + $y2}] patch
          }
        }
      }
      12 {
        break
      }
    }
  }
}

# REPORT
puts [format "%-6s %12s %12s %12s %12s" layer "across um" "along um" "stub um" "patch um"]
foreach layer [lsort [dict keys $wire]] {
  puts [format "%-6s %12.3f %12.3f %12.3f %12.3f" $layer [dict_get $wire $layer across] \
    [dict_get $wire $layer along] [dict_get $wire $layer stub] [dict_get $wire $layer patch]]
}
puts [format "%-12s %6s" via count]
foreach via [lsort [dict keys $vias]] {
  puts [format "%-12s %6d" $via [dict get $vias $via]]
}
puts [format "stubs under %.1f um on %s: %d, %.3f um" $stub_limit [join $stub_layers /] \
  $stub_count $stub_length]
puts [format "routed clock wire: %d nets, %.1f um" $wired_nets $routed_length]

# VERDICT
if {$routed_length == 0.0} {
  error "no routed clock wire in $database"
}
foreach violation [lrange $violations 0 19] {
  puts "off $crossing_layer: $violation"
}
if {[llength $violations] > 0} {
  error "[llength $violations] clock shapes in the corridor off $crossing_layer"
}
puts "PASS clock crosses the corridor on $crossing_layer only"
