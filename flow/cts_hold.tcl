# DATABASE
set platform_dir $::env(PLATFORM_DIR)
set out $::env(OUT)

source $platform_dir/liberty_suppressions.tcl
read_db $out/cts_tree.odb

set block [ord::get_db_block]

# FAST CORNER VIEWS
# Hold is repaired with the FF views alone, which the stage selects by CORNER. A session with both
# corners loaded repaired against mixed latencies, added 14,198 cells and ended worse at both.
if {$::env(CORNER) != "FF"} {
  error "the hold session needs CORNER=FF"
}
source flow/libraries.tcl

# CONSTRAINTS
# The tree is built, so port budgets count from the mean register arrival at this corner.
set ::clock_tree_built 1
utl::teeStringBegin
read_sdc $::env(SDC)
set sdc_messages [utl::teeStringEnd]
if {[regexp {not found|no valid objects} $sdc_messages]} {
  error "the constraints name objects that the design lacks"
}
set_propagated_clock [all_clocks]

source $platform_dir/setRC.tcl
set_wire_rc -signal -layer M3
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7 -clock M5-M7
set_dont_use {SDFHx2_* SDFHx3_* SDFHx4_* SDFHx1_ASAP7_75t_R DFFHQNx2_* DFFHQNx3_* DFFHQNx1_ASAP7_75t_L DFFHQNx1_ASAP7_75t_R ICG*}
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
