# sdm_top after global placement

report_worst_slack -max
report_tns
report_design_area
write_def $::env(RESULTS_DIR)/3_3_place_gp.def
write_verilog $::env(RESULTS_DIR)/3_3_place_gp.v
