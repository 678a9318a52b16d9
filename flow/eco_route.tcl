# SESSION
# The ECO sessions leave new cells placed and the nets they changed without wires, with guides
# from an incremental global route.
source flow/stage.tcl
stage_read_db $::env(ECO_INPUT)

set_routing_layers -signal M2-M7 -clock M5-M7

# A database that OpenRCX has extracted routes with violations over the whole design.
foreach net [$block getNets] {
  if {[$net getRSegCount] > 0} {
    error "the database holds extracted parasitics (net [$net getName])"
  }
}

# CLOCK WIRES ALONG THE CORRIDOR
# The bus takes the vertical tracks of M5 and M7 in the pass-through corridor, the middle 30 um of
# the die, and clock wires may only cross it on M6 (make corridor-check). Where M6 was full, the
# global route of R4 took a scan_clk repeater net 4.4 um down the corridor on M5 and the detailed
# route followed that guide. Such nets are routed again here, after the repair sessions, so that
# every session times them on their extracted wires. In R6 the func session dropped the wires of
# that net, and the shift session, which estimated it with no wire, met a ring hold path by 8.2 ps
# that missed by 3.7 ps on the extraction.
proc corridor_clock_nets {half_width stub_limit} {
  set die [$::block getDieArea]
  set centre [expr {([$die xMin] + [$die xMax]) / 2}]
  set low [expr {$centre - round($half_width * $::dbu)}]
  set high [expr {$centre + round($half_width * $::dbu)}]
  set limit [expr {round($stub_limit * $::dbu)}]
  set decoder [odb::dbWireDecoder]
  set found {}
  foreach net [$::block getNets] {
    if {[$net getSigType] != "CLOCK" || [$net getWire] == "NULL"} {
      continue
    }
    $decoder begin [$net getWire]
    set layer NULL
    set point {}
    while {1} {
      set opcode [$decoder next]
      if {$opcode == 12} {
        break
      }
      if {$opcode <= 3} {
        set layer [$decoder getLayer]
        set point {}
      } elseif {$opcode == 4 || $opcode == 5} {
        set next [lrange [expr {$opcode == 4 ? [$decoder getPoint] : [$decoder getPoint_ext]}] 0 1]
        if {$point != {} && [$layer getName] in {M5 M7}} {
          lassign $point x1 y1
          lassign $next x2 y2
          if {$x1 == $x2 && $x1 >= $low && $x1 <= $high && abs($y2 - $y1) >= $limit} {
            lappend found $net
            break
          }
        }
        set point $next
      } elseif {$opcode == 6 || $opcode == 7} {
        set via [expr {$opcode == 6 ? [$decoder getVia] : [$decoder getTechVia]}]
        set bottom [$via getBottomLayer]
        set layer [expr {[$layer getName] == [$bottom getName] ? [$via getTopLayer] : $bottom}]
      }
    }
  }
  return $found
}

# A clock net that an ECO session changed has no wires yet, only the guides of that session's
# incremental global route. That route counts only the demand of the nets it routes again, so it
# saw the corridor's M5 and M7 free: in Q6 it took a new clock repeater's output net 41 um down
# the corridor on M5, and the detailed route followed. Such a net is found by its guides: an M5
# or M7 guide inside the band that runs along it for the stub length or more.
proc corridor_guided_nets {half_width stub_limit} {
  set die [$::block getDieArea]
  set centre [expr {([$die xMin] + [$die xMax]) / 2}]
  set low [expr {$centre - round($half_width * $::dbu)}]
  set high [expr {$centre + round($half_width * $::dbu)}]
  set limit [expr {round($stub_limit * $::dbu)}]
  set found {}
  foreach net [$::block getNets] {
    if {[$net getSigType] != "CLOCK" || [$net getWire] != "NULL"} {
      continue
    }
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      if {[[$guide getLayer] getName] in {M5 M7} && [$box xMax] > $low && [$box xMin] < $high
          && [$box yMax] - [$box yMin] > $limit} {
        lappend found $net
        break
      }
    }
  }
  return $found
}

# The half width and the stub length are those of the corridor check.
set corridor_nets [corridor_clock_nets 15.0 1.0]
set corridor_guided [corridor_guided_nets 15.0 1.0]

# The incremental global route leaves a net alone unless repair changed it, so each clock net found
# along the corridor gets new guides by hand: the stack at each pin as the global route made it,
# one M6 piece across in the row of the pin west of the corridor, and the step between rows on M5
# in the column of the east pin, outside the corridor. This serves a net of two pins on either
# side of the corridor. Any other such net is routed globally again below.
proc corridor_guides {net} {
  set tech [[ord::get_db] getTech]
  set pins {}
  foreach guide [$net getGuides] {
    if {[$guide isConnectedToTerm]} {
      set box [$guide getBox]
      lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set pins [lsort -unique $pins]
  if {[llength $pins] != 2 || [$net getITermCount] + [$net getBTermCount] != 2} {
    puts "ECO: corridor clock net [$net getName] has [llength $pins] pin guides and is routed globally again"
    return 0
  }
  lassign [lsort -integer -index 0 $pins] west east
  lassign $west wx1 wy1 wx2 wy2
  lassign $east ex1 ey1 ex2 ey2
  set die [$::block getDieArea]
  set centre [expr {([$die xMin] + [$die xMax]) / 2}]
  set half [expr {round(15.0 * $::dbu)}]
  if {$wx2 >= $centre - $half || $ex1 <= $centre + $half} {
    puts "ECO: corridor clock net [$net getName] has a pin inside the corridor and is routed globally again"
    return 0
  }
  foreach guide [$net getGuides] {
    odb::dbGuide_destroy $guide
  }
  set layers {}
  foreach name {M1 M2 M3 M4 M5 M6} {
    lappend layers [$tech findLayer $name]
  }
  # the stacks, each layer up to the next
  foreach pin [list $west $east] {
    for {set level 0} {$level < 5} {incr level} {
      set guide [odb::dbGuide_create $net [lindex $layers $level] [lindex $layers [expr {$level + 1}]] \
        [odb::new_Rect {*}$pin] 0]
      if {$level == 0} {
        $guide setIsConnectedToTerm 1
      }
    }
  }
  set m5 [lindex $layers 4]
  set m6 [lindex $layers 5]
  odb::dbGuide_create $net $m6 $m6 [odb::new_Rect $wx1 $wy1 $ex2 $wy2] 0
  odb::dbGuide_create $net $m5 $m6 [odb::new_Rect $ex1 $wy1 $ex2 $wy2] 0
  if {$ey1 != $wy1} {
    odb::dbGuide_create $net $m5 $m5 [odb::new_Rect $ex1 [expr {min($wy1, $ey1)}] $ex2 \
      [expr {max($wy2, $ey2)}]] 0
  }
  return 1
}
set guided {}
set again $corridor_guided
foreach net $corridor_nets {
  if {[corridor_guides $net]} {
    odb::dbWire_destroy [$net getWire]
    lappend guided $net
  } else {
    lappend again $net
  }
}

# Every other clock net along the corridor is routed globally again with M5 and M7 closed over the
# band and one micron beyond each edge, so that a guide in the global cell across the edge keeps
# its wire out of the band too (on Q5's database the engine's level 4 net then ran at x = 102.0
# to 102.6 um, across the edge at 102.1). It crosses on M6 and steps between rows outside the
# band. The incremental router routes a net again only when its pins change, so each such net is
# made anew under its own name, type and wiring rule, on the same pins. Its old wires and guides
# go with it. The standing wires are held apart from their nets meanwhile, as in the ECO sessions.
proc corridor_route_again {nets half_width margin} {
  set die [$::block getDieArea]
  set centre [expr {([$die xMin] + [$die xMax]) / 2.0 / $::dbu}]
  set box [list [expr {$centre - $half_width - $margin}] [expr {[$die yMin] / double($::dbu)}] \
    [expr {$centre + $half_width + $margin}] [expr {[$die yMax] / double($::dbu)}]]
  foreach layer {M5 M7} {
    set_global_routing_region_adjustment $box -layer $layer -adjustment 1.0
  }
  global_route -start_incremental
  set held {}
  foreach net [$::block getNets] {
    set wire [$net getWire]
    if {$wire != "NULL"} {
      $wire detach
      lappend held [$net getName] $wire
    }
  }
  set names {}
  foreach net $nets {
    set name [$net getName]
    set type [$net getSigType]
    set rule [$net getNonDefaultRule]
    set dont_touch [$net isDoNotTouch]
    set iterms [$net getITerms]
    set bterms [$net getBTerms]
    foreach term [concat $iterms $bterms] {
      $term disconnect
    }
    odb::dbNet_destroy $net
    set net [odb::dbNet_create $::block $name]
    $net setSigType $type
    if {$rule != "NULL"} {
      $net setNonDefaultRule $rule
    }
    foreach term [concat $iterms $bterms] {
      $term connect $net
    }
    $net setDoNotTouch $dont_touch
    lappend names $name
  }
  global_route -end_incremental -allow_congestion -verbose \
    -congestion_report_file $::out/congestion_corridor_route.rpt
  foreach {name wire} $held {
    set net [$::block findNet $name]
    if {$name in $names} {
      odb::dbWire_destroy $wire
    } elseif {$net == "NULL"} {
      error "held wire of net $name has no net to go back to"
    } else {
      $wire attach $net
    }
  }
  return $names
}

set rerouted {}
if {[llength $again] > 0} {
  set rerouted [corridor_route_again $again 15.0 1.0]
}
set left [corridor_guided_nets 15.0 1.0]

set channel [open $out/[expr {[info exists ::env(ECO_NAME)] ? $::env(ECO_NAME) : "eco"}].rpt a]
puts $channel [format "route: %d clock nets with wires along the corridor, %d given new guides by hand%s" \
  [llength $corridor_nets] [llength $guided] \
  [expr {[llength $corridor_nets] > 0 ? " ([join [lmap net $corridor_nets {$net getName}] {, }])" : ""}]]
puts $channel [format "route: %d clock nets with guides along the corridor, %d nets routed globally again%s" \
  [llength $corridor_guided] [llength $rerouted] \
  [expr {[llength $rerouted] > 0 ? " ([join $rerouted {, }])" : ""}]]
puts $channel [format "route: %d clock nets with guides along the corridor after it%s" [llength $left] \
  [expr {[llength $left] > 0 ? " ([join [lmap net $left {$net getName}] {, }])" : ""}]]
close $channel

# FILL AND DETAILED ROUTE
# The router keeps the wires that stand and routes the nets that lost theirs (flow/stage.tcl).
# It gives access points only to the pins of nets that it routes, so when a later pass rips up a
# net that kept its wires, it stops with DRT-1231 on one of that net's pins. That net then loses
# its wires too and the route starts again.
stage_fill

set attempts 0
while 1 {
  utl::teeStringBegin
  set failed [catch {stage_detailed_route eco_route} message]
  set messages [utl::teeStringEnd]
  if {!$failed} {
    break
  }
  if {[incr attempts] > 3
      || ![regexp {DRT-1231\] Pin (\S+)/([^/ ]+) does not have access point} $messages -> name pin]} {
    error $message
  }
  set iterm [$block findITerm $name/$pin]
  if {$iterm == "NULL" || [$iterm getNet] == "NULL" || [[$iterm getNet] getWire] == "NULL"} {
    error "DRT-1231 names $name/$pin, which has no routed net"
  }
  puts "route again: net [[$iterm getNet] getName]"
  odb::dbWire_destroy [[$iterm getNet] getWire]
}

write_db [expr {[info exists ::env(ECO_OUTPUT)] ? $::env(ECO_OUTPUT) : "$out/eco.odb"}]
