# sdm_tile pins: symbol bundle and candidates on the south edge, minima on the east edge, clock, reset
# and scan on the west edge, each group spread evenly and snapped to its layer's tracks

# Bits of a port, lowest index first; a scalar port gives its own name.
proc port_bits {name} {
    set bits {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set full [$bterm getName]
        if {$full eq $name} {
            return [list $full]
        }
        if {[string first "$name\[" $full] == 0 && [regexp {\[(\d+)\]$} $full -> index]} {
            lappend bits [list $index $full]
        }
    }
    if {![llength $bits]} {
        error "sdm_tile_pins: no port $name"
    }
    return [lmap bit [lsort -integer -index 0 $bits] {lindex $bit 1}]
}

# Places the pins in order along one edge, from low to high coordinate, taking the layers in turn.
# Pins of one layer need two tracks each to keep their spacing.
proc spread_pins {pins edge layers pitch {first 0.0} {last 1.0}} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set die_left [expr {[$die xMin] / double($dbu)}]
    set die_bottom [expr {[$die yMin] / double($dbu)}]
    set die_right [expr {[$die xMax] / double($dbu)}]
    set die_top [expr {[$die yMax] / double($dbu)}]
    set core [$block getCoreArea]
    set corner_keepout [expr {([$core xMin] - [$die xMin]) / double($dbu) + 2.0}]
    if {$edge in {south north}} {
        set low [expr {$die_left + $corner_keepout}]
        set high [expr {$die_right - $corner_keepout}]
        set size {0.24 0.96}
    } else {
        set low [expr {$die_bottom + $corner_keepout}]
        set high [expr {$die_top - $corner_keepout}]
        set size {0.96 0.24}
    }
    set span [expr {$high - $low}]
    set high [expr {$low + $last * $span}]
    set low [expr {$low + $first * $span}]
    set count [llength $pins]
    set step [expr {($high - $low) / $count}]
    if {$step * [llength $layers] < 2 * $pitch} {
        error "sdm_tile_pins: $count pins do not fit on the $edge edge"
    }
    set index 0
    foreach pin $pins {
        set along [expr {round(($low + ($index + 0.5) * $step) / $pitch) * $pitch}]
        switch $edge {
            south { set location [list $along $die_bottom] }
            north { set location [list $along $die_top] }
            west { set location [list $die_left $along] }
            east { set location [list $die_right $along] }
        }
        set layer [lindex $layers [expr {$index % [llength $layers]}]]
        place_pin -pin_name $pin -layer $layer -location $location -pin_size $size -force_to_die_boundary
        incr index
    }
}

# Candidates and the symbol bundle, south edge. The tile stands at the middle's side of its end, with
# its two sector macros along this edge: the first macro's word faces the western half, the second's the
# next third, and the shared macro's quarter and the symbol bundle, which both arrive from the middle,
# take the last sixth, next to the channel's mouth.
set candidates [port_bits cand]
set bundle {}
foreach port {bc_valid bc_radius bc_angle bc_kappa bc_radial_weight} {
    lappend bundle {*}[port_bits $port]
}
spread_pins [lrange $candidates 0 63] south Metal4 0.48 0.0 0.47
spread_pins [lrange $candidates 64 127] south Metal4 0.48 0.49 0.83
spread_pins [concat [lrange $candidates 128 end] $bundle] south Metal4 0.48 0.835 1.0

# Minima with their valid in the middle, east edge. The 385 pins need more tracks than Metal3 has on
# this edge, so they alternate with Metal5, whose straps end at the core.
set metrics [port_bits min_metric]
set half [expr {[llength $metrics] / 2}]
spread_pins [concat [lrange $metrics 0 $half-1] min_valid [lrange $metrics $half end]] east {Metal3 Metal5} 0.42

# chain k starts and ends in band k from the south, west edge
set scan_in [port_bits scan_in]
set scan_out [port_bits scan_out]
set west {}
foreach k {0 1} {
    lappend west [lindex $scan_in $k] [lindex $scan_out $k]
}
lappend west rst_n clk test_mode scan_en
foreach k {2 3} {
    lappend west [lindex $scan_in $k] [lindex $scan_out $k]
}
spread_pins $west west Metal3 0.42
