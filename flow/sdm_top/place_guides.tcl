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

# Channel mouths. Where a channel between a tile and its SRAM row opens into
# the middle, the channel's buses turn and cross the tile's minima bus. A
# partial blockage there keeps the cells thin, so that the wires keep their
# tracks.
set mouth_depth 150.0
set mouth_reach 60.0
set channels {}
foreach {tile row} {u_tile0 u_sectab1 u_tile1 u_sectab3 u_tile2 u_sectab6 u_tile3 u_sectab8} {
  set tile_box [sdm_box "^${tile}\$"]
  set row_box [sdm_box $row]
  if {[$tile_box yMin] > [$row_box yMin]} {
    set channel_low [$row_box yMax]
    set channel_high [$tile_box yMin]
  } else {
    set channel_low [$tile_box yMax]
    set channel_high [$row_box yMin]
  }
  if {[$tile_box xMin] < [[$block getDieArea] xMax] / 2} {
    set edge [$tile_box xMax]
    set left [expr {$edge - round($mouth_depth * $dbu)}]
    set right [expr {$edge + round($mouth_reach * $dbu)}]
  } else {
    set edge [$tile_box xMin]
    set left [expr {$edge - round($mouth_reach * $dbu)}]
    set right [expr {$edge + round($mouth_depth * $dbu)}]
  }
  set blockage [odb::dbBlockage_create $block $left $channel_low $right $channel_high]
  $blockage setMaxDensity 30
  puts "place_guides: mouth of the $tile channel held to 30 % of cells"
}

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
