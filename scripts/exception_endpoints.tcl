# Endpoints that each timing exception of sdm_top covers, in one mode at the slow corner, in the timer.
# A false path leaves no path to count, so its endpoints are counted on the paths that it shares with
# the bound or the check beside it.

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "exception_endpoints: $name is not set"
        exit 1
    }
    return $::env($name)
}

foreach lib [setting EXC_LIBS] {
    read_liberty $lib
}
read_verilog [setting EXC_NETLIST]
link_design sdm_top
read_sdc [setting EXC_SDC]
set mode [setting EXC_MODE]

# every endpoint that a path of this kind reaches, each counted once
proc endpoints {args} {
    set names {}
    foreach end [find_timing_paths {*}$args -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
        dict set names [get_full_name [get_property $end endpoint]] 1
    }
    return [dict size $names]
}

puts "exception_endpoints: $mode timed endpoints [endpoints -path_delay min_max]"
puts "exception_endpoints: $mode rst_n bound and hold false path [endpoints -from [get_ports rst_n] -path_delay max]"
puts "exception_endpoints: $mode ring_rst_n bound and hold false path [endpoints -from [get_ports ring_rst_n] -path_delay max]"
foreach {from to} {clk ring_clk ring_clk clk} {
    set all [endpoints -from [get_clocks $from] -to [get_clocks $to] -path_delay max]
    set registers [endpoints -from [all_registers -clock $from] -to [get_clocks $to] -path_delay max]
    puts "exception_endpoints: $mode $from into $to, bound and hold false path $all\
        (register crossings $registers, reached only from the scan ports [expr {$all - $registers}])"
}
