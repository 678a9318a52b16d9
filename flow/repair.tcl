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

# POWER RECOVERY
# Cells on paths with slack are downsized or moved to another Vt, among the cells that repair may
# use, before the detailed route routes their new footprints. The command keeps each path only just
# above zero and takes no margin. On release run R12's database, extraction after the detailed
# route read the paths within 100 ps of these estimates 7 ps slower in the median and up to 43 ps
# slower, so setup is then repaired to a margin of 40 ps, which gave back 0.01 mW of the saving.
# Every path with slack is taken, because a share of 30% stopped the tool with a segmentation fault
# in its power recovery. Hold at FF is repaired again in every mode afterwards (REPAIR_STEPS).
if {$corner == "SS"} {
  set masters [dict create]
  foreach instance [$block getInsts] {
    dict set masters [$instance getName] [[$instance getMaster] getName]
  }
  set power_before [lindex [sta::design_power [sta::cmd_scene]] 3]

  repair_timing -recover_power 100
  repair_timing -setup -setup_margin 40 -skip_last_gasp

  set changes [dict create size 0 vt 0 both 0 new 0]
  foreach instance [$block getInsts] {
    set name [$instance getName]
    if {![dict exists $masters $name]} {
      dict incr changes new
      continue
    }
    set was [dict get $masters $name]
    set now [[$instance getMaster] getName]
    if {$was == $now} {
      continue
    }
    regexp {^(.*)_ASAP7_75t_([A-Z]+)$} $was -> was_cell was_vt
    regexp {^(.*)_ASAP7_75t_([A-Z]+)$} $now -> now_cell now_vt
    dict incr changes [expr {$was_cell == $now_cell ? "vt" : ($was_vt == $now_vt ? "size" : "both")}]
  }
  set channel [open $out/repair.rpt a]
  puts $channel [format "recovery %s %s: %d cells resized, %d to another Vt, %d both, %d new; power at SS with the default activity (a rough guide) %.2f to %.2f mW" \
    $mode $corner {*}[dict values $changes] [expr {1e3 * $power_before}] \
    [expr {1e3 * [lindex [sta::design_power [sta::cmd_scene]] 3]}]]
  close $channel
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
