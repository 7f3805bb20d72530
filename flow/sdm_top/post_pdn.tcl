# sdm_top after the power grid: keep-outs beside the TopMetal2 straps, then
# the grid check

# The kit's rule TM2.bR asks for 5 um between a TopMetal2 line and a line
# wider than 2.5 um that runs beside it for over 50 um, and the router's LEF
# lacks it. A routing obstruction of 3 um along each side of every strap
# keeps the signal wires, which keep 2 um from the obstruction, 5 um away.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set layer [[ord::get_db_tech] findLayer TopMetal2]
set reach [expr {round(3.0 * $dbu)}]
set wide [expr {round(2.5 * $dbu)}]
set count 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach strap [$swire getWires] {
      if {[$strap isVia] || [$strap getTechLayer] ne $layer} {
        continue
      }
      if {[$strap getDX] >= [$strap getDY]} {
        if {[$strap getDY] <= $wide} {
          continue
        }
        odb::dbObstruction_create $block $layer [$strap xMin] [expr {[$strap yMin] - $reach}] [$strap xMax] [$strap yMin]
        odb::dbObstruction_create $block $layer [$strap xMin] [$strap yMax] [$strap xMax] [expr {[$strap yMax] + $reach}]
      } else {
        if {[$strap getDX] <= $wide} {
          continue
        }
        odb::dbObstruction_create $block $layer [expr {[$strap xMin] - $reach}] [$strap yMin] [$strap xMin] [$strap yMax]
        odb::dbObstruction_create $block $layer [$strap xMax] [$strap yMin] [expr {[$strap xMax] + $reach}] [$strap yMax]
      }
      incr count
    }
  }
}
puts "post_pdn: TopMetal2 keep-outs beside $count straps"

# Channel mouths. The core strap nearest each end's inner edge runs down the
# channels where every net between the end and the middle band turns into the
# mouth, and its via stacks onto the Metal1 rails block Metal2 to Metal5 there.
# Those two straps keep their TopMetal2 vias and their vias onto the tiles'
# pins, and the rails beneath them are fed from the straps on either side.
set width [[$block getDieArea] dx]
set west_edge 0
set east_edge $width
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set centre [expr {([$box xMin] + [$box xMax]) / 2}]
  if {$centre < $width / 3} {
    set west_edge [expr {max($west_edge, [$box xMax])}]
  } elseif {$centre > 2 * $width / 3} {
    set east_edge [expr {min($east_edge, [$box xMin])}]
  }
}
set blocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend blocks [$inst getBBox]
  }
}
set strap_layer [[ord::get_db_tech] findLayer TopMetal1]
set reach [expr {round(30.0 * $dbu)}]
set removed 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    set straps {}
    foreach shape [$swire getWires] {
      if {![$shape isVia] && [$shape getTechLayer] eq $strap_layer && [$shape getDY] > [$shape getDX]} {
        set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
        if {abs($x - $west_edge) < $reach || abs($x - $east_edge) < $reach} {
          lappend straps [list [$shape xMin] [$shape xMax]]
        }
      }
    }
    if {![llength $straps]} {
      continue
    }
    foreach shape [$swire getWires] {
      # the stack's vias and its landing pads on Metal2 to Metal5
      if {[$shape isVia]} {
        set via [$shape getBlockVia]
        if {$via eq "NULL"} {
          set via [$shape getTechVia]
        }
        if {[[$via getTopLayer] getName] eq "TopMetal2"} {
          continue
        }
      } elseif {[[$shape getTechLayer] getName] in {Metal1 TopMetal1 TopMetal2}} {
        continue
      }
      set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
      set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
      set under 0
      foreach strap $straps {
        if {[$shape xMin] >= [lindex $strap 0] - $dbu && [$shape xMax] <= [lindex $strap 1] + $dbu} {
          set under 1
        }
      }
      if {!$under} {
        continue
      }
      set over_block 0
      foreach box $blocks {
        if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
          set over_block 1
        }
      }
      if {!$over_block} {
        odb::dbSBox_destroy $shape
        incr removed
      }
    }
  }
}
puts [format "post_pdn: %d vias and pads under the straps at the channel mouths (x %.2f and %.2f um) removed" $removed \
  [expr {double($west_edge) / $dbu}] [expr {double($east_edge) / $dbu}]]

source $::env(SDM_ROOT)/flow/sdm_top/pdn_check.tcl
