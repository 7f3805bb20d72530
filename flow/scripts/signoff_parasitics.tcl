# Parasitics as sign-off reads them, for the flow's own timing after detailed routing.
#
# Sign-off extracts the routed layout once with the kit's nominal rules, with the cut resistances of
# the technology LEF, and scales every capacitance of that extraction by 1.12 for the slow corner and
# by 0.88 for the fast one (its timing help, corners and parasitics). The flow's wire settings replace
# the cut resistances by a tenth of the LEF's, and the flow extracts with the nominal rules at both
# corners, so it read long nets faster than sign-off does. These procedures undo both differences.

namespace eval sdm_parasitics {
    # Capacitance factor of each corner; resistance stays nominal.
    variable scale [dict create slow 1.12 fast 0.88]
}

# Cut resistances from the technology LEF, in place of the flow's wire settings.
proc sdm_parasitics::cut_resistances {tech_lef} {
    set tech [ord::get_db_tech]
    set file [open $tech_lef]
    set layer NULL
    set count 0
    foreach line [split [read $file] \n] {
        if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
            set layer [$tech findLayer $name]
        } elseif {[regexp {^\s*END\s} $line]} {
            set layer NULL
        } elseif {$layer ne "NULL" && [$layer getType] eq "CUT" \
                      && [regexp {^\s*RESISTANCE\s+([\d.eE+-]+)} $line -> ohms]} {
            $layer setResistance $ohms
            incr count
        }
    }
    close $file
    if {$count == 0} {
        error "no cut resistance found in $tech_lef"
    }
    return $count
}

# A copy of the nominal rules with every capacitance column scaled, for an extraction that the flow's
# repairs make themselves. The resistance column and the resistance tables stay as they are.
proc sdm_parasitics::scaled_rules {rules factor target} {
    set source [open $rules]
    set lines [split [read $source] \n]
    close $source
    set out {}
    set table ""
    set scaled 0
    foreach line $lines {
        if {[regexp {^Metal\s+\d+\s+(\S+)} $line -> table]} {
            lappend out $line
            continue
        }
        if {$table ne "RESOVER" && [llength $line] == 4 && [string is double -strict [lindex $line 0]]} {
            lassign $line distance coupling total resistance
            lappend out [format "%s %.6g %.6g %s" $distance [expr {$coupling * $factor}] \
                             [expr {$total * $factor}] $resistance]
            incr scaled
            continue
        }
        lappend out $line
    }
    if {$scaled == 0} {
        error "no capacitance row found in $rules"
    }
    set file [open $target w]
    puts -nonewline $file [join $out \n]
    close $file
    return $scaled
}

# Nominal extraction of the routed database, written as one SPEF for each corner with its capacitance
# unit scaled, as sign-off writes them.
proc sdm_parasitics::corner_spefs {rules folder} {
    variable scale
    file mkdir $folder
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $rules
    set nominal $folder/nominal.spef
    write_spef $nominal
    set files {}
    dict for {corner factor} $scale {
        set source [open $nominal]
        set text [read $source]
        close $source
        if {[regsub {\*C_UNIT 1 PF} $text "*C_UNIT $factor PF" text] != 1} {
            error "no *C_UNIT 1 PF line in $nominal"
        }
        set spef $folder/$corner.spef
        set target [open $spef w]
        puts -nonewline $target $text
        close $target
        dict set files $corner $spef
    }
    return $files
}

# Reads each corner's SPEF for that corner alone.
proc sdm_parasitics::read_corner_spefs {files} {
    dict for {corner spef} $files {
        read_spef -corner $corner $spef
    }
}
