# The planned buffer trees of sdm_top read flat at one corner: the kappa bundle's slack into each tile,
# and each tile's reset arrival with its recovery and removal slack. A figure that the timer does not
# give fails the check.

set check planned_trees
source [file join [file dirname [info script]] flat_load.tcl]

# Figures of the worst path through the given pins, read at once, since the timer frees its paths at
# the next search: slack, check role, data arrival in ns and endpoint. No path found fails the check.
proc worst_path {pins delay what} {
    set paths [find_timing_paths -through $pins -path_delay $delay]
    if {[llength $paths] == 0} {
        fail "no $what path"
    }
    set path [lindex $paths 0]
    return [dict create slack [get_property $path slack] role [$path check_role] \
        arrival [expr {[$path data_arrival_time] * 1e9}] endpoint [get_full_name [get_property $path endpoint]]]
}

foreach tile $tiles {
    set bundle [get_pins -quiet $tile/bc_kappa*]
    if {[llength $bundle] == 0} {
        fail "$tile has no bc_kappa pins"
    }
    set setup [dict get [worst_path $bundle max "$tile kappa setup"] slack]
    set hold [dict get [worst_path $bundle min "$tile kappa hold"] slack]
    puts [format "planned_trees %s %s: kappa bundle setup %.3f ns, hold %.3f ns" $corner $tile $setup $hold]

    set reset [get_pins -quiet $tile/rst_n]
    if {[llength $reset] != 1} {
        fail "$tile has no rst_n pin"
    }
    set late [worst_path $reset max "$tile reset recovery"]
    set early [worst_path $reset min "$tile reset removal"]
    foreach {path role} [list $late recovery $early removal] {
        if {[dict get $path role] ne $role} {
            fail "the worst $tile reset path ends in a [dict get $path role] check, not $role"
        }
    }
    # The arrival is at the end of the latest reset path, the asynchronous reset pin of a register
    # of the tile's synchronizer.
    puts [format "planned_trees %s %s: reset arrival %.3f ns at %s, recovery %.3f ns, removal %.3f ns" \
        $corner $tile [dict get $late arrival] [dict get $late endpoint] [dict get $late slack] [dict get $early slack]]
}
