# The netlist of record with the base top's scan: every register takes the cell and the scan data
# source that it has in the routed base, tile scan inputs and scan_out ports take their sources, and
# the registers new since the base become scan flops stitched behind their node's done flag, on the
# ring clock's chain. The layout then takes this netlist on and keeps every cell that still serves.

foreach lef $::env(ECO_LEFS) {
  read_lef $lef
}
foreach lib $::env(ECO_LIBS) {
  read_liberty $lib
}
read_verilog $::env(ECO_NETLIST)
link_design sdm_top

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

proc source_net {kind name} {
  set block [ord::get_db_block]
  if {$kind eq "port"} {
    return [[$block findBTerm $name] getNet]
  }
  regexp {^(.*)/([^/]+)$} $name - inst_name pin
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "eco_netlist: no instance $inst_name"
  }
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "eco_scan_[regsub -all {[^A-Za-z0-9_]} $name _]"]
    $iterm connect $net
  }
  return $net
}

# A register becomes the given cell under its own name, with SCE on scan_en and SCD on the source.
proc scan_twin {inst master source} {
  set block [ord::get_db_block]
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set twin [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  foreach {pin net} $connections {
    [$twin findITerm $pin] connect $net
  }
  [$twin findITerm SCE] connect $::scan_enable
  [$twin findITerm SCD] connect $source
  return $twin
}

# base wiring
set registers 0
set pins 0
set file [open $::env(ECO_SOURCES)]
foreach line [split [string trim [read $file]] \n] {
  if {![regexp {^(reg|tile|port) (\S+) (\S+) (pin|port) \{?([^ \}]+)\}? (\d+)$} $line - what name master kind source inversions]} {
    error "eco_netlist: unparsed line: $line"
  }
  if {$inversions % 2} {
    error "eco_netlist: the scan path is inverted: $line"
  }
  set net [source_net $kind $source]
  if {$what eq "reg"} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "eco_netlist: the netlist has no register $name"
    }
    scan_twin $inst $master $net
    incr registers
  } elseif {$what eq "tile"} {
    regexp {^(.*)/([^/]+)$} $name - inst_name pin
    set iterm [[$block findInst $inst_name] findITerm $pin]
    $iterm disconnect
    $iterm connect $net
    incr pins
  } else {
    set bterm [$block findBTerm $name]
    $bterm disconnect
    $bterm connect $net
    incr pins
  }
}
close $file

# registers new since the base
set new {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_dfrbp* [[$inst getMaster] getName]]} {
    lappend new [$inst getName]
  }
}
set added 0
foreach name [lsort $new] {
  if {![regexp {^(u_ring_(?:table|control))\.} $name - node]} {
    error "eco_netlist: new register $name is outside the ring nodes, which the ECO does not stitch"
  }
  lappend by_node($node) $name
}
foreach node [lsort [array names by_node]] {
  set anchor [$block findInst "$node.done\$_DFFE_PP0P_"]
  if {$anchor eq "NULL"} {
    error "eco_netlist: no done flag in $node"
  }
  set net [[$anchor findITerm Q] getNet]
  set next {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      lappend next $iterm
    }
  }
  if {[llength $next] != 1} {
    error "eco_netlist: $node has [llength $next] scan inputs behind its done flag"
  }
  foreach name $by_node($node) {
    set inst [$block findInst $name]
    set twin [scan_twin $inst [string map {sg13g2_dfrbp sg13g2_sdfrbp} [[$inst getMaster] getName]] $net]
    set net [[$twin findITerm Q] getNet]
    incr added
  }
  set iterm [lindex $next 0]
  $iterm disconnect
  $iterm connect $net
}
puts "eco_netlist: $registers registers as in the base, $pins tile pins and ports rewired, $added new registers stitched"
write_db $::env(ECO_DB)
