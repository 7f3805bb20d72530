# sdm_top global routing layers and capacity

# Metal2 and Metal3 carry the cells' pin access, so they keep the largest
# reserve. The TopMetal1 and TopMetal2 tracks are at their wires' own pitch.
# Placement reads these; the global route keeps less on Metal3 and Metal5
# (flow/sdm_top/global_route.tcl).
set_global_routing_layer_adjustment Metal2 0.3
set_global_routing_layer_adjustment Metal3 0.25
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
set_global_routing_layer_adjustment TopMetal1 0.0
set_global_routing_layer_adjustment TopMetal2 0.0
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
