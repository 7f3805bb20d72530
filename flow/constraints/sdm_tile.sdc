# sdm_tile constraints for the modes func and shift (SIGNOFF_MODE); the layout flow reads func with scan_en free

set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
set in_flow [expr {![info exists ::env(SIGNOFF_MODE)]}]

# clk
if {$mode eq "shift"} {
    set period 20.0
} else {
    set period 8.0
}
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 0.26 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# test controls
if {$mode eq "shift"} {
    # Shift runs with the reset synchronizer bypassed, so scan controls the tile's reset.
    set_case_analysis 1 [get_ports test_mode]
} else {
    # The reset synchronizer is never bypassed in functional mode.
    set_case_analysis 0 [get_ports test_mode]
    if {!$in_flow} {
        # Scan is idle in functional mode, so the clock gates pass only their stage enables.
        set_case_analysis 0 [get_ports scan_en]
    }
}

# drivers and loads
set data_inputs [get_ports {bc_* cand* scan_en scan_in* test_mode rst_n}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin X $data_inputs
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports clk]
set_load 0.015 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Every tile port is registered at the pin and the hop to the top's register is a plain wire, so the
# top keeps 5.5 ns of the 8.0 ns period for its own flop, the channel and the pin buffers, and leaves the
# tile 2.5 ns (2.24 ns after the uncertainty) for its pin buffer, the wire to the pin register and setup.
set budget 5.5

# symbol bundle and candidates, south edge
set_input_delay {*}$outside -max $budget [get_ports {bc_* cand*}]
set_input_delay {*}$outside -min 0.0 [get_ports {bc_* cand*}]

# minima, east edge
set_output_delay {*}$outside -max $budget [get_ports min_*]
set_output_delay {*}$outside -min 0.0 [get_ports min_*]

# scan, west edge
set_input_delay {*}$outside -max $budget [get_ports {scan_in* test_mode}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in* test_mode}]
set_output_delay {*}$outside -max $budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]
if {$in_flow} {
    # The flow leaves scan_en free so that shift paths get hold repair. At the functional period it is
    # a static test control, so its tree gets most of the cycle; sign-off times it in shift at 20 ns.
    set_input_delay {*}$outside -max 2.0 [get_ports scan_en]
} else {
    set_input_delay {*}$outside -max $budget [get_ports scan_en]
}
set_input_delay {*}$outside -min 0.0 [get_ports scan_en]

# reset
set_input_delay {*}$outside 0.0 [get_ports rst_n]
# rst_n is asynchronous to the tile's flops until its synchronizer (in shift it reaches every flop
# directly), so it is bounded instead of being timed against clk. The bound is half the period of the
# 117.5 MHz grade; at 8.0 ns the synchronizer's recovery still has over 2 ns to spare.
set_max_delay 4.25 -ignore_clock_latency -from [get_ports rst_n]
# The synchronizer settles the release, so rst_n has no hold check.
set_false_path -hold -from [get_ports rst_n]
