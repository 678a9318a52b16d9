# SESSION
source flow/stage.tcl
stage_read_db $out/repair.odb

if {![grt::have_routes]} {
  error "the database holds no global routes"
}

set_routing_layers -signal M2-M7 -clock M5-M7

# FILL
# Each Vt keeps its own implant, so every flavour has fill, SLVT too since the clock stage placed
# SLVT cells. The fill procedure of flow/stage.tcl still knows only LVT and RVT.
set fill_cells {}
foreach vt {L R SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fill_cells
check_placement -verbose
global_connect

# DETAILED ROUTE
# The router repeats pin access once the fill is in (flow/stage.tcl).
stage_detailed_route route

# The ECO sessions read the database as the router left it.
write_db $out/route.odb
