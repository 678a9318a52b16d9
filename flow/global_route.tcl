# SESSION
# The tree is built, so port budgets count from the mean register arrival (flow/stage.tcl).
source flow/stage.tcl
stage_read_db $out/cts.odb
stage_read_constraints $::env(SDC) 1
stage_wire_model
stage_dont_use 1

# ROUTING LAYERS
# M2 carries the followpin rails, so it keeps half its tracks for pin access.
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.3
set_global_routing_layer_adjustment M4-M7 0.2

# GLOBAL ROUTE
# Pin access is left to the detailed router, which repeats it once the fill is in.
global_route -congestion_report_file $out/congestion.rpt -congestion_iterations 50 -verbose

# REPAIR
# Wire estimates now follow the routes. Hold is left to the repair sessions, one mode and corner
# each.
estimate_parasitics -global_routing
set report $out/global_route_timing.rpt
set channel [open $report w]
puts $channel [format "before repair: wns %.1f ps, tns %.1f ps, hold %.1f ps" \
  [expr {1e12 * [sta::worst_slack_cmd max]}] [expr {1e12 * [sta::total_negative_slack_cmd max]}] \
  [expr {1e12 * [sta::worst_slack_cmd min]}]]
close $channel

# Slew target 15% under the limit, as in placement.
repair_design -slew_margin 15
repair_timing -setup -skip_last_gasp

global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $out/congestion_repaired.rpt

check_placement -verbose
global_connect

# REPORTS
estimate_parasitics -global_routing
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
close $channel

sta::redirect_file_append_begin $report
report_design_area
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1
report_checks -path_delay min -group_path_count 5 -fields {fanout cap slew} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
sta::redirect_file_end

write_guides $out/route.guide
write_db $out/global_route.odb
