# Setup and hold through the credit counter of sdm_top, flat with its tiles, at one corner: the worst
# path from and the worst path to the counter's flops, on sign-off's parasitics of the layout.
set ::check credit_loop_timing
source [file join [file dirname [info script]] flat_load.tcl]

set counter [get_cells -quiet {u_llr_buffer.credits*}]
if {[llength $counter] != 6} {
    fail "expected the six flops of u_llr_buffer.credits, found [llength $counter]"
}
foreach {kind direction} {max from max to min from min to} {
    report_checks -path_delay $kind -$direction $counter -format full_clock_expanded -digits 3
    set path [lindex [find_timing_paths -path_delay $kind -$direction $counter] 0]
    if {$path eq ""} {
        fail "no $kind path $direction the counter"
    }
    puts [format "credit loop %s: %s %s the counter %.3f ns, endpoint %s" $corner \
              [expr {$kind eq "max" ? "setup" : "hold"}] $direction [sta::time_sta_ui [$path slack]] [get_full_name [$path pin]]]
}
