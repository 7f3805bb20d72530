# Spare gates for metal-only changes: SPARE_SHARE of the cell count, spread over a grid of the core,
# each with its inputs on a tie-low cell of its own. They are kept from optimisation; flops are left
# out, because a spare flop would be an unclocked register.

set block [ord::get_db_block]
set db [ord::get_db]
set kinds {sg13g2_inv_2 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_a21oi_1 sg13g2_o21ai_1 sg13g2_mux2_1 sg13g2_buf_2 sg13g2_xor2_1}

set count [expr {int(ceil([llength [$block getInsts]] * $::env(SPARE_SHARE)))}]
set core [$block getCoreArea]
set columns [expr {int(ceil(sqrt($count * 4.0)))}]
set rows [expr {int(ceil(double($count) / $columns))}]

for {set index 0} {$index < $count} {incr index} {
    set column [expr {$index % $columns}]
    set row [expr {$index / $columns}]
    set x [expr {[$core xMin] + int(([$core dx]) * ($column + 0.5) / $columns)}]
    set y [expr {[$core yMin] + int(([$core dy]) * ($row + 0.5) / $rows)}]
    set master [$db findMaster [lindex $kinds [expr {$index % [llength $kinds]}]]]

    set spare [odb::dbInst_create $block $master "spare_$index"]
    set tie [odb::dbInst_create $block [$db findMaster sg13g2_tielo] "spare_tie_$index"]
    set low [odb::dbNet_create $block "spare_low_$index"]
    [$tie findITerm L_LO] connect $low
    foreach iterm [$spare getITerms] {
        if {[$iterm getIoType] eq "INPUT" && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
            $iterm connect $low
        }
    }
    foreach inst [list $spare $tie] {
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        $inst setDoNotTouch 1
    }
    $low setDoNotTouch 1
}
puts "spare_cells: $count spare gates"
