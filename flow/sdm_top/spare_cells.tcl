# sdm_top spare gates for metal-only changes, after global placement: SPARE_SHARE of the top's own
# cells, on a grid over the core, each grid point that falls on a tile or SRAM (with a 12 um margin)
# left out, so that the spares spread over the middle band and the channels. The gates stand in
# clusters, one cluster on a grid point, and each cluster ties its inputs to one tie-low cell, up to the
# kit's fanout limit of 8 inputs; a gate and its tie are kept from optimisation. Flops are left out,
# because a spare flop would be an unclocked register.

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set kinds {sg13g2_inv_2 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_a21oi_1 sg13g2_o21ai_1 sg13g2_mux2_1 sg13g2_buf_2 sg13g2_xor2_1}

set blocks {}
set cells 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend blocks [$inst getBBox]
  } else {
    incr cells
  }
}
set count [expr {int(ceil($cells * $::env(SPARE_SHARE)))}]
set margin [expr {round(12.0 * $dbu)}]
set max_loads 8

# the clusters: consecutive gates of the kinds' cycle while their inputs fit on one tie
proc sdm_spare_inputs {master} {
  set inputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL"} {
      incr inputs
    }
  }
  return $inputs
}
set clusters {}
set cluster {}
set loads 0
for {set index 0} {$index < $count} {incr index} {
  set master [$db findMaster [lindex $kinds [expr {$index % [llength $kinds]}]]]
  set inputs [sdm_spare_inputs $master]
  if {$loads + $inputs > $max_loads} {
    lappend clusters $cluster
    set cluster {}
    set loads 0
  }
  lappend cluster $master
  incr loads $inputs
}
lappend clusters $cluster

proc sdm_spare_free {x y blocks margin} {
  foreach box $blocks {
    if {$x > [$box xMin] - $margin && $x < [$box xMax] + $margin &&
        $y > [$box yMin] - $margin && $y < [$box yMax] + $margin} {
      return 0
    }
  }
  return 1
}

# Refine the grid until it holds a point for each cluster, then take every point in turn.
set core [$block getCoreArea]
set step [expr {round(200.0 * $dbu)}]
while {1} {
  set points {}
  for {set y [expr {[$core yMin] + $step / 2}]} {$y < [$core yMax]} {incr y $step} {
    for {set x [expr {[$core xMin] + $step / 2}]} {$x < [$core xMax]} {incr x $step} {
      if {[sdm_spare_free $x $y $blocks $margin]} {
        lappend points [list $x $y]
      }
    }
  }
  if {[llength $points] >= [llength $clusters]} {
    break
  }
  set step [expr {$step * 3 / 4}]
}
set stride [expr {double([llength $points]) / [llength $clusters]}]

set index 0
set cluster_index 0
foreach cluster $clusters {
  lassign [lindex $points [expr {int($cluster_index * $stride)}]] x y
  set tie [odb::dbInst_create $block [$db findMaster sg13g2_tielo] "spare_tie_$cluster_index"]
  set low [odb::dbNet_create $block "spare_low_$cluster_index"]
  [$tie findITerm L_LO] connect $low
  set placed [list $tie]
  foreach master $cluster {
    set spare [odb::dbInst_create $block $master "spare_$index"]
    foreach iterm [$spare getITerms] {
      if {[$iterm getIoType] eq "INPUT" && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
        $iterm connect $low
      }
    }
    lappend placed $spare
    incr index
  }
  foreach inst $placed {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    $inst setDoNotTouch 1
  }
  $low setDoNotTouch 1
  incr cluster_index
}
puts "spare_cells: $count spare gates in [llength $clusters] clusters on [llength $points] free grid points (step [expr {$step / double($dbu)}] um)"
