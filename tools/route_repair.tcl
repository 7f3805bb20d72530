# sdm_top after detailed routing, before fill cells: timing, slew and load
# repaired on extracted wires, with the router's own post-route repair.
# Sign-off extracts the slow corner with 12 % more capacitance than these
# nominal rules, so setup keeps 0.6 ns in hand, and slew and load keep half
# and a third of their limits (the SRAM data pins and the tiles' outputs
# were the last to fail with less).
repair_routed_timing -setup_margin 0.6 -hold_margin 0.05 \
  -extract_args [list -ext_model_file $::env(RCX_RULES)] \
  -design_args [list -slew_margin 50 -cap_margin 30]
report_worst_slack -max
report_worst_slack -min
