# SESSION
# Release 1.0's routed database and the cones that eco/dac_clips/cone.py extracted from the
# patched netlist. The database written holds the new logic placed and stitched, and the changed
# nets with new guides but no wires.
package require json

source flow/stage.tcl
stage_read_db $::env(ECO_INPUT)
stage_wire_model
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.3
set_global_routing_layer_adjustment M4-M7 0.2

set report $out/functional.rpt
set channel [open $report w]
close $channel

proc report_line {line} {
  set channel [open $::report a]
  puts $channel $line
  close $channel
  puts "functional: $line"
}

set started [clock milliseconds]
proc report_time {step} {
  set now [clock milliseconds]
  report_line [format "time %s %.1f s" $step [expr {($now - $::started) / 1000.0}]]
  set ::started $now
}

set cells_before [llength [$block getInsts]]
set existing [dict create]
foreach instance [$block getInsts] {
  dict set existing [$instance getName] [$instance getLocation]
}

# FILL
remove_fillers
set fill_removed [expr {$cells_before - [llength [$block getInsts]]}]
report_line "fill cells removed: $fill_removed"

# CORRIDOR
# The pass-through bus takes M5 and M7 in the middle 30 um of the die, and clock wires may only
# cross it on M6 (make corridor-check).
set die [$block getDieArea]
set die_centre [expr {([$die xMin] + [$die xMax]) / 2}]
set corridor_low [expr {$die_centre - round(15.0 * $dbu)}]
set corridor_high [expr {$die_centre + round(15.0 * $dbu)}]

# Each net whose pins change loses its wires and is routed again.
global_route -start_incremental
report_time read

set changed [dict create]
proc touch {net} {
  if {$net != "NULL"} {
    dict set ::changed [$net getName] 1
  }
}

# QUERIES
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc is_buffer {instance} {
  return [regexp {^(BUF|HB)[0-9x]} [[$instance getMaster] getName]]
}

proc is_flop {instance} {
  return [regexp {^(SDFH|DFFHQN)} [[$instance getMaster] getName]]
}

proc function_of {master_name} {
  return [regsub {x[p0-9]+f?_ASAP7_75t_[A-Z]+$} $master_name ""]
}

proc centre {instance} {
  set box [$instance getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc microns {value} {
  return [format %.1f [expr {double($value) / $::dbu}]]
}

# The signal behind any repair buffers that the database put on a net
proc signal_root {net} {
  for {set step 0} {$step < 32} {incr step} {
    set driver [net_driver $net]
    if {$driver == "NULL" || ![is_buffer [$driver getInst]] || [$net getSigType] == "CLOCK"} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $net
}

# The nets that carry one signal, from its root through repair buffers
proc signal_nets {root} {
  set nets {}
  set queue [list $root]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    lappend nets $net
    foreach iterm [$net getITerms] {
      set instance [$iterm getInst]
      if {![$iterm isOutputSignal] && [is_buffer $instance] && [[$instance findITerm Y] getNet] != "NULL"} {
        lappend queue [[$instance findITerm Y] getNet]
      }
    }
  }
  return $nets
}

# Input pins that read a net, directly or through repair buffers
proc buffered_loads {net} {
  set loads {}
  set queue [list $net]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set instance [$iterm getInst]
      if {[is_buffer $instance]} {
        set output [[$instance findITerm Y] getNet]
        if {$output != "NULL"} {
          lappend queue $output
        }
      } else {
        lappend loads $iterm
      }
    }
  }
  return $loads
}

proc nearest_net {candidates point} {
  set best NULL
  set best_distance 0
  foreach {net place} $candidates {
    set gap [distance $place $point]
    if {$best == "NULL" || $gap < $best_distance} {
      set best $net
      set best_distance $gap
    }
  }
  return [list $best $best_distance]
}

# Database names escape the brackets of bit selects.
proc database_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc plain_name {name} {
  return [string map {\\ ""} $name]
}

# CONES
set channel [open $::env(ECO_CONE)]
set cone [json::json2dict [read $channel]]
close $channel

set flops [dict create]
foreach instance [$block getInsts] {
  if {[is_flop $instance]} {
    dict set flops [lindex [split [plain_name [$instance getName]] \$] 0] $instance
  }
}

# Synthesized nets of the cone and the database nets that now carry them
set mapped [dict create]
set created [dict create]
set added {}
set net_index 0
proc new_net {} {
  while {[$::block findNet "dac_clips_net_$::net_index"] != "NULL"} {
    incr ::net_index
  }
  set net [odb::dbNet_create $::block "dac_clips_net_$::net_index"]
  dict set ::created $net 1
  touch $net
  return $net
}

# REGISTERS
# A register of the release keeps its scan flop and takes the new cone at D. A new register is an
# SDFH scan flop of the register's own name.
set flop_master [[ord::get_db] findMaster SDFHx1_ASAP7_75t_L]
set new_flops {}
set changed_flops {}
foreach register [dict get $cone registers] {
  set name [dict get $register register]
  if {[dict exists $flops $name]} {
    lappend changed_flops [list [dict get $flops $name] [dict get $register data]]
    continue
  }
  set instance [odb::dbInst_create $block $flop_master [database_name [dict get $register instance]]]
  set output [new_net]
  [$instance findITerm QN] connect $output
  dict set flops $name $instance
  lappend new_flops [list $instance [dict get $register data]]
  lappend added $instance
}

# BOUNDARY
# A port is read behind its port buffer, and a constant from a tie cell of its own.
proc port_reader_net {name} {
  set net [[$::block findBTerm $name] getNet]
  for {set step 0} {$step < 8} {incr step} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1 || ![is_buffer [[lindex $loads 0] getInst]]} {
      break
    }
    set instance [[lindex $loads 0] getInst]
    set net [[$instance findITerm Y] getNet]
    if {[string match BUF* [[$instance getMaster] getName]]} {
      break
    }
  }
  return $net
}

set tie_index 0
foreach entry [dict get $cone boundary] {
  set kind [dict get $entry kind]
  switch $kind {
    flop {
      set iterm [[dict get $flops [dict get $entry register]] findITerm [dict get $entry pin]]
    }
    macro {
      set iterm [[$block findInst [dict get $entry instance]] findITerm [dict get $entry pin]]
    }
    port {
      dict set mapped [dict get $entry net] [port_reader_net [dict get $entry port]]
      continue
    }
    tie_high - tie_low {
      set master [[ord::get_db] findMaster [expr {$kind == "tie_high" ? "TIEHIx1_ASAP7_75t_L" : "TIELOx1_ASAP7_75t_L"}]]
      set instance [odb::dbInst_create $block $master "dac_clips_tie_$tie_index"]
      incr tie_index
      lappend added $instance
      set iterm [$instance findITerm [expr {$kind == "tie_high" ? "H" : "L"}]]
    }
  }
  set net [$iterm getNet]
  if {$net == "NULL"} {
    set net [new_net]
    $iterm connect $net
  }
  dict set mapped [dict get $entry net] $net
}
report_time boundary

# REUSE
# A cone gate whose function on the same signals already stands in the database is not copied:
# its output is taken from the standing gate, and a cone buffer passes its input on. Signals are
# compared behind repair buffers.
proc reusable {cell} {
  set master [dict get $cell master]
  set inputs {}
  set outputs {}
  foreach {pin net} [dict get $cell pins] {
    set mterm [[[ord::get_db] findMaster $master] findMTerm $pin]
    if {[$mterm getIoType] == "OUTPUT"} {
      lappend outputs $pin $net
    } elseif {[dict exists $::mapped $net]} {
      lappend inputs $pin [signal_root [dict get $::mapped $net]]
    } else {
      return {}
    }
  }
  if {[function_of $master] == "BUF"} {
    return [list [lindex $outputs 1] [dict get $::mapped [dict get [dict get $cell pins] A]]]
  }
  lassign $inputs first_pin first_root
  foreach load [buffered_loads $first_root] {
    set candidate [$load getInst]
    if {[[$load getMTerm] getName] != $first_pin
        || [function_of [[$candidate getMaster] getName]] != [function_of $master]} {
      continue
    }
    set same 1
    foreach {pin root} $inputs {
      set iterm [$candidate findITerm $pin]
      if {$iterm == "NULL" || [$iterm getNet] == "NULL" || [signal_root [$iterm getNet]] != $root} {
        set same 0
        break
      }
    }
    set result {}
    foreach {pin net} $outputs {
      set output [[$candidate findITerm $pin] getNet]
      if {$output == "NULL"} {
        set same 0
      }
      lappend result $net $output
    }
    if {$same} {
      return $result
    }
  }
  return {}
}

set pending [dict get $cone cells]
set reused 0
set passed 0
while 1 {
  set left {}
  foreach cell $pending {
    set outputs [reusable $cell]
    if {$outputs == {}} {
      lappend left $cell
      continue
    }
    foreach {net database_net} $outputs {
      dict set mapped $net $database_net
    }
    if {[function_of [dict get $cell master]] == "BUF"} {
      incr passed
    } else {
      incr reused
    }
  }
  if {[llength $left] == [llength $pending]} {
    break
  }
  set pending $left
}
report_line "cone: [llength [dict get $cone cells]] cells, $reused found standing, $passed buffers passed over, [llength $pending] to add"
report_time reuse

# NEW CELLS
set cell_index 0
foreach cell $pending {
  while {[$block findInst "dac_clips_cell_$cell_index"] != "NULL"} {
    incr cell_index
  }
  set instance [odb::dbInst_create $block [[ord::get_db] findMaster [dict get $cell master]] "dac_clips_cell_$cell_index"]
  lappend added $instance
  foreach {pin net} [dict get $cell pins] {
    if {![dict exists $mapped $net]} {
      dict set mapped $net [new_net]
    }
    set database_net [dict get $mapped $net]
    [$instance findITerm $pin] connect $database_net
    touch $database_net
  }
}

foreach entry $new_flops {
  lassign $entry instance data
  [$instance findITerm D] connect [dict get $mapped $data]
  touch [dict get $mapped $data]
}

foreach net [dict keys $created] {
  if {[net_driver $net] == "NULL"} {
    error "new net [$net getName] has no driver"
  }
}

# D PINS
set swept_from {}
foreach entry $changed_flops {
  lassign $entry instance data
  set iterm [$instance findITerm D]
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect [dict get $mapped $data]
  touch $old
  touch [dict get $mapped $data]
  lappend swept_from $old
}
report_line "registers: [llength $new_flops] new scan flops, [llength $changed_flops] D pins moved"
report_time connect

# SWEEP
# Gates left without loads go, from the nets that the moved D pins left, until none is left.
# Flops, macros, clock cells and ports stay.
proc removable {instance} {
  set master [$instance getMaster]
  if {[$master isBlock] || [is_flop $instance] || [string match ICG* [$master getName]]} {
    return 0
  }
  foreach iterm [$instance getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] != "NULL" && [[$iterm getNet] getSigType] == "CLOCK"} {
      return 0
    }
  }
  return 1
}

set removed {}
set queue [lmap net $swept_from {$net getName}]
while {[llength $queue] > 0} {
  set queue [lassign $queue name]
  set net [$block findNet $name]
  if {$net == "NULL" || [$net getBTermCount] > 0} {
    continue
  }
  set driver [net_driver $net]
  if {[$net getITermCount] != ($driver == "NULL" ? 0 : 1)} {
    continue
  }
  if {$driver == "NULL"} {
    dict unset changed $name
    odb::dbNet_destroy $net
    continue
  }
  set instance [$driver getInst]
  if {![removable $instance]} {
    continue
  }
  # A full or half adder goes only once both its outputs are unread.
  set inputs {}
  set outputs {}
  foreach iterm [$instance getITerms] {
    set pin_net [$iterm getNet]
    if {$pin_net == "NULL" || [$pin_net getSigType] != "SIGNAL"} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      lappend outputs $pin_net
    } else {
      lappend inputs $pin_net
    }
  }
  set read 0
  foreach output $outputs {
    if {[$output getITermCount] + [$output getBTermCount] > 1} {
      set read 1
    }
  }
  if {$read} {
    continue
  }
  lappend removed [$instance getName]
  odb::dbInst_destroy $instance
  foreach output $outputs {
    dict unset changed [$output getName]
    odb::dbNet_destroy $output
  }
  foreach input $inputs {
    touch $input
    lappend queue [$input getName]
  }
}
report_line "swept: [llength $removed] cells removed"
report_time sweep

# PLACEMENT
# Each new cell moves to the centroid of the nets it joins, where a net stands at the centroid of
# its other pins and counts once. Signals read by more than 16 pins, such as the reset, are left
# out, since repair buffers carry them over the block. A few rounds let a pipeline spread between
# its ends.
set wide [dict create]
proc is_wide {net} {
  if {[dict exists $::created $net]} {
    return 0
  }
  set root [signal_root $net]
  if {![dict exists $::wide $root]} {
    dict set ::wide $root [expr {[llength [buffered_loads $root]] > 16}]
  }
  return [dict get $::wide $root]
}

set position [dict create]
set new_cells [dict create]
foreach instance $added {
  dict set new_cells $instance 1
}

# A new cell counts once it has a place of its own.
proc pin_place {iterm} {
  set instance [$iterm getInst]
  if {[dict exists $::position $instance]} {
    return [list [dict get $::position $instance]]
  }
  if {[dict exists $::new_cells $instance]} {
    return {}
  }
  return [list [centre $instance]]
}

proc mean {points} {
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  return [list [expr {round($x / [llength $points])}] [expr {round($y / [llength $points])}]]
}

proc net_points {instance} {
  set points {}
  foreach iterm [$instance getITerms] {
    set net [$iterm getNet]
    if {$net == "NULL" || [$net getSigType] != "SIGNAL" || [is_wide $net]} {
      continue
    }
    set others {}
    foreach other [$net getITerms] {
      if {[$other getInst] != $instance} {
        lappend others {*}[pin_place $other]
      }
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend others [list [$box xCenter] [$box yCenter]]
    }
    if {[llength $others] > 0} {
      lappend points [mean $others]
    }
  }
  return $points
}

for {set round 0} {$round < 40} {incr round} {
  foreach instance $added {
    set points [net_points $instance]
    if {[llength $points] > 0} {
      dict set position $instance [mean $points]
    }
  }
}
set placed [dict values $position]
foreach instance $added {
  if {![dict exists $position $instance]} {
    dict set position $instance [mean $placed]
  }
}
# New flops stand clear of the pass-through corridor, the middle 30 um of the die, on its nearer
# side and 3 um out, which covers the largest move in legalisation. A flop in the corridor pulled
# its clock leaf along it, and the router ran that leaf on M5, one of the bus layers, where clock
# wires may only cross on M6 (make corridor-check).
set flop_margin [expr {round(3.0 * $dbu)}]
foreach entry $new_flops {
  set instance [lindex $entry 0]
  lassign [dict get $position $instance] x y
  if {$x > $corridor_low - $flop_margin && $x < $corridor_high + $flop_margin} {
    if {$x < $die_centre} {
      set x [expr {$corridor_low - $flop_margin}]
    } else {
      set x [expr {$corridor_high + $flop_margin}]
    }
    dict set position $instance [list $x $y]
  }
}

foreach instance $added {
  lassign [dict get $position $instance] x y
  set master [$instance getMaster]
  $instance setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $instance setPlacementStatus PLACED
}

set locked {}
foreach instance [$block getInsts] {
  if {[dict exists $existing [$instance getName]] && [$instance getPlacementStatus] == "PLACED"} {
    $instance setPlacementStatus LOCKED
    lappend locked $instance
  }
}
detailed_placement
foreach instance $locked {
  $instance setPlacementStatus PLACED
}
check_placement -verbose

set displacement 0
foreach instance $added {
  set displacement [expr {max($displacement, [distance [dict get $position $instance] [centre $instance]])}]
}
set moved 0
foreach instance [$block getInsts] {
  set name [$instance getName]
  if {[dict exists $existing $name] && [dict get $existing $name] != [$instance getLocation]} {
    incr moved
  }
}
report_line "placement: [llength $added] cells placed, largest move in legalisation [microns $displacement] um, $moved standing cells moved"

# SIGNAL COPIES
# A new pin on such a signal reads the copy whose driver stands nearest.
set copies 0
foreach instance $added {
  foreach iterm [$instance getITerms] {
    set net [$iterm getNet]
    if {$net == "NULL" || [$iterm isOutputSignal] || [$net getSigType] != "SIGNAL" || [dict exists $created $net]
        || ![is_wide $net]} {
      continue
    }
    set candidates {}
    foreach copy [signal_nets [signal_root $net]] {
      set driver [net_driver $copy]
      if {$driver != "NULL"} {
        lappend candidates $copy [centre [$driver getInst]]
      }
    }
    set nearest [lindex [nearest_net $candidates [centre $instance]] 0]
    if {$nearest != "NULL" && $nearest != $net} {
      $iterm disconnect
      $iterm connect $nearest
      touch $nearest
      incr copies
    }
  }
}
report_line "signal copies: $copies new pins moved to a nearer buffered copy of their signal"
report_time placement

# CLOCK
# A new flop takes the nearest leaf of the dsp_clk tree, a net below the clock controller's output
# that clocks registers. The net named after the RTL clock is that output itself, ahead of the
# trunk and the tree. Nearest means the leaf with a register beside the new flop, so that its
# wire grows least. A leaf with its buffer or a register in the corridor is passed over, since
# the whole leaf is routed again and may then run along the corridor.
proc in_corridor {point} {
  set x [lindex $point 0]
  return [expr {$x >= $::corridor_low && $x <= $::corridor_high}]
}

set clock_root [[[$block findInst u_occ_dsp.u_clock_mux.u_mux] findITerm Y] getNet]
set leaves {}
set leaf_pins {}
set corridor_leaves 0
set queue [list $clock_root]
while {[llength $queue] > 0} {
  set queue [lassign $queue net]
  set registers {}
  set crossing [in_corridor [centre [[net_driver $net] getInst]]]
  foreach iterm [$net getITerms] {
    set instance [$iterm getInst]
    if {[$iterm isOutputSignal]} {
      continue
    }
    if {[string match BUF* [[$instance getMaster] getName]]} {
      lappend queue [[$instance findITerm Y] getNet]
    } elseif {[is_flop $instance] && [[$iterm getMTerm] getName] == "CLK"} {
      lappend registers $net [centre $instance]
      set crossing [expr {$crossing || [in_corridor [centre $instance]]}]
    }
  }
  if {[llength $registers] == 0} {
    continue
  }
  lappend leaves $net [centre [[net_driver $net] getInst]]
  if {$crossing} {
    incr corridor_leaves
  } else {
    lappend leaf_pins {*}$registers
  }
}

# The leaves keep the tree's wiring rule when they are routed again.
set tree_rules 0
foreach net [$block getNets] {
  if {[$net getSigType] == "CLOCK" && [$net getNonDefaultRule] != "NULL"} {
    incr tree_rules
  }
}

# A leaf takes at most eight new flops, so that no leaf buffer sees its load grow by more than
# eight clock pins and their wire.
set leaf_lines {}
set joined [dict create]
foreach entry $new_flops {
  set instance [lindex $entry 0]
  set open_pins {}
  foreach {net place} $leaf_pins {
    if {![dict exists $joined $net] || [dict get $joined $net] < 8} {
      lappend open_pins $net $place
    }
  }
  lassign [nearest_net $open_pins [centre $instance]] leaf gap
  dict incr joined $leaf
  if {$tree_rules > 0 && [$leaf getNonDefaultRule] == "NULL"} {
    error "clock leaf [$leaf getName] has no wiring rule"
  }
  lappend leaf_lines [format "  %s on %s, %s um from its nearest register and %s um from its buffer" \
    [$instance getName] [$leaf getName] [microns $gap] \
    [microns [distance [centre $instance] [centre [[net_driver $leaf] getInst]]]]]
  [$instance findITerm CLK] connect $leaf
  touch $leaf
}
report_line "clock: [expr {[llength $leaves] / 2}] dsp_clk leaf nets, $corridor_leaves of them in the corridor, $tree_rules clock nets with a wiring rule"
foreach line $leaf_lines {
  report_line $line
}

# SCAN ENABLE
set enables [dict create]
foreach instance [$block getInsts] {
  if {[string match SDFH* [[$instance getMaster] getName]]} {
    set net [[$instance findITerm SE] getNet]
    if {$net != "NULL" && ![dict exists $enables $net]} {
      dict set enables $net [centre [[net_driver $net] getInst]]
    }
  }
}
foreach entry $new_flops {
  set instance [lindex $entry 0]
  lassign [nearest_net $enables [centre $instance]] net gap
  [$instance findITerm SE] connect $net
  touch $net
}

# SCAN CHAINS
# Chains 0 to 7 are the dsp_clk chains. Each new flop goes into the link between two flops of
# these chains whose ends are nearest to it, counted as the sum of both distances, while the eight
# chain lengths stay within 5%. A long link that merely passes by would leave an x1 flop driving
# a long wire. The chain ends do not change.
proc next_in_chain {net} {
  set queue [list $net]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set instance [$iterm getInst]
      if {[[$iterm getMTerm] getName] == "SI"} {
        return $iterm
      }
      if {[is_buffer $instance]} {
        lappend queue [[$instance findITerm Y] getNet]
      }
    }
  }
  return NULL
}

set links {}
set lengths {}
for {set chain 0} {$chain < 8} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set previous NULL
  set length 0
  while 1 {
    set iterm [next_in_chain $net]
    if {$iterm == "NULL"} {
      break
    }
    set instance [$iterm getInst]
    if {$previous != "NULL"} {
      lappend links [list $chain $previous $iterm]
    }
    incr length
    set previous $instance
    set net [[$instance findITerm QN] getNet]
  }
  lappend lengths $length
}
report_line "dsp_clk chains before: [join $lengths { }]"

proc spread {lengths} {
  set longest [tcl::mathfunc::max {*}$lengths]
  return [expr {double($longest - [tcl::mathfunc::min {*}$lengths]) / $longest}]
}

set chain_lines {}
foreach entry $new_flops {
  set instance [lindex $entry 0]
  set point [centre $instance]
  set best ""
  set index 0
  foreach link $links {
    lassign $link chain from to
    set trial [lreplace $lengths $chain $chain [expr {[lindex $lengths $chain] + 1}]]
    if {[spread $trial] <= 0.05} {
      set from_point [centre $from]
      set to_point [centre [$to getInst]]
      set cost [expr {[distance $from_point $point] + [distance $point $to_point]}]
      if {$best == "" || $cost < $best_cost} {
        set best $index
        set best_cost $cost
      }
    }
    incr index
  }
  if {$best == ""} {
    error "no chain link keeps the dsp_clk chains within 5%"
  }
  lassign [lindex $links $best] chain from to
  set link_net [$to getNet]
  set output [[$instance findITerm QN] getNet]
  $to disconnect
  [$instance findITerm SI] connect $link_net
  $to connect $output
  touch $link_net
  touch $output
  set links [lreplace $links $best $best [list $chain $from [$instance findITerm SI]] [list $chain $instance $to]]
  lset lengths $chain [expr {[lindex $lengths $chain] + 1}]
  lappend chain_lines [format "  %s in chain %d between %s and %s, %s um to both" [$instance getName] $chain \
    [$from getName] [[$to getInst] getName] [microns $best_cost]]
}
report_line "dsp_clk chains after: [join $lengths { }], spread [format %.2f [expr {100 * [spread $lengths]}]]%"
foreach line $chain_lines {
  report_line $line
}
report_time clock_and_scan

# CHAIN REPORT
# Release 1.0's stitcher report with the new dsp_clk lengths, for the scan shift check. The chain
# ends do not change.
set channel [open [file dirname $::env(ECO_INPUT)]/scan_chains.rpt]
set chain_report [split [string trim [read $channel]] "\n"]
close $channel
set channel [open $out/scan_chains.rpt w]
foreach line $chain_report {
  if {[regexp {^chain (\d+) dsp \d+ (.*)$} $line -> index ends]} {
    set line "chain $index dsp [lindex $lengths $index] $ends"
  }
  puts $channel $line
}
close $channel

# ROUTE
# The changed nets lose their wires and get new guides here. Release 1.0's ECO route stage then
# puts the fill back and routes them, restarting on a lost access point as it does there.
set rerouted 0
foreach name [dict keys $changed] {
  set net [$block findNet $name]
  if {$net == "NULL"} {
    continue
  }
  incr rerouted
  if {[$net getWire] != "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
report_line "nets routed again: $rerouted"

global_route -end_incremental -allow_congestion -verbose -congestion_report_file $out/functional_congestion.rpt
report_time global_route

# CLOCK GUIDES IN THE CORRIDOR
# The detailed route follows the guides, so a clock guide along the corridor on M5 or M7 stops
# the stage here rather than at the corridor check after the routes.
set along 0
foreach name [dict keys $changed] {
  set net [$block findNet $name]
  if {$net == "NULL" || [$net getSigType] != "CLOCK"} {
    continue
  }
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    if {[[$guide getLayer] getName] in {M5 M7} && [$box xMax] > $corridor_low && [$box xMin] < $corridor_high
        && [$box dy] > [$box dx]} {
      report_line "  clock guide along the corridor: $name [[$guide getLayer] getName] [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]"
      incr along
    }
  }
}
report_line "clock guides along the corridor on M5 or M7: $along"
if {$along > 0} {
  error "$along clock guides run along the corridor on M5 or M7"
}

report_line [format "cells: %d added, %d removed, %d fill removed, %d in the database without fill" \
  [llength $added] [llength $removed] $fill_removed [llength [$block getInsts]]]
set channel [open $out/functional_cells.txt w]
foreach instance $added {
  puts $channel "added [$instance getName] [[$instance getMaster] getName]"
}
foreach name $removed {
  puts $channel "removed $name"
}
foreach entry $changed_flops {
  puts $channel "data [[lindex $entry 0] getName]"
}
foreach name [lsort [dict keys $changed]] {
  if {[$block findNet $name] != "NULL"} {
    puts $channel "routed $name"
  }
}
close $channel

write_db $::env(ECO_OUTPUT)
