# sdm_tile after global placement: scan chains, then spare gates
source flow/scripts/scan_stitch.tcl
source flow/scripts/spare_cells.tcl
global_connect
