# SESSION
source flow/stage.tcl
stage_read_db $out/repair.odb

if {![grt::have_routes]} {
  error "the database holds no global routes"
}

set_routing_layers -signal M2-M7 -clock M5-M7

# FILL
stage_fill

# DETAILED ROUTE
# The router repeats pin access once the fill is in (flow/stage.tcl).
stage_detailed_route route

# The ECO sessions read the database as the router left it.
write_db $out/route.odb
