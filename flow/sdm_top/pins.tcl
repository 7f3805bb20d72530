# sdm_top pin sides

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_w [expr {[$die dx] / double($dbu)}]
set center [expr {$die_w / 2}]

proc sdm_ports {block pattern} {
  set names {}
  foreach bterm [$block getBTerms] {
    if {[regexp $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return $names
}

# Symbols enter above the symbol buffers and LLRs leave below the LLR
# buffers, each group over its pair and the channel between them.
proc sdm_span {block pattern} {
  set low {}
  set high {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp $pattern [$inst getName]]} {
      set box [$inst getBBox]
      lappend low [$box xMin]
      lappend high [$box xMax]
    }
  }
  if {[llength $low] != 2} {
    utl::error FLW 9003 "expected two blocks named $pattern, found [llength $low]"
  }
  set dbu [$block getDbUnitsPerMicron]
  list [expr {[tcl::mathfunc::min {*}$low] / double($dbu)}] [expr {[tcl::mathfunc::max {*}$high] / double($dbu)}]
}
lassign [sdm_span $block {u_symbuf\d}] symbol_left symbol_right
lassign [sdm_span $block {u_llrbuf\d}] llr_left llr_right

# north: clock and reset at the centre, symbols and estimates beside them
set_io_pin_constraint -pin_names [sdm_ports $block {^(clk|rst_n)$}] \
  -region top:[expr {$center - 10}]-[expr {$center + 10}]
set_io_pin_constraint -pin_names [sdm_ports $block {^(sym|est)_}] \
  -region top:$symbol_left-$symbol_right

# south: LLRs and credits
set_io_pin_constraint -pin_names [sdm_ports $block {^llr_}] \
  -region bottom:$llr_left-$llr_right

# West: the ring enters along the north channel and scan along the south
# channel, the only gaps in the west end's column of blocks.
set west_tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sdm_tile" && [[$inst getBBox] xMin] < [$die xMax] / 2} {
    lappend west_tiles $inst
  }
}
if {[llength $west_tiles] != 2} {
  utl::error FLW 9002 "expected two tiles in the west end, found [llength $west_tiles]"
}
set west_tiles [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} $west_tiles]
set scan_y [expr {[[[lindex $west_tiles 0] getBBox] yMax] / double($dbu) + 10}]
set ring_y [expr {[[[lindex $west_tiles 1] getBBox] yMin] / double($dbu) - 50}]
set_io_pin_constraint -pin_names [sdm_ports $block {^ring_}] \
  -region left:$ring_y-[expr {$ring_y + 40}]
set_io_pin_constraint -pin_names [sdm_ports $block {^(scan_|test_mode$)}] \
  -region left:$scan_y-[expr {$scan_y + 40}]
