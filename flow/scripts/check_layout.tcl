# Placed layout checks: every endpoint constrained, every SDC query matches something, macros placed
# legally, every supply pin connected. Prints "check_layout: clean" or the problems, and fails on any.

foreach lef $::env(LAYOUT_LEFS) {
    read_lef $lef
}
foreach lib $::env(LAYOUT_LIBS) {
    read_liberty $lib
}
read_def $::env(LAYOUT_DEF)

set problems {}
proc problem {text} {
    global problems
    lappend problems $text
    puts "check_layout: $text"
}

# SDC queries that find nothing
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $query sdc_$query
    proc $query {args} [string map [list @QUERY@ $query] {
        set found [sdc_@QUERY@ {*}$args]
        if {![llength $found] && "-quiet" ni $args} {
            problem "SDC @QUERY@ $args matches nothing"
        }
        return $found
    }]
}
read_sdc $::env(LAYOUT_SDC)
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $query {}
    rename sdc_$query $query
}

# unconstrained endpoints and the rest of check_setup
set setup_report [file rootname $::env(LAYOUT_DEF)].check_setup.txt
if {![check_setup -verbose > $setup_report]} {
    set file [open $setup_report]
    problem "check_setup:\n[read $file]"
    close $file
}

# macros
set block [ord::get_db_block]
set die [$block getDieArea]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED FIXED}} {
        problem "macro $name is not placed"
    }
    if {[$inst getOrient] ni {R0 MX MY R180}} {
        problem "macro $name has orientation [$inst getOrient]"
    }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        problem "macro $name lies outside the die"
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            problem "macros $name and [$other getName] overlap"
        }
    }
    lappend macros $inst
}
if {[catch {check_placement -verbose} message]} {
    problem "placement is not legal: $message"
}

# supply pins
set open_supplies 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr open_supplies
            if {$open_supplies <= 20} {
                problem "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
            }
        }
    }
}
if {$open_supplies > 20} {
    problem "[expr {$open_supplies - 20}] more supply pins are not connected"
}
foreach net {VDD VSS} {
    set supply [$block findNet $net]
    if {$supply eq "NULL" || ![llength [$supply getBTerms]]} {
        problem "supply net $net has no pin"
    }
}

puts "check_layout: [llength $macros] macros, [llength [$block getInsts]] instances"
if {[llength $problems]} {
    puts "check_layout: [llength $problems] problems"
    exit 1
}
puts "check_layout: clean"
