# Clock insertion delay and skew of one level, at its registers and at the macros' clock pins

proc fail {reason} {
    puts "clock_report: $reason"
    exit 1
}

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
    return $::env($name)
}

proc existing {paths what} {
    foreach path $paths {
        if {![file isfile $path]} {
            fail "$what not found: $path"
        }
    }
    return $paths
}

# database
if {[info exists ::env(CLOCK_ODB)] && $::env(CLOCK_ODB) ne ""} {
    read_db [existing $::env(CLOCK_ODB) "database"]
} else {
    foreach lef [existing [setting CLOCK_LEFS] "LEF"] {
        read_lef $lef
    }
    read_def [existing [setting CLOCK_DEF] "DEF"]
}
set level [[ord::get_db_block] getName]

# timing views of the corner
foreach lib [existing [setting CLOCK_LIBS] "Liberty file"] {
    read_liberty $lib
}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [get_lib_cells -quiet [$master getName]] eq ""} {
        fail "no Liberty view of [$master getName], so the clock pins of [$inst getName] cannot be timed"
    }
}
set ::clock_tree_built 1
read_sdc [existing [setting CLOCK_SDC] "SDC"]
set_propagated_clock [all_clocks]

# Parasitics are read after the SDC, because a load set later is timed wrongly until they are read again.
# CLOCK_SPEF = placement estimates them instead, for a database that is not routed yet.
set spef [setting CLOCK_SPEF]
if {$spef eq "placement"} {
    source [setting FLOW_HOME]/platforms/ihp-sg13g2/setRC.tcl
    estimate_parasitics -placement
    set parasitics "estimated from placement"
} else {
    read_spef [existing $spef "SPEF"]
    set parasitics [file tail $spef]
}

# Latency of a clock pin: the late arrival of the active edge, less that edge's time at the source.
proc insertion {pin clock edge} {
    set waveform [$clock waveform]
    if {$edge eq "rise"} {
        set start [lindex $waveform 0]
    } else {
        set start [lindex $waveform 1]
    }
    set arrival [get_property $pin arrival_max_$edge]
    if {![string is double -strict $arrival]} {
        fail "no arrival at [get_full_name $pin]"
    }
    return [expr {$arrival - [sta::time_sta_ui $start]}]
}

proc is_block {inst} {
    [[sta::sta_to_db_inst $inst] getMaster] isBlock
}

proc summary {clock group latencies} {
    set count [llength $latencies]
    set low [tcl::mathfunc::min {*}$latencies]
    set high [tcl::mathfunc::max {*}$latencies]
    set mean [expr {[tcl::mathop::+ {*}$latencies] / $count}]
    return [format "%-10s %-46s %6d %8.3f %8.3f %8.3f %8.3f" \
        $clock $group $count $low $mean $high [expr {$high - $low}]]
}

set lines {}
foreach clock [all_clocks] {
    set name [get_name $clock]

    # registers, by active edge
    set latencies {}
    foreach edge {rise fall} {
        foreach pin [all_registers -edge_triggered -clock_pins -${edge}_clock $name] {
            if {[is_block [$pin instance]]} {
                continue
            }
            lappend latencies [insertion $pin $clock $edge]
        }
    }
    if {![llength $latencies]} {
        fail "clock $name reaches no register"
    }
    lappend lines [summary $name registers $latencies]

    # macros' clock pins (SRAMs, and the tiles at the top), grouped by master and pin
    set groups [dict create]
    foreach inst [get_cells *] {
        if {![is_block $inst]} {
            continue
        }
        foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
            if {![sta::is_clock $pin] || $name ni [lmap found [get_property $pin clocks] {get_name $found}]} {
                continue
            }
            dict lappend groups "[get_property $inst ref_name]/[get_property $pin lib_pin_name]" [insertion $pin $clock rise]
        }
    }
    foreach group [lsort [dict keys $groups]] {
        lappend lines [summary $name $group [dict get $groups $group]]
    }
}

# report
set corner [regsub {^sg13g2_stdcell_(.*)\.lib$} [file tail [lindex $::env(CLOCK_LIBS) 0]] {\1}]
set title "$level clock insertion delay in ns (late arrival), corner $corner, parasitics $parasitics"
set header [format "%-10s %-46s %6s %8s %8s %8s %8s" clock sinks count min mean max skew]
set report [join [concat [list $title $header] $lines] "\n"]
puts $report
if {[info exists ::env(CLOCK_REPORT)] && $::env(CLOCK_REPORT) ne ""} {
    file mkdir [file dirname $::env(CLOCK_REPORT)]
    set stream [open $::env(CLOCK_REPORT) w]
    puts $stream $report
    close $stream
}
