# Worst setup and hold slack of the sector-word and minima buses, flat, at one corner

set check bus_timing
source [file join [file dirname [info script]] flat_load.tcl]

set buses [dict create \
    sector_word [get_pins -quiet [lmap tile $tiles {string cat $tile /cand*}]] \
    minima [get_pins -quiet [lmap tile $tiles {string cat $tile /min_metric*}]]]

set lines {}
dict for {bus pins} $buses {
    if {![llength $pins]} {
        fail "no tile pin of the $bus bus"
    }
    set slacks {}
    foreach {kind delay} {setup max hold min} {
        set paths [find_timing_paths -through $pins -path_delay $delay -group_path_count 1]
        if {![llength $paths]} {
            fail "no timed $kind path through the $bus bus"
        }
        lappend slacks $kind [tcl::mathfunc::min {*}[lmap path $paths {get_property $path slack}]]
    }
    lappend lines [format "bus %s %s pins %d setup %.3f hold %.3f" $bus $corner [llength $pins] \
        [dict get $slacks setup] [dict get $slacks hold]]
}

puts [join $lines "\n"]
set out [setting BUS_TIMING_OUT]
file mkdir [file dirname $out]
set stream [open $out w]
puts $stream [join $lines "\n"]
close $stream
