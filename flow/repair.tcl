# SESSION
# One mode at one corner a session, so every clock latency and library is that corner's alone
# (flow/stage.tcl).
set mode $::env(MODE)
set corner $::env(CORNER)

source flow/stage.tcl
stage_read_db $::env(REPAIR_INPUT)
stage_read_constraints constraints/$mode.sdc 1
stage_wire_model
stage_dont_use 1
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.3
set_global_routing_layer_adjustment M4-M7 0.2

# WIRE MODEL
# Repair works on placement estimates. With the global router live, every hold buffer re-routed
# its nets at once, and one session ran for over a quarter of an hour without finishing a pass.
estimate_parasitics -placement

proc slack_line {label} {
  return [format "%s %s %s: setup %.1f ps, tns %.1f ps, hold %.1f ps, cells %d" $label $::mode $::corner \
    [expr {1e12 * [sta::worst_slack_cmd max]}] [expr {1e12 * [sta::total_negative_slack_cmd max]}] \
    [expr {1e12 * [sta::worst_slack_cmd min]}] [llength [$::block getInsts]]]
}

set report $out/repair.rpt
set channel [open $report a]
puts $channel [slack_line before]
close $channel

# REPAIR
# The slow corner repairs setup first. Hold margins allow for the difference between routing
# estimates and extraction.
set hold_margin [expr {$corner == "SS" ? 10 : 15}]
if {$corner == "SS"} {
  repair_timing -setup -skip_last_gasp
}

repair_timing -hold -hold_margin $hold_margin

detailed_placement
check_placement -verbose
estimate_parasitics -placement

set channel [open $report a]
puts $channel [slack_line after]
close $channel

# GLOBAL ROUTE
# Routed again in full, so the detailed router finds guides for every new cell.
global_route -congestion_report_file $out/congestion_repair_${mode}_${corner}.rpt -congestion_iterations 50

write_db $::env(REPAIR_OUTPUT)
