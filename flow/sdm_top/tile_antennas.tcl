# sdm_top antenna diodes at the tiles
# The tile's abstract carries no antenna areas, so the router cannot see the
# gates behind its inputs, nor count the top's wires into the gates that its
# outputs drive. A diode goes beside each tile input and beside each gate
# that a tile output drives.

set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set core [$block getCoreArea]
set count 0

proc sdm_add_diode {net x y} {
  upvar 1 block block diode_master diode_master core core count count
  set diode [odb::dbInst_create $block $diode_master "tile_antenna_$count"]
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$diode_master getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$diode_master getHeight])}]
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect $net
  incr count
}

foreach tile [$block getInsts] {
  if {[[$tile getMaster] getName] ne "sdm_tile"} {
    continue
  }
  foreach iterm [$tile getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$iterm isInputSignal]} {
      set box [$iterm getBBox]
      sdm_add_diode $net [$box xMin] [$box yMin]
    } elseif {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        set inst [$load getInst]
        if {[$load isInputSignal] && ![[$inst getMaster] isBlock]} {
          set box [$inst getBBox]
          sdm_add_diode $net [$box xMin] [$box yMin]
        }
      }
    }
  }
}
puts "tile_antennas: $count diodes"

global_connect
detailed_placement
check_placement -verbose
