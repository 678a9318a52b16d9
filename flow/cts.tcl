# DATABASE
set platform_dir $::env(PLATFORM_DIR)
set out $::env(OUT)

source $platform_dir/liberty_suppressions.tcl
read_db $out/place.odb
source flow/libraries.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CONSTRAINTS
# Before the tree the port budgets count from the clock edge itself.
proc read_constraints {} {
  utl::teeStringBegin
  read_sdc $::env(SDC)
  set messages [utl::teeStringEnd]
  if {[regexp {not found|no valid objects} $messages]} {
    error "the constraints name objects that the design lacks"
  }
}

read_constraints

# WIRE MODEL
source $platform_dir/setRC.tcl
set_wire_rc -signal -layer M3
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7 -clock M5-M7

# Flops keep the sizes that placement left, as in placement.
set_dont_use {SDFHx2_* SDFHx3_* SDFHx4_* SDFHx1_ASAP7_75t_R DFFHQNx2_* DFFHQNx3_* DFFHQNx1_ASAP7_75t_L DFFHQNx1_ASAP7_75t_R ICG*}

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
detailed_placement

# The moved OCCs lengthen the scan_clk, scan_en and test_mode nets that reach them.
estimate_parasitics -placement
repair_design
detailed_placement

# The tree builder would otherwise pull each OCC multiplexer to the centre of its sinks and leave
# the 1x clock gate to drive the trunk.
foreach instance [$block getInsts] {
  if {[string match u_occ_dsp.* [$instance getName]] || [string match u_occ_mon.* [$instance getName]]} {
    $instance setPlacementStatus LOCKED
  }
}

# SRAM CLOCK PINS
# The tree builder gives macros a tree of their own, which clocked them well before the registers
# that read them. Their clock pins are taken off before the tree and hung on the nearest leaf of
# the register tree after it.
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
    if {$net == "NULL"} {
      continue
    }
    lappend macro_clock_pins [list [$instance getName] $name [$net getName]]
    $iterm disconnect
  }
}
puts "sram clock pins taken off the tree: [llength $macro_clock_pins]"

# CLOCK TREE
proc output_net {instance_name pin_name} {
  global block
  return [[[$block findInst $instance_name] findITerm $pin_name] getNet]
}

# TRUNK DRIVER
# The OCC multiplexer is a 2x cell, too weak for the 80 um trunk to the tree's root near the core
# centre, so a 24x buffer beside it drives the trunk.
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
puts "trunk driver [$trunk_driver getName] [[$trunk_driver getMaster] getName]"

# Trees are built below the OCC multiplexers, the clock gates and the ring multiplexer, and on
# scan_clk. The raw fast clock reaches only its OCC, a few um from the pin, and is left unbuffered.
set tree_nets [list \
  [output_net [$trunk_driver getName] Y] \
  [output_net u_occ_mon.u_clock_mux.u_mux Y] \
  [output_net u_ring_clock_mux.u_mux Y] \
  [$block findNet scan_clk]]
set clock_gates {}
foreach instance [$block getInsts] {
  if {[string match ICG* [[$instance getMaster] getName]] && ![string match u_occ_* [$instance getName]]} {
    lappend tree_nets [output_net [$instance getName] GCLK]
    lappend clock_gates [$instance getName]
  }
}
set tree_net_names {}
foreach net $tree_nets {
  lappend tree_net_names [$net getName]
}
puts "clock tree nets: $tree_net_names"

# LVT buffers only. Double spacing is put on the clock nets after repair, because repair on nets
# that carry the tree builder's own rule can stop with ODB-0445.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
clock_tree_synthesis \
  -clk_nets $tree_net_names \
  -buf_list $clock_buffers \
  -root_buf BUFx16f_ASAP7_75t_L \
  -sink_clustering_enable \
  -sink_clustering_size 30 \
  -sink_clustering_max_diameter 50 \
  -apply_ndr none

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# clock nets longer than the wire limit
repair_clock_nets
detailed_placement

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

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return "NULL"
}

foreach entry $macro_clock_pins {
  lassign $entry instance_name pin_name root_name
  set instance [$block findInst $instance_name]
  set iterm [$instance findITerm $pin_name]
  set pin_box [$iterm getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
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
# The tree builder hangs each clock gate on a short branch of its own, so the registers behind
# the gate arrive about 100 ps before the rest of the domain. The gate is moved to the net of the
# main tree whose buffer output arrives that much later, the nearest such net, and the unused
# branch is removed.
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

proc remove_unused_branch {net} {
  global block
  while {$net != "NULL"} {
    set loads 0
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        incr loads
      }
    }
    set driver [net_driver $net]
    if {$loads > 0 || $driver == "NULL" || ![string match clkbuf* [$driver getName]]} {
      return
    }
    set input_net [[$driver findITerm A] getNet]
    puts "removed unused clock buffer [$driver getName]"
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $input_net
  }
}

set main_root [[output_net u_occ_dsp.u_clock_mux.u_mux Y] getName]
estimate_parasitics -placement
sta::worst_slack_cmd max
set main_mean [mean_sink_arrival $main_root]
foreach gate $clock_gates {
  set gate_instance [$block findInst $gate]
  set clock_iterm [$gate_instance findITerm CLK]
  set old_net [$clock_iterm getNet]
  set gate_mean [mean_sink_arrival [[output_net $gate GCLK] getName]]
  set clock_arrival [late_arrival "$gate/CLK"]
  set target [expr {$clock_arrival + $main_mean - $gate_mean}]
  lassign [$gate_instance getLocation] gate_x gate_y
  puts [format "clock gate %s: sinks %.1f ps against %.1f in the main tree, gate clock %.1f ps, target %.1f ps" \
    $gate $gate_mean $main_mean $clock_arrival $target]

  # Candidates within 30 um, best arrival first
  set candidates {}
  foreach net [tree_nets_below $main_root] {
    set driver [net_driver $net]
    if {$driver == "NULL" || ![string match clkbuf* [$driver getName]] || $net == $old_net} {
      continue
    }
    lassign [$driver getLocation] x y
    set distance [expr {double(abs($x - $gate_x) + abs($y - $gate_y)) / $dbu}]
    if {$distance > 30.0} {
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
    set gap [expr {abs($main_mean - [mean_sink_arrival [[output_net $gate GCLK] getName]])}]
    puts [format "  on %s the gated registers are %.1f ps from the main tree" [$net getName] $gap]
    if {$gap < $best_gap} {
      set best_net $net
      set best_gap $gap
    }
  }
  $clock_iterm disconnect
  $clock_iterm connect $best_net
  if {$best_net != $old_net} {
    remove_unused_branch $old_net
  }
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  puts [format "clock gate %s on %s, %.1f ps from the main tree" $gate [$best_net getName] $best_gap]
}

# PORT BUDGETS AFTER THE TREE
# The budgets now count from the register nearest the mean arrival at each corner.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

set report $out/cts_timing.rpt
set channel [open $report w]
puts $channel [format "before repair: wns %.1f ps, hold %.1f ps" \
  [expr {1e12 * [sta::worst_slack_cmd max]}] [expr {1e12 * [sta::worst_slack_cmd min]}]]
close $channel

# TIMING REPAIR
# Setup first with LVT and RVT, then hold with a margin for the fast corner that this session
# does not load.
repair_timing -setup -skip_last_gasp
set hold_margin 20
set cells_before_hold [llength [$block getInsts]]
repair_timing -hold -hold_margin $hold_margin
set hold_buffers [expr {[llength [$block getInsts]] - $cells_before_hold}]

detailed_placement
optimize_mirroring
check_placement -verbose

# CLOCK WIRES
# Every clock net gets double spacing on M5 to M7, its layers.
create_ndr -name clock_double_spacing -spacing {M5:M7 *2}
assign_ndr -ndr clock_double_spacing -all_clocks

global_connect

# REPORTS
estimate_parasitics -placement

set clock_buffer_count 0
foreach instance [$block getInsts] {
  set name [$instance getName]
  if {[string match clkbuf* $name] || [string match clkload* $name]} {
    incr clock_buffer_count
  }
}

set channel [open $report a]
foreach clock {dsp_clk mon_clk ring_clk scan_clk} {
  foreach {side label} {max setup min hold} {
    set paths [find_timing_paths -path_group $clock -path_delay $side -group_path_count 1]
    if {[llength $paths] == 0} {
      puts $channel "worst_${label}_slack $clock none"
    } else {
      puts $channel [format "worst_%s_slack %s %.1f ps" $label $clock [get_property [lindex $paths 0] slack]]
    }
  }
}
puts $channel [format "wns %.1f ps" [expr {1e12 * [sta::worst_slack_cmd max]}]]
puts $channel [format "tns %.1f ps" [expr {1e12 * [sta::total_negative_slack_cmd max]}]]
puts $channel [format "worst_hold %.1f ps" [expr {1e12 * [sta::worst_slack_cmd min]}]]
puts $channel "hold_margin $hold_margin ps"
puts $channel "hold_buffers $hold_buffers"
puts $channel "clock_buffers $clock_buffer_count"
close $channel

sta::redirect_file_append_begin $report
report_design_area
report_clock_skew
report_clock_latency
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1
report_checks -path_delay min -group_path_count 5 -fields {fanout cap slew} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
sta::redirect_file_end

write_db $out/cts.odb
