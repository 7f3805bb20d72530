# Timing of a routed level at one corner, one corner a session as sign-off loads them, for the
# comparison of the flow's timing with sign-off's (scripts/correlation.py).
#
# Environment:
#   CORR_LEFS, CORR_DEF    technology, cell and macro LEFs, and the routed DEF
#   CORR_LIBS              every Liberty file of the corner
#   CORR_CORNER            slow or fast
#   CORR_SDC, CORR_MODE    constraints, read in this sign-off mode
#   CORR_SPEF              parasitics to read; if empty, the layout is extracted with CORR_RULES and the
#                          corner's capacitance factor (flow/scripts/signoff_parasitics.tcl)
#   CORR_RULES             the kit's nominal extraction rules
#   CORR_PINS              optional file of pins whose slew is asked for, one a line
#   CORR_OUT               folder; gets CORNER.txt:
#                            END max|min PIN SLACK   each timed endpoint, by its worst path
#                            SLEW PIN SLEW           each asked pin, the worse of rise and fall

source [file join [file dirname [info script]] signoff_parasitics.tcl]

proc need {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "correlation: $name is not set"
        exit 1
    }
    return $::env($name)
}

set out [need CORR_OUT]
set corner [need CORR_CORNER]
file mkdir $out
set ::env(SIGNOFF_MODE) [need CORR_MODE]

foreach lib [need CORR_LIBS] { read_liberty $lib }
foreach lef [need CORR_LEFS] { read_lef $lef }
read_def [need CORR_DEF]

if {[info exists ::env(CORR_SPEF)] && $::env(CORR_SPEF) ne ""} {
    set spef $::env(CORR_SPEF)
} else {
    sdm_parasitics::cut_resistances [lindex [need CORR_LEFS] 0]
    set spef [dict get [sdm_parasitics::corner_spefs [need CORR_RULES] $out/parasitics] $corner]
}

# A name of the flat layout may hold a slash, which the reader would take for a hierarchy.
if {[info commands sta::set_path_divider] ne ""} {
    sta::set_path_divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
    read_spef $spef
    sta::set_path_divider /
} else {
    read_spef $spef
}

# Constraints after the parasitics, as sign-off reads them: the port budgets count from a register
# that the constraints choose by its clock arrival, which the clock wires' parasitics decide.
set ::clock_tree_built 1
read_sdc [need CORR_SDC]
set_propagated_clock [all_clocks]

set report [open $out/$corner.txt w]
foreach side {max min} {
    # The open timer runs the body in a scope of its own, so it gets the side by value.
    with_output_to_variable text [list report_checks -path_delay $side -group_path_count 1000000 \
                                      -endpoint_path_count 1 -unique_paths_to_endpoint -format end -digits 4]
    set found 0
    foreach line [split $text \n] {
        # endpoint (cell), required, arrival, slack (MET|VIOLATED)
        if {[regexp {^(\S+)\s+(?:\([^)]*\)\s+)?(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+\((MET|VIOLATED)\)} \
                 $line -> pin required arrival slack]} {
            puts $report "END $side $pin $slack"
            incr found
        }
    }
    if {$found == 0} {
        puts "correlation: no $side endpoint read from the end report"
        exit 1
    }
    puts "correlation: $found $side endpoints"
}

if {[info exists ::env(CORR_PINS)] && $::env(CORR_PINS) ne ""} {
    set file [open $::env(CORR_PINS)]
    set names [split [string trim [read $file]] \n]
    close $file
    set missing 0
    foreach name $names {
        set pin [get_pins -quiet $name]
        if {$pin eq ""} {
            incr missing
            puts $report "SLEW $name missing"
            continue
        }
        with_output_to_variable text [list report_slews -digits 4 $pin]
        set text [string range [string trim $text] [string length $name] end]
        set worst ""
        foreach value [regexp -all -inline {\d+\.\d+} $text] {
            if {$worst eq "" || $value > $worst} { set worst $value }
        }
        puts $report "SLEW $name $worst"
    }
    puts "correlation: [llength $names] slew pins, $missing missing"
}
close $report
report_worst_slack -max -digits 4
report_worst_slack -min -digits 4
puts "correlation: written $out/$corner.txt"
