# sdm_top tie cells shared along the SRAM edges
# The repairs give every constant SRAM input its own tie cell, and the SRAMs
# hold about 220 constant pins each (test and delay inputs). After the last
# repair that splits them (the clock-tree stage), ties that feed one macro
# are merged in runs of neighbouring pins, up to the kit's fanout limit of 8,
# each kept tie is moved to the middle of the run's ties, and the kept ties
# and their nets are marked do-not-touch so that the repairs after global
# routing leave them shared.

proc tie_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  utl::error FLW 9012 "share_ties: [$inst getName] has no output"
}

set block [ord::get_db_block]
set max_loads 8
set runs [dict create]
set before 0

foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni {sg13g2_tielo sg13g2_tiehi}} {
    continue
  }
  incr before
  set net [[tie_output $inst] getNet]
  if {$net eq "NULL"} {
    continue
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] ne $inst} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1} {
    continue
  }
  set load [lindex $loads 0]
  set macro [$load getInst]
  if {![[$macro getMaster] isBlock] || [[$macro getMaster] getName] eq "sdm_tile"} {
    continue
  }
  lassign [$load getAvgXY] found x y
  if {!$found} {
    utl::error FLW 9011 "share_ties: pin [[$load getMTerm] getName] of [$macro getName] has no shape"
  }
  dict lappend runs "[$macro getName] $master" [list $x $y $inst $load]
}

set removed 0
set kept 0
dict for {key ties} $runs {
  lassign $key macro_name master
  set box [[$block findInst $macro_name] getBBox]
  set along [expr {[$box dx] >= [$box dy] ? 0 : 1}]
  set ties [lsort -integer -index $along $ties]
  for {set first 0} {$first < [llength $ties]} {incr first $max_loads} {
    set run [lrange $ties $first [expr {$first + $max_loads - 1}]]
    lassign [lindex $run 0] - - keeper -
    set shared [[tie_output $keeper] getNet]
    set x_sum 0
    set y_sum 0
    foreach tie $run {
      lassign $tie - - inst load
      lassign [$inst getLocation] x y
      incr x_sum $x
      incr y_sum $y
      if {$inst eq $keeper} {
        continue
      }
      set old [$load getNet]
      $load disconnect
      $load connect $shared
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $old
      incr removed
    }
    set count [llength $run]
    $keeper setLocation [expr {$x_sum / $count}] [expr {$y_sum / $count}]
    $keeper setPlacementStatus PLACED
    $keeper setDoNotTouch 1
    $shared setDoNotTouch 1
    incr kept
  }
}
puts "share_ties: $before tie cells, $removed merged into $kept that each feed one SRAM's neighbouring pins"
