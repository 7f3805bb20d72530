# sdm_top planned buffering of the broadcast bundles and the tiles' resets, after global placement

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set middle [expr {([$die xMin] + [$die xMax]) / 2}]

# sizing and spacing
# A pin's load is counted as the wire of the same capacitance (the platform's
# signal wire, 0.173 fF/um), because a tile's bc inputs weigh as much as a
# millimetre of wire.
set wire_cap 1.73e-4
set short_root [expr {round(150.0 * $dbu)}]
set wire_sizes {400 sg13g2_buf_4 1200 sg13g2_buf_8 -1 sg13g2_buf_16}

# rows by index, for placing
set site [[lindex [$block getRows] 0] getSite]
set row_height [$site getHeight]
set site_width [$site getWidth]
set row_base [[$block getCoreArea] yMin]
set row_segments [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  set index [expr {([$box yMin] - $row_base) / $row_height}]
  dict lappend row_segments $index [list [$box xMin] [$box xMax] [$row getOrient]]
}
set taken [dict create]

proc plan_row_spot {index x width} {
  global row_segments taken
  if {![dict exists $row_segments $index]} {
    return {}
  }
  set best {}
  foreach segment [dict get $row_segments $index] {
    lassign $segment low high orient
    set gaps [list [list $low $high]]
    if {[dict exists $taken $index]} {
      foreach used [dict get $taken $index] {
        lassign $used used_low used_high
        set split {}
        foreach gap $gaps {
          lassign $gap gap_low gap_high
          if {$used_high <= $gap_low || $used_low >= $gap_high} {
            lappend split $gap
            continue
          }
          if {$used_low > $gap_low} { lappend split [list $gap_low $used_low] }
          if {$used_high < $gap_high} { lappend split [list $used_high $gap_high] }
        }
        set gaps $split
      }
    }
    foreach gap $gaps {
      lassign $gap gap_low gap_high
      if {$gap_high - $gap_low < $width} continue
      set spot [expr {min(max($x, $gap_low), $gap_high - $width)}]
      if {$best eq "" || abs($spot - $x) < abs([lindex $best 0] - $x)} {
        set best [list $spot $orient]
      }
    }
  }
  return $best
}

# Nearest free place in a row, rows above and below taken in turn.
proc plan_place {inst x y} {
  global row_height row_base site_width taken
  set width [[$inst getMaster] getWidth]
  set x [expr {$x - $width / 2}]
  set home [expr {int(floor(double($y - $row_base) / $row_height))}]
  set best {}
  set best_cost -1
  for {set step 0} {$step < 400} {incr step} {
    if {$best_cost >= 0 && $step * $row_height > $best_cost} break
    foreach index [lsort -unique [list [expr {$home - $step}] [expr {$home + $step}]]] {
      set spot [plan_row_spot $index $x $width]
      if {$spot eq ""} continue
      set spot_x [expr {[lindex $spot 0] / $site_width * $site_width}]
      set spot_y [expr {$row_base + $index * $row_height}]
      set cost [expr {abs($spot_x - $x) + abs($spot_y - $y)}]
      if {$best_cost < 0 || $cost < $best_cost} {
        set best [list $spot_x $spot_y [lindex $spot 1] $index]
        set best_cost $cost
      }
    }
  }
  if {$best eq ""} {
    utl::error FLW 9031 "no free row near [expr {$x / 1000.0}] [expr {$y / 1000.0}] for [$inst getName]"
  }
  lassign $best spot_x spot_y orient index
  dict lappend taken $index [list $spot_x [expr {$spot_x + $width}]]
  $inst setOrient $orient
  $inst setLocation $spot_x $spot_y
  $inst setPlacementStatus PLACED
  return [list [expr {$spot_x + $width / 2}] [expr {$spot_y + $row_height / 2}]]
}

proc plan_distance {x0 y0 x1 y1} {
  return [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
}

proc plan_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} { return $iterm }
  }
}

proc plan_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
}

proc plan_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

proc plan_is_repeater {inst} {
  return [regexp {^sg13g2_(buf|inv)_\d+$} [[$inst getMaster] getName]]
}

proc plan_pin_cap {iterm} {
  set name [string map {[ \\[ ] \\]} "[[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]"]
  set cap 0.0
  foreach lib_pin [get_lib_pins -quiet $name] {
    set cap [expr {max($cap, [get_property $lib_pin capacitance])}]
  }
  return $cap
}

# One buffer driving its loads, each {iterm x y}. Returns {input x y}.
set plan_count 0
set plan_longest 0
proc plan_repeater {x y loads} {
  global block db sizes wire_cap dbu plan_count plan_longest
  set length 0.0
  foreach load $loads {
    lassign $load iterm load_x load_y
    set edge [plan_distance $x $y $load_x $load_y]
    set length [expr {$length + double($edge) / $dbu + [plan_pin_cap $iterm] / $wire_cap}]
  }
  foreach {limit cell} $sizes {
    if {$limit < 0 || $length <= $limit} break
  }
  set inst [odb::dbInst_create $block [$db findMaster $cell] "plan_buf_$plan_count"]
  set net [odb::dbNet_create $block "plan_net_$plan_count"]
  incr plan_count
  lassign [plan_place $inst $x $y] x y
  [plan_output $inst] connect $net
  foreach load $loads {
    lassign $load iterm load_x load_y
    $iterm connect $net
    set plan_longest [expr {max($plan_longest, [plan_distance $x $y $load_x $load_y])}]
  }
  return [list [plan_input $inst] $x $y]
}

# Repeaters on an edge longer than longest_edge, evenly along it.
proc plan_edge {x0 y0 load} {
  global longest_edge
  lassign $load iterm x1 y1
  set pieces [expr {int(ceil(double([plan_distance $x0 $y0 $x1 $y1]) / $longest_edge))}]
  for {set piece [expr {$pieces - 1}]} {$piece > 0} {incr piece -1} {
    set x [expr {$x0 + ($x1 - $x0) * $piece / $pieces}]
    set y [expr {$y0 + ($y1 - $y0) * $piece / $pieces}]
    set load [plan_repeater $x $y [list $load]]
  }
  return $load
}

proc plan_centre {iterms} {
  set x 0
  set y 0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found pin_x pin_y
    incr x $pin_x
    incr y $pin_y
  }
  return [list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]]
}

# From a point between the macro rows toward the die's middle, up to the first row.
proc plan_toward_middle {x y} {
  global middle row_height row_base row_segments
  set index [expr {int(floor(double($y - $row_base) / $row_height))}]
  set step [expr {$x < $middle ? 1000 : -1000}]
  while {($step > 0 && $x < $middle) || ($step < 0 && $x > $middle)} {
    if {[dict exists $row_segments $index]} {
      foreach segment [dict get $row_segments $index] {
        if {$x >= [lindex $segment 0] && $x < [lindex $segment 1]} {
          return [list $x $y]
        }
      }
    }
    incr x $step
  }
  return [list $x $y]
}

# Source of a pin back through buffers and inverter pairs.
proc plan_source {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    utl::error FLW 9032 "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] is not connected"
  }
  set inverted 0
  while {1} {
    set driver [plan_driver $net]
    if {$driver eq "NULL"} {
      utl::error FLW 9033 "no driver for [[$iterm getInst] getName]/[[$iterm getMTerm] getName] on [$net getName]"
    }
    set inst [$driver getInst]
    if {![plan_is_repeater $inst]} break
    if {[string match *inv* [[$inst getMaster] getName]]} {
      set inverted [expr {!$inverted}]
    }
    set net [[plan_input $inst] getNet]
  }
  if {$inverted} {
    utl::error FLW 9034 "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] sees its source inverted"
  }
  return $driver
}

# Take the sinks off their old buffering and drop the repeaters left without loads.
proc plan_detach {iterms} {
  global block
  set nets {}
  foreach iterm $iterms {
    lappend nets [$iterm getNet]
    $iterm disconnect
  }
  set gone [dict create]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $gone $net]} continue
    if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} continue
    set driver [plan_driver $net]
    if {$driver eq "NULL" || ![plan_is_repeater [$driver getInst]]} continue
    set inst [$driver getInst]
    set upstream [[plan_input $inst] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    dict set gone $net 1
    lappend nets $upstream
  }
}

# Tree from a source to its sinks, grouped by end, each group on a hub. A tile
# pin gets a buffer of its own beside it.
proc plan_tree {label driver groups edge cells} {
  global short_root plan_longest plan_count longest_edge dbu sizes
  set longest_edge [expr {round($edge * $dbu)}]
  set sizes $cells
  set plan_longest 0
  set first $plan_count
  lassign [[$driver getInst] getLocation] source_x source_y
  set trunks {}
  foreach group $groups {
    set loads {}
    foreach iterm $group {
      lassign [$iterm getAvgXY] found pin_x pin_y
      set load [list $iterm $pin_x $pin_y]
      if {[[[$iterm getInst] getMaster] isBlock]} {
        set load [plan_repeater $pin_x $pin_y [list $load]]
      }
      lappend loads $load
    }
    if {[llength $loads] > 1} {
      lassign [plan_centre $group] hub_x hub_y
      if {[[[[lindex $group 0] getInst] getMaster] isBlock]} {
        lassign [plan_toward_middle $hub_x $hub_y] hub_x hub_y
      }
      set hub [plan_repeater $hub_x $hub_y [lmap load $loads {plan_edge $hub_x $hub_y $load}]]
    } else {
      set hub [lindex $loads 0]
    }
    lappend trunks [plan_edge $source_x $source_y $hub]
  }
  set reach 0
  foreach trunk $trunks {
    incr reach [plan_distance $source_x $source_y [lindex $trunk 1] [lindex $trunk 2]]
  }
  if {[llength $trunks] > 1 || $reach > $short_root} {
    set trunks [list [plan_repeater $source_x $source_y $trunks]]
  } else {
    set plan_longest [expr {max($plan_longest, $reach)}]
  }
  set source_net [$driver getNet]
  foreach trunk $trunks {
    [lindex $trunk 0] connect $source_net
  }
  puts [format "planned_buffers: %-40s %2d buffers, longest segment %6.1f um" $label [expr {$plan_count - $first}] [expr {double($plan_longest) / $dbu}]]
}

proc plan_by_end {iterms} {
  global middle
  set west {}
  set east {}
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    if {$x < $middle} { lappend west $iterm } else { lappend east $iterm }
  }
  return [lsearch -all -inline -not [list $west $east] {}]
}

# tile pins by source
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {^u_tile\d+$} [$inst getName]]} {
    lappend tiles $inst
  }
}
if {[llength $tiles] != 4} {
  utl::error FLW 9035 "expected 4 tiles, found [llength $tiles]"
}
set bundle [dict create]
set resets {}
foreach tile $tiles {
  foreach iterm [$tile getITerms] {
    set name [[$iterm getMTerm] getName]
    if {[string match bc_* $name]} {
      dict lappend bundle [plan_source $iterm] $iterm
    } elseif {$name eq "rst_n"} {
      lappend resets $iterm
    }
  }
}
if {[dict size $bundle] == 0 || [llength $resets] != 4} {
  utl::error FLW 9036 "found [dict size $bundle] bundle nets and [llength $resets] tile resets"
}
dict for {driver iterms} $bundle {
  if {[llength $iterms] != 4} {
    utl::error FLW 9037 "[[$driver getInst] getName] drives [llength $iterms] tile pins, not 4"
  }
}

# reset registers
# Each tile's reset register sits near its tile, so the long wire is the
# top's reset into the registers' RESET_B, shared with every other reset load.
# It gets a branch of its own from the root of the top's reset.
set registers {}
set register_resets {}
foreach iterm $resets {
  set driver [plan_source $iterm]
  if {$driver in $registers} {
    utl::error FLW 9041 "[[$driver getInst] getName] drives more than one tile's rst_n"
  }
  set register NULL
  foreach input [[$driver getInst] getITerms] {
    if {![$input isInputSignal] || [$input getNet] eq "NULL"} continue
    set upstream [plan_driver [$input getNet]]
    if {$upstream ne "NULL" && [[[$upstream getInst] getMaster] isSequential]} {
      set register [$upstream getInst]
    }
  }
  if {$register eq "NULL"} {
    utl::error FLW 9038 "no reset register behind [[$iterm getInst] getName]/rst_n"
  }
  set reset_pin [$register findITerm RESET_B]
  if {$reset_pin eq "NULL"} {
    utl::error FLW 9039 "reset register [$register getName] has no RESET_B"
  }
  lappend registers $driver $iterm
  dict lappend register_resets [plan_source $reset_pin] $reset_pin
}
if {[dict size $register_resets] != 1} {
  utl::error FLW 9040 "the tiles' reset registers hang on [dict size $register_resets] resets, not 1"
}

# old buffering off
set sinks $resets
dict for {driver iterms} $bundle {
  lappend sinks {*}$iterms
}
dict for {driver iterms} $register_resets {
  lappend sinks {*}$iterms
}
plan_detach $sinks

# planned trees
# The repair wants sharp edges ahead of set and reset pins and cuts the
# wires there again, so the registers' branch takes 300 um segments on
# sg13g2_buf_8, which it cuts least.
dict for {driver iterms} $register_resets {
  plan_tree "reset registers ([[$driver getInst] getName])" $driver [plan_by_end $iterms] 300.0 {-1 sg13g2_buf_8}
}
foreach {driver iterm} $registers {
  plan_tree "[[$iterm getInst] getName]/rst_n" $driver [list [list $iterm]] 1000.0 $wire_sizes
}
dict for {driver iterms} $bundle {
  set label [lsort -unique [lmap iterm $iterms {[$iterm getMTerm] getName}]]
  plan_tree [join $label ,] $driver [plan_by_end $iterms] 1000.0 $wire_sizes
}
global_connect
puts "planned_buffers: $plan_count buffers on [expr {[dict size $bundle] + 5}] nets"
