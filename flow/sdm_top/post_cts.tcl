# sdm_top after the clock tree: port budgets now count from the tree's mean
# arrival, so the constraints are read again before timing repair.

# channel mouths open to the repair again
foreach blockage $::sdm_mouths {
  odb::dbBlockage_destroy $blockage
}

set ::clock_tree_built 1
read_sdc $::env(SDM_FLOW_SDC)
report_clock_skew -digits 3
report_worst_slack -max
report_worst_slack -min

# Cells off the critical paths are sized down before the repair, which then
# takes back what the paths that miss need.
repair_timing -recover_power 100 -match_cell_footprint -verbose
repair_timing_helper
source $::env(SDM_ROOT)/flow/sdm_top/share_ties.tcl
detailed_placement
