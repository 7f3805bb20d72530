# After the clock tree: port budgets now count from the tree's mean arrival, so the constraints are
# read again before timing repair.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source flow/scripts/scan_gates.tcl

# Setup has about 0.5 ns to spare here, so cells off the critical paths are sized down before hold
# repair. The area this frees pays for the scan data gates.
repair_timing -recover_power 100 -match_cell_footprint -verbose
repair_timing_helper
detailed_placement
