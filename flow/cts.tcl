# SESSION
# Before the tree the port budgets count from the clock edge itself (flow/stage.tcl).
source flow/stage.tcl
stage_read_db $out/place.odb
stage_read_constraints $::env(SDC) 0
stage_wire_model
stage_dont_use 1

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

# Synthesis left the OCC clock gates and multiplexers in RVT, which is about 17 ps slower at SS
# on the path that every fast register's clock takes. They become their LVT twins.
foreach name {u_occ_dsp.u_clock_gate.u_cell u_occ_dsp.u_clock_mux.u_mux u_occ_mon.u_clock_gate.u_cell u_occ_mon.u_clock_mux.u_mux} {
  set instance [$block findInst $name]
  set master_name [[$instance getMaster] getName]
  regsub {_R$} $master_name {_L} lvt_name
  if {$lvt_name != $master_name} {
    $instance swapMaster [[ord::get_db] findMaster $lvt_name]
    puts "occ cell $name now $lvt_name"
  }
}
detailed_placement

# The moved OCCs lengthen the scan_clk, scan_en and test_mode nets that reach them. Repair leaves
# a net alone while case analysis holds it constant, as these and the scan inputs are in this
# mode, so the case analysis is lifted for the repair.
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

# TRUNK DRIVER
# The OCC multiplexer is a 2x cell, too weak for the 80 um trunk to the tree's root near the core
# centre, so a 24x buffer beside it drives the trunk.
proc output_net {instance_name pin_name} {
  global block
  return [[[$block findInst $instance_name] findITerm $pin_name] getNet]
}

set multiplexer [$block findInst u_occ_dsp.u_clock_mux.u_mux]
lassign [$multiplexer getLocation] x y
insert_buffer \
  -net [[output_net u_occ_dsp.u_clock_mux.u_mux Y] getName] \
  -buffer_cell BUFx24_ASAP7_75t_L \
  -location [list [expr {double($x) / $dbu + 1.0}] [expr {double($y) / $dbu}]] \
  -buffer_name dsp_clk_trunk_driver
detailed_placement

# The tool appends a number to the name, so the buffer is found as the multiplexer's load.
foreach iterm [[output_net u_occ_dsp.u_clock_mux.u_mux Y] getITerms] {
  if {![$iterm isOutputSignal]} {
    set trunk_driver [$iterm getInst]
  }
}
$trunk_driver setPlacementStatus LOCKED
set trunk_net [output_net [$trunk_driver getName] Y]
puts "trunk driver [$trunk_driver getName] [[$trunk_driver getMaster] getName]"

# DSP_CLK TREE
# The tree builder gave seven buffer levels below the root, 263 ps at SS, so the dsp_clk tree is
# built here with fewer. Its sinks are halved again and again at the median of the longer side of
# their box, so every branch at one depth holds the same number of sinks within a compact area.
# A buffer stands at the centroid of its sinks at the depths that the call names, the root near
# the core centre and the leaves holding at most leaf_sinks registers.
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

proc halves {sinks} {
  set xs {}
  set ys {}
  foreach sink $sinks {
    lappend xs [lindex $sink 1]
    lappend ys [lindex $sink 2]
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $sinks]
  set middle [expr {[llength $sorted] / 2}]
  return [list [lrange $sorted 0 [expr {$middle - 1}]] [lrange $sorted $middle end]]
}

proc add_buffer {name master_name input_net x y} {
  global block
  set master [[ord::get_db] findMaster $master_name]
  set instance [odb::dbInst_create $block $master $name]
  $instance setLocation [expr {round($x - [$master getWidth] / 2)}] [expr {round($y - [$master getHeight] / 2)}]
  $instance setPlacementStatus PLACED
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [$instance findITerm A] connect $input_net
  [$instance findITerm Y] connect $net
  return $net
}

# The nets of each level, by tree and depth
set level_nets {}

proc build_branch {tree sinks depth input_net levels leaf_depth path} {
  global level_nets
  if {[dict exists $levels $depth]} {
    set x 0.0
    set y 0.0
    foreach sink $sinks {
      set x [expr {$x + [lindex $sink 1]}]
      set y [expr {$y + [lindex $sink 2]}]
    }
    set count [llength $sinks]
    set input_net [add_buffer "clkbuf_${tree}${path}_level$depth" [dict get $levels $depth] $input_net \
      [expr {$x / $count}] [expr {$y / $count}]]
    dict lappend level_nets [list $tree $depth] $input_net
  }
  if {$depth == $leaf_depth} {
    foreach sink $sinks {
      set iterm [lindex $sink 0]
      $iterm disconnect
      $iterm connect $input_net
    }
    return
  }
  set half 0
  foreach part [halves $sinks] {
    build_branch $tree $part [expr {$depth + 1}] $input_net $levels $leaf_depth "$path$half"
    incr half
  }
}

# Levels are given as depth and cell, counted from the top for the upper ones and from the
# leaves for the lower ones. Clock gates move to the root net and are returned. An SRAM clock pin
# loads its net as much as 54 registers, so each gets a leaf buffer of its own, on the nearest
# net of the level above the leaves.
proc build_tree {net tree leaf_sinks top_levels leaf_levels} {
  global level_nets
  set sinks {}
  set macro_pins {}
  set gates {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[string match ICG* [$master getName]]} {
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
  build_branch $tree $sinks 0 $net $levels $leaf_depth ""
  set depths [lsort -integer [dict keys $levels]]

  foreach gate $gates {
    set clock_iterm [$gate findITerm CLK]
    $clock_iterm disconnect
    $clock_iterm connect [lindex [dict get $level_nets [list $tree 0]] 0]
  }

  set upper_nets [dict get $level_nets [list $tree [lindex $depths end-1]]]
  set index 0
  foreach iterm $macro_pins {
    lassign [pin_point $iterm] pin_x pin_y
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
    $iterm connect [add_buffer "clkbuf_${tree}_sram$index" [dict get $levels $leaf_depth] $best $pin_x $pin_y]
    incr index
  }
  puts [format "tree %s: %d registers, %d sram clock pins, leaves at depth %d of about %.0f registers, buffers at depths %s" \
    $tree [llength $sinks] [llength $macro_pins] $leaf_depth [expr {double([llength $sinks]) / (1 << $leaf_depth)}] $depths]
  return $gates
}

set clock_gates [build_tree $trunk_net dsp_clk 64 {0 BUFx24_ASAP7_75t_L 2 BUFx24_ASAP7_75t_L} {3 BUFx24_ASAP7_75t_L 0 BUFx16f_ASAP7_75t_L}]

# CLOCK GATES
# The gate drives a tree of its own with one level less than the main tree, because the gate
# itself is one. Synthesis gave it a 1x RVT cell, which took 96 ps at SS to reach the root of that
# tree, so it becomes a 4x LVT one.
foreach gate $clock_gates {
  $gate swapMaster [[ord::get_db] findMaster ICGx4_ASAP7_75t_L]
  set gated_net [[$gate findITerm GCLK] getNet]
  build_tree $gated_net [$gated_net getName] 64 {0 BUFx24_ASAP7_75t_L} {3 BUFx24_ASAP7_75t_L 0 BUFx16f_ASAP7_75t_L}
}
detailed_placement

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
    if {$net == "NULL" || [string match clkbuf_* [$net getName]]} {
      continue
    }
    lappend macro_clock_pins [list [$instance getName] $name [$net getName]]
    $iterm disconnect
  }
}
puts "sram clock pins taken off the tree: [llength $macro_clock_pins]"

# OTHER CLOCKS
# The tree builder serves mon_clk below its OCC, the ring multiplexer and scan_clk, each a small
# domain or a slow one. LVT buffers only. Double spacing is put on the clock nets after repair,
# because repair on nets that carry the tree builder's own rule can stop with ODB-0445.
set tree_net_names [list \
  [[output_net u_occ_mon.u_clock_mux.u_mux Y] getName] \
  [[output_net u_ring_clock_mux.u_mux Y] getName] \
  scan_clk]
puts "tree builder nets: $tree_net_names"

clock_tree_synthesis \
  -clk_nets $tree_net_names \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -root_buf BUFx16f_ASAP7_75t_L \
  -sink_clustering_enable \
  -sink_clustering_size 30 \
  -sink_clustering_max_diameter 50 \
  -apply_ndr none
detailed_placement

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
  lassign [pin_point $iterm] pin_x pin_y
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
  puts [format "sram clock %s/%s on %s, %.1f um from its buffer" $instance_name $pin_name [$best getName] [expr {double($best_distance) / $dbu}]]
}

# GATED BRANCHES
# A clock gate starts on the root net. It is moved to the net of the main tree whose arrival brings
# the registers behind it nearest the mean of the main tree, among the nets that pass within
# 40 um of it.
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
  set clock_iterm [$gate findITerm CLK]
  set old_net [$clock_iterm getNet]
  set gated_net [[$gate findITerm GCLK] getNet]
  set gate_mean [mean_sink_arrival [$gated_net getName]]
  set clock_arrival [late_arrival "$gate_name/CLK"]
  set target [expr {$clock_arrival + $main_mean - $gate_mean}]
  lassign [pin_point $clock_iterm] gate_x gate_y
  puts [format "clock gate %s: sinks %.1f ps against %.1f in the main tree, gate clock %.1f ps, target %.1f ps" \
    $gate_name $gate_mean $main_mean $clock_arrival $target]

  # Candidates within 40 um, best arrival first
  set candidates {}
  foreach net $main_nets {
    set driver [net_driver $net]
    if {$driver == "NULL" || $net == $old_net || $net == $trunk_net} {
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
