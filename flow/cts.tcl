# SESSION
# Before the tree the port budgets count from the clock edge itself (flow/stage.tcl).
source flow/stage.tcl
stage_read_db $out/place.odb

# The dsp_clk path from the pin to the leaves is built of SLVT cells. Placement holds only the
# LVT and RVT abstracts, so the SLVT one joins the database here. Repair may not use SLVT
# (flow/stage.tcl), so these clock cells are all the SLVT that the design holds.
if {[[ord::get_db] findMaster BUFx24_ASAP7_75t_SL] == "NULL"} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef
}
if {[llength [get_lib_cells -quiet BUFx24_ASAP7_75t_SL]] == 0} {
  error "the session has no SLVT timing views"
}
stage_read_constraints $::env(SDC) 0
stage_wire_model
stage_dont_use 1

# PASS-THROUGH CORRIDOR
# The bus runs on M5 and M7 in a band 30 um wide about the die's vertical centre line. Clock nets
# that drive buffers or gates are routed on M5 to M7, so a clock cell standing in the band would
# put their vertical wires on the bus tracks. Every clock cell that this stage places stands
# outside the band, and the clock crosses it on M6. Leaf nets are routed like signals and reach
# the registers in the band below M5.
set die [$block getDieArea]
set corridor_low [expr {([$die xMin] + [$die xMax]) / 2 - round(15.0 * $dbu)}]
set corridor_high [expr {([$die xMin] + [$die xMax]) / 2 + round(15.0 * $dbu)}]
set corridor_clearance [expr {round(1.0 * $dbu)}]

# The x of a cell's lower left corner, moved out of the band to the side given, or else to its
# nearer side
proc clear_of_corridor {x width {side ""} {clearance ""}} {
  global corridor_low corridor_high corridor_clearance
  if {$clearance == ""} {
    set clearance $corridor_clearance
  }
  set low [expr {$corridor_low - $clearance}]
  set high [expr {$corridor_high + $clearance}]
  if {$x + $width <= $low || $x >= $high} {
    return $x
  }
  if {$side == ""} {
    set side [expr {2 * $x + $width < $low + $high ? "west" : "east"}]
  }
  return [expr {$side == "west" ? $low - $width : $high}]
}

proc corridor_side {instance} {
  global corridor_low corridor_high
  set box [$instance getBBox]
  return [expr {[$box xMin] + [$box xMax] < $corridor_low + $corridor_high ? "west" : "east"}]
}

proc in_corridor {instance} {
  global corridor_low corridor_high
  set box [$instance getBBox]
  return [expr {[$box xMax] > $corridor_low && [$box xMin] < $corridor_high}]
}

# OCC PLACEMENT
# Each OCC stands beside its clock pin, so the raw fast clock reaches the gate over a few um and
# the trunk starts at the edge. Global placement had left the mon_clk OCC 130 um south of its pin,
# next to the dsp_clk one.
proc move_to_pin {prefix pin_name} {
  global block dbu
  set box [[lindex [[$block findBTerm $pin_name] getBPins] 0] getBBox]
  set core [$block getCoreArea]
  set x [expr {max([$box xMin], [$core xMin] + round(1.0 * $dbu))}]
  set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - round(2.0 * $dbu))}]
  set moved 0
  foreach instance [$block getInsts] {
    if {[string match "$prefix.*" [$instance getName]]} {
      $instance setLocation $x $y
      $instance setPlacementStatus PLACED
      incr moved
    }
  }
  puts [format "occ %s: %d cells moved to %.2f %.2f" $prefix $moved [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

move_to_pin u_occ_dsp dsp_clk
move_to_pin u_occ_mon mon_clk

# Synthesis left the OCC clock gates and multiplexers in RVT. Those of dsp_clk are on the path of
# every dsp_clk register and become SLVT. The mon_clk OCC is far inside its insertion target and
# takes LVT.
foreach {name flavour} {
  u_occ_dsp.u_clock_gate.u_cell SL
  u_occ_dsp.u_clock_mux.u_mux SL
  u_occ_mon.u_clock_gate.u_cell L
  u_occ_mon.u_clock_mux.u_mux L
} {
  set instance [$block findInst $name]
  set master_name [[$instance getMaster] getName]
  regsub {_(R|L|SL)$} $master_name "_$flavour" new_name
  if {$new_name != $master_name} {
    $instance swapMaster [[ord::get_db] findMaster $new_name]
    puts "occ cell $name now $new_name"
  }
}

# The buffer that placement put at the dsp_clk pin drives the OCC. It becomes a 12x SLVT cell,
# which takes about 10 ps off every dsp_clk register's clock at SS.
set port_net [[$block findBTerm dsp_clk] getNet]
foreach iterm [$port_net getITerms] {
  set port_buffer [$iterm getInst]
  $port_buffer swapMaster [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]
  puts "dsp_clk port buffer [$port_buffer getName] now BUFx12f_ASAP7_75t_SL"
}
detailed_placement

# The moved OCCs lengthen the scan_en and test_mode nets that reach them. Repair leaves a net
# alone while case analysis holds it constant, as these and the scan inputs are in this mode, so
# the case analysis is lifted for the repair.
unset_case_analysis [get_ports {test_mode scan_en scan_in*}]
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports {test_mode scan_en scan_in*}]
detailed_placement

# The tree builder would otherwise pull each OCC multiplexer to the centre of its sinks and leave
# the 1x clock gate to drive the trunk.
foreach instance [$block getInsts] {
  if {[string match u_occ_dsp.* [$instance getName]] || [string match u_occ_mon.* [$instance getName]]} {
    $instance setPlacementStatus LOCKED
  }
}

# CLOCK BUFFERS
# A buffer is centred on the point given, clear of the corridor, and drives a net of its own
# name. A buffer that would stand in the corridor moves to the side given, that of the buffer
# driving it, unless the side is "pin".
proc add_buffer {name master_name input_net x y {side ""}} {
  global block
  set master [[ord::get_db] findMaster $master_name]
  set instance [odb::dbInst_create $block $master $name]
  set left [expr {round($x - [$master getWidth] / 2)}]
  if {$side != "pin"} {
    set left [clear_of_corridor $left [$master getWidth] $side]
  }
  $instance setLocation $left [expr {round($y - [$master getHeight] / 2)}]
  $instance setPlacementStatus PLACED
  regsub {^clkbuf_} $name clknet_ net_name
  set net [odb::dbNet_create $block $net_name]
  $net setSigType CLOCK
  [$instance findITerm A] connect $input_net
  [$instance findITerm Y] connect $net
  return $net
}

proc output_net {instance_name pin_name} {
  global block
  return [[[$block findInst $instance_name] findITerm $pin_name] getNet]
}

proc pin_point {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return "NULL"
}

# Legalization can push a clock cell back into the band where the rows beside it are full. Such a
# cell moves out again to the band's nearer side, further at each try, until none is left. The
# clock cells are then locked, so that later legalization leaves them where they are. An SRAM
# clock pin's own buffer is left at its pin.
proc drives_macro {net} {
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      return 1
    }
  }
  return 0
}

proc clear_clock_cells {} {
  global block dbu
  for {set round 1} {$round <= 4} {incr round} {
    set moved 0
    foreach net [$block getNets] {
      if {[$net getSigType] != "CLOCK"} {
        continue
      }
      set driver [net_driver $net]
      if {$driver == "NULL" || [[$driver getMaster] isBlock] || ![in_corridor $driver]} {
        continue
      }
      if {[drives_macro $net]} {
        continue
      }
      lassign [$driver getLocation] x y
      set clearance [expr {round(3.0 * $round * $dbu)}]
      $driver setLocation [clear_of_corridor $x [[$driver getMaster] getWidth] [corridor_side $driver] $clearance] $y
      incr moved
    }
    if {$moved == 0} {
      break
    }
    puts "clock cells moved out of the corridor: $moved"
    detailed_placement
  }
  foreach net [$block getNets] {
    set driver [net_driver $net]
    if {[$net getSigType] == "CLOCK" && $driver != "NULL" && ![[$driver getMaster] isBlock]} {
      $driver setPlacementStatus LOCKED
    }
  }
}

# TRUNK DRIVER
# The OCC multiplexer is a 2x cell, too weak for the trunk to the tree's roots near the core
# centre, so a 24x buffer beside it takes over every load of its output.
set multiplexer [$block findInst u_occ_dsp.u_clock_mux.u_mux]
set multiplexer_net [output_net u_occ_dsp.u_clock_mux.u_mux Y]
lassign [pin_point [$multiplexer findITerm Y]] x y
set trunk_net [add_buffer clkbuf_dsp_clk_trunk BUFx24_ASAP7_75t_SL $multiplexer_net [expr {$x + 1.5 * $dbu}] $y]
set trunk_driver [net_driver $trunk_net]
foreach iterm [$multiplexer_net getITerms] {
  if {![$iterm isOutputSignal] && [$iterm getInst] != $trunk_driver} {
    $iterm disconnect
    $iterm connect $trunk_net
  }
}
detailed_placement
$trunk_driver setPlacementStatus LOCKED
lassign [$trunk_driver getLocation] trunk_x trunk_y
puts [format "trunk driver at %.2f %.2f" [expr {double($trunk_x) / $dbu}] [expr {double($trunk_y) / $dbu}]]

# DSP_CLK TREE
# The registers are halved again and again at the median of the longer side of their box, the
# first time across x, so every branch at one depth holds the same number of registers within a
# compact area. A buffer stands at the centroid of its registers at the depths that the call
# names, and the leaves hold at most leaf_sinks registers. The roots of the two halves stand on
# the trunk's row at either side of the corridor, which balances the west half, near the OCC,
# against the east.
proc halves {sinks axis} {
  if {$axis == ""} {
    set xs {}
    set ys {}
    foreach sink $sinks {
      lappend xs [lindex $sink 1]
      lappend ys [lindex $sink 2]
    }
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$width >= $height ? "x" : "y"}]
  }
  set sorted [lsort -integer -index [expr {$axis == "x" ? 1 : 2}] $sinks]
  set middle [expr {[llength $sorted] / 2}]
  return [list [lrange $sorted 0 [expr {$middle - 1}]] [lrange $sorted $middle end]]
}

proc centroid {sinks} {
  set x 0.0
  set y 0.0
  foreach sink $sinks {
    set x [expr {$x + [lindex $sink 1]}]
    set y [expr {$y + [lindex $sink 2]}]
  }
  return [list [expr {$x / [llength $sinks]}] [expr {$y / [llength $sinks]}]]
}

# The nets of each level, by tree and depth
set level_nets {}

# A leaf buffer stands at the centroid of its registers, or at the corridor's edge for registers
# in the band. A leaf that would reach further than leaf_reach from its buffer is halved again,
# and each half gets a buffer of its own on the same net, so its depth stays that of the others.
set leaf_reach [expr {round(25.0 * $dbu)}]

proc build_leaf {tree sinks input_net master_name depth path side} {
  global leaf_reach level_nets
  lassign [centroid $sinks] x y
  set width [[[ord::get_db] findMaster $master_name] getWidth]
  set buffer_x [expr {[clear_of_corridor [expr {round($x - $width / 2)}] $width $side] + $width / 2}]
  set reach 0
  foreach sink $sinks {
    set reach [expr {max($reach, abs([lindex $sink 1] - $buffer_x) + abs([lindex $sink 2] - $y))}]
  }
  if {$reach > $leaf_reach && [llength $sinks] >= 8} {
    set half 0
    foreach part [halves $sinks ""] {
      build_leaf $tree $part $input_net $master_name $depth "$path$half" $side
      incr half
    }
    return
  }
  set net [add_buffer "clkbuf_${tree}${path}_level$depth" $master_name $input_net $x $y $side]
  dict lappend level_nets [list $tree $depth] $net
  foreach sink $sinks {
    set iterm [lindex $sink 0]
    $iterm disconnect
    $iterm connect $net
  }
}

proc build_branch {tree sinks depth input_net levels leaf_depth path root_row side} {
  global level_nets corridor_low corridor_high
  if {$depth == $leaf_depth} {
    build_leaf $tree $sinks $input_net [dict get $levels $depth] $depth $path $side
    return
  }
  if {[dict exists $levels $depth]} {
    lassign [centroid $sinks] x y
    if {$root_row != "" && $depth == [lindex [lsort -integer [dict keys $levels]] 0]} {
      set x [expr {$x < ($corridor_low + $corridor_high) / 2 ? $corridor_low - 1 : $corridor_high + 1}]
      set y $root_row
    }
    set input_net [add_buffer "clkbuf_${tree}${path}_level$depth" [dict get $levels $depth] $input_net $x $y $side]
    dict lappend level_nets [list $tree $depth] $input_net
    set side [corridor_side [net_driver $input_net]]
  }
  set half 0
  foreach part [halves $sinks [expr {$depth == 0 && $root_row != "" ? "x" : ""}]] {
    build_branch $tree $part [expr {$depth + 1}] $input_net $levels $leaf_depth "$path$half" $root_row $side
    incr half
  }
}

# PORT CLOCK GATES
# A gate in an SRAM wrapper drives one macro clock pin and nothing else. It takes the place of the
# pin's own leaf buffer, so it stands at the pin and hangs on the same net of the level above the
# leaves. A 4x SLVT gate drives the pin's 25 fF about as fast as the leaf buffer would.
proc port_gate {gate} {
  set gated_net [[$gate findITerm GCLK] getNet]
  if {$gated_net == "NULL"} {
    return 0
  }
  set loads 0
  foreach iterm [$gated_net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    if {![[[$iterm getInst] getMaster] isBlock]} {
      return 0
    }
    incr loads
  }
  return [expr {$loads == 1}]
}

proc gated_macro_pin {gate} {
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {![$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "port gate [$gate getName] drives no macro pin"
}

proc place_port_gate {gate pin_x pin_y} {
  $gate swapMaster [[ord::get_db] findMaster ICGx4DC_ASAP7_75t_SL]
  set master [$gate getMaster]
  $gate setLocation [expr {round($pin_x - [$master getWidth] / 2)}] [expr {round($pin_y - [$master getHeight] / 2)}]
  $gate setPlacementStatus PLACED
  [[$gate findITerm GCLK] getNet] setSigType CLOCK
}

# Levels are given as depth and cell, counted from the top for the upper ones and from the
# leaves for the lower ones. Clock gates are returned, to hang on the tree later. An SRAM clock
# pin loads its net as much as 54 registers, so each gets a leaf buffer of its own at the pin,
# on the nearest net of the level above the leaves.
proc build_tree {net tree leaf_sinks top_levels leaf_levels root_row} {
  global level_nets
  set sinks {}
  set macro_pins {}
  set gates {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[string match ICG* [$master getName]] && [port_gate [$iterm getInst]]} {
      lappend macro_pins $iterm
    } elseif {[string match ICG* [$master getName]]} {
      lappend gates [$iterm getInst]
    } elseif {[$master isBlock]} {
      lappend macro_pins $iterm
    } else {
      lappend sinks [list $iterm {*}[pin_point $iterm]]
    }
  }
  set leaf_depth [expr {max(1, int(ceil(log(double([llength $sinks]) / $leaf_sinks) / log(2))))}]
  set levels {}
  foreach {depth master_name} $top_levels {
    dict set levels $depth $master_name
  }
  foreach {height master_name} $leaf_levels {
    dict set levels [expr {$leaf_depth - $height}] $master_name
  }
  build_branch $tree $sinks 0 $net $levels $leaf_depth "" $root_row ""
  set depths [lsort -integer [dict keys $levels]]

  set upper_nets [list $net]
  if {[dict exists $level_nets [list $tree [lindex $depths end-1]]]} {
    set upper_nets [dict get $level_nets [list $tree [lindex $depths end-1]]]
  }
  set index 0
  foreach iterm $macro_pins {
    set gate [$iterm getInst]
    if {[[$gate getMaster] isBlock]} {
      lassign [pin_point $iterm] pin_x pin_y
    } else {
      lassign [pin_point [gated_macro_pin $gate]] pin_x pin_y
    }
    set best ""
    foreach candidate $upper_nets {
      lassign [[net_driver $candidate] getLocation] x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$best == "" || $distance < $best_distance} {
        set best $candidate
        set best_distance $distance
      }
    }
    $iterm disconnect
    if {[[$gate getMaster] isBlock]} {
      $iterm connect [add_buffer "clkbuf_${tree}_sram$index" [dict get $levels $leaf_depth] $best $pin_x $pin_y pin]
    } else {
      $iterm connect $best
      place_port_gate $gate $pin_x $pin_y
    }
    incr index
  }
  puts [format "tree %s: %d registers, %d sram clock pins and port gates, leaves at depth %d of about %.0f registers, buffers at depths %s" \
    $tree [llength $sinks] [llength $macro_pins] $leaf_depth [expr {double([llength $sinks]) / (1 << $leaf_depth)}] $depths]
  return $gates
}

set clock_gates [build_tree $trunk_net dsp_clk 32 \
  {1 BUFx24_ASAP7_75t_SL 3 BUFx24_ASAP7_75t_SL} {3 BUFx24_ASAP7_75t_SL 0 BUFx16f_ASAP7_75t_SL} $trunk_y]

# CLOCK GATES
# A clock gate takes the place of a root buffer, so its own tree has the three lower levels of the
# main tree, counted from the leaves. Its branch leaves the trunk through a buffer of its own on
# the trunk's row, which keeps the branch's wire off the trunk and brings the gated registers level
# with the others. The gate drives two buffers, and a 4x SLVT cell serves.
set gate_taps {}
foreach gate $clock_gates {
  $gate swapMaster [[ord::get_db] findMaster ICGx4DC_ASAP7_75t_SL]
  lassign [$gate getLocation] gate_x gate_y
  $gate setLocation [clear_of_corridor $gate_x [[$gate getMaster] getWidth]] $gate_y
  set gated_net [[$gate findITerm GCLK] getNet]
  $gated_net setSigType CLOCK
  set tap_net [add_buffer "clkbuf_[$gated_net getName]_tap" BUFx12f_ASAP7_75t_SL $trunk_net $gate_x $trunk_y]
  dict set gate_taps $gate [net_driver $tap_net]
  set clock_iterm [$gate findITerm CLK]
  $clock_iterm disconnect
  $clock_iterm connect $tap_net
  build_tree $gated_net [$gated_net getName] 32 {} {6 BUFx24_ASAP7_75t_SL 3 BUFx24_ASAP7_75t_SL 0 BUFx16f_ASAP7_75t_SL} ""
}
detailed_placement
clear_clock_cells

# SRAM CLOCK PINS
# The tree builder gives macros a tree of their own, which clocked them well before the registers
# that read them. Their clock pins on the other clocks are taken off before the tree and hung on
# the nearest leaf of the register tree after it.
set macro_clock_pins {}
foreach instance [$block getInsts] {
  if {![[$instance getMaster] isBlock]} {
    continue
  }
  foreach iterm [$instance getITerms] {
    set name [[$iterm getMTerm] getName]
    if {$name ni {clk wclk rclk}} {
      continue
    }
    set net [$iterm getNet]
    if {$net == "NULL" || [string match clknet_* [$net getName]]} {
      continue
    }

    # A port gate on another clock comes off with its pin and goes back as the pin's leaf.
    set driver [net_driver $net]
    if {$driver != "NULL" && [string match ICG* [[$driver getMaster] getName]]} {
      set gate_clock [[$driver findITerm CLK] getNet]
      if {[string match clknet_* [$gate_clock getName]]} {
        continue
      }
      lappend macro_clock_pins [list [$driver getName] CLK [$gate_clock getName]]
      [$driver findITerm CLK] disconnect
      continue
    }
    lappend macro_clock_pins [list [$instance getName] $name [$net getName]]
    $iterm disconnect
  }
}
puts "sram clock pins taken off the tree: [llength $macro_clock_pins]"

# OTHER CLOCKS
# The tree builder serves mon_clk below its OCC and the ring domain below its multiplexer, each a
# small domain or a slow one. LVT buffers only. Double spacing is put on the clock nets after
# repair, because repair on nets that carry the tree builder's own rule can stop with ODB-0445.
set tree_net_names [list \
  [[output_net u_occ_mon.u_clock_mux.u_mux Y] getName] \
  [[output_net u_ring_clock_mux.u_mux Y] getName]]

# A unit gate on these clocks needs its gated net in the list, or the tree builder takes the gate
# as a sink and leaves it to drive its registers alone (run Q2's first tree: the 1x capture_control
# gate drove 158 registers, 640 ps at SS). It becomes a 4x LVT cell like the other mon_clk cells.
foreach root_name $tree_net_names {
  foreach iterm [[$block findNet $root_name] getITerms] {
    set gate [$iterm getInst]
    if {[$iterm isOutputSignal] || ![string match ICG* [[$gate getMaster] getName]] || [port_gate $gate]} {
      continue
    }
    $gate swapMaster [[ord::get_db] findMaster ICGx4DC_ASAP7_75t_L]
    set gated_net [[$gate findITerm GCLK] getNet]
    $gated_net setSigType CLOCK
    lappend tree_net_names [$gated_net getName]
  }
}
puts "tree builder nets: $tree_net_names"

clock_tree_synthesis \
  -clk_nets $tree_net_names \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -root_buf BUFx16f_ASAP7_75t_L \
  -sink_clustering_enable \
  -sink_clustering_size 30 \
  -sink_clustering_max_diameter 50 \
  -apply_ndr none

# The tree builder knows nothing of the corridor, so its buffers are moved out of the band.
proc tree_buffers {root_net} {
  set buffers {}
  set queue [list $root_net]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      set instance [$iterm getInst]
      if {[$iterm isOutputSignal] || ![string match BUF* [[$instance getMaster] getName]]} {
        continue
      }
      lappend buffers $instance
      set output [[$instance findITerm Y] getNet]
      if {$output != "NULL"} {
        lappend queue $output
      }
    }
  }
  return $buffers
}

foreach name $tree_net_names {
  foreach buffer [tree_buffers [$block findNet $name]] {
    if {[in_corridor $buffer]} {
      lassign [$buffer getLocation] x y
      $buffer setLocation [clear_of_corridor $x [[$buffer getMaster] getWidth]] $y
      puts "[$buffer getName] moved out of the corridor"
    }
  }
}

# SCAN_CLK TREE
# scan_clk reaches the three clock multiplexers and the OCC program flops, which lie up to the
# whole die apart. Its pins are grouped by distance, each group gets a buffer at its centre, and
# each group buffer is joined to the nearest buffer already on the tree through repeaters at most
# scan_span apart, starting from the port buffer.
set scan_port_buffer [[lindex [[[$block findBTerm scan_clk] getNet] getITerms] 0] getInst]
set scan_net [[$scan_port_buffer findITerm Y] getNet]
set scan_group_span [expr {round(20.0 * $dbu)}]
set scan_span [expr {round(60.0 * $dbu)}]

set groups {}
foreach iterm [$scan_net getITerms] {
  if {[$iterm isOutputSignal]} {
    continue
  }
  lassign [pin_point $iterm] x y
  set joined 0
  for {set index 0} {$index < [llength $groups]} {incr index} {
    lassign [lindex $groups $index] group_x group_y members
    if {abs($group_x - $x) + abs($group_y - $y) <= $scan_group_span} {
      lappend members $iterm
      set count [llength $members]
      set group_x [expr {($group_x * ($count - 1) + $x) / $count}]
      set group_y [expr {($group_y * ($count - 1) + $y) / $count}]
      lset groups $index [list $group_x $group_y $members]
      set joined 1
      break
    }
  }
  if {!$joined} {
    lappend groups [list $x $y [list $iterm]]
  }
}

# Nearest group first, each from the nearest point already on the tree
lassign [pin_point [$scan_port_buffer findITerm Y]] port_x port_y
set tree_points [list [list $port_x $port_y $scan_net]]
set ordered {}
foreach group $groups {
  lassign $group x y
  lappend ordered [list [expr {abs($x - $port_x) + abs($y - $port_y)}] {*}$group]
}
set repeaters 0
set group_index 0
foreach group [lsort -integer -index 0 $ordered] {
  lassign $group distance group_x group_y members
  set best ""
  foreach point $tree_points {
    lassign $point x y net
    set distance [expr {abs($x - $group_x) + abs($y - $group_y)}]
    if {$best == "" || $distance < $best_distance} {
      set best $point
      set best_distance $distance
    }
  }
  lassign $best x y net

  # Along y first, then x, a repeater every scan_span
  set steps [expr {int(ceil(double($best_distance) / $scan_span)) - 1}]
  for {set step 1} {$step <= $steps} {incr step} {
    set along [expr {$step * $best_distance / ($steps + 1)}]
    set dy [expr {$group_y - $y}]
    if {$along <= abs($dy)} {
      set point_x $x
      set point_y [expr {$y + ($dy >= 0 ? $along : -$along)}]
    } else {
      set dx [expr {$group_x - $x}]
      set rest [expr {$along - abs($dy)}]
      set point_x [expr {$x + ($dx >= 0 ? $rest : -$rest)}]
      set point_y $group_y
    }
    set net [add_buffer "clkbuf_scan_clk_repeater$repeaters" BUFx8_ASAP7_75t_L $net $point_x $point_y]
    lappend tree_points [list $point_x $point_y $net]
    incr repeaters
  }
  set group_net [add_buffer "clkbuf_scan_clk_group$group_index" BUFx4_ASAP7_75t_L $net $group_x $group_y]
  foreach iterm $members {
    $iterm disconnect
    $iterm connect $group_net
  }
  lappend tree_points [list $group_x $group_y $group_net]
  incr group_index
}
puts "scan_clk tree: [llength $groups] pin groups, $repeaters repeaters"
detailed_placement
clear_clock_cells

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# SRAM CLOCK PINS BACK
# Each pin joins the leaf net whose buffer is nearest. The search follows buffers down from the
# net that the pin left and stops at clock gates, so a macro behind a gate stays behind it.
proc leaf_nets {root_name} {
  global block
  set leaves {}
  set queue [list [$block findNet $root_name]]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set registers 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      set master_name [$master getName]
      if {[string match BUF* $master_name]} {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] != "NULL"} {
            lappend queue [$output getNet]
          }
        }
      } elseif {[string match {SDFH*} $master_name] || [string match {DFFHQN*} $master_name]} {
        incr registers
      }
    }
    if {$registers > 0} {
      lappend leaves $net
    }
  }
  return $leaves
}

foreach entry $macro_clock_pins {
  lassign $entry instance_name pin_name root_name
  set instance [$block findInst $instance_name]
  set iterm [$instance findITerm $pin_name]
  if {[[$instance getMaster] isBlock]} {
    lassign [pin_point $iterm] pin_x pin_y
  } else {
    lassign [pin_point [gated_macro_pin $instance]] pin_x pin_y
  }
  set best "NULL"
  set best_distance 0
  foreach net [leaf_nets $root_name] {
    set driver [net_driver $net]
    if {$driver == "NULL"} {
      continue
    }
    lassign [$driver getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best == "NULL" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best == "NULL"} {
    error "no leaf of $root_name found for $instance_name/$pin_name"
  }
  $iterm connect $best
  if {![[$instance getMaster] isBlock]} {
    place_port_gate $instance $pin_x $pin_y
  }
  puts [format "sram clock %s/%s on %s, %.1f um from its buffer" $instance_name $pin_name [$best getName] [expr {double($best_distance) / $dbu}]]
}

# GATED BRANCHES
# A gated branch starts on the trunk. It is moved to the net of the main tree whose arrival brings
# the registers behind its gate nearest the mean of the main tree, among the nets that pass within
# 40 um of the branch's buffer.
proc late_arrival {pin_name} {
  set vertex [lindex [[sta::find_pin $pin_name] vertices] 0]
  set arrival ""
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {\(clock prop\)} [$path tag]]} {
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

proc mean_sink_arrival {net_name} {
  set total 0.0
  set count 0
  foreach net [leaf_nets $net_name] {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set master_name [[[$iterm getInst] getMaster] getName]
      if {![string match SDFH* $master_name] && ![string match DFFHQN* $master_name]} {
        continue
      }
      set arrival [late_arrival "[[$iterm getInst] getName]/CLK"]
      if {$arrival != ""} {
        set total [expr {$total + $arrival}]
        incr count
      }
    }
  }
  return [expr {$count > 0 ? $total / $count : 0.0}]
}

proc tree_nets_below {root_name} {
  global block
  set nets {}
  set queue [list [$block findNet $root_name]]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    lappend nets $net
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] || ![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        continue
      }
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] != "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
  return $nets
}

proc distance_to_net {net x y} {
  global dbu
  set nearest ""
  foreach iterm [$net getITerms] {
    lassign [pin_point $iterm] pin_x pin_y
    set distance [expr {double(abs($pin_x - $x) + abs($pin_y - $y)) / $dbu}]
    if {$nearest == "" || $distance < $nearest} {
      set nearest $distance
    }
  }
  return $nearest
}

estimate_parasitics -placement
sta::worst_slack_cmd max
set main_mean [mean_sink_arrival [$trunk_net getName]]
set main_nets [tree_nets_below [$trunk_net getName]]
foreach gate $clock_gates {
  set gate_name [$gate getName]
  set tap [dict get $gate_taps $gate]
  set clock_iterm [$tap findITerm A]
  set old_net [$clock_iterm getNet]
  set gated_net [[$gate findITerm GCLK] getNet]
  set gate_mean [mean_sink_arrival [$gated_net getName]]
  set clock_arrival [late_arrival "[$tap getName]/A"]
  set target [expr {$clock_arrival + $main_mean - $gate_mean}]
  lassign [pin_point $clock_iterm] gate_x gate_y
  puts [format "clock gate %s: sinks %.1f ps against %.1f in the main tree, gate clock %.1f ps, target %.1f ps" \
    $gate_name $gate_mean $main_mean $clock_arrival $target]

  # Candidates within 40 um, best arrival first
  set candidates {}
  foreach net $main_nets {
    set driver [net_driver $net]
    if {$driver == "NULL" || $net == $old_net || $net == [[$tap findITerm Y] getNet]} {
      continue
    }
    if {[distance_to_net $net $gate_x $gate_y] > 40.0} {
      continue
    }
    lappend candidates [list [expr {abs([late_arrival "[$driver getName]/Y"] - $target)}] $net]
  }
  set candidates [lrange [lsort -real -index 0 $candidates] 0 2]

  # A move is kept only if it brings the gated registers closer to the main tree.
  set best_net $old_net
  set best_gap [expr {abs($main_mean - $gate_mean)}]
  foreach candidate $candidates {
    set net [lindex $candidate 1]
    $clock_iterm disconnect
    $clock_iterm connect $net
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set gap [expr {abs([mean_sink_arrival [$trunk_net getName]] - [mean_sink_arrival [$gated_net getName]])}]
    puts [format "  on %s the gated registers are %.1f ps from the main tree" [$net getName] $gap]
    if {$gap < $best_gap} {
      set best_net $net
      set best_gap $gap
    }
  }
  $clock_iterm disconnect
  $clock_iterm connect $best_net
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  puts [format "clock gate %s on %s, %.1f ps from the main tree" $gate_name [$best_net getName] $best_gap]
}

# Clock cells that legalization left in the corridor, apart from SRAM clock pin buffers
set corridor_cells {}
foreach net [$block getNets] {
  if {[$net getSigType] != "CLOCK"} {
    continue
  }
  set driver [net_driver $net]
  if {$driver != "NULL" && ![[$driver getMaster] isBlock] && [in_corridor $driver] && ![drives_macro $net]} {
    lappend corridor_cells [$driver getName]
  }
}
puts "clock cells in the corridor: [llength $corridor_cells] $corridor_cells"

# PORT BUDGETS AFTER THE TREE
# The budgets now count from the register nearest the mean arrival.
stage_read_constraints $::env(SDC) 1
estimate_parasitics -placement

set channel [open $out/cts_timing.rpt w]
puts $channel [format "SS before repair: wns %.1f ps, hold %.1f ps" \
  [expr {1e12 * [sta::worst_slack_cmd max]}] [expr {1e12 * [sta::worst_slack_cmd min]}]]
close $channel

# SETUP REPAIR
# Setup is repaired here at SS with LVT and RVT, then hold at FF and setup again at SS, each in
# a session of one corner.
repair_timing -setup -skip_last_gasp
detailed_placement

write_db $out/cts_tree.odb
