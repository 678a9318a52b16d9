# FAST CORNER VIEWS
# Hold is repaired with the FF views alone, which the stage selects by CORNER. A session with both
# corners loaded repaired against mixed latencies, added 14,198 cells and ended worse at both.
if {$::env(CORNER) != "FF"} {
  error "the hold session needs CORNER=FF"
}

# SESSION
# The tree is built, so port budgets count from the mean register arrival at this corner.
source flow/stage.tcl
stage_read_db $out/cts_tree.odb
stage_read_constraints $::env(SDC) 1
stage_wire_model
stage_dont_use 1
estimate_parasitics -placement

# HOLD REPAIR
# The margin covers part of the setup repair at SS that follows. A margin of 25 ps found 21,753
# endpoints against 3,071 at 10 ps, so it was not kept.
set hold_margin 10
set hold_before [expr {1e12 * [sta::worst_slack_cmd min]}]
set cells_before [llength [$block getInsts]]
repair_timing -hold -hold_margin $hold_margin
set hold_cells [expr {[llength [$block getInsts]] - $cells_before}]
detailed_placement

estimate_parasitics -placement
set channel [open $out/cts_timing.rpt a]
puts $channel [format "FF hold before repair %.1f ps, after %.1f ps, margin %d ps, cells added %d" \
  $hold_before [expr {1e12 * [sta::worst_slack_cmd min]}] $hold_margin $hold_cells]
close $channel

write_db $out/cts_hold.odb
