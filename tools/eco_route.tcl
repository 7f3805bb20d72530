# Detailed routing of the nets that a metal-only change touched, with the router's own options: the
# wires already in the design stay, antenna faults are cured by metal bridges alone (no diode or
# repeater, so no cell is added), and the route must end with no violation and no antenna fault.
# Sourced by the change's script (eco/*/eco.tcl) after the incremental global route.
set eco_drc $::env(REPORTS_DIR)/6_eco_drc.rpt
file delete $eco_drc
detailed_route -output_drc $eco_drc -droute_end_iter 64 -verbose 1 -bridge_antennas
# the report of what is left after the route, one "violation type" entry each
detailed_route -check_only -verbose 0 -output_drc $eco_drc
if {![file exists $eco_drc]} {
    fail "the router wrote no violation report"
}
set eco_file [open $eco_drc]
set eco_violations [regexp -all -line {^\s*violation type:} [read $eco_file]]
close $eco_file
set eco_antennas [check_antennas -report_file $::env(REPORTS_DIR)/6_eco_antennas.log]
set eco_wiring [check_wiring]
note "detailed route: $eco_violations violations, $eco_antennas antenna faults, $eco_wiring wiring faults"
if {$eco_violations != 0 || $eco_antennas != 0 || $eco_wiring != 0} {
    fail "the touched nets did not route clean"
}
