# SESSION
# One mode a session, with SS, TT and FF loaded together. The design has no generated or divided
# clock, so no clock latency mixes corners.
set mode $::env(MODE)
set library_corners {SS TT FF}

source flow/stage.tcl
stage_read_db $::env(ECO_INPUT)

# NET NAMES
# The tree nets named after their buffer take the suffix that flow/eco_extract.tcl gives them, so
# that they match the SPEF. Only the first session finds any.
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] != "NULL" && ![$net rename "${name}_net"]} {
    error "net $name could not be renamed"
  }
}

stage_read_constraints constraints/$mode.sdc 1
stage_wire_model
stage_dont_use 1

# PARASITICS
# Fill comes out here and goes back in before the detailed route. The global router starts from
# the database's routes and routes each net that repair changes, so the detailed router gets
# guides for it. Every net is first estimated from its global route, and each net with wires then
# takes its extraction from flow/eco_extract.tcl, run on this same database. A net that an
# earlier session changed has no wires, so the SPEF leaves it out and it keeps its estimate.
# Repair estimates each net it changes from its new global route.
remove_fillers
global_route -start_incremental
estimate_parasitics -global_routing
foreach corner $library_corners {
  read_spef -corner $corner $::env(ECO_SPEF)
}

proc unrouted_count {} {
  set count 0
  foreach net [$::block getNets] {
    if {[$net getWire] == "NULL" && ![$net isSpecial] && [$net getITermCount] + [$net getBTermCount] > 1} {
      incr count
    }
  }
  return $count
}

proc slack_line {label} {
  set line [format "%s %s:" $label $::mode]
  foreach corner $::library_corners {
    set scene [sta::find_scene $corner]
    append line [format " %s setup %.1f tns %.1f hold %.1f tns %.1f ps;" $corner \
      [expr {1e12 * [sta::worst_slack_scene $scene max]}] \
      [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene max]}] \
      [expr {1e12 * [sta::worst_slack_scene $scene min]}] \
      [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene min]}]]
  }
  append line [format " cells %d" [llength [$::block getInsts]]]
  return $line
}

# SNAPSHOT
# Every cell's footprint and place before repair, so that only new, resized or moved cells count as
# changed afterwards.
set report $out/eco.rpt
set channel [open $report a]
puts $channel [slack_line before]
puts $channel [format "%s: %d nets without wires" $mode [unrouted_count]]
close $channel

# CLOCK WIRES ALONG THE CORRIDOR
# The bus takes the vertical tracks of M5 and M7 in the pass-through corridor, the middle 30 um of
# the die, and clock wires may only cross it on M6 (make corridor-check). Where M6 was full, the
# global route of R4 took a scan_clk repeater net 4.4 um down the corridor on M5 and the detailed
# route followed that guide. Such nets are found here, before any wire is held, and routed again
# on guides of their own (below).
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

# The half width and the stub length are those of the corridor check.
set corridor_nets [corridor_clock_nets 15.0 1.0]

# The incremental global router takes the wires off each net that it routes again while repair
# runs, the nets of cells that only change flavour among them. Every wire is therefore held apart
# from its net until the ECO is done.
set held {}
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire != "NULL"} {
    $wire detach
    lappend held [$net getName] $wire
  }
}

# Each cell's signature is its footprint, its place and the net on each of its pins. The kit's
# threshold flavours of a cell differ only in their implant layers, so a cell swapped to another
# flavour in place keeps the wires of its nets.
proc footprint {instance} {
  return [regsub {_ASAP7_75t_[A-Z]+$} [[$instance getMaster] getName] ""]
}

proc signature {instance} {
  set nets {}
  foreach iterm [$instance getITerms] {
    set net [$iterm getNet]
    lappend nets [expr {$net == "NULL" ? "" : [$net getName]}]
  }
  return [list [footprint $instance] [$instance getLocation] $nets]
}

set before [dict create]
set masters [dict create]
foreach instance [$block getInsts] {
  dict set before [$instance getName] [signature $instance]
  dict set masters [$instance getName] [[$instance getMaster] getName]
}

# REPAIR
# Setup at SS by sizing alone. The receive pass-through port paths that miss at SS are a matter
# of placement, so the ECO gives them no buffers. Hold at every corner follows without breaking
# setup. The margins allow for the difference between the estimate of a net that is routed again
# and its extraction.
repair_timing -setup -setup_margin 5 -skip_buffering -skip_gate_cloning -skip_pin_swap \
  -skip_buffer_removal -skip_last_gasp

# Repair sees the setup of this mode alone. In shift, a hold buffer at the sample input port for a
# shift path took 95 ps from a functional path that had 5 ps left at SS. Each session therefore
# lists the nets on its paths with less than 200 ps of setup slack, about what two hold buffers
# add at SS, and the sessions after it keep buffers off those nets.
set guarded {}
foreach file [glob -nocomplain $out/eco_setup_*.nets] {
  if {$file == "$out/eco_setup_$mode.nets"} {
    continue
  }
  set channel [open $file]
  foreach net_name [split [string trim [read $channel]] "\n"] {
    set net [$block findNet $net_name]
    if {$net != "NULL" && ![$net isDoNotTouch]} {
      $net setDoNotTouch 1
      lappend guarded $net
    }
  }
  close $channel
}

repair_timing -hold -hold_margin 8

foreach net $guarded {
  $net setDoNotTouch 0
}

set critical [dict create]
foreach end [sta::find_timing_paths -path_delay max -slack_max 200 -group_path_count 1000000 \
    -endpoint_path_count 1] {
  foreach pin [[$end path] pins] {
    set term [sta::sta_to_db_pin $pin]
    if {$term == "NULL"} {
      continue
    }
    set net [$term getNet]
    if {$net != "NULL"} {
      dict set critical [$net getName] 1
    }
  }
}
set channel [open $out/eco_setup_$mode.nets w]
puts $channel [join [dict keys $critical] "\n"]
close $channel

# PLACEMENT
# Cells of an unchanged footprint are locked, so that legalisation moves only new and resized
# cells.
set locked {}
foreach instance [$block getInsts] {
  set name [$instance getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] == [footprint $instance]
      && [$instance getPlacementStatus] == "PLACED"} {
    $instance setPlacementStatus LOCKED
    lappend locked $instance
  }
}
detailed_placement
foreach instance $locked {
  $instance setPlacementStatus PLACED
}
check_placement -verbose

# WIRES
# A net loses its wires and is routed again when a pin joined or left it, or when a cell on it
# was added, resized or moved. A flop that only gained a hold buffer at its input keeps its clock
# and scan enable wires, and a cell that only changed its threshold flavour keeps all of them.
set changed_nets [dict create]
set changed_cells 0
set swapped_cells 0
foreach instance [$block getInsts] {
  set name [$instance getName]
  set now [signature $instance]
  if {[dict exists $masters $name] && [dict get $masters $name] != [[$instance getMaster] getName]
      && [lindex [dict get $before $name] 0] == [lindex $now 0]} {
    incr swapped_cells
  }
  set was {}
  if {[dict exists $before $name]} {
    set was [dict get $before $name]
  }
  if {$was == $now} {
    continue
  }
  incr changed_cells
  if {$was != {} && [lrange $was 0 1] == [lrange $now 0 1]} {
    foreach net_was [lindex $was 2] net_now [lindex $now 2] {
      if {$net_was != $net_now} {
        dict set changed_nets $net_was 1
        dict set changed_nets $net_now 1
      }
    }
  } else {
    foreach net_name [concat [lindex $was 2] [lindex $now 2]] {
      dict set changed_nets $net_name 1
    }
  }
}
dict unset changed_nets ""

# A clock net found along the corridor loses its wires too.
foreach net $corridor_nets {
  dict set changed_nets [$net getName] 1
}
set rerouted [llength [dict keys $changed_nets]]

# The wires that stand go back to their nets, and those of the changed nets are dropped. With the
# standing wires detached, the incremental route counts only the demand of the nets it routes
# again (897 of 3,957,614 resources in R4's shift session). There it reported one overflow on M3
# and stopped with GRT-0116. Overflow is therefore allowed here, and the detailed route, whose
# markers sign-off judges, settles it.
global_route -end_incremental -allow_congestion -verbose \
  -congestion_report_file $out/congestion_eco_$mode.rpt
foreach {net_name wire} $held {
  set net [$block findNet $net_name]
  if {$net == "NULL" || [dict exists $changed_nets $net_name]} {
    odb::dbWire_destroy $wire
  } else {
    $wire attach $net
  }
}

# The incremental global route leaves a net alone unless repair changed it, so each clock net found
# along the corridor gets new guides by hand: the stack at each pin as the global route made it,
# one M6 piece across in the row of the pin west of the corridor, and the step between rows on M5
# in the column of the east pin, outside the corridor. This serves a net of two pins on either
# side of the corridor. Any other such net keeps the guides of the global route, is named in the
# log and in eco.rpt, and make corridor-check judges it as before.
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
    puts "ECO: corridor clock net [$net getName] has [llength $pins] pin guides and keeps its global route"
    return 0
  }
  lassign [lsort -integer -index 0 $pins] west east
  lassign $west wx1 wy1 wx2 wy2
  lassign $east ex1 ey1 ex2 ey2
  set die [$::block getDieArea]
  set centre [expr {([$die xMin] + [$die xMax]) / 2}]
  set half [expr {round(15.0 * $::dbu)}]
  if {$wx2 >= $centre - $half || $ex1 <= $centre + $half} {
    puts "ECO: corridor clock net [$net getName] has a pin inside the corridor and keeps its global route"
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
foreach net $corridor_nets {
  if {[corridor_guides $net]} {
    lappend guided $net
  }
}
global_connect

set channel [open $report a]
puts $channel [slack_line after]
puts $channel [format "%s: %d cells new, resized or moved, %d swapped in threshold, %d nets to route again" \
  $mode $changed_cells $swapped_cells $rerouted]
puts $channel [format "%s: %d clock nets found along the corridor, %d given new guides%s" $mode \
  [llength $corridor_nets] [llength $guided] \
  [expr {[llength $corridor_nets] > 0 ? " ([join [lmap net $corridor_nets {$net getName}] {, }])" : ""}]]
puts $channel [format "%s: %d nets without wires, %d nets kept free of buffers" $mode [unrouted_count] \
  [llength $guarded]]
close $channel

write_db $::env(ECO_OUTPUT)
