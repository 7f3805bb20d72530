# sdm_top, scan shift mode

# clk: compute clock, shift rate
create_clock -name clk -period 20.0 [get_ports clk]
set_clock_uncertainty -setup 0.26 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# ring_clk: register ring, shift rate
create_clock -name ring_clk -period 20.0 [get_ports ring_clk]
set_clock_uncertainty -setup 0.26 [get_clocks ring_clk]
set_clock_uncertainty -hold 0.05 [get_clocks ring_clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Test mode bypasses every reset synchronizer so that the tester owns the
# resets. scan_en stays a timed input, so its tree and capture are checked.
set_case_analysis 1 [get_ports test_mode]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {clk ring_clk}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [get_ports {sym_* est_* llr_credit ring_in_* rst_n ring_rst_n}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [get_ports {scan_en scan_in*}]
set_load 0.015 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]

# The tester drives every functional port in test mode, so those get the
# scan ports' 8 ns budget at the shift rate.
set_input_delay {*}$outside -max 8.0 [get_ports {sym_* est_* llr_credit}]
set_input_delay {*}$outside -min 0.0 [get_ports {sym_* est_* llr_credit}]
set_output_delay {*}$outside -max 8.0 [get_ports {llr_valid llr_stream llr_last llr_data*}]
set_output_delay {*}$outside -min 0.0 [get_ports {llr_valid llr_stream llr_last llr_data*}]
set_input_delay {*}$ring_outside -max 8.0 [get_ports ring_in_*]
set_input_delay {*}$ring_outside -min 0.0 [get_ports ring_in_*]
set_output_delay {*}$ring_outside -max 8.0 [get_ports ring_out_*]
set_output_delay {*}$ring_outside -min 0.0 [get_ports ring_out_*]

# scan enable, west edge
set_input_delay {*}$outside -max 8.0 [get_ports scan_en]
set_input_delay {*}$outside -min 0.0 [get_ports scan_en]
set_input_delay {*}$ring_outside -max 8.0 -add_delay [get_ports scan_en]
set_input_delay {*}$ring_outside -min 0.0 -add_delay [get_ports scan_en]

# Scan data ports are timed against both clocks. Sixteen chains run on clk
# and one on ring_clk, and the flow picks the ring chain's port when it
# stitches them.
set_input_delay {*}$outside -max 8.0 [get_ports scan_in*]
set_input_delay {*}$outside -min 0.0 [get_ports scan_in*]
set_input_delay {*}$ring_outside -max 8.0 -add_delay [get_ports scan_in*]
set_input_delay {*}$ring_outside -min 0.0 -add_delay [get_ports scan_in*]
set_output_delay {*}$outside -max 8.0 [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]
set_output_delay {*}$ring_outside -max 8.0 -add_delay [get_ports scan_out*]
set_output_delay {*}$ring_outside -min 0.0 -add_delay [get_ports scan_out*]

# resets
set_input_delay {*}$outside 0.0 [get_ports rst_n]
set_input_delay {*}$ring_outside 0.0 [get_ports ring_rst_n]

# rst_n is asynchronous. In test mode it reaches every clk register through
# the synchronizer bypass. Bound it to one shift period.
set_max_delay 20.0 -ignore_clock_latency -from [get_ports rst_n]
# The tester holds rst_n steady through shift and capture, so it has no
# hold check.
set_false_path -hold -from [get_ports rst_n]

# ring_rst_n is asynchronous and reaches the ring registers the same way.
# Bound it to one shift period.
set_max_delay 20.0 -ignore_clock_latency -from [get_ports ring_rst_n]
# The tester holds ring_rst_n steady the same way.
set_false_path -hold -from [get_ports ring_rst_n]

# clk and ring_clk stay asynchronous in shift, and chains never mix them.
# Functional crossings are four-phase handshakes into two-stage synchronizers,
# or data held stable under the request. scan_en and scan_in are timed against
# both clocks, because each reaches registers of both, so these bounds also
# take their launch from the other clock into every register, which each
# register checks against its own clock's launch as well. Bound each crossing
# to one shift period.
set_max_delay 20.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# The same bound from ring_clk into clk.
set_max_delay 20.0 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]

# Hold has no meaning between asynchronous clocks, because the synchronizers
# take whatever edge comes first, and the scan ports are held by their own
# clock's check.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
# The same from ring_clk into clk.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
