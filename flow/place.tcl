# SESSION
# Before the tree, clocks are ideal and the flops keep their scan sizes (flow/stage.tcl).
source flow/stage.tcl
stage_read_db $out/global_place.odb
stage_read_constraints $::env(SDC) 0
stage_wire_model
stage_dont_use 0

# PORT BUFFERS
# Every signal port meets a buffer of its own at the pin, clocks and test inputs too. The
# resizer's buffer_ports skips clocks and inputs under case analysis, so each buffer is put in by
# insert_buffer. A port already served by a single buffer, such as scan_out, keeps it.
set port_buffers 0
set moved_readers 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set net [$bterm getNet]
  if {$net == "NULL"} {
    continue
  }
  set cells {}
  foreach iterm [$net getITerms] {
    lappend cells [[[$iterm getInst] getMaster] getName]
  }
  if {[llength $cells] == 0 || ([llength $cells] == 1 && [string match BUF* [lindex $cells 0]])} {
    continue
  }
  set box [$bterm getBBox]
  set location [list [expr {double([$box xCenter]) / $dbu}] [expr {double([$box yCenter]) / $dbu}]]
  set port_name [regsub -all {[\[\]]} [$bterm getName] _]
  insert_buffer -net [$net getName] -buffer_cell BUFx4_ASAP7_75t_L -location $location \
    -buffer_name port_buffer_$port_name -net_name port_net_$port_name
  incr port_buffers

  # An output that the block also reads (samp_ready in the input handshake) left its readers on
  # the port side of the new buffer, where they load the port and the timing model cannot see
  # them. They move to the buffer's input.
  if {[$bterm getIoType] == "OUTPUT"} {
    set buffer NULL
    foreach iterm [[$bterm getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set buffer [$iterm getInst]
      }
    }
    if {$buffer == "NULL" || ![string match port_buffer_* [$buffer getName]]} {
      error "output port [$bterm getName] is not driven by its port buffer"
    }
    set inside [[$buffer findITerm A] getNet]
    foreach iterm [[$bterm getNet] getITerms] {
      if {[$iterm getInst] != $buffer} {
        $iterm disconnect
        $iterm connect $inside
        incr moved_readers
      }
    }
  }
}
puts "output readers moved to the buffer input: $moved_readers"
puts "port buffers inserted: $port_buffers"

# SCAN ENABLE LEAVES
# The scan stage groups the scan enable loads 24 at a time in chain order, before any placement.
# After global placement in R8, 338 of 17,132 loads lay over 40 um from the middle of their leaf,
# up to 307 um, and four south pass-through flops on a leaf near the north edge saw 385 ps of slew
# at sign-off. Each such load moves to the leaf whose middle is nearest, and every leaf buffer
# then goes to the middle of its loads. The scan enable is one signal, so any leaf may serve.
proc leaf_middle {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      lappend xs $x
      lappend ys $y
    }
  }
  set middle [expr {[llength $xs] / 2}]
  return [list [lindex [lsort -integer $xs] $middle] [lindex [lsort -integer $ys] $middle] [llength $xs]]
}

set leaf_limit [expr {round(40.0 * $dbu)}]
set leaf_capacity 30
set leaves {}
foreach inst [$block getInsts] {
  if {[string match scan_enable_leaf_* [$inst getName]]} {
    set net [[$inst findITerm Y] getNet]
    dict set leaves $net [leaf_middle $net]
  }
}
set moved_loads 0
set farthest_before 0
set farthest_after 0
foreach net [dict keys $leaves] {
  lassign [dict get $leaves $net] middle_x middle_y
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    lassign [[$iterm getInst] getLocation] x y
    set distance [expr {abs($x - $middle_x) + abs($y - $middle_y)}]
    set farthest_before [expr {max($farthest_before, $distance)}]
    if {$distance <= $leaf_limit} {
      continue
    }
    set best $net
    set best_distance $distance
    dict for {other middle} $leaves {
      lassign $middle other_x other_y count
      set other_distance [expr {abs($x - $other_x) + abs($y - $other_y)}]
      if {$other_distance < $best_distance && $count < $leaf_capacity} {
        set best $other
        set best_distance $other_distance
      }
    }
    if {$best != $net} {
      $iterm disconnect
      $iterm connect $best
      lassign [dict get $leaves $best] other_x other_y count
      dict set leaves $best [list $other_x $other_y [incr count]]
      incr moved_loads
    }
  }
}

# A leaf whose loads all moved away is removed with its buffer.
set emptied 0
dict for {net middle} $leaves {
  lassign [leaf_middle $net] middle_x middle_y count
  set buffer [[$net getFirstOutput] getInst]
  if {$count == 0} {
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    incr emptied
    continue
  }
  $buffer setLocation $middle_x $middle_y
  $buffer setPlacementStatus PLACED
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      set farthest_after [expr {max($farthest_after, abs($x - $middle_x) + abs($y - $middle_y))}]
    }
  }
}
puts "scan enable leaves left without loads and removed: $emptied"
puts [format "scan enable loads moved to a nearer leaf: %d, farthest from its leaf middle %.1f um before, %.1f um after" \
  $moved_loads [expr {double($farthest_before) / $dbu}] [expr {double($farthest_after) / $dbu}]]

# REPAIR
set tie_separation 5
repair_tie_fanout -separation $tie_separation TIELOx1_ASAP7_75t_L/L
repair_tie_fanout -separation $tie_separation TIEHIx1_ASAP7_75t_L/H

# The slew target is 15% under the limit: in run Q1 a 92-load net and a long single-load net in
# the update engine met 320 ps on estimates here and reached 336 ps after routing, where sizing
# alone could not mend them.
estimate_parasitics -placement
repair_design -slew_margin 15

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose

global_connect

# REPORTS
estimate_parasitics -placement
set report $out/place_timing.rpt
set channel [open $report w]
foreach clock {dsp_clk mon_clk ring_clk scan_clk} {
  set paths [find_timing_paths -path_group $clock -path_delay max -group_path_count 1]
  if {[llength $paths] == 0} {
    puts $channel "worst_setup_slack $clock none"
  } else {
    puts $channel [format "worst_setup_slack %s %.1f ps" $clock [get_property [lindex $paths 0] slack]]
  }
}
puts $channel [format "tns %.1f ps" [expr {1e12 * [sta::total_negative_slack_cmd max]}]]
puts $channel [format "wns %.1f ps" [expr {1e12 * [sta::worst_slack_cmd max]}]]
close $channel

sta::redirect_file_append_begin $report
report_design_area
report_checks -path_delay max -group_path_count 10 -fields {fanout cap slew} -digits 1
report_checks -path_delay max -path_group dsp_clk -group_path_count 100 -endpoint_path_count 1 -format end
report_check_types -max_slew -max_capacitance -max_fanout -violators
sta::redirect_file_end

sta::redirect_file_begin $out/place_check_setup.rpt
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
sta::redirect_file_end

set channel [open $out/place_check_setup.rpt r]
set findings [string trim [read $channel]]
close $channel
if {$findings != ""} {
  puts $findings
  error "check_setup is not clean, see $out/place_check_setup.rpt"
}

write_db $out/place.odb
write_def $out/place.def
