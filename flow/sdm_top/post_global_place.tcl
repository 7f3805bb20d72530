# sdm_top after global placement: scan chains by location, then reports
source $::env(SDM_ROOT)/flow/sdm_top/scan_stitch.tcl
global_connect
source $::env(SDM_ROOT)/flow/sdm_top/global_place_report.tcl
