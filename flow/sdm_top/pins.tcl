# sdm_top pins
# The pins were frozen with the outline, so every signal pin is placed where
# the released top has it, and the pin placer only confirms them.
source $::env(SDM_ROOT)/flow/sdm_top/pin_positions.tcl

set block [ord::get_db_block]
set signal_ports 0
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  incr signal_ports
  if {[llength [$bterm getBPins]] == 0} {
    utl::error FLW 9008 "pins: port [$bterm getName] has no frozen position"
  }
}
puts "pins: $signal_ports signal pins at their frozen positions"
