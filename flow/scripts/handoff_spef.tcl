# Parasitics of a routed level at one extraction corner
read_db $::env(HANDOFF_DB)

# Cut resistances from the technology LEF, which the flow's estimates had replaced
set tech [ord::get_db_tech]
set file [open $::env(HANDOFF_TECH_LEF)]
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

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(HANDOFF_RULES)

# The kit's rules hold a single nominal model, so the slow and fast corners scale every capacitance
# through the SPEF's capacitance unit, as the tile's timing views and sign-off do. Resistance stays nominal.
set spef $::env(HANDOFF_SPEF)
set scale $::env(HANDOFF_CAP_SCALE)
if {$scale == 1} {
    write_spef $spef
    exit
}

set nominal $spef.nominal
write_spef $nominal
set source [open $nominal]
set target [open $spef w]
fconfigure $source -translation binary
fconfigure $target -translation binary
set unit_found 0
while {[gets $source line] >= 0} {
    if {[regexp {^\*C_UNIT\s+1\s+(\S+)\s*$} $line -> unit]} {
        puts $target "*C_UNIT $scale $unit"
        set unit_found 1
        break
    }
    puts $target $line
}
fcopy $source $target
close $source
close $target
file delete $nominal
if {!$unit_found} {
    file delete $spef
    error "no *C_UNIT 1 line in the header of $nominal"
}
