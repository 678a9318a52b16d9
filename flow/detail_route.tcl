# DATABASE
set platform_dir $::env(PLATFORM_DIR)
set out $::env(OUT)

source $platform_dir/liberty_suppressions.tcl
read_db $out/repair.odb
source flow/libraries.tcl

if {![grt::have_routes]} {
  error "the database holds no global routes"
}

set_routing_layers -signal M2-M7 -clock M5-M7

# FILL
# Decap and filler cells go in before detailed routing, so the router sees them.
# Each Vt keeps its own implant, so both flavours have fill.
set fill_cells {}
foreach vt {L R} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fill_cells
check_placement -verbose
global_connect

# DETAILED ROUTE
# The seed is fixed so that a run repeats.
detailed_route \
  -output_drc $out/route_drc.rpt \
  -output_maze $out/route_maze.log \
  -or_seed 42 \
  -drc_report_iter_step 5 \
  -verbose 1

global_connect
check_antennas -report_file $out/route_antennas.rpt

# The signoff checks read the database and DEF as the router left them.
write_db $out/route.odb
