# sdm_tile power grid: Metal1 rails, Metal4 and Metal5 straps, supply pins on Metal5 for the top's TopMetal1

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name tile -voltage_domains CORE -pins Metal5

add_pdn_stripe -grid tile -layer Metal1 -width 0.44 -followpins
# Straps at 20 um halve the current that each Metal1 rail carries to them; at 40 um the rails
# reached their DC limit. Half the width keeps the Metal4 tracks that the grid takes.
add_pdn_stripe -grid tile -layer Metal4 -width 0.8 -pitch 20.0 -offset 5.0 -spacing 2.0
add_pdn_stripe -grid tile -layer Metal5 -width 2.2 -pitch 30.0 -offset 8.0 -spacing 2.0

add_pdn_connect -grid tile -layers {Metal1 Metal4}
add_pdn_connect -grid tile -layers {Metal4 Metal5}
