# Scan data gates on the longest chain hops

# The kit's scan flop draws internal power at SCD on every toggle, even with SCE low, so a functional
# toggle of one flop is paid again at the next flop's scan input. An AND with scan_en holds that input
# still outside shift. SCAN_GATES sets how many hops get one, longest first, within the area budget.

set block [ord::get_db_block]
set gate_master [[ord::get_db] findMaster sg13g2_and2_1]

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
            return $iterm
        }
    }
    return NULL
}

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# hops and their lengths
set hops {}
foreach inst [$block getInsts] {
    set scan_input [$inst findITerm SCD]
    if {$scan_input eq "NULL" || [$scan_input getNet] eq "NULL"} {
        continue
    }
    set driver [driver_of [$scan_input getNet]]
    if {$driver eq "NULL"} {
        continue
    }
    lassign [center [$driver getInst]] x0 y0
    lassign [center $inst] x1 y1
    lappend hops [list $scan_input $driver [expr {abs($x1 - $x0) + abs($y1 - $y0)}]]
}

# gates beside the drivers
set count [expr {min($::env(SCAN_GATES), [llength $hops])}]
set index 0
foreach hop [lrange [lsort -integer -decreasing -index 2 $hops] 0 [expr {$count - 1}]] {
    lassign $hop scan_input driver
    set net [$scan_input getNet]
    set gate [odb::dbInst_create $block $gate_master "scan_gate_$index"]
    $gate setLocation {*}[center [$driver getInst]]
    $gate setPlacementStatus PLACED
    [$gate findITerm A] connect $net
    [$gate findITerm B] connect [[[$scan_input getInst] findITerm SCE] getNet]
    set gated [odb::dbNet_create $block "scan_gate_${index}_X"]
    [$gate findITerm X] connect $gated
    $scan_input disconnect
    $scan_input connect $gated
    incr index
}
puts "scan_gates: $index scan inputs gated"
