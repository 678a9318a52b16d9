# STAGE SESSION
# The placement, clock, global route, repair and ECO sessions open alike: the database with the
# library views of the session's corner, the constraints, the wire model and the cells that
# repair may not use. Each stage sources this file and calls the procedures it needs.
set platform_dir $::env(PLATFORM_DIR)
set out $::env(OUT)

# The database, then the views of one corner (flow/libraries.tcl): SS unless CORNER names another.
proc stage_read_db {path} {
  source $::platform_dir/liberty_suppressions.tcl
  read_db $path
  uplevel #0 {source flow/libraries.tcl}
  set ::block [ord::get_db_block]
  set ::dbu [$::block getDbUnitsPerMicron]
}

# A constraint that matches nothing stops the flow. Once the tree is built (tree_built 1), port
# budgets count from the mean register arrival and the clocks are propagated.
proc stage_read_constraints {sdc tree_built} {
  if {$tree_built} {
    set ::clock_tree_built 1
  }
  utl::teeStringBegin
  read_sdc $sdc
  set messages [utl::teeStringEnd]
  if {[regexp {not found|no valid objects} $messages]} {
    error "the constraints name objects that the design lacks"
  }
  if {$tree_built} {
    set_propagated_clock [all_clocks]
  }
  stage_open_test_gates
}

# In shift, scan_en holds the SE pin of every unit clock gate at 1. OpenSTA passes no clock edge
# through an ICG whose SE or ENA is held at 1, so the registers behind those gates went untimed in
# the flow's shift sessions, while sign-off times them: Q5's shift sessions met a hold path from
# cap_data to u_capture_control.beat_data that sign-off missed by 30.7 ps at SS. Such an SE pin
# is set to 0 for the flow's timer, so the gate passes the clock by its ENA, which is not constant.
# On Q5's final database in shift at SS this took the flow's worst hold from +30.6 ps to -32.5 ps,
# against sign-off's -30.7 ps.
proc stage_open_test_gates {} {
  set held {}
  foreach instance [$::block getInsts] {
    if {![string match ICG* [[$instance getMaster] getName]]} {
      continue
    }
    set pin [get_pins -quiet "[$instance getName]/SE"]
    if {[llength $pin] == 1 && [sta::pin_sim_logic_value $pin] == 1} {
      lappend held $pin
    }
  }
  foreach pin $held {
    set_case_analysis 0 $pin
  }
  puts "clock gates held open by their test enable, set to pass the clock by their enable: [llength $held]"
}

# Layer values are the kit's. Signal wires are estimated as M3 and clock wires as M5, where the
# tree runs. Signals use M2 to M7 and the clock M5 to M7.
proc stage_wire_model {} {
  uplevel #0 {source $platform_dir/setRC.tcl}
  set_wire_rc -signal -layer M3
  set_wire_rc -clock -layer M5
  set_routing_layers -signal M2-M7 -clock M5-M7
}

# Each flop stays the SDFHx1 that scan replacement made. Before the tree a clock net holds up to
# 15,000 pins, and every flop resize re-times that whole net, which stalled repair for hours. From
# the tree on, the plain LVT flops of the clock controllers and the clock gates keep their sizes
# too (flops_fixed 1). SLVT is kept for the clock path, which the clock stage builds itself.
proc stage_dont_use {flops_fixed} {
  set cells {SDFHx2_* SDFHx3_* SDFHx4_* SDFHx1_ASAP7_75t_R DFFHQNx2_* DFFHQNx3_* DFFHQNx1_ASAP7_75t_R *_ASAP7_75t_SL}
  if {$flops_fixed} {
    lappend cells DFFHQNx1_ASAP7_75t_L ICG*
  }
  set_dont_use $cells
}

# Decap and filler cells go in before detailed routing, so the router sees them. Each Vt keeps
# its own implant, so every flavour has fill, SLVT too since the clock stage places SLVT cells.
proc stage_fill {} {
  set fill_cells {}
  foreach vt {L R SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
      lappend fill_cells ${cell}_ASAP7_75t_$vt
    }
  }
  filler_placement $fill_cells
  check_placement -verbose
  global_connect
}

# Detailed routing with a fixed seed, so that a run repeats, then the antenna check. The reports
# take the name that the caller gives.
proc stage_detailed_route {name} {
  detailed_route \
    -output_drc $::out/${name}_drc.rpt \
    -output_maze $::out/${name}_maze.log \
    -or_seed 42 \
    -drc_report_iter_step 5 \
    -verbose 1
  global_connect
  check_antennas -report_file $::out/${name}_antennas.rpt
}
