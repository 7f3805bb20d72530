# sdm_tile layout settings for OpenROAD-flow-scripts on ihp-sg13g2

export DESIGN_NAME = sdm_tile
export DESIGN_NICKNAME = sdm_tile
export PLATFORM = ihp-sg13g2

# synthesis (the netlist comes from tools/flow.mk)
export VERILOG_FILES = $(sort $(wildcard rtl/tile/*.v)) rtl/lib/sdm_clock_gate.v rtl/lib/sdm_reset_sync.v
export VERILOG_INCLUDE_DIRS = rtl
export SDC_FILE = flow/constraints/sdm_tile.sdc
export FLOW_SDC = $(SDC_FILE)

# corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib

# floorplan
# The outline is frozen by value: 1526.655 x 281.36 um, which 58% starting utilization at an aspect
# ratio of 0.18 with a 4 um margin gave (run T04). The top is built around it, so a netlist change
# must not move it.
export DIE_AREA = 0 0 1526.655 281.36
export CORE_AREA = 4 4 1522.655 277.36
export MAKE_TRACKS = flow/scripts/make_tracks.tcl
export FASTROUTE_TCL = flow/scripts/fastroute.tcl
export IO_CONSTRAINTS = flow/scripts/sdm_tile_pins.tcl
export POST_FLOORPLAN_TCL = flow/scripts/scan_swap.tcl
export TAPCELL_TCL = flow/scripts/tapless.tcl
export PDN_TCL = flow/scripts/sdm_tile_pdn.tcl

# placement
export GPL_TIMING_DRIVEN = 1
export PLACE_DENSITY_LB_ADDON = 0.10
export POST_GLOBAL_PLACE_TCL = flow/scripts/sdm_tile_post_place.tcl
export SCAN_CHAINS = 4
export SPARE_SHARE = 0.005

# clock tree
# The kit's fanout limit of 8 holds on the clock tree too.
export CTS_CLUSTER_SIZE = 8
# Only the two smallest buffers, because buf_4 to buf_16 cost about 0.5 mW of clock power that setup
# does not need.
export CTS_BUF_LIST = sg13g2_buf_1 sg13g2_buf_2
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = flow/scripts/post_cts.tcl
# Each scan data gate (9 um2) saves about 0.4 uW. 220 of them fill most of the cell area that the
# smaller clock buffers and the power recovery free.
export SCAN_GATES = 220
# Hold is repaired to 0.1 ns at the fast corner, because sign-off extracts the routed tile with 12% less
# capacitance there and the top adds its own skew to the tile's port paths.
export HOLD_SLACK_MARGIN = 0.1

# routing
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# finishing
# Decap cells break the Metal1 rules of the kit.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
