# sdm_top power grid

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core mesh: Metal1 rails, TopMetal1 and TopMetal2 over the whole die. The
# TopMetal2 straps are the block's supply pins. TopMetal1 is the only upright
# layer over the macros and tiles, so its straps stand 120 um apart, which
# leaves the static drop far below its limit.
define_pdn_grid -name core -voltage_domains CORE -pins {TopMetal2}
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins -extend_to_boundary
add_pdn_stripe -grid core -layer TopMetal1 -width 3.2 -pitch 120.0 -offset 10.0 -extend_to_boundary
add_pdn_stripe -grid core -layer TopMetal2 -width 6.0 -pitch 60.0 -offset 15.0 -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# SRAMs in R0 and MX have their supply pins upright on Metal4: Metal5
# straps cross them and take the core's TopMetal1 straps.
define_pdn_grid -macro -name sram_upright -orient {R0 MX R180 MY} \
  -cells {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist} \
  -halo 2.0 -grid_over_boundary
add_pdn_stripe -grid sram_upright -layer Metal5 -width 2.0 -pitch 20.0 -offset 5.0
add_pdn_connect -grid sram_upright -layers {Metal4 Metal5}
add_pdn_connect -grid sram_upright -layers {Metal5 TopMetal1}

# Rotated SRAMs have their Metal4 supply pins running east to west, along
# Metal5, so Metal5 straps would cross none. Their own upright TopMetal1
# straps reach each pin through a via stack instead, 60 um apart, so that
# nets can still cross the buffers on TopMetal1.
define_pdn_grid -macro -name sram_rotated -orient {R90 R270 MXR90 MYR90} \
  -cells {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist} \
  -halo 2.0 -grid_over_boundary
add_pdn_stripe -grid sram_rotated -layer TopMetal1 -width 3.2 -pitch 60.0 -offset 5.0
add_pdn_connect -grid sram_rotated -layers {Metal4 TopMetal1}
add_pdn_connect -grid sram_rotated -layers {TopMetal1 TopMetal2}

# tiles: the core's TopMetal1 straps drop onto their Metal5 supply pins
define_pdn_grid -macro -name tile -cells {sdm_tile} -halo 2.0 -grid_over_boundary
add_pdn_connect -grid tile -layers {Metal5 TopMetal1}
