# sdm_top placement guides

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc sdm_box {pattern} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp $pattern [$inst getName]]} {
      return [$inst getBBox]
    }
  }
  utl::error FLW 9004 "no block named $pattern"
}

# Capture registers. A macro's read data arrives 6.4 to 6.7 ns after the
# clock at the slow corner, so each register that captures it is held in a
# strip beside the pins of its own macro.
proc sdm_pin_strip {macro depth {offset 0.0}} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set box [$macro getBBox]
  set halo [expr {round((10.0 + $offset) * $dbu)}]
  set reach [expr {$halo + round($depth * $dbu)}]
  switch [$macro getOrient] {
    R0 - MY { return [list [$box xMin] [expr {[$box yMin] - $reach}] [$box xMax] [expr {[$box yMin] - $halo}]] }
    MX - R180 { return [list [$box xMin] [expr {[$box yMax] + $halo}] [$box xMax] [expr {[$box yMax] + $reach}]] }
    R90 - MXR90 { return [list [expr {[$box xMax] + $halo}] [$box yMin] [expr {[$box xMax] + $reach}] [$box yMax]] }
    default { return [list [expr {[$box xMin] - $reach}] [$box yMin] [expr {[$box xMin] - $halo}] [$box yMax]] }
  }
}

set captures {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^u_sector_table\.g_capture\\?\[(\d+)\\?\]\.word} $name -> index]} {
    dict lappend captures u_sector_table.u_sectab$index $inst
  } elseif {[regexp {^u_symbol_store\.capture(\d)\\?\[} $name -> index]} {
    dict lappend captures u_symbol_store.u_symbuf$index $inst
  }
}
dict for {owner flops} $captures {
  set macro NULL
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match "${owner}*" [$inst getName]]} {
      set macro $inst
    }
  }
  if {$macro eq "NULL"} {
    utl::error FLW 9005 "no macro for the capture registers of $owner"
  }
  set region [odb::dbRegion_create $block "${owner}_capture"]
  # The two symbol buffers face each other across one channel, so their
  # strips take half of it each.
  set depth [expr {[string match *symbuf* $owner] ? 20.0 : 30.0}]
  odb::dbBox_create $region {*}[sdm_pin_strip $macro $depth]
  set group [odb::dbGroup_create $region "${owner}_capture"]
  foreach flop $flops {
    $group addInst $flop
  }
  puts "place_guides: [llength $flops] capture registers beside [$macro getName]"
}

# Fences for whole units. Synthesis leaves most gates unnamed, so a fence
# takes the unit's named cells and every unnamed gate in the logic cones that
# feed them.
proc sdm_unit_cells {prefix} {
  set block [ord::get_db_block]
  set unit {}
  set work {}
  foreach inst [$block getInsts] {
    if {[string match "${prefix}.*" [$inst getName]]} {
      dict set unit $inst 1
      lappend work $inst
    }
  }
  while {[llength $work]} {
    set inst [lindex $work end]
    set work [lrange $work 0 end-1]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {CLK RESET_B SCE SCD}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      foreach other [$net getITerms] {
        set driver [$other getInst]
        if {![$other isOutputSignal] || [dict exists $unit $driver] || ![string match {_*} [$driver getName]]} {
          continue
        }
        if {[[$driver getMaster] isBlock] || [$driver findITerm CLK] ne "NULL"} {
          continue
        }
        dict set unit $driver 1
        lappend work $driver
      }
    }
  }
  return [dict keys $unit]
}

proc sdm_fence {name cells box} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region {*}$box
  set group [odb::dbGroup_create $region $name]
  set area 0
  foreach inst $cells {
    $group addInst $inst
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  }
  lassign $box x0 y0 x1 y1
  puts [format "place_guides: %d cells of %s (%.0f um2) fenced in %.0f x %.0f um" [llength $cells] $name $area \
    [expr {($x1 - $x0) / double($dbu)}] [expr {($y1 - $y0) / double($dbu)}]]
  return $area
}

# Kappa. Its divider pipeline feeds the broadcast bundle of all four tiles,
# and left to itself the placer spreads it along the west end's south channel,
# whose mouth it then crowds. It is fenced in the logic band above the shared
# macro's capture strip, at the die's centre, wide enough for half of the rows.
set kappa [sdm_unit_cells u_kappa]
set kappa_area 0
foreach inst $kappa {
  set master [$inst getMaster]
  set kappa_area [expr {$kappa_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}
set shared_box [sdm_box {u_sectab4}]
set band_low [expr {[$shared_box yMax] + round(45 * $dbu)}]
set band_high {}
set buffer_edges {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {u_(symbuf|llrbuf)\d} [$inst getName]]} {
    lappend band_high [expr {[[$inst getBBox] yMin] - round(10 * $dbu)}]
    lappend buffer_edges [[$inst getBBox] xMin] [[$inst getBBox] xMax]
  }
}
set band_high [tcl::mathfunc::min {*}$band_high]
set width [expr {round(2.0 * $kappa_area / (($band_high - $band_low) / double($dbu)) * $dbu)}]
set centre [expr {([$shared_box xMin] + [$shared_box xMax]) / 2}]
sdm_fence kappa $kappa [list [expr {$centre - $width / 2}] $band_low [expr {$centre + $width / 2}] $band_high]

# Write-word copies. Each row of sector macros at the ends has its own copy
# of the table write word, held in a strip just beyond its macros' capture
# strips, so that the word reaches the data pins without crossing a macro row.
# The shared macro's copy is left to the placer, because the buffers' halos
# take the space beyond its capture strip.
set rows {0 {0 1} 1 {2 3} 3 {5 6} 4 {7 8}}
dict for {row macros} $rows {
  set copy {}
  foreach inst [$block getInsts] {
    if {[regexp "^u_sector_table\\.g_write_copy\\\\?\\\[$row\\\\?\\\]\\." [$inst getName]]} {
      lappend copy $inst
    }
  }
  if {[llength $copy] == 0} {
    utl::error FLW 9006 "no cells of write-word copy $row"
  }
  set region [odb::dbRegion_create $block "write_copy_$row"]
  foreach index $macros {
    set macro [$block findInst "u_sector_table.u_sectab$index.u_macro"]
    if {$macro eq "NULL"} {
      utl::error FLW 9007 "no sector macro $index for write-word copy $row"
    }
    odb::dbBox_create $region {*}[sdm_pin_strip $macro 12.0 30.0]
  }
  set group [odb::dbGroup_create $region "write_copy_$row"]
  foreach inst $copy {
    $group addInst $inst
  }
  puts "place_guides: [llength $copy] cells of write-word copy $row beside macros $macros"
}
