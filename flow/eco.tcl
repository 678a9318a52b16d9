# SESSION
# One mode a session, with SS, TT and FF loaded together. The design has no generated or divided
# clock, so no clock latency mixes corners. The routed wires give the parasitics, extracted with
# the kit's rules, so repair sees what the routing made rather than an estimate.
set mode $::env(MODE)
set library_corners {SS TT FF}

source flow/stage.tcl
stage_read_db $::env(ECO_INPUT)
stage_read_constraints constraints/$mode.sdc 1
stage_wire_model
stage_dont_use 1

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/eco_$mode.spef
foreach corner $library_corners {
  read_spef -corner $corner $out/eco_$mode.spef
}

proc slack_line {label} {
  set line [format "%s %s:" $label $::mode]
  foreach corner $::library_corners {
    set scene [sta::find_scene $corner]
    append line [format " %s setup %.1f hold %.1f ps;" $corner \
      [expr {1e12 * [sta::worst_slack_scene $scene max]}] [expr {1e12 * [sta::worst_slack_scene $scene min]}]]
  }
  append line [format " cells %d" [llength [$::block getInsts]]]
  return $line
}

# SNAPSHOT
# Every cell's master and place before repair, so that only new, resized or moved cells count as
# changed afterwards. Fill comes out first and goes back in before the detailed route.
remove_fillers
global_route -start_incremental

set report $out/eco.rpt
set channel [open $report a]
puts $channel [slack_line before]
close $channel

# Each cell's signature is its master, its place and the net on each of its pins.
proc signature {instance} {
  set nets {}
  foreach iterm [$instance getITerms] {
    set net [$iterm getNet]
    lappend nets [expr {$net == "NULL" ? "" : [$net getName]}]
  }
  return [list [[$instance getMaster] getName] [$instance getLocation] $nets]
}

set before [dict create]
foreach instance [$block getInsts] {
  dict set before [$instance getName] [signature $instance]
}

# REPAIR
# Setup at SS in every mode, then hold at every corner without breaking setup. Setup repair only
# sizes and buffers, so no routed net is merged or split. The hold margin allows for the
# difference between this extraction and the sign-off one.
set hold_margin 8
repair_timing -setup -skip_last_gasp -skip_buffer_removal -skip_pin_swap -skip_gate_cloning -setup_margin 5
repair_timing -hold -hold_margin $hold_margin

# PLACEMENT
# Unchanged cells are locked, so that legalisation moves only new and resized cells.
set locked {}
foreach instance [$block getInsts] {
  set name [$instance getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] == [[$instance getMaster] getName]
      && [$instance getPlacementStatus] == "PLACED"} {
    $instance setPlacementStatus LOCKED
    lappend locked $instance
  }
}
detailed_placement
foreach instance $locked {
  $instance setPlacementStatus PLACED
}
check_placement -verbose

# WIRES
# A net whose pins were added, resized or moved loses its wires and is routed again.
# The nets a changed cell had before count as well as those it has now.
set changed_nets [dict create]
set changed_cells 0
foreach instance [$block getInsts] {
  set name [$instance getName]
  set now [signature $instance]
  if {[dict exists $before $name]} {
    set was [dict get $before $name]
    if {$was == $now} {
      continue
    }
    foreach net_name [lindex $was 2] {
      if {$net_name != ""} {
        dict set changed_nets $net_name 1
      }
    }
  }
  incr changed_cells
  foreach net_name [lindex $now 2] {
    if {$net_name != ""} {
      dict set changed_nets $net_name 1
    }
  }
}
set rerouted 0
dict for {net_name flag} $changed_nets {
  set net [$block findNet $net_name]
  if {$net == "NULL" || [$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire != "NULL"} {
    odb::dbWire_destroy $wire
    incr rerouted
  }
}
global_route -end_incremental -congestion_report_file $out/congestion_eco_$mode.rpt
global_connect

# The rerouted nets have no parasitics until the next extraction, so the slack after repair
# leaves their wires out.
set channel [open $report a]
puts $channel [slack_line after]
puts $channel [format "%s: %d cells new or changed, %d nets to route again" $mode $changed_cells $rerouted]
close $channel

write_db $::env(ECO_OUTPUT)
