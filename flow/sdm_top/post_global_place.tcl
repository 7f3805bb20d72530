# sdm_top after global placement: scan chains by location, spare gates, planned buffer trees, then reports
source $::env(SDM_ROOT)/flow/sdm_top/scan_stitch.tcl
source $::env(SDM_ROOT)/flow/sdm_top/spare_cells.tcl
# The flow sources this hook inside a procedure, and the planned trees' procedures share variables at
# global scope, so that script runs there.
uplevel #0 [list source $::env(SDM_ROOT)/flow/sdm_top/planned_buffers.tcl]
global_connect
source $::env(SDM_ROOT)/flow/sdm_top/global_place_report.tcl
