# Scan chains by location: the flops are cut into SCAN_CHAINS bands of equal count from south to north,
# and chain k runs east along the lower half of band k and back west along its upper half, so that it
# starts at scan_in[k] and ends at scan_out[k] on the west edge.

set block [ord::get_db_block]
set db [ord::get_db]
set chain_count $::env(SCAN_CHAINS)

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
            return $iterm
        }
    }
    return NULL
}

proc is_tie {iterm} {
    string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]
}

proc is_buffer {inst} {
    string match sg13g2_buf_* [[$inst getMaster] getName]
}

# The net on a cell output, made if the pin has none.
proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
        $iterm connect $net
    }
    return $net
}

# Synchronizer first stages may go metastable, so no chain ends on one.
proc is_first_stage {inst} {
    string match *sync.stage1* [$inst getName]
}

# scan flops with their places
set flops {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
        lappend flops [list $inst {*}[center $inst]]
    }
}
set flops [lsort -integer -index 2 $flops]
set total [llength $flops]
if {$total < $chain_count} {
    error "scan_stitch: $total scan flops for $chain_count chains"
}

for {set k 0} {$k < $chain_count} {incr k} {
    set first [expr {$k * $total / $chain_count}]
    set last [expr {($k + 1) * $total / $chain_count - 1}]
    set band [lrange $flops $first $last]
    set half [expr {[llength $band] / 2}]
    set chain [concat \
        [lsort -integer -index 1 [lrange $band 0 $half-1]] \
        [lsort -integer -decreasing -index 1 [lrange $band $half end]]]
    set chain [lmap entry $chain {lindex $entry 0}]
    if {[is_first_stage [lindex $chain end]]} {
        set chain [lreplace $chain end-1 end [lindex $chain end] [lindex $chain end-1]]
    }

    # scan_in[k] to the first flop, through the port buffer
    set port [$block findBTerm "scan_in\[$k\]"]
    set net [$port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$k\]"]
        $port connect $net
    }
    set loads [lmap iterm [$net getITerms] {$iterm getInst}]
    if {[llength $loads] == 1 && [is_buffer [lindex $loads 0]]} {
        set net [output_net [lindex $loads 0] X]
    } elseif {[llength $loads] == 0} {
        set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_2] "scan_in_buffer_$k"]
        set location [center [lindex $chain 0]]
        $buffer setLocation {*}$location
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $net
        set net [output_net $buffer X]
    } else {
        error "scan_stitch: scan_in\[$k\] already drives logic"
    }
    [[lindex $chain 0] findITerm SCD] connect $net

    # flop to flop
    foreach from [lrange $chain 0 end-1] to [lrange $chain 1 end] {
        [$to findITerm SCD] connect [output_net $from Q]
    }

    # last flop to scan_out[k], in place of the tie that the RTL left there
    set port [$block findBTerm "scan_out\[$k\]"]
    set source [output_net [lindex $chain end] Q]
    set driver [driver_of [$port getNet]]
    if {$driver ne "NULL" && [is_buffer [$driver getInst]]} {
        set input [[$driver getInst] findITerm A]
        set tied [$input getNet]
        $input disconnect
        $input connect $source
    } else {
        # Port buffering skips tied outputs, so the port gets its buffer here, at the pin.
        set tied [$port getNet]
        set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_2] "scan_out_buffer_$k"]
        set pin_box [$port getBBox]
        $buffer setLocation [expr {max([$pin_box xMin], [[$block getCoreArea] xMin])}] [$pin_box yMin]
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $source
        set port_net [odb::dbNet_create $block "scan_out_buffer_${k}_X"]
        $port disconnect
        $port connect $port_net
        [$buffer findITerm X] connect $port_net
    }
    set tie [driver_of $tied]
    if {$tie eq "NULL" || ![is_tie $tie]} {
        error "scan_stitch: scan_out\[$k\] was not tied"
    }
    if {[llength [$tied getITerms]] == 1 && [llength [$tied getBTerms]] == 0} {
        odb::dbInst_destroy [$tie getInst]
        odb::dbNet_destroy $tied
    }
    puts "scan_stitch: chain $k has [llength $chain] flops, [[lindex $chain 0] getName] to [[lindex $chain end] getName]"
}
