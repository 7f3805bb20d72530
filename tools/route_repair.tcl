# sdm_top post-route repair on sign-off's parasitics

# Timing uses the LEF's cut resistances and the kit's rules with capacitance scaled as sign-off
# scales each corner (run-time copies in the results folder). The flow sources this file inside a
# procedure, so what the procedure below shares is global.
source $::env(SDM_ROOT)/flow/scripts/signoff_parasitics.tcl
sdm_parasitics::cut_resistances $::env(TECH_LEF)
foreach corner {slow fast} {
    set ::sdm_rules($corner) $::env(RESULTS_DIR)/rcx_$corner.rules
    sdm_parasitics::scaled_rules $::env(RCX_RULES) [dict get $sdm_parasitics::scale $corner] $::sdm_rules($corner)
}
set ::sdm_record [open $::env(REPORTS_DIR)/5_3_route_repair.rpt w]

# ECO: the routed base takes on the netlist of record (update_layout keeps every cell and wire that still
# serves, and places and globally routes the rest), new registers that landed on a full clock leaf move
# to one with room, and detailed routing wires the change before the repair below.
if {[info exists ::env(SDM_ECO_DB)] && $::env(SDM_ECO_DB) ne ""} {
    set ::sdm_before_eco [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set ::sdm_before_eco [$inst getName] 1
    }
    update_layout -sdc $::env(SDM_FLOW_SDC) -extract_args [list -ext_model_file $::sdm_rules(slow) -exact] \
      -setup_margin $::env(SDM_ROUTE_SETUP_MARGIN) $::env(SDM_ECO_DB)
    global_route -start_incremental
    source $::env(SDM_ROOT)/flow/scripts/eco_clock_leaves.tcl
    global_route -end_incremental
    detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 1
    if {[repair_antennas]} {
        detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 1
    }
    puts $::sdm_record "ECO: [expr {[llength [[ord::get_db_block] getInsts]] - [dict size $::sdm_before_eco]}] instances more than the base"
}

proc reading {label corner} {
    extract_parasitics -for_timing -exact -ext_model_file $::sdm_rules($corner)
    with_output_to_variable setup { report_worst_slack -max -digits 4 }
    with_output_to_variable tns { report_tns -digits 4 }
    with_output_to_variable hold { report_worst_slack -min -digits 4 }
    with_output_to_variable slews { report_check_types -max_slew -max_capacitance -violators }
    set misses [regexp -all -line {\(VIOLATED\)} $slews]
    set cells [llength [get_cells *]]
    set figures [lsearch -all -inline -regexp [split "$setup\n$tns\n$hold" \n] {^(worst slack|tns)}]
    puts $::sdm_record "$label, $corner parasitics: [join $figures {, }], $misses slew and load misses, $cells instances"
    flush $::sdm_record
    return [list [lindex $hold end] $misses]
}

# Cells by the name that the repair gives them (rebuffer, hold, load_slew, max_cap, fanout, split and
# the like), so that the record can count what each round added, by reason.
proc cell_origins {} {
    set counts [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[regexp {^([a-z_]+?)_?[0-9]+$} $name - prefix]} {
            dict incr counts $prefix
        }
    }
    return $counts
}

proc record_added {label before after} {
    set added {}
    dict for {prefix count} $after {
        set was [expr {[dict exists $before $prefix] ? [dict get $before $prefix] : 0}]
        if {$count != $was} {
            lappend added "$prefix [expr {$count - $was}]"
        }
    }
    puts $::sdm_record "$label, cells added by name: [join $added {, }]"
    flush $::sdm_record
}

# The port budgets count from a register that the constraints choose by its clock arrival. Read again
# on the routed clock wires, they choose as sign-off does.
reading "before repair" slow
set ::clock_tree_built 1
read_sdc $::env(SDM_FLOW_SDC)
reading "constraints read again" slow
set origins_before [cell_origins]
# Setup is repaired as sign-off's functional mode times it, with scan_en held at 0. Left free, the
# scan_en tree into the tiles' clock gates reads about 0.14 ns short at the functional period (the shift
# mode has 20 ns), every round aimed at it, and the setup margin then counted as missed by over 2 % of
# the period, which ends the rounds early. It is set free again for the hold round.
set_case_analysis 0 [get_ports scan_en]
# Setup and limits at the slow reading. Hold is repaired only in the fast round: with the slow corner's
# parasitics the fast corner's hold reads about 0.05 ns worse than sign-off reads it, and Release 1.4's
# first layout took 1,537 hold buffers from that reading. Six rounds left setup 0.02 ns short on that
# layout (the sixth was undone), so the round has ten.
repair_routed_timing -rounds 10 -all_gains -recover -skip_hold \
  -setup_margin $::env(SDM_ROUTE_SETUP_MARGIN) -hold_margin $::env(SDM_ROUTE_HOLD_MARGIN) \
  -extract_args [list -ext_model_file $::sdm_rules(slow) -exact] \
  -design_args [list -slew_margin 20 -cap_margin 20]
lassign [reading "after the slow round" slow] - slow_misses
if {$slow_misses > 0} {
    puts $::sdm_record "slow round again: $slow_misses slew and load misses at the slow reading"
    repair_routed_timing -skip_hold -setup_margin $::env(SDM_ROUTE_SETUP_MARGIN) -hold_margin $::env(SDM_ROUTE_HOLD_MARGIN) \
      -extract_args [list -ext_model_file $::sdm_rules(slow) -exact] \
      -design_args [list -slew_margin 20 -cap_margin 20]
    reading "after the second slow round" slow
}
record_added "slow round" $origins_before [cell_origins]
unset_case_analysis [get_ports scan_en]
lassign [reading "after the slow round" fast] hold misses
if {$hold < $::env(SDM_ROUTE_HOLD_MARGIN) || $misses > 0} {
    puts $::sdm_record "fast round: hold [format %.4f $hold] ns, $misses slew and load misses at the fast reading"
    # Only the ends that miss the margin are repaired: by default the repair also pads ends that meet
    # it narrowly, which took 1,338 hold buffers for six missing ends.
    repair_routed_timing -setup_margin -10 -hold_margin $::env(SDM_ROUTE_HOLD_MARGIN) -hold_args [list -hold_missed_only] \
      -extract_args [list -ext_model_file $::sdm_rules(fast) -exact] \
      -design_args [list -slew_margin 20 -cap_margin 20]
    reading "after the fast round" slow
    reading "after the fast round" fast
    record_added "both rounds" $origins_before [cell_origins]
} else {
    puts $::sdm_record "fast round: not needed"
}
close $::sdm_record
