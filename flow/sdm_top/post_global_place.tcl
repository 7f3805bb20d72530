# sdm_top after global placement: scan chains by location, spare gates, shared ties, then reports
source $::env(SDM_ROOT)/flow/sdm_top/scan_stitch.tcl
source $::env(SDM_ROOT)/flow/sdm_top/spare_cells.tcl
source $::env(SDM_ROOT)/flow/sdm_top/share_ties.tcl
global_connect
source $::env(SDM_ROOT)/flow/sdm_top/global_place_report.tcl
