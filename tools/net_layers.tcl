# sdm_top before global routing: the tiles' minima buses on the upper layers, with the router's own
# per-net layer command. Each of the 1,536 nets runs from a tile's inner corner to the merge trees at
# the side gaps, and the west bus crosses its gap from north to south, where the lower layers
# overflowed (run R01). Buffers that repairs put on these nets keep the layers.
set count 0
foreach pin [get_pins -quiet {u_tile*/min_metric*}] {
  set_net_routing -layers Metal5-TopMetal2 [get_nets -of_objects $pin]
  incr count
}
if {$count == 0} {
  utl::error FLW 9010 "no minima bus pins at the tiles"
}
puts "net layers: $count minima nets on Metal5 to TopMetal2"
