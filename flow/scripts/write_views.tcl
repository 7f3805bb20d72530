# Timing model of the routed tile for one corner.
# Only this corner's Liberty is loaded, because with several corners in one session every model gets
# the slow corner's clock-to-output.

set corner $::env(VIEW_CORNER)
set work $::env(VIEW_WORK)
file mkdir $work

foreach lib $::env(VIEW_LIBS) {
    read_liberty $lib
}
read_db $::env(VIEW_DB)

# Cut resistances from the technology LEF, which the flow's estimates had replaced.
set tech [ord::get_db_tech]
set file [open $::env(VIEW_TECH_LEF)]
set layer NULL
foreach line [split [read $file] \n] {
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
        set layer [$tech findLayer $name]
    } elseif {[regexp {^\s*END\s} $line]} {
        set layer NULL
    } elseif {$layer ne "NULL" && [$layer getType] eq "CUT" && [regexp {^\s*RESISTANCE\s+([\d.eE+-]+)} $line -> ohms]} {
        $layer setResistance $ohms
    }
}
close $file

# The extraction rules are nominal. The slow view takes 12% more capacitance and the fast one 12% less,
# the spread of the kit's other rule sets.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(VIEW_RULES)
set nominal $work/$corner.nominal.spef
write_spef $nominal
set scale [dict get {slow 1.12 typ 1 fast 0.88} $corner]
set file [open $nominal]
set text [read $file]
close $file
set spef $work/$corner.spef
set file [open $spef w]
puts -nonewline $file [string map [list "*C_UNIT 1 PF" "*C_UNIT $scale PF"] $text]
close $file
read_spef $spef

# The constraints without set_driving_cell, so that the top counts its own drivers into the arcs once.
set file [open $::env(VIEW_SDC)]
set text [regsub -all -line {^\s*set_driving_cell\M.*$} [read $file] {}]
close $file
set sdc $work/$corner.sdc
set file [open $sdc w]
puts -nonewline $file $text
close $file
set ::clock_tree_built 1
read_sdc $sdc

set_propagated_clock [all_clocks]
# The model holds the tile's own insertion delay, counted from the clock pin.
set_clock_latency -source 0 [all_clocks]

report_checks -path_delay min_max -format full_clock_expanded -fields {slew cap} -digits 3 > $work/$corner.checks.txt
report_worst_slack -max -digits 3 > $work/$corner.slack.txt
report_worst_slack -min -digits 3 >> $work/$corner.slack.txt
report_clock_skew -digits 3 >> $work/$corner.slack.txt

write_timing_model -library_name sdm_tile_$corner $::env(VIEW_LIB)
