# The top's global routing hook, the flow's PRE_GLOBAL_ROUTE_TCL as flow.mk hands it on: the project's
# own hook first (flow/sdm_top/global_route.tcl: the tiles' diodes and the reserve on the horizontal
# layers), then laypnr's -keep_to_tracks on the global route that the flow runs next. Without it, a
# route whose first rounds end with overflow is started again on closer tracks than TopMetal1 and
# TopMetal2 have (GRT-9013), and its overflow is counted against that capacity; with it the route keeps
# to the real tracks of every layer.

source $::env(SDM_ROOT)/flow/sdm_top/global_route.tcl

if {[lsearch -exact $::env(GLOBAL_ROUTE_ARGS) -keep_to_tracks] < 0} {
  append ::env(GLOBAL_ROUTE_ARGS) " -keep_to_tracks"
}
