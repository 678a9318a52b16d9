# SESSION
# The tree is built, so port budgets count from the mean register arrival at this corner.
source flow/stage.tcl
stage_read_db $out/cts_hold.odb
stage_read_constraints $::env(SDC) 1
stage_wire_model
stage_dont_use 1
estimate_parasitics -placement

# TIMING REPAIR
# Setup again at SS, keeping the buffers that hold repair put in at FF, then hold at SS with a
# small margin.
set report $out/cts_timing.rpt
set channel [open $report a]
puts $channel [format "SS before final repair: wns %.1f ps, hold %.1f ps" \
  [expr {1e12 * [sta::worst_slack_cmd max]}] [expr {1e12 * [sta::worst_slack_cmd min]}]]
close $channel

repair_timing -setup -skip_last_gasp -skip_buffer_removal
set hold_margin 5
set cells_before_hold [llength [$block getInsts]]
repair_timing -hold -hold_margin $hold_margin

# Delay cells that hold repair put on long nets can break the slew limit at SS.
repair_design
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
