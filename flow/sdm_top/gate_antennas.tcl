# sdm_top antenna diodes at listed gates
#
# flow/sdm_top/antenna_gates.txt lists gates of the top's own cells whose
# antenna ratio on the drawn layout came near the kit's limit in an earlier
# layout, by the strict deck (150 of 200) or by the bound that counts all
# joined metal (200), which make antenna-list writes from the strict
# antenna check. Each
# line names an instance and the centre of one of its gates; the input pin
# nearest that point gets a diode beside its cell, unless the pin's net has
# one within 20 um. A listed instance that the layout no longer holds at this
# stage (cells of the post-route repair are made later) is counted and left.

set list_file $::env(SDM_ROOT)/flow/sdm_top/antenna_gates.txt
set added 0
set missing 0
set covered 0
set done [dict create]
set um [$block getDbUnitsPerMicron]

# a diode on the net within 20 um of the cell
proc sdm_net_has_diode {net inst} {
  set box [$inst getBBox]
  set reach [expr {20 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  foreach iterm [$net getITerms] {
    set other [$iterm getInst]
    if {[[$other getMaster] getName] ne "sg13g2_antennanp"} {
      continue
    }
    set near [$other getBBox]
    if {abs([$near xMin] - [$box xMin]) + abs([$near yMin] - [$box yMin]) <= $reach} {
      return 1
    }
  }
  return 0
}

set handle [open $list_file]
while {[gets $handle line] >= 0} {
  if {[regexp {^\s*(#|$)} $line]} {
    continue
  }
  lassign $line name x y
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    incr missing
    continue
  }
  set x [expr {round($x * $um)}]
  set y [expr {round($y * $um)}]
  set nearest {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    lassign [$iterm getAvgXY] found px py
    if {!$found} {
      continue
    }
    set d [expr {abs($px - $x) + abs($py - $y)}]
    if {$nearest eq "" || $d < [lindex $nearest 0]} {
      set nearest [list $d $iterm]
    }
  }
  if {$nearest eq ""} {
    incr missing
    continue
  }
  set iterm [lindex $nearest 1]
  set key "$name [[$iterm getMTerm] getName]"
  if {[dict exists $done $key]} {
    continue
  }
  dict set done $key 1
  set net [$iterm getNet]
  if {[sdm_net_has_diode $net $inst]} {
    incr covered
    continue
  }
  set box [$inst getBBox]
  sdm_join_group [sdm_add_diode $net [$box xMin] [$box yMin] $iterm] [$inst getGroup]
  incr added
}
close $handle
puts "gate_antennas: $added diodes at listed gates, $covered listed pins whose nets have one, $missing listed instances or pins not in the layout"
