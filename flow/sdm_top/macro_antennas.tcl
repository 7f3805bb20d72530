# sdm_top antenna diodes at the hardened blocks: the four tiles and the
# thirteen SRAMs.
#
# The tile's abstract carries no antenna areas, and the router's check sees
# neither the gates and wires inside a block nor counts a driver inside a
# block only from the metal that joins it, so nets across a block's edge can
# break the kit's rule in the GDS while the router's check passes. A diode
# goes beside each input of a block, and beside each gate that a block
# output drives. An SRAM's own wire takes up to 41 % of the limit, so its
# inputs get diodes as the tiles' do.
#
# A constant SRAM input gets none: the tie cell that drives it stands within
# its run of at most eight neighbouring pins (share_ties.tcl), and the tie's
# own diffusion is that net's diode. The strict antenna check of the GDS
# (make antenna-strict) judges the result on the drawn layout.

set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set core [$block getCoreArea]
set ::sdm_diodes {}

proc sdm_add_diode {net x y pin {orient R0}} {
  upvar 1 block block diode_master diode_master core core
  set diode [odb::dbInst_create $block $diode_master "macro_antenna_[llength $::sdm_diodes]"]
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$diode_master getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$diode_master getHeight])}]
  $diode setOrient $orient
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect $net
  lappend ::sdm_diodes [list $diode $pin]
  return $diode
}

# The placement guides' regions take only their own groups' cells, so a diode
# joins the group of the gate that it protects, or of the region that its
# site at a block input lies in; otherwise legalization takes it out of the
# region, up to 250 um away.
proc sdm_join_group {diode group} {
  if {$group ne "NULL"} {
    $group addInst $diode
  }
}

proc sdm_group_at {x y} {
  foreach region [[ord::get_db_block] getRegions] {
    foreach box [$region getBoundaries] {
      if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
        return [lindex [$region getGroups] 0]
      }
    }
  }
  return NULL
}

proc sdm_tie_driven {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] in {sg13g2_tielo sg13g2_tiehi}} {
      return 1
    }
  }
  return 0
}

# A diode at a block input is fixed on the free site nearest the pin in the
# first rows outside the block's halo, so that legalization moves the
# standard cells there aside instead of taking the diode away; neighbouring
# pins take neighbouring sites. A diode at a gate is placed on the gate and
# legalized to the nearest free site.
set ::sdm_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend ::sdm_rows [list [$box yMin] [$box xMin] [$box xMax] [[$row getSite] getWidth] [$row getOrient]]
}
set ::sdm_taken [dict create]

# The clock tree is built by now: its buffers, gates and sinks stay where it
# put them, so that the diodes move no register away from its leaf. Their
# sites are taken for the diodes at block inputs, and they are locked while
# legalization runs. Moving the write copies by up to 33 um put one of them
# 0.51 ns behind the mean arrival at the slow corner (run record A02).
set ::sdm_locked {}
set site_pitch [[[lindex [$block getRows] 0] getSite] getWidth]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED"} {
    continue
  }
  set clocked [[$inst getMaster] isSequential]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$clocked || ($net ne "NULL" && [$net getSigType] eq "CLOCK")
        || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
      set clocked 1
      break
    }
  }
  if {!$clocked} {
    continue
  }
  $inst setPlacementStatus LOCKED
  lappend ::sdm_locked $inst
  set box [$inst getBBox]
  for {set x [$box xMin]} {$x < [$box xMax]} {incr x $site_pitch} {
    dict set ::sdm_taken "[$box yMin] $x" 1
  }
}

proc sdm_sites_free {ry rx0 pitch first count} {
  for {set k 0} {$k < $count} {incr k} {
    if {[dict exists $::sdm_taken "$ry [expr {$rx0 + ($first + $k) * $pitch}]"]} {
      return 0
    }
  }
  return 1
}

proc sdm_input_site {macro x y} {
  upvar 1 diode_master diode_master
  set box [$macro getBBox]
  set width [$diode_master getWidth]
  set height [$diode_master getHeight]
  # the edge that the pin lies on
  set gaps [list [expr {$y - [$box yMin]}] S [expr {[$box yMax] - $y}] N \
    [expr {$x - [$box xMin]}] W [expr {[$box xMax] - $x}] E]
  set edge [lindex [lsort -stride 2 -integer -index 0 $gaps] 1]
  set best {}
  foreach row $::sdm_rows {
    lassign $row ry rx0 rx1 pitch orient
    if {$rx1 - $rx0 < $width} {
      continue
    }
    # rows beyond the pin's edge only
    switch $edge {
      S { if {$ry + $height > [$box yMin]} continue }
      N { if {$ry < [$box yMax]} continue }
      W { if {$rx0 >= [$box xMin]} continue }
      E { if {$rx1 <= [$box xMax]} continue }
    }
    if {$best ne "" && abs($ry + $height / 2 - $y) >= [lindex $best 0]} {
      continue
    }
    set count [expr {($width + $pitch - 1) / $pitch}]
    set last [expr {($rx1 - $rx0) / $pitch - $count}]
    if {$edge eq "W"} {
      set tx [expr {min($x, [$box xMin]) - $width}]
    } elseif {$edge eq "E"} {
      set tx [expr {max($x, [$box xMax])}]
    } else {
      set tx [expr {$x - $width / 2}]
    }
    set site [expr {min(max(round(double($tx - $rx0) / $pitch), 0), $last)}]
    # the nearest run of sites not yet given to a diode, on either side
    set found -1
    for {set step 0} {$step <= $last && $found < 0} {incr step} {
      foreach candidate [list [expr {$site - $step}] [expr {$site + $step}]] {
        if {$candidate >= 0 && $candidate <= $last && [sdm_sites_free $ry $rx0 $pitch $candidate $count]} {
          set found $candidate
          break
        }
      }
    }
    if {$found < 0} {
      continue
    }
    set cx [expr {$rx0 + $found * $pitch}]
    set cost [expr {abs($cx + $width / 2 - $x) + abs($ry + $height / 2 - $y)}]
    if {$best eq "" || $cost < [lindex $best 0]} {
      set best [list $cost $cx $ry $pitch $count $orient]
    }
  }
  if {$best eq ""} {
    utl::error FLW 9021 "macro_antennas: no free row beside [$macro getName]"
  }
  lassign $best cost cx cy pitch count orient
  for {set k 0} {$k < $count} {incr k} {
    dict set ::sdm_taken "$cy [expr {$cx + $k * $pitch}]" 1
  }
  return [list $cx $cy $orient]
}

set counts [dict create input 0 load 0 tied 0 port 0]
set fixed {}
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} {
    continue
  }
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$iterm isInputSignal]} {
      if {[sdm_tie_driven $net]} {
        dict incr counts tied
        continue
      }
      lassign [$iterm getAvgXY] found px py
      if {!$found} {
        utl::error FLW 9022 "macro_antennas: pin [[$iterm getMTerm] getName] of [$macro getName] has no shape"
      }
      lassign [sdm_input_site $macro $px $py] x y orient
      set diode [sdm_add_diode $net $x $y $iterm $orient]
      sdm_join_group $diode [sdm_group_at $x $y]
      $diode setPlacementStatus FIRM
      lappend fixed $diode
      dict incr counts input
    } elseif {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        set inst [$load getInst]
        if {[$load isInputSignal] && ![[$inst getMaster] isBlock]} {
          set box [$inst getBBox]
          sdm_join_group [sdm_add_diode $net [$box xMin] [$box yMin] $load] [$inst getGroup]
          dict incr counts load
        }
      }
    }
  }
}
puts "macro_antennas: [llength $::sdm_diodes] diodes, [dict get $counts input] at block inputs and\
  [dict get $counts load] at gates that blocks drive; [dict get $counts tied] constant inputs held by their ties"

# The top is a hardened block to the chip around it, whose drivers its input
# ports' nets join only through the chip's own metal: a diode goes beside
# each gate that an input port drives too. Clock ports are left to their
# root buffers.
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  foreach load [$net getITerms] {
    set inst [$load getInst]
    if {[$load isInputSignal] && ![[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      sdm_join_group [sdm_add_diode $net [$box xMin] [$box yMin] $load] [$inst getGroup]
      dict incr counts port
    }
  }
}
puts "macro_antennas: [dict get $counts port] diodes at gates that input ports drive"

source $::env(SDM_ROOT)/flow/sdm_top/gate_antennas.tcl

global_connect
detailed_placement
foreach diode $fixed {
  $diode setPlacementStatus PLACED
}
foreach inst $::sdm_locked {
  $inst setPlacementStatus PLACED
}
puts "macro_antennas: [llength $::sdm_locked] cells of the clock tree and its sinks held in place"
check_placement -verbose

# How far legalization took each diode from the pin that it protects.
set far 0
set worst 0
set total 0
foreach entry $::sdm_diodes {
  lassign $entry diode pin
  lassign [$pin getAvgXY] found px py
  if {!$found} {
    set box [[$pin getInst] getBBox]
    set px [expr {([$box xMin] + [$box xMax]) / 2}]
    set py [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set box [$diode getBBox]
  set d [expr {abs(([$box xMin] + [$box xMax]) / 2 - $px) + abs(([$box yMin] + [$box yMax]) / 2 - $py)}]
  set total [expr {$total + $d}]
  set worst [expr {max($worst, $d)}]
  if {$d > 50000} {
    incr far
  }
}
set units [$block getDbUnitsPerMicron]
if {[llength $::sdm_diodes] > 0} {
  puts [format "macro_antennas: diode to pin %.1f um on average, %.1f um at most, %d beyond 50 um" \
    [expr {$total / double([llength $::sdm_diodes]) / $units}] [expr {$worst / double($units)}] $far]
}
