# sdm_top scan chains by location. Chain 4t+k (0 to 15) runs through a
# segment of the top's own clk flops and then through chain k of u_tile<t>,
# whose scan_out[k] drives the top's scan_out. The last chain holds every
# ring_clk flop. Each segment is built backwards by nearest neighbour from
# the tile's scan_in pin, so that it ends beside the tile.

set block [ord::get_db_block]
set db [ord::get_db]
set clk_chains $::env(SDM_CLK_CHAINS)
set tile_chains [expr {$clk_chains / 4}]

proc sdm_center {object} {
  set box [$object getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc sdm_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc sdm_is_buffer {inst} {
  string match sg13g2_buf_* [[$inst getMaster] getName]
}

# The port at the root of a clock net, through clock gates and buffers.
proc sdm_clock_of {net} {
  while {$net ne "NULL"} {
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      return [[lindex $bterms 0] getName]
    }
    set driver [sdm_driver $net]
    if {$driver eq "NULL"} {
      return unknown
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match *gcp* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[sdm_is_buffer $inst]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return unknown
    }
  }
  return unknown
}

proc sdm_output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

proc sdm_distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Orders entries {inst x y} backwards from the point end: the flop nearest
# to it comes last.
proc sdm_order_to {entries end} {
  set order {}
  set here $end
  while {[llength $entries]} {
    set best 0
    set best_distance 1e18
    set index 0
    foreach entry $entries {
      set distance [sdm_distance $here [lrange $entry 1 2]]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set entry [lindex $entries $best]
    set entries [lreplace $entries $best $best]
    lappend order [lindex $entry 0]
    set here [lrange $entry 1 2]
  }
  lreverse $order
}

# A chain must not end on a synchronizer's first stage, nor on a flop that
# captures another clock's flop, because its captured value is not settled.
proc sdm_safe_end {inst clock} {
  if {[string match *sync.stage1* [$inst getName]]} {
    return 0
  }
  set net [[$inst findITerm D] getNet]
  while {$net ne "NULL"} {
    set driver [sdm_driver $net]
    if {$driver eq "NULL"} {
      return 1
    }
    set source [$driver getInst]
    if {[sdm_is_buffer $source]} {
      set net [[$source findITerm A] getNet]
      continue
    }
    if {[$source findITerm CLK] ne "NULL" && [[$source getMaster] findMTerm Q] ne "NULL"} {
      return [expr {[sdm_clock_of [[$source findITerm CLK] getNet]] eq $clock}]
    }
    return 1
  }
  return 1
}

# The net that a scan_in port feeds, through a buffer beside its pin.
proc sdm_scan_input {index} {
  set block [ord::get_db_block]
  set port [$block findBTerm "scan_in\[$index\]"]
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$index\]"]
    $port connect $net
  }
  set loads [$net getITerms]
  if {[llength $loads] == 1 && [sdm_is_buffer [[lindex $loads 0] getInst]]} {
    return [sdm_output_net [[lindex $loads 0] getInst] X]
  }
  if {[llength $loads]} {
    error "scan_stitch: scan_in\[$index\] already drives logic"
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] "scan_in_buffer_$index"]
  sdm_place_at_pin $buffer $port
  [$buffer findITerm A] connect $net
  sdm_output_net $buffer X
}

proc sdm_place_at_pin {inst port} {
  set core [[ord::get_db_block] getCoreArea]
  lassign [sdm_center $port] x y
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# Drives scan_out[index] from net source, through a buffer beside its pin,
# in place of the tie that the RTL left there.
proc sdm_scan_output {index source} {
  set block [ord::get_db_block]
  set port [$block findBTerm "scan_out\[$index\]"]
  set tied [$port getNet]
  set driver [sdm_driver $tied]
  if {$driver ne "NULL" && [sdm_is_buffer [$driver getInst]]} {
    set input [[$driver getInst] findITerm A]
    set tied [$input getNet]
    $input disconnect
    $input connect $source
  } else {
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] "scan_out_buffer_$index"]
    sdm_place_at_pin $buffer $port
    [$buffer findITerm A] connect $source
    set port_net [odb::dbNet_create $block "scan_out_buffer_${index}_X"]
    $port disconnect
    $port connect $port_net
    [$buffer findITerm X] connect $port_net
  }
  sdm_remove_tie $tied "scan_out\[$index\]"
}

# A tie left without loads goes, with its net.
proc sdm_remove_tie {net what} {
  if {$net eq "NULL"} {
    return
  }
  set driver [sdm_driver $net]
  if {$driver eq "NULL" || ![string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
    error "scan_stitch: $what was not tied"
  }
  if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    odb::dbInst_destroy [$driver getInst]
    odb::dbNet_destroy $net
  }
}

# Links the chain from net source through flops, and returns the net of the
# last flop's output.
proc sdm_link {source flops} {
  foreach flop $flops {
    [$flop findITerm SCD] connect $source
    set source [sdm_output_net $flop Q]
  }
  return $source
}

# top's own scan flops by clock
set flops [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] eq "NULL"} {
    continue
  }
  set clock [sdm_clock_of [[$inst findITerm CLK] getNet]]
  dict lappend flops $clock [list $inst {*}[sdm_center $inst]]
}
foreach clock [dict keys $flops] {
  if {$clock ni {clk ring_clk}} {
    error "scan_stitch: [llength [dict get $flops $clock]] flops on clock $clock, such as [[lindex [dict get $flops $clock] 0 0] getName]"
  }
}

# Tiles by side and height: west tiles feed chains 0 to 7, north first.
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sdm_tile"} {
    lappend tiles [list $inst {*}[sdm_center $inst]]
  }
}
if {[llength $tiles] != 4} {
  error "scan_stitch: expected 4 tiles, found [llength $tiles]"
}
set die_center [expr {[[$block getDieArea] xMax] / 2}]

# The clk flops are split at the median x into west and east halves, each
# half at its median y into north and south quarters, and each quarter into
# tile_chains bands of equal count from south to north.
set clk_flops [lsort -integer -index 1 [dict get $flops clk]]
set half [expr {[llength $clk_flops] / 2}]
set sides [list [lrange $clk_flops 0 $half-1] [lrange $clk_flops $half end]]

set chain 0
foreach side_flops $sides side {west east} {
  set side_tiles {}
  foreach entry $tiles {
    if {([lindex $entry 1] < $die_center) == ($side eq "west")} {
      lappend side_tiles $entry
    }
  }
  set side_tiles [lsort -integer -decreasing -index 2 $side_tiles]
  set side_flops [lsort -integer -decreasing -index 2 $side_flops]
  set quarter [expr {[llength $side_flops] / 2}]
  set quarters [list [lrange $side_flops 0 $quarter-1] [lrange $side_flops $quarter end]]
  foreach quarter_flops $quarters tile_entry $side_tiles {
    set tile [lindex $tile_entry 0]
    set quarter_flops [lsort -integer -index 2 $quarter_flops]
    set count [llength $quarter_flops]
    for {set k 0} {$k < $tile_chains} {incr k} {
      set band [lrange $quarter_flops [expr {$k * $count / $tile_chains}] [expr {($k + 1) * $count / $tile_chains - 1}]]
      set tile_in [$tile findITerm "scan_in\[$k\]"]
      set tile_out [$tile findITerm "scan_out\[$k\]"]
      set segment [sdm_order_to $band [sdm_center $tile_in]]

      set source [sdm_link [sdm_scan_input $chain] $segment]
      set tied [$tile_in getNet]
      $tile_in disconnect
      sdm_remove_tie $tied "[$tile getName]/scan_in\[$k\]"
      $tile_in connect $source

      set tail [$tile_out getNet]
      if {$tail eq "NULL"} {
        set tail [odb::dbNet_create $block "[$tile getName]_scan_out_$k"]
        $tile_out connect $tail
      } elseif {[llength [$tail getITerms]] > 1 || [llength [$tail getBTerms]]} {
        error "scan_stitch: [$tile getName]/scan_out\[$k\] already drives logic"
      }
      sdm_scan_output $chain $tail
      puts "scan_stitch: chain $chain has [llength $segment] top flops, [[lindex $segment 0] getName] to [[lindex $segment end] getName], then [$tile getName] chain $k"
      incr chain
    }
  }
}

# ring_clk chain, from the scan_in pin outwards, on a safe last flop
set port [$block findBTerm "scan_in\[$chain\]"]
set ring [lreverse [sdm_order_to [dict get $flops ring_clk] [sdm_center $port]]]
for {set index [expr {[llength $ring] - 1}]} {$index >= 0} {incr index -1} {
  if {[sdm_safe_end [lindex $ring $index] ring_clk]} {
    break
  }
}
if {$index < 0} {
  error "scan_stitch: no ring_clk flop can end the chain"
}
set ring [concat [lreplace $ring $index $index] [list [lindex $ring $index]]]
sdm_scan_output $chain [sdm_link [sdm_scan_input $chain] $ring]
puts "scan_stitch: chain $chain has [llength $ring] ring_clk flops, [[lindex $ring 0] getName] to [[lindex $ring end] getName]"
