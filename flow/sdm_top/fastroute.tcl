# sdm_top global routing layers and capacity

# Metal2 and Metal3 carry the cells' pin access, so they keep the largest
# reserve. TopMetal1 tracks lie 2.28 um apart but its wires need 3.28, so
# only about 70 % of them can be used. TopMetal2 tracks are exact.
set_global_routing_layer_adjustment Metal2 0.3
set_global_routing_layer_adjustment Metal3 0.25
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
set_global_routing_layer_adjustment TopMetal1 0.3
set_global_routing_layer_adjustment TopMetal2 0.0
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
