# SESSION
# The ECO sessions leave new cells placed and the nets they changed without wires, with guides
# from an incremental global route.
source flow/stage.tcl
stage_read_db $::env(ECO_INPUT)

set_routing_layers -signal M2-M7 -clock M5-M7

# FILL AND DETAILED ROUTE
# The router keeps the wires that stand and routes the nets that lost theirs (flow/stage.tcl).
stage_fill
stage_detailed_route eco_route

write_db $out/eco.odb
