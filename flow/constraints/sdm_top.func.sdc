# sdm_top, functional mode

# clk: compute clock
create_clock -name clk -period 8.0 [get_ports clk]
set_clock_uncertainty -setup 0.26 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# ring_clk: register ring
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]
set_clock_uncertainty -setup 0.26 [get_clocks ring_clk]
set_clock_uncertainty -hold 0.05 [get_clocks ring_clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The layout flow reads this file without SIGNOFF_MODE and leaves scan_en
# free, so that the shift paths get hold repair.
set in_flow [expr {![info exists ::env(SIGNOFF_MODE)]}]
if {!$in_flow} {
    # Scan is idle in functional mode, so the clock gates pass only their
    # stage enables.
    set_case_analysis 0 [get_ports scan_en]
}
# The reset synchronizers are not bypassed in functional mode.
set_case_analysis 0 [get_ports test_mode]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {clk ring_clk}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [get_ports {sym_* est_* llr_credit ring_in_* rst_n ring_rst_n}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [get_ports {scan_en test_mode scan_in*}]
set_load 0.015 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]

# symbols and block estimates, north edge
set_input_delay {*}$outside -max 3.8 [get_ports {sym_* est_*}]
set_input_delay {*}$outside -min 0.0 [get_ports {sym_* est_*}]

# LLR link and credit return, south edge
set_output_delay {*}$outside -max 3.4 [get_ports {llr_valid llr_stream llr_last llr_data*}]
set_output_delay {*}$outside -min 0.0 [get_ports {llr_valid llr_stream llr_last llr_data*}]
set_input_delay {*}$outside -max 3.4 [get_ports llr_credit]
set_input_delay {*}$outside -min 0.0 [get_ports llr_credit]

# register ring, west edge
set_input_delay {*}$ring_outside -max 20.0 [get_ports ring_in_*]
set_input_delay {*}$ring_outside -min 0.0 [get_ports ring_in_*]
set_output_delay {*}$ring_outside -max 20.0 [get_ports ring_out_*]
set_output_delay {*}$ring_outside -min 0.0 [get_ports ring_out_*]

# Scan data ports. Chains 0 to 15 run on clk and chain 16 on ring_clk, as
# the flow stitches them, so each port is timed against its own chain's
# clock. In functional mode the ports carry nothing, and their budget only
# keeps the chain wires buffered: a quarter of the period. The shift mode
# holds them to the tester's 8 ns.
set scan_budget 2.0
set ring_chain 16
set clk_scan_in {}
set clk_scan_out {}
for {set chain 0} {$chain < $ring_chain} {incr chain} {
    lappend clk_scan_in "scan_in\[$chain\]"
    lappend clk_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$outside -max $scan_budget [get_ports $clk_scan_in]
set_input_delay {*}$outside -min 0.0 [get_ports $clk_scan_in]
set_output_delay {*}$outside -max $scan_budget [get_ports $clk_scan_out]
set_output_delay {*}$outside -min 0.0 [get_ports $clk_scan_out]
set_input_delay {*}$ring_outside -max $scan_budget [get_ports "scan_in\[$ring_chain\]"]
set_input_delay {*}$ring_outside -min 0.0 [get_ports "scan_in\[$ring_chain\]"]
set_output_delay {*}$ring_outside -max $scan_budget [get_ports "scan_out\[$ring_chain\]"]
set_output_delay {*}$ring_outside -min 0.0 [get_ports "scan_out\[$ring_chain\]"]

# In the flow scan_en, a static test control there, gets no budget, so that
# its tree is buffered without a target that no path could meet.
if {$in_flow} {
    set_input_delay {*}$outside -max 0.0 [get_ports scan_en]
    set_input_delay {*}$outside -min 0.0 [get_ports scan_en]
}

# resets
set_input_delay {*}$outside 0.0 [get_ports rst_n]
set_input_delay {*}$ring_outside 0.0 [get_ports ring_rst_n]

# rst_n is asynchronous and only reaches the reset synchronizers, whose first
# stage may go metastable. Bound its spread to one clk period.
set_max_delay 8.0 -ignore_clock_latency -from [get_ports rst_n]
# The synchronizer settles the release, so rst_n has no hold check.
set_false_path -hold -from [get_ports rst_n]

# ring_rst_n is asynchronous and only reaches the ring reset synchronizers.
# Bound it to one clk period, the faster clock.
set_max_delay 8.0 -ignore_clock_latency -from [get_ports ring_rst_n]
# The synchronizer settles the release, so ring_rst_n has no hold check.
set_false_path -hold -from [get_ports ring_rst_n]

# clk and ring_clk are asynchronous. Every crossing is a four-phase request or
# acknowledge into a two-stage synchronizer, or data held stable while the
# request is high, so it needs no cycle relation. Bound each crossing to one
# clk period to keep its skew below a synchronizer cycle.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# The same bound from ring_clk into clk.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]

# Hold has no meaning between asynchronous clocks, because the synchronizers
# take whatever edge comes first.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
# The same from ring_clk into clk.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
