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

# REPAIR
set tie_separation 5
repair_tie_fanout -separation $tie_separation TIELOx1_ASAP7_75t_L/L
repair_tie_fanout -separation $tie_separation TIEHIx1_ASAP7_75t_L/H

estimate_parasitics -placement
repair_design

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
