# ECO FIXES
# Structural mends that flow/eco.tcl makes on a routed database, besides the resizer's repair.
# Each acts only where it finds its fault, so on a database without one it changes nothing. New
# and reconnected cells are placed here, legalised by the session's detailed placement and
# routed by its incremental global route and flow/eco_route.tcl, like the resizer's cells.
source flow/scan_rules.tcl

proc fix_driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

# The input pin on the scan flop's QN net that starts the path to the pin given, through the
# buffers that the ECO may have put on that path, and the flop itself; NULL for the flop where the
# path starts at a port or passes logic.
proc fix_path_source {iterm} {
  set entry $iterm
  while 1 {
    set net [$entry getNet]
    if {$net == "NULL"} {
      error "ECO: [[$entry getInst] getName]/[[$entry getMTerm] getName] has no net"
    }
    set driver [fix_driver_of $net]
    if {$driver == "NULL"} {
      return [list $entry NULL]
    }
    set instance [$driver getInst]
    set master [[$instance getMaster] getName]
    if {[string match SDFH* $master]} {
      return [list $entry $instance]
    }
    if {![regexp {^(BUF|HB)} $master]} {
      # logic, as on the OCC program register's chain, which the RTL builds
      return [list $entry NULL]
    }
    set entry [$instance findITerm A]
  }
}

# CHAIN ENDS
# Where a chain ends on a run of synchronizing registers, the flop before that run moves to the
# end: its scan input now feeds the run's head, the run's last flop feeds it, and it drives the
# path to scan_out. In Q5, chain 9 ended on the ring reset synchronizer's two stages. Chain
# lengths and the scan enable stay as they were. Returns one line for each chain mended, and
# rewrites its line in the chain report.
proc fix_chain_ends {chain_report} {
  set mended {}
  for {set index 0} {[$::block findBTerm "scan_out\[$index\]"] != "NULL"} {incr index} {
    # The stitch's output buffer may have been replaced by repair (Q5: chains 8 and 9), so the
    # path is traced back from the port. A flop that drives the port itself hands it its pin.
    set port [$::block findBTerm "scan_out\[$index\]"]
    set driver [expr {[$port getNet] == "NULL" ? "NULL" : [fix_driver_of [$port getNet]]}]
    if {$driver == "NULL"} {
      continue
    }
    # Only the port's own driver moves to the new last flop. The buffers between it and the old
    # last flop may also drive that flop's functional loads: in build Q6 the path from scan_out[9]
    # passed a buffer of the ring reset synchronizer's output net, and moving that buffer's input
    # put the ring node's reset on u_ring_node.line_valid[3] (sign-off's equivalence check failed
    # on 9 ring node registers, and the workload run on the netlist lost every ring word).
    if {[string match SDFH* [[[$driver getInst] getMaster] getName]]} {
      lassign [list $port [$driver getInst]] out_entry last
    } elseif {[regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
      if {[llength [[$port getNet] getITerms]] != 1} {
        error "ECO: the driver of scan_out\[$index\] has loads beside the port"
      }
      set out_entry [[$driver getInst] findITerm A]
      set last [lindex [fix_path_source $out_entry] 1]
    } else {
      continue
    }
    if {$last == "NULL" || ![synchronizing_register [$last getName]]} {
      continue
    }
    # The run of synchronizing registers at the chain's end, from its head to the last flop
    set head $last
    while 1 {
      lassign [fix_path_source [$head findITerm SI]] head_entry previous
      if {$previous == "NULL"} {
        error "ECO: chain $index holds synchronizing registers alone"
      }
      if {![synchronizing_register [$previous getName]]} {
        break
      }
      set head $previous
    }
    set head_si [$head findITerm SI]
    set previous_si [$previous findITerm SI]
    set from_before [$previous_si getNet]
    set from_previous [$head_si getNet]
    set from_last [[$last findITerm QN] getNet]
    $head_si disconnect
    $head_si connect $from_before
    $previous_si disconnect
    $previous_si connect $from_last
    $out_entry disconnect
    $out_entry connect $from_previous
    lappend mended [format "chain %d: %s to %s now ahead of %s, which ends the chain" $index \
      [$head getName] [$last getName] [$previous getName]]

    if {[file exists $chain_report]} {
      set channel [open $chain_report]
      set lines [split [string trimright [read $channel] "\n"] "\n"]
      close $channel
      set lines [lmap line $lines {
        if {[regexp {^chain (\d+) } $line -> number] && $number == $index} {
          set line "[string range $line 0 [string last " " $line]][$previous getName]"
        }
        set line
      }]
      set channel [open $chain_report w]
      puts $channel [join $lines "\n"]
      close $channel
    }
  }
  return $mended
}

# REPEATERS
# A buffer at the point given, in the row there, drives the loads given, which leave the net. It
# is made in the database, after the session's last resizer command: a buffer made there before
# repair_timing stopped it with EST-0104, and the resizer's insert_buffer stopped the session with
# a floating point exception. The new net takes the old one's type. Returns the buffer.
proc fix_repeater {net loads master_name name x y} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master == "NULL" || [$::block findInst $name] != "NULL" || [$::block findNet "${name}_net"] != "NULL"} {
    error "ECO: no repeater $name of $master_name"
  }
  set buffer [odb::dbInst_create $::block $master $name]
  set output [odb::dbNet_create $::block "${name}_net"]
  $output setSigType [$net getSigType]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  set core [$::block getCoreArea]
  set row_height [[[lindex [$::block getRows] 0] getSite] getHeight]
  set row [expr {max(0, ($y - [$core yMin]) / $row_height)}]
  set left [expr {max([$core xMin], $x - [$master getWidth] / 2)}]
  $buffer setLocation $left [expr {[$core yMin] + $row * $row_height}]
  $buffer setPlacementStatus PLACED
  return $buffer
}

# The database pin of a pin named in a timing report, NULL for a port. The report writes the
# brackets of a register's name plain, and the database escapes them.
proc fix_iterm_of {pin} {
  set name [string map {[ \\[ ] \\]} $pin]
  set split [string last / $name]
  if {$split < 0} {
    return NULL
  }
  set instance [$::block findInst [string range $name 0 [expr {$split - 1}]]]
  if {$instance == "NULL"} {
    return NULL
  }
  return [$instance findITerm [string range $name [expr {$split + 1}] end]]
}

proc fix_location {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc fix_distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Long data nets. A net whose far loads break the slew limit though its driver has no larger size
# is a matter of wire. A repeater goes half way from the driver to the farthest of those loads,
# and takes every load that is nearer to it than to the driver. In build Q5 the scan enable
# branch 16, a BUFx24 at y = 152 um, reached leaves from y = 2 to 212 um and read 351 ps at the
# far end at sign-off (limit 320). Returns the repeaters made.
proc fix_long_nets {pins_over master_name} {
  set nets [dict create]
  foreach pin $pins_over {
    set term [fix_iterm_of $pin]
    if {$term == "NULL" || [$term getNet] == "NULL"} {
      continue
    }
    dict lappend nets [[$term getNet] getName] $term
  }
  set made {}
  dict for {net_name terms} $nets {
    set net [$::block findNet $net_name]
    set driver [fix_driver_of $net]
    if {$driver == "NULL" || [$net getSigType] == "CLOCK"
        || [stronger_master [[$driver getInst] getMaster]] != "NULL"} {
      continue
    }
    set origin [fix_location $driver]
    set farthest [lindex [lsort -integer -decreasing -index 1 [lmap term $terms {
      list $term [fix_distance $origin [fix_location $term]]}]] 0 0]
    lassign $origin x0 y0
    lassign [fix_location $farthest] x1 y1
    set point [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [fix_distance $point [fix_location $iterm]] < [fix_distance $origin [fix_location $iterm]]} {
        lappend loads $iterm
      }
    }
    set name "eco_repeater_[regsub -all {[^A-Za-z0-9_]} $net_name _]"
    set name [[fix_repeater $net $loads $master_name $name {*}$point] getName]
    lappend made [format "%s: repeater %s at (%.1f %.1f) um takes %d of its loads" $net_name $name \
      [expr {[lindex $point 0] / double($::dbu)}] [expr {[lindex $point 1] / double($::dbu)}] [llength $loads]]
  }
  return $made
}

# Leaf clock nets. A leaf buffer stands at the corridor's edge, and its registers in the band are
# reached below M5, on wires of high resistance (flow/cts.tcl). In build Q5 a leaf buffer of the
# ring target's gated clock at x = 103 um reached a register 28 um west and 41 um south on M2 and
# M3 alone, 101 ps of slew at TT against sign-off's 60 ps. A repeater at the x of the centre of
# the loads over the limit, half way in y from the driver to that centre, takes those loads and
# any load nearer to it than to the driver; its input net crosses the band horizontally, which
# may run on M6. A repeater in the driver's row does not shorten a wire that runs north or south:
# on build Q4's routed database the ring port's clock gate, 85 um north of its tap buffer, read
# 56.4 ps, and with a repeater in the driver's row 63.6 ps in the next session.
proc fix_clock_leaves {pins_over master_name} {
  set nets [dict create]
  foreach pin $pins_over {
    set term [fix_iterm_of $pin]
    if {$term == "NULL" || [$term getNet] == "NULL"} {
      continue
    }
    dict lappend nets [[$term getNet] getName] $term
  }
  set made {}
  dict for {net_name terms} $nets {
    set net [$::block findNet $net_name]
    if {[$net getSigType] != "CLOCK"} {
      continue
    }
    set driver [fix_driver_of $net]
    if {$driver == "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
      puts "ECO: clock net $net_name over the slew limit has no buffer driver and is left alone"
      continue
    }
    set origin [fix_location $driver]
    set x 0
    foreach term $terms {
      incr x [lindex [fix_location $term] 0]
    }
    set y 0
    foreach term $terms {
      incr y [lindex [fix_location $term] 1]
    }
    set point [list [expr {$x / [llength $terms]}] \
      [expr {([lindex $origin 1] + $y / [llength $terms]) / 2}]]
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && ([lsearch -exact $terms $iterm] >= 0
          || [fix_distance $point [fix_location $iterm]] < [fix_distance $origin [fix_location $iterm]])} {
        lappend loads $iterm
      }
    }
    set name "eco_clock_repeater_[regsub -all {[^A-Za-z0-9_]} $net_name _]"
    set name [[fix_repeater $net $loads $master_name $name {*}$point] getName]
    lappend made [format "%s: repeater %s at (%.1f %.1f) um takes %d of its %d loads" $net_name $name \
      [expr {[lindex $point 0] / double($::dbu)}] [expr {[lindex $point 1] / double($::dbu)}] \
      [llength $loads] [expr {[llength [$net getITerms]] + [llength $loads] - 1}]]
  }
  return $made
}

# Sign-off judges the clock slew at the tree's sinks: registers, latches, clock gates and macros.
# The tree's own buffers are left alone here, so the tree above the leaves keeps its balance (a
# first closure session that also took buffer inputs put repeaters on dsp_clk trunk nets).
proc fix_clock_sink {instance} {
  set master [$instance getMaster]
  return [expr {[$master isBlock] || [regexp {^(SDF|DFF|DHL|DLL|ICG|ASYNC)} [$master getName]]}]
}

# Sink clock pins over clock_slew_limit ps at TT, the corner at which sign-off judges clock slew
# (limit 60 ps). The timer's clock path limit (set_max_transition -clock_path) left
# the report unchanged, so the limit is set on the design for the report, the pins on nets of
# type CLOCK are kept, and the library's 320 ps limit is set back.
set clock_slew_limit 56
proc clock_slew_violators {} {
  set_max_transition $::clock_slew_limit [current_design]
  utl::teeStringBegin
  report_check_types -scenes TT -max_slew -violators -digits 4
  set lines [split [utl::teeStringEnd] "\n"]
  set_max_transition 320 [current_design]
  set pins {}
  foreach line $lines {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+([-0-9.]+)\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin slew]} {
      set term [fix_iterm_of $pin]
      if {$term != "NULL" && [$term getNet] != "NULL" && [[$term getNet] getSigType] == "CLOCK"
          && [$term isInputSignal] && [fix_clock_sink [$term getInst]]} {
        lappend pins $pin
        puts [format "ECO: clock pin %s at %.1f ps at TT" $pin $slew]
      }
    }
  }
  return $pins
}
