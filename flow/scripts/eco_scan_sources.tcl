# Scan wiring of the routed base top: the source of every scan data input, tile scan_in pin and
# scan_out port, traced back through buffers, delay cells and inverters to a register, tile pin or port.
# The netlist of record carries no scan, so the ECO gives it this wiring before the layout takes it on.

read_db $::env(ECO_BASE_DB)
set block [ord::get_db_block]

proc scan_source {net} {
  set inversions 0
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
          return [list port [$bterm getName] $inversions]
        }
      }
      error "scan net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    if {![regexp {^sg13g2_(buf|dlygate|inv)} [[$inst getMaster] getName] - kind]} {
      return [list pin "[$inst getName]/[[$driver getMTerm] getName]" $inversions]
    }
    if {$kind eq "inv"} {
      incr inversions
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
}

set out [open $::env(ECO_SOURCES) w]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_sdfrbp* $master]} {
    puts $out "reg [$inst getName] $master [scan_source [[$inst findITerm SCD] getNet]]"
  } elseif {$master eq "sdm_tile"} {
    foreach iterm [$inst getITerms] {
      if {[string match scan_in* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
        puts $out "tile [$inst getName]/[[$iterm getMTerm] getName] - [scan_source [$iterm getNet]]"
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  if {[string match scan_out* [$bterm getName]]} {
    puts $out "port [$bterm getName] - [scan_source [$bterm getNet]]"
  }
}
close $out
