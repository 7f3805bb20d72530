# Flat setup and hold of sdm_top with its tiles' own netlists and parasitics, at one corner

source [file join [file dirname [info script]] flat_load.tcl]

# slack
report_checks -path_delay max -format full_clock_expanded -digits 3
report_checks -path_delay min -format full_clock_expanded -digits 3
set setup [worst_slack -max]
set hold [worst_slack -min]
puts [format "flat %s: worst setup slack %.3f ns, worst hold slack %.3f ns" $corner $setup $hold]
if {$setup < 0 || $hold < 0} {
    puts "flat timing FAIL"
    exit 1
}
puts "flat timing PASS"
