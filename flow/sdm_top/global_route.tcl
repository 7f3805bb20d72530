# sdm_top before global routing: the hardened blocks' antenna diodes, then the capacity
# that the global route keeps in reserve on the horizontal signal layers.
#
# The floorplan's reserve (flow/sdm_top/fastroute.tcl) stays in force for
# placement, which reads it to spread cells. The global route keeps less on
# Metal3 and Metal5, 0.15 and 0.1 of their tracks instead of 0.25 and 0.15:
# the overflow that was left at the end of its rounds lay in single tracks on
# east-west gcell edges at the channel mouths, each of which still had free
# tracks (run record A01). With 0.2 on Metal3, the antenna diodes of Release
# 2.2 left one such track on Metal3 (run record A02).

source $::env(SDM_ROOT)/flow/sdm_top/macro_antennas.tcl

set_global_routing_layer_adjustment Metal3 0.15
set_global_routing_layer_adjustment Metal5 0.1
