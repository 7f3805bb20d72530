# sdm_top before global routing: the hardened blocks' antenna diodes, then the capacity
# that the global route keeps in reserve on the horizontal signal layers.
#
# The floorplan's reserve (flow/sdm_top/fastroute.tcl) stays in force for
# placement, which reads it to spread cells. The global route keeps less on
# Metal3 and Metal5, 0.2 and 0.1 of their tracks instead of 0.25 and 0.15:
# the overflow that was left at the end of its rounds lay in single tracks on
# east-west gcell edges at the channel mouths, each of which still had free
# tracks (run record A01). Detailed routing closes on the same placement with
# no violation.

source $::env(SDM_ROOT)/flow/sdm_top/macro_antennas.tcl

set_global_routing_layer_adjustment Metal3 0.2
set_global_routing_layer_adjustment Metal5 0.1
