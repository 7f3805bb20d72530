# Release 1.2: credit depth 24 on the routed top of Release 1.1, in metal alone.
#
# The credit counter u_llr_buffer.credits[5:0] resets to 32 in Release 1.1. Its flops reset to 0, so
# synthesis stores bit 5 inverted (the flop's Q is ~credits[5]) and bits 0 to 4 as they are. A reset
# value of 24 (011000) needs bits 3 and 4 stored inverted and bit 5 stored as it is. Each of the three
# flops therefore gets a spare inverter on its D input and one on its Q output, which hands the logic
# that reads the count the same signals as before: the zero test, the increment and decrement and the
# status word read the true count, and the count after reset is 24. The scan data input of the next
# flop in the chain stays on the flop's own output, so the chains shift as before.
#
# The one gate that changes its function is the compare with the limit (credits == 32), a nor2b whose
# inputs are ~credits[5] and the test of bits 4 to 0 at zero. Credits == 24 is
# ~credits[5] & credits[4] & credits[3] & (credits[2:0] == 0). Its bits 3 and 4 come from the stored
# (inverted) flop outputs q3 and q4: a spare nor2 gives credits[3] & credits[4] = ~(q3 | q4), a spare
# nand2 takes that with the existing test of bits 2 to 0 at zero, and the nor2b then reads that nand
# on its inverting input's other side: Y = ~A & B_N with A = the nand and B_N = ~credits[5].
#
# Spares are the instances spare_<n> whose inputs are all still on their tie net; each role takes the
# nearest free spare that can serve it. No cell is added, removed, moved or resized. The touched nets
# lose their wires, and the router routes them again; the rest of the wiring stays.
#
# Environment: the flow's (RESULTS_DIR, REPORTS_DIR, SDM_FLOW_SDC, ...), and
#   ECO_START    the start database and constraints, as names in RESULTS_DIR (without extension)
#   ECO_ROUTE    script that routes the touched nets in detail (the router's own options)
#   ECO_RECORD   the record of this stage

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_START).odb $::env(ECO_START).sdc
source $::env(SDM_ROOT)/flow/scripts/signoff_parasitics.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set record [open $::env(ECO_RECORD) w]

proc note {text} {
    puts $::record $text
    flush $::record
    puts "eco: $text"
}

proc fail {text} {
    note "FAIL $text"
    close $::record
    error "eco: $text"
}

proc net_of {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        fail "[$inst getName] has no pin $pin"
    }
    return [$iterm getNet]
}

proc one {list what} {
    if {[llength $list] != 1} {
        fail "expected one $what, found [llength $list]"
    }
    return [lindex $list 0]
}

proc loads {net} {
    set result {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        lappend result $iterm
    }
    return $result
}

proc driver_inst {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

proc microns {point} {
    lassign $point x y
    return [format "(%.2f, %.2f) um" [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]]
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A picture of every cell: master, place, orientation and status, to hold the base layers.
proc cell_table {block} {
    set table [dict create]
    foreach inst [$block getInsts] {
        dict set table [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] \
                                            [$inst getOrient] [$inst getPlacementStatus]]
    }
    return $table
}

# ---------------------------------------------------------------- readings

sdm_parasitics::cut_resistances $::env(TECH_LEF)
foreach corner {slow fast} {
    set ::eco_rules($corner) $::env(RESULTS_DIR)/rcx_$corner.rules
    sdm_parasitics::scaled_rules $::env(RCX_RULES) [dict get $sdm_parasitics::scale $corner] $::eco_rules($corner)
}
set ::clock_tree_built 1

# Worst setup and hold over the design, and through the counter's flops, on extracted wires.
proc slack_of {text what} {
    if {![regexp {(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)} $text -> slack]} {
        fail "no slack in the report of $what"
    }
    return $slack
}

proc reading {label corner} {
    extract_parasitics -for_timing -exact -ext_model_file $::eco_rules($corner)
    read_sdc $::env(SDM_FLOW_SDC)
    set counter [get_cells $::counter_names]
    if {[llength $counter] != 6} {
        fail "the timer finds [llength $counter] counter flops"
    }
    with_output_to_variable setup { report_worst_slack -max -digits 4 }
    with_output_to_variable hold { report_worst_slack -min -digits 4 }
    set figures [list [string trim $setup] [string trim $hold]]
    foreach {kind direction} {max from max to min from min to} {
        with_output_to_variable text { report_checks -path_delay $kind -$direction $counter -digits 4 }
        puts $::record $text
        lappend figures [format "%s %s the counter %s ns" [expr {$kind eq "max" ? "setup" : "hold"}] \
                             $direction [slack_of $text "$kind paths $direction the counter"]]
    }
    note "$label, extracted for the $corner corner: [join $figures {, }]"
}

# ---------------------------------------------------------------- the netlist of record

set flops [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^u_llr_buffer\.credits\\?\[(\d)\\?\]\$_DFFE_PP([01])P_$} [$inst getName] -> bit reset]} {
        dict set flops $bit [list $inst $reset]
    }
}
if {[lsort [dict keys $flops]] ne {0 1 2 3 4 5}} {
    fail "counter flops found for bits [lsort [dict keys $flops]]"
}
foreach bit {0 1 2 3 4 5} {
    lassign [dict get $flops $bit] inst reset
    set expected [expr {$bit == 5 ? 1 : 0}]
    if {$reset != $expected} {
        fail "bit $bit of the counter resets to $reset, not $expected as in Release 1.1"
    }
    set flop($bit) $inst
    set q($bit) [net_of $inst Q]
    set d($bit) [net_of $inst D]
    note "bit $bit: [$inst getName] ([[$inst getMaster] getName]) at [microns [centre $inst]], Q on [$q($bit) getName], D on [$d($bit) getName]"
}

set ::counter_names {}
foreach bit {0 1 2 3 4 5} {
    # the database keeps the brackets escaped, as the timer's patterns want them
    lappend ::counter_names [$flop($bit) getName]
}
reading "before the change" slow
reading "before the change" fast
set before [cell_table $block]

# The test of bits 2 to 0 at zero: nor2b(A = credits[2], B_N = nor2(credits[1], credits[0])).
set low3 {}
foreach iterm [loads $q(2)] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] eq "sg13g2_nor2b_1" && [[$iterm getMTerm] getName] eq "A"} {
        set other [driver_inst [net_of $inst B_N]]
        if {$other ne "NULL" && [[$other getMaster] getName] eq "sg13g2_nor2_1"} {
            set inputs [lsort [list [[net_of $other A] getName] [[net_of $other B] getName]]]
            if {$inputs eq [lsort [list [$q(0) getName] [$q(1) getName]]]} {
                lappend low3 $inst
            }
        }
    }
}
set low3 [one $low3 "test of bits 2 to 0 at zero"]
set low3_net [net_of $low3 Y]
note "bits 2 to 0 at zero: [$low3 getName] on [$low3_net getName]"

# The compare with the limit: nor2b(A = ~credits[5], B_N = bits 4 to 0 at zero), whose other input is
# driven by a nor2 of credits[4].
set compare {}
foreach iterm [loads $q(5)] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] eq "sg13g2_nor2b_1" && [[$iterm getMTerm] getName] eq "A"} {
        set other [driver_inst [net_of $inst B_N]]
        if {$other ne "NULL" && [[$other getMaster] getName] in {sg13g2_nor2_1 sg13g2_nor2_2}
            && $q(4) in [list [net_of $other A] [net_of $other B]]} {
            lappend compare $inst
        }
    }
}
set compare [one $compare "compare with the limit"]
set low5_net [net_of $compare B_N]
note "compare with the limit: [$compare getName] ([[$compare getMaster] getName]), B_N on [$low5_net getName], Y on [[net_of $compare Y] getName]"

# ---------------------------------------------------------------- spares

# Free spares and the roles that each kind can take. A gate serves as an inverter with all its
# inputs on the signal.
set can [dict create \
    sg13g2_inv_2 {inv} sg13g2_nand2_1 {nand inv} sg13g2_nor2_1 {nor inv} \
    sg13g2_a21oi_1 {nor inv} sg13g2_o21ai_1 {nand inv}]
set free {}
foreach inst [$block getInsts] {
    if {![regexp {^spare_(\d+)$} [$inst getName] -> index]} {
        continue
    }
    set tie_net [$block findNet spare_low_$index]
    set unused 1
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne $tie_net} {
            set unused 0
        }
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set unused 0
        }
    }
    if {$unused && [dict exists $can [[$inst getMaster] getName]]} {
        lappend free $inst
    }
}
note "[llength $free] free spares that can serve"

# Each role takes the free spare of least cost: its distance from the role's flop (or the compare),
# plus a handicap for a gate that is slower than an inverter in that role (a gate with its inputs tied
# together has series transistors). The inverters come first, since each one sits in the counter's
# loop through the send decision; the D-side ones first of all, where the loop ends. The compare's
# two gates are off that loop.
set handicap [dict create sg13g2_inv_2 0 sg13g2_nand2_1 30 sg13g2_o21ai_1 60 sg13g2_nor2_1 60 sg13g2_a21oi_1 90]
set roles [list \
    d5 inv [centre $flop(5)] \
    d4 inv [centre $flop(4)] \
    d3 inv [centre $flop(3)] \
    q5 inv [centre $flop(5)] \
    q4 inv [centre $flop(4)] \
    q3 inv [centre $flop(3)] \
    nor nor [centre $flop(4)] \
    nand nand [centre $compare]]
set taken {}
foreach {role kind point} $roles {
    lassign $point x y
    set best NULL
    set best_cost 0
    foreach inst $free {
        set master [[$inst getMaster] getName]
        if {$inst in $taken || $kind ni [dict get $can $master]} {
            continue
        }
        lassign [centre $inst] sx sy
        set distance [expr {double(abs($sx - $x) + abs($sy - $y)) / $dbu}]
        set cost [expr {$distance + ($kind eq "inv" ? [dict get $handicap $master] : 0)}]
        if {$best eq "NULL" || $cost < $best_cost} {
            set best $inst
            set best_cost $cost
            set best_distance $distance
        }
    }
    if {$best eq "NULL"} {
        fail "no free spare for $role ($kind)"
    }
    lappend taken $best
    set spare($role) $best
    note [format "role %s (%s): %s (%s) at %s, %.1f um from its cells" $role $kind [$best getName] \
              [[$best getMaster] getName] [microns [centre $best]] $best_distance]
}

# ---------------------------------------------------------------- the edit

global_route -start_incremental

set touched [dict create]
proc touch {net} {
    dict set ::touched [$net getName] $net
}

proc free_spare {inst} {
    regexp {^spare_(\d+)$} [$inst getName] -> index
    set tie_net [$::block findNet spare_low_$index]
    $inst setDoNotTouch 0
    $tie_net setDoNotTouch 0
    touch $tie_net
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm disconnect
        }
    }
}

proc spare_inputs {inst} {
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            lappend pins $iterm
        }
    }
    return $pins
}

proc spare_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    fail "[$inst getName] has no output"
}

proc new_net {name} {
    if {[$::block findNet $name] ne "NULL"} {
        fail "net $name exists already"
    }
    set net [odb::dbNet_create $::block $name]
    touch $net
    return $net
}

# Bits 3, 4 and 5: the flop's Q moves to a new net of the stored value, which feeds the scan data
# input that it fed before and the Q-side inverter; that inverter drives the old net, so every other
# reader keeps its signal. The D-side inverter goes between the next-state logic and the flop.
foreach bit {3 4 5} {
    set stored($bit) [new_net "u_llr_buffer.credits_stored_$bit"]
    set next($bit) [new_net "u_llr_buffer.credits_next_stored_$bit"]
    touch $q($bit)
    touch $d($bit)
    foreach iterm [loads $q($bit)] {
        if {[[$iterm getMTerm] getName] eq "SCD"} {
            $iterm disconnect
            $iterm connect $stored($bit)
            note "bit $bit: scan data input of [[$iterm getInst] getName] stays on the stored value"
        }
    }
    [$flop($bit) findITerm Q] disconnect
    [$flop($bit) findITerm Q] connect $stored($bit)
    free_spare $spare(q$bit)
    foreach iterm [spare_inputs $spare(q$bit)] {
        $iterm connect $stored($bit)
    }
    [spare_output $spare(q$bit)] connect $q($bit)

    [$flop($bit) findITerm D] disconnect
    [$flop($bit) findITerm D] connect $next($bit)
    free_spare $spare(d$bit)
    foreach iterm [spare_inputs $spare(d$bit)] {
        $iterm connect $d($bit)
    }
    [spare_output $spare(d$bit)] connect $next($bit)
}

# The compare with 24.
set both34 [new_net "u_llr_buffer.credits_3_4_set"]
set not_limit [new_net "u_llr_buffer.credits_not_limit_low"]
free_spare $spare(nor)
if {[[$spare(nor) getMaster] getName] eq "sg13g2_a21oi_1"} {
    # Y = ~((A1 & A2) | B1): A1 and A2 both on q3, B1 on q4
    [$spare(nor) findITerm A1] connect $stored(3)
    [$spare(nor) findITerm A2] connect $stored(3)
    [$spare(nor) findITerm B1] connect $stored(4)
} else {
    lassign [spare_inputs $spare(nor)] first second
    $first connect $stored(3)
    $second connect $stored(4)
}
[spare_output $spare(nor)] connect $both34

free_spare $spare(nand)
if {[[$spare(nand) getMaster] getName] eq "sg13g2_o21ai_1"} {
    # Y = ~((A1 | A2) & B1): A1 and A2 both on the pair, B1 on bits 2 to 0 at zero
    [$spare(nand) findITerm A1] connect $both34
    [$spare(nand) findITerm A2] connect $both34
    [$spare(nand) findITerm B1] connect $low3_net
} else {
    lassign [spare_inputs $spare(nand)] first second
    $first connect $both34
    $second connect $low3_net
}
[spare_output $spare(nand)] connect $not_limit
touch $low3_net

touch $low5_net
[$compare findITerm A] disconnect
[$compare findITerm A] connect $not_limit
[$compare findITerm B_N] disconnect
[$compare findITerm B_N] connect $q(5)

# The spares stay kept from optimisation, now on their new nets.
foreach role [array names spare] {
    $spare($role) setDoNotTouch 1
}

# Nets whose pins changed lose their wires and are routed again.
foreach name [lsort [dict keys $touched]] {
    set net [dict get $touched $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
note "nets touched: [dict size $touched]: [join [lsort [dict keys $touched]] {, }]"

global_route -end_incremental -allow_congestion
source $::env(ECO_ROUTE)

# ---------------------------------------------------------------- what changed

set after [cell_table $block]
set changed {}
dict for {name entry} $before {
    if {![dict exists $after $name]} {
        lappend changed "$name removed"
    } elseif {[dict get $after $name] ne $entry} {
        lappend changed "$name changed: $entry -> [dict get $after $name]"
    }
}
dict for {name entry} $after {
    if {![dict exists $before $name]} {
        lappend changed "$name added ($entry)"
    }
}
if {[llength $changed] > 0} {
    fail "cells changed: [join [lrange $changed 0 20] {; }]"
}
note "cells: [dict size $after], none added, removed, moved or resized"

reading "after the change" slow
reading "after the change" fast

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/$::env(ECO_START).sdc $::env(RESULTS_DIR)/6_1_fill.sdc
note "written: 6_1_fill.odb"
close $record
