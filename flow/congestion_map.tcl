# DATABASE
# Runs in openroad -gui with an offscreen display, since the heat maps are the GUI's.
set out $::env(OUT)
read_db $::env(CONGESTION_ODB)

# GLOBAL ROUTE
# The settings of the routing stages, so the map shows what the detailed router was given.
set_routing_layers -signal M2-M7 -clock M5-M7
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.3
set_global_routing_layer_adjustment M4-M7 0.2
global_route -congestion_iterations 50

# MAPS
# All layers together, then M5 and M7, which carry the pass-through in the corridor.
gui::set_heatmap Routing rebuild
gui::dump_heatmap Routing $out/congestion_all.csv
foreach layer {M5 M7} {
  gui::set_heatmap Routing Layer $layer
  gui::set_heatmap Routing rebuild
  gui::dump_heatmap Routing $out/congestion_$layer.csv
}
