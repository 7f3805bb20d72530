# sdm_top after global placement: scan chains by location, spare gates, then reports
source $::env(SDM_ROOT)/flow/sdm_top/scan_stitch.tcl
source $::env(SDM_ROOT)/flow/sdm_top/spare_cells.tcl
global_connect
source $::env(SDM_ROOT)/flow/sdm_top/global_place_report.tcl
