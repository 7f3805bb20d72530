# gatesyn script for one level; flow.mk sets the SYNTH_* variables

proc words {name} {
    if {[info exists ::env($name)]} { return $::env($name) }
    return {}
}

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_DIR)
file mkdir $out
set_thread_count $::env(SYNTH_THREADS)

# libraries, slow corner first
foreach lib $::env(SYNTH_LIBS) {
    read_liberty $lib
}
set_dont_use [words SYNTH_DONT_USE]

# Technology wires, so that no wire-load model is used.
read_lef -tech $::env(SYNTH_TECH_LEF)
foreach lef [words SYNTH_LEFS] {
    read_lef -library $lef
}

# Registers keep their names, count and polarity, so that sign-off and the equivalence checker pair them with the RTL.
# SYNTH_KEEP_REGISTERS=0 (make registers-top only) lets synthesis drop the registers that are constant or
# equal to another from reset on, to list them.
if {$::env(SYNTH_KEEP_REGISTERS) ne "0"} {
    set_register_policy keep
    set_keep_registers
}
set_design_rules -same_polarity

# sources
set options [list -top $top]
foreach dir [words SYNTH_INCLUDES] {
    lappend options -include $dir
}
foreach box [words SYNTH_BLACKBOXES] {
    lappend options -blackbox $box
}
read_rtl {*}$options {*}$::env(SYNTH_FILES)
read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

synthesize -stages $out/stages

# reports
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_estimate > $out/estimate.txt
report_checks -path_count 20 > $out/timing.txt

write_netlist $out/$top.v
