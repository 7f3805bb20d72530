# sdm_top macro and tile placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set left [expr {[$core xMin] / double($dbu)}]
set bottom [expr {[$core yMin] / double($dbu)}]
set right [expr {[$core xMax] / double($dbu)}]
set top [expr {[$core yMax] / double($dbu)}]

# Instances by master and by the index in their RTL instance name
# (u_tile2, u_sectab7, u_symbuf1, u_llrbuf0), whatever hierarchy holds them.
proc sdm_find {block master_name pattern count} {
  set found [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} {
      continue
    }
    if {[regexp "(^|\[./\])${pattern}(\\d+)(\[./\]|$)" [$inst getName] -> - index]} {
      dict set found $index $inst
    }
  }
  if {[dict size $found] != $count} {
    utl::error FLW 9001 "expected $count instances of $master_name named ${pattern}N, found [dict size $found]"
  }
  return $found
}

set tiles [sdm_find $block sdm_tile u_tile 4]
set sectab [sdm_find $block RM_IHPSG13_1P_512x64_c2_bm_bist u_sectab 9]
set symbuf [sdm_find $block RM_IHPSG13_2P_512x32_c2_bm_bist u_symbuf 2]
set llrbuf [sdm_find $block RM_IHPSG13_2P_512x32_c2_bm_bist u_llrbuf 2]

proc sdm_size {inst dbu} {
  set master [$inst getMaster]
  list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]
}

lassign [sdm_size [dict get $tiles 0] $dbu] tile_w tile_h
lassign [sdm_size [dict get $sectab 0] $dbu] sram_w sram_h
lassign [sdm_size [dict get $symbuf 0] $dbu] buffer_w buffer_h

# Locations are snapped to the 5 nm manufacturing grid.
proc sdm_place {inst x y orient} {
  set x [expr {round($x * 200) / 200.0}]
  set y [expr {round($y * 200) / 200.0}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
}

# Spacing. The SRAM rows of each end stand back to back about 10 um apart,
# and the two channels between them and their tiles share the rest of the
# core height equally.
set back_gap 10.0
set channel [expr {floor(($top - $bottom - 2 * $tile_h - 2 * $sram_h - $back_gap) / 2)}]
set row_gap 20.0
set buffer_channel 70.0
set north_strip 40.0

# Each end is as wide as its tile or its two SRAMs side by side, whichever
# is wider. The tile sits on the middle's side, so the minima it sends to the
# side merge stay short.
set end_w [expr {max($tile_w, 2 * $sram_w + $row_gap)}]

# west end: tile0 north, tile1 south, their sector macros back to back
# between them with the pins facing each tile across its channel
set tile_x [expr {$left + $end_w - $tile_w}]
sdm_place [dict get $tiles 0] $tile_x [expr {$top - $tile_h}] R0
sdm_place [dict get $tiles 1] $tile_x $bottom MX

set row_x [expr {$left + ($end_w - 2 * $sram_w - $row_gap) / 2}]
set north_row_y [expr {$top - $tile_h - $channel - $sram_h}]
set south_row_y [expr {$bottom + $tile_h + $channel}]
sdm_place [dict get $sectab 0] $row_x $north_row_y MX
sdm_place [dict get $sectab 1] [expr {$row_x + $sram_w + $row_gap}] $north_row_y MX
sdm_place [dict get $sectab 2] $row_x $south_row_y R0
sdm_place [dict get $sectab 3] [expr {$row_x + $sram_w + $row_gap}] $south_row_y R0

# East end, mirror image of the west end. The tiles are mirrored east to
# west, so their candidate pins run from east to west. The sector macros are
# mirrored the same way (R180 and MY, pins still toward the tiles), so that
# each data bit leaves its macro across the channel from its tile pin
# instead of crossing the channel's length.
sdm_place [dict get $tiles 2] [expr {$right - $end_w}] [expr {$top - $tile_h}] MY
sdm_place [dict get $tiles 3] [expr {$right - $end_w}] $bottom R180

set row_x [expr {$right - $end_w + ($end_w - 2 * $sram_w - $row_gap) / 2}]
sdm_place [dict get $sectab 6] $row_x $north_row_y R180
sdm_place [dict get $sectab 5] [expr {$row_x + $sram_w + $row_gap}] $north_row_y R180
sdm_place [dict get $sectab 8] $row_x $south_row_y MY
sdm_place [dict get $sectab 7] [expr {$row_x + $sram_w + $row_gap}] $south_row_y MY

# Middle: the two-port buffers stand on end below a strip for the input
# registers. R90 puts the pins on the east side and R270 on the west side,
# so each pair faces its own vertical channel. The gaps at both sides
# hold the side merges.
set middle_left [expr {$left + $end_w}]
set middle_right [expr {$right - $end_w}]
set pair_w [expr {2 * $buffer_h + $buffer_channel}]
# The side gaps carry each end's minima bus and its north channel's buses
# down to the logic band, so they get the room; the centre keeps 40 um.
set centre 40.0
set spare [expr {($middle_right - $middle_left - 2 * $pair_w - $centre) / 2}]
set buffer_y [expr {$top - $north_strip - $buffer_w}]

set x [expr {$middle_left + $spare}]
sdm_place [dict get $symbuf 0] $x $buffer_y R90
sdm_place [dict get $symbuf 1] [expr {$x + $buffer_h + $buffer_channel}] $buffer_y R270
set x [expr {$middle_left + $spare + $centre + $pair_w}]
sdm_place [dict get $llrbuf 0] $x $buffer_y R90
sdm_place [dict get $llrbuf 1] [expr {$x + $buffer_h + $buffer_channel}] $buffer_y R270

# shared sector macro at the south, pins facing the logic band above it
set x [expr {($middle_left + $middle_right - $sram_w) / 2}]
sdm_place [dict get $sectab 4] $x $bottom MX
