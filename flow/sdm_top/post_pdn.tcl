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

source $::env(SDM_ROOT)/flow/sdm_top/pdn_check.tcl
