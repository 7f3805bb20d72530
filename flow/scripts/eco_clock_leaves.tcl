# A new register that the ECO hung on a clock leaf beyond the kit's fanout limit moves to the nearest
# leaf of the same clock that has room. Needs ::sdm_before_eco, the instance names before the ECO.

set block [ord::get_db_block]
set limit $::env(SDM_CLOCK_FANOUT)

proc leaf_loads {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

proc leaf_clock {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [regexp {^clkbuf_leaf_\d+_(.+)$} [[$iterm getInst] getName] - clock]} {
      return $clock
    }
  }
  return ""
}

set moved 0
foreach inst [$block getInsts] {
  set clock_pin [$inst findITerm CLK]
  if {[dict exists $::sdm_before_eco [$inst getName]] || $clock_pin eq "NULL"} {
    continue
  }
  set net [$clock_pin getNet]
  if {[leaf_loads $net] <= $limit} {
    continue
  }
  set clock [leaf_clock $net]
  if {$clock eq ""} {
    error "eco_clock_leaves: [$inst getName] hangs on [$net getName], which is over $limit loads and no clock leaf"
  }
  lassign [$inst getLocation] x y
  set best ""
  foreach leaf [$block getInsts] {
    if {![string match "clkbuf_leaf_*_$clock" [$leaf getName]]} {
      continue
    }
    set leaf_net [[$leaf findITerm X] getNet]
    if {$leaf_net eq $net || [leaf_loads $leaf_net] >= $limit} {
      continue
    }
    lassign [$leaf getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf_net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "eco_clock_leaves: no leaf of $clock has room for [$inst getName]"
  }
  $clock_pin disconnect
  $clock_pin connect $best
  puts "eco_clock_leaves: [$inst getName] from [$net getName] to [$best getName], [expr {$best_distance / 1000.0}] um away"
  incr moved
}
puts "eco_clock_leaves: $moved new registers moved to leaves with room"
