# Scan flops: every flip-flop becomes its scan twin under the same name and connections. SCE joins
# scan_en now; SCD stays open until the chains are stitched after global placement.

set block [ord::get_db_block]
set db [ord::get_db]
set twins {
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}

set scan_enable [$block findBTerm scan_en]
set scan_enable_net [$scan_enable getNet]
if {$scan_enable_net eq "NULL"} {
    set scan_enable_net [odb::dbNet_create $block scan_en]
    $scan_enable connect $scan_enable_net
}

set swapped 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $twins $master]} {
        continue
    }
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set twin [odb::dbInst_create $block [$db findMaster [dict get $twins $master]] $name]
    foreach {pin net} $connections {
        [$twin findITerm $pin] connect $net
    }
    [$twin findITerm SCE] connect $scan_enable_net
    incr swapped
}
puts "scan_swap: $swapped flip-flops take their scan twins"
