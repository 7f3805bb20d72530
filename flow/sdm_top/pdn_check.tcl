# sdm_top power grid check: every supply pin on the grid
check_power_grid -net VDD
check_power_grid -net VSS
