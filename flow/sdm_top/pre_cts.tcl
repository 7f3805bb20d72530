# sdm_top before the clock tree: blockages at the channel mouths

# Every net between an end and the middle band turns into the mouth of a tile's channel, so the tree's
# new buffers stay out of its last 100 um. The blockages hold only while the tree is built, and
# post_cts.tcl removes them.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set width [[$block getDieArea] dx]
set reach [expr {round(100.0 * $dbu)}]
set ::sdm_mouths {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || ![string match {u_tile*} [$inst getName]]} {
    continue
  }
  set box [$inst getBBox]
  # the tile's 98 um channel, between it and its end's macro row
  set height [expr {round(98.0 * $dbu)}]
  if {[$box yMin] < [[$block getDieArea] yMax] / 2} {
    set y0 [$box yMax]
  } else {
    set y0 [expr {[$box yMin] - $height}]
  }
  if {([$box xMin] + [$box xMax]) / 2 < $width / 2} {
    set x0 [expr {[$box xMax] - $reach}]
  } else {
    set x0 [$box xMin]
  }
  lappend ::sdm_mouths [odb::dbBlockage_create $block $x0 $y0 [expr {$x0 + $reach}] [expr {$y0 + $height}]]
}
puts "pre_cts: [llength $::sdm_mouths] channel mouths kept free of clock buffers"
