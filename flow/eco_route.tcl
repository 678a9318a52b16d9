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

write_db $out/eco.odb
