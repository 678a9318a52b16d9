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

stage_wire_model
stage_dont_use 1
source flow/eco_fixes.tcl

# A round after the threshold swaps (make closure) writes its reports and database under its own
# name.
set eco_name [expr {[info exists ::env(ECO_NAME)] ? $::env(ECO_NAME) : "eco"}]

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

# The constraints come after the parasitics, since the port budgets take their reference register
# from the clock arrivals when they are read (at_mean_arrival), and sign-off reads them after its
# extraction. Read before, in Q5's shift session, they counted the monitor capture inputs from a
# register that the extracted tree clocks later, and the session met a hold path at cap_data that
# sign-off missed by 30.7 ps at SS.
stage_read_constraints constraints/$mode.sdc 1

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

# NETS WITHOUT EXTRACTION
# With several corners loaded, read_spef -corner puts the extraction in a parasitic set of its own,
# and every net that the SPEF leaves out then has no wire at all for the timer: neither the
# estimate made above for a net that an earlier session changed, nor the resizer's estimate of a
# net that repair makes here. Q7's shift session timed the new 110 um net from a hold buffer at
# u_ring_node.line_valid[3] to the scan_out[9] driver with 0.6 fF, found no pin near the slew
# limit, and sign-off read 470 ps against 320 at SS. On that database, a session that reads the
# SPEF at each corner read 36 ps on that pin; after the estimate below it read 431 ps. Each net
# that has no wires when the session opens, and each net made in it, is therefore estimated
# again from its placement once the SPEF is read and after each repair command, so that the
# repair that follows, the slew mends and the reports see it.
set extracted_nets [dict create]
foreach net [$block getNets] {
  if {[$net getWire] != "NULL"} {
    dict set extracted_nets [$net getName] 1
  }
}

# A net that the timer cannot find by its database name is counted and named in the report.
set unfound_nets [dict create]
proc estimate_unextracted_nets {} {
  set count 0
  foreach net [$::block getNets] {
    if {[dict exists $::extracted_nets [$net getName]] || [$net isSpecial]
        || [$net getITermCount] + [$net getBTermCount] < 2} {
      continue
    }
    set sta_net [sta::find_net [$net getName]]
    if {$sta_net == "NULL" || $sta_net == ""} {
      dict set ::unfound_nets [$net getName] 1
      continue
    }
    est::estimate_parasitic_net $sta_net
    incr count
  }
  sta::delays_invalid
  return $count
}
set estimated_nets [estimate_unextracted_nets]

# SNAPSHOT
# Every cell's footprint and place before repair, so that only new, resized or moved cells count as
# changed afterwards.
set report $out/$eco_name.rpt
set channel [open $report a]
puts $channel [slack_line before]
puts $channel [format "%s: %d nets without wires, %d nets estimated from their placement, %d not found by the timer%s" \
  $mode [unrouted_count] $estimated_nets [dict size $unfound_nets] \
  [expr {[dict size $unfound_nets] > 0 ? " ([join [lrange [dict keys $unfound_nets] 0 9] {, }])" : ""}]]
close $channel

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
foreach file [glob -nocomplain $out/${eco_name}_setup_*.nets] {
  if {$file == "$out/${eco_name}_setup_$mode.nets"} {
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

estimate_unextracted_nets
repair_timing -hold -hold_margin 8
set estimated_nets [estimate_unextracted_nets]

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
set channel [open $out/${eco_name}_setup_$mode.nets w]
puts $channel [join [dict keys $critical] "\n"]
close $channel

# SLEW
# The scan enable leaves that reach the pass-through stages at the die edge, and the wire between
# the two stages, meet the 320 ps slew limit on estimates but not on their extraction (R6: up to
# 354 ps at SS on 53 pins). The driver of each net with a pin or an output port within 40 ps of the limit is sized
# up to at least twice its drive, a few rounds at most. With a 10 ps margin, R8's sign-off read
# 28 ps more than the session on the same pins (341 ps against 313 ps). This comes after repair, because the
# resizer's own commands stop with EST-0104 once a cell has been replaced outside them.
# Flops are sized here too, though placement and repair keep them at x1 (flow/stage.tcl). In R9's
# func session every pin left over the margin hung on a net that an x1 flop drives over 74 to 113
# um: a pass-through north stage flop down the corridor to its repeater (322.9 ps), a twiddle
# multiplier operand and a clock controller's done flag. Clock gates keep their sizes.
proc slew_violators {} {
  utl::teeStringBegin
  report_check_types -max_slew -violators -digits 4
  set lines [split [utl::teeStringEnd] "\n"]
  set pins {}
  foreach line $lines {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+([-0-9.]+)\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin slew]} {
      lappend pins $pin $slew
    }
  }
  return $pins
}

proc stronger_master {master} {
  if {![regexp {^([A-Za-z0-9]+)x(\d+)(f?)_ASAP7_75t_([A-Z]+)$} [$master getName] -> function drive - vt]
      || $vt == "SL" || [string match ICG* $function]} {
    return NULL
  }
  set best NULL
  set best_drive 0
  foreach library [[ord::get_db] getLibs] {
    foreach candidate [$library getMasters] {
      if {![regexp "^${function}x(\\d+)f?_ASAP7_75t_${vt}\$" [$candidate getName] -> size]
          || $size <= $drive} {
        continue
      }
      set wanted [expr {$size >= 2 * $drive}]
      set have [expr {$best_drive >= 2 * $drive}]
      if {$best == "NULL" || ($wanted && (!$have || $size < $best_drive)) || (!$wanted && !$have && $size > $best_drive)} {
        set best $candidate
        set best_drive $size
      }
    }
  }
  return $best
}

set_max_transition 280 [current_design]
set slew_before [expr {[llength [slew_violators]] / 2}]
set slew_sized 0
for {set round 0} {$round < 3} {incr round} {
  set drivers [dict create]
  foreach {pin slew} [slew_violators] {
    set name [string map {[ \\[ ] \\]} $pin]
    set split [string last / $name]
    if {$split < 0} {
      # an output port (Q4: scan_out[10] at 329.3 ps, whose driver this loop skipped)
      set bterm [$block findBTerm $pin]
      if {$bterm == "NULL" || [$bterm getNet] == "NULL"} {
        continue
      }
      set net [$bterm getNet]
    } else {
      set instance [$block findInst [string range $name 0 [expr {$split - 1}]]]
      if {$instance == "NULL"} {
        continue
      }
      set iterm [$instance findITerm [string range $name [expr {$split + 1}] end]]
      if {$iterm == "NULL" || [$iterm getNet] == "NULL"} {
        continue
      }
      set net [$iterm getNet]
    }
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        dict set drivers [[$other getInst] getName] [$other getInst]
      }
    }
  }
  set sized 0
  foreach instance [dict values $drivers] {
    set master [stronger_master [$instance getMaster]]
    if {$master != "NULL"} {
      replace_cell [$instance getName] [$master getName]
      incr sized
    }
  }
  incr slew_sized $sized
  if {$sized == 0} {
    break
  }
}
# Nets whose driver has no larger size get a repeater (flow/eco_fixes.tcl) below.
set slew_after [slew_violators]
set long_nets [fix_long_nets [dict keys $slew_after] BUFx12f_ASAP7_75t_L]

# STRUCTURE
# Clock sink pins over the clock slew limit get repeaters, and a scan chain that ends on
# synchronizing registers is mended (flow/eco_fixes.tcl). These edits are made in the database
# after the resizer's last command, which stops on a database changed outside it. The sessions
# that follow time the new clock latency and the new scan paths on estimates of their global
# routes, and repair them; the shift session comes last.
set clock_repeaters [fix_clock_leaves [clock_slew_violators] BUFx8_ASAP7_75t_SL]
set mended [fix_chain_ends $out/scan_chains.rpt]
set channel [open $report a]
foreach line [concat $long_nets $clock_repeaters $mended] {
  puts $channel "$mode: $line"
}
puts $channel [format "%s: %d long net repeaters, %d clock repeaters, %d scan chains mended" $mode \
  [llength $long_nets] [llength $clock_repeaters] [llength $mended]]
close $channel
set worst 0
foreach {pin slew} $slew_after {
  set worst [expr {max($worst, $slew)}]
}
set channel [open $report a]
puts $channel [format "%s: %d pins within 40 ps of the slew limit, %d drivers sized up, %d pins left, worst %.1f ps" \
  $mode $slew_before $slew_sized [expr {[llength $slew_after] / 2}] $worst]
close $channel

# PLACEMENT
# Cells of an unchanged footprint are locked, so that legalisation moves only new and resized
# cells. A resized cell that placement had fixed in place (a pass-through stage flop) may move too,
# since its larger footprint overlaps its neighbour in the stage's block (R9: north_stage[25] at
# x2 over north_stage[39]). Each gets its fixed status back afterwards.
set locked {}
set released {}
foreach instance [$block getInsts] {
  set name [$instance getName]
  if {![dict exists $before $name]} {
    continue
  }
  set resized [expr {[lindex [dict get $before $name] 0] != [footprint $instance]}]
  if {!$resized && [$instance getPlacementStatus] == "PLACED"} {
    $instance setPlacementStatus LOCKED
    lappend locked $instance
  } elseif {$resized && [$instance getPlacementStatus] in {FIRM FIXED}} {
    lappend released $instance [$instance getPlacementStatus]
    $instance setPlacementStatus PLACED
  }
}
detailed_placement
foreach instance $locked {
  $instance setPlacementStatus PLACED
}
foreach {instance status} $released {
  $instance setPlacementStatus $status
}
set channel [open $report a]
puts $channel [format "%s: %d resized cells released from their fixed place for legalisation%s" $mode \
  [expr {[llength $released] / 2}] [join [lmap {instance status} $released {format " %s" [$instance getName]}] ,]]
close $channel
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

set rerouted [llength [dict keys $changed_nets]]

# The wires that stand go back to their nets, and those of the changed nets are dropped. With the
# standing wires detached, the incremental route counts only the demand of the nets it routes
# again (897 of 3,957,614 resources in R4's shift session). There it reported one overflow on M3
# and stopped with GRT-0116. Overflow is therefore allowed here, and the detailed route, whose
# markers sign-off judges, settles it.
global_route -end_incremental -allow_congestion -verbose \
  -congestion_report_file $out/congestion_${eco_name}_$mode.rpt
foreach {net_name wire} $held {
  set net [$block findNet $net_name]
  if {$net == "NULL" || [dict exists $changed_nets $net_name]} {
    odb::dbWire_destroy $wire
  } else {
    $wire attach $net
  }
}

global_connect

set channel [open $report a]
puts $channel [slack_line after]
puts $channel [format "%s: %d cells new, resized or moved, %d swapped in threshold, %d nets to route again" \
  $mode $changed_cells $swapped_cells $rerouted]
puts $channel [format "%s: %d nets without wires, %d nets kept free of buffers, %d nets estimated from their placement after repair" \
  $mode [unrouted_count] [llength $guarded] $estimated_nets]
close $channel

write_db $::env(ECO_OUTPUT)
