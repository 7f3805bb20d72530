# sdm_top flow settings

export SDM_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
SDM_SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

export DESIGN_NAME = sdm_top
export DESIGN_NICKNAME = sdm_top
export PLATFORM = ihp-sg13g2

# design
export SDC_FILE = $(SDM_ROOT)/flow/constraints/sdm_top.func.sdc
# the constraints again after the clock tree, under a name of our own
export SDM_FLOW_SDC = $(SDC_FILE)

# hardened tile and SRAM views
SDM_TILE_LEF ?= $(SDM_ROOT)/build/sdm_tile/sdm_tile.lef
SDM_TILE_SLOW_LIB ?= $(SDM_ROOT)/build/sdm_tile/sdm_tile_slow.lib
SDM_TILE_FAST_LIB ?= $(SDM_ROOT)/build/sdm_tile/sdm_tile_fast.lib
SDM_TILE_TYP_LIB ?= $(SDM_ROOT)/build/sdm_tile/sdm_tile_typ.lib
SDM_TILE_GDS ?= $(SDM_ROOT)/build/sdm_tile/sdm_tile.gds
SDM_MACROS = RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist

export ADDITIONAL_LEFS = $(foreach m,$(SDM_MACROS),$(SDM_SRAM)/lef/$(m).lef) $(SDM_TILE_LEF)
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(SDM_MACROS),$(SDM_SRAM)/lib/$(m)_slow_1p08V_125C.lib) $(SDM_TILE_SLOW_LIB)
export ADDITIONAL_FAST_LIBS = $(foreach m,$(SDM_MACROS),$(SDM_SRAM)/lib/$(m)_fast_1p32V_m55C.lib) $(SDM_TILE_FAST_LIB)
export ADDITIONAL_TYP_LIBS = $(foreach m,$(SDM_MACROS),$(SDM_SRAM)/lib/$(m)_typ_1p20V_25C.lib) $(SDM_TILE_TYP_LIB)
export ADDITIONAL_GDS = $(foreach m,$(SDM_MACROS),$(SDM_SRAM)/gds/$(m).gds) $(SDM_TILE_GDS)
export CORNERS = slow fast

# Outline, 4:1. The height is the west end stacked north to south: tile
# (281.36), channel, two SRAM rows back to back (2 x 191.34, about 10 apart),
# channel, tile. The channels take the rest of the core height, and the
# macro placement derives them from it. Each end is 1588.96 um wide, the two
# SRAMs of a row (2 x 784.48) and 20 um between them, which is wider than the
# tile (1526.655).
#
# The outline is sized for the top's own cells at 46 % of the rows left by
# the tiles, the SRAMs and their 10 um halos. The placed top holds
# 0.65 mm2 of cells (0.57 mm2 from synthesis plus one tie cell for each
# register without a reset), so it needs about 1.42 mm2 of free rows. Each
# micron of height adds about 9,500 um2 of rows (the die width through the
# channels, and four times the height through the middle). That takes
# channels of 98 um: 2 x (281.36 + 98 + 191.34) + 10 = 1151.4 um, rounded up
# to 305 rows of 3.78 um (1152.9), plus about 15 um at each die edge for the
# pins. The die is then 1183.14 um high and 4 x 1183.14 = 4732.56 um wide,
# and the core 9795 sites of 0.48 um (4701.6) wide. That leaves 1523.68 um
# between the ends for the four rotated two-port buffers (4 x 219.77 plus two
# 70 um channels), the shared sector macro and the logic band. Core corners
# sit on the site and row grid.
export DIE_AREA = 0 0 4732.56 1183.14
export CORE_AREA = 15.36 15.12 4716.96 1168.02

# floorplan
# Tracks on the cells' grid, as in the tile, and TopMetal1 at its wires' pitch.
export MAKE_TRACKS = $(SDM_ROOT)/flow/sdm_top/make_tracks.tcl
export FASTROUTE_TCL = $(SDM_ROOT)/flow/sdm_top/fastroute.tcl
export POST_FLOORPLAN_TCL = $(SDM_ROOT)/flow/scripts/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(SDM_ROOT)/flow/sdm_top/macro_place.tcl
# Halos are cut into the rows instead, so the channels keep their rows.
export MACRO_PLACE_HALO = 0 0
export TAPCELL_TCL = $(SDM_ROOT)/flow/sdm_top/rows.tcl
export PDN_TCL = $(SDM_ROOT)/flow/sdm_top/pdn.tcl
export POST_PDN_TCL = $(SDM_ROOT)/flow/sdm_top/post_pdn.tcl

# Sign-off extracts the slow corner with 12 % more capacitance than the
# flow's nominal rules, and the antenna diodes load their long nets, so the
# repairs keep a reserve on load. Slews read at sign-off stay under half
# their limits (run S04), so the slew reserve is small.
export SLEW_MARGIN = 10
export CAP_MARGIN = 20

# placement
export PRE_IO_PLACEMENT_TCL = $(SDM_ROOT)/flow/sdm_top/pins.tcl
export PRE_GLOBAL_PLACE_TCL = $(SDM_ROOT)/flow/sdm_top/place_guides.tcl
export POST_GLOBAL_PLACE_TCL = $(SDM_ROOT)/flow/sdm_top/post_global_place.tcl
export PLACE_DENSITY = 0.55
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
# 16 chains on clk, each ending in one tile chain, and one on ring_clk
export SDM_CLK_CHAINS = 16
# spare gates, 0.5 % of the top's own cells, as in the tile
export SPARE_SHARE = 0.005

# clock tree
# The kit's fanout limit of 8 holds on the clock tree too.
export CTS_CLUSTER_SIZE = 8
# the same limit for the clock leaves that the top's ECO adds registers to
export SDM_CLOCK_FANOUT = $(CTS_CLUSTER_SIZE)
# Named in full, because the tree builder otherwise keeps to the smallest
# buffer's family here, which added about 0.9 ns of insertion delay and broke
# the port skew of the symbol buffers' capture registers.
export CTS_BUF_LIST = sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
# No distance between buffers is set: a buffer at least every 100 um gave up
# to 21 levels and 3.83 ns of insertion, whose variation cost up to 0.42 ns
# between neighbours at 8.0 ns (run record B20). Only the root level gets the
# double-spaced rule, which frees tracks at the channel mouths. CTS_ARGS
# replaces the flow's own arguments, so the cluster size and buffers are
# given again, on one line so that the stage's settings hold all of it.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size $(CTS_CLUSTER_SIZE) -buf_list "$(CTS_BUF_LIST)" -apply_ndr root_only
export SKIP_CTS_REPAIR_TIMING = 1
# The channels' last 100 um toward the middle are kept free of tree buffers.
export PRE_CTS_TCL = $(SDM_ROOT)/flow/sdm_top/pre_cts.tcl
export POST_CTS_TCL = $(SDM_ROOT)/flow/sdm_top/post_cts.tcl
# The flow reads setup 61 to 181 ps worse than sign-off and hold within 17 ps
# (run record C01), so the repair after the tree stops short of zero setup
# and keeps 0.06 ns of hold; the post-route repair closes both on sign-off's
# parasitics.
export SETUP_SLACK_MARGIN = -0.05
export HOLD_SLACK_MARGIN = 0.06

# routing
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal2
# The antenna diodes at the blocks, the input ports and the listed gates, and the
# global route's own reserve; the make include of the tools
# runs this hook from one of its own, which also keeps the route to the real tracks.
export PRE_GLOBAL_ROUTE_TCL = $(SDM_ROOT)/flow/sdm_top/global_route.tcl
# No repair on the global route's estimates. The post-route repair reads
# sign-off's parasitics and repaired the same paths again (Release 1.3 spent
# 15,212 um2 at global route and 16,571 after it), so it alone closes timing.
export SKIP_INCREMENTAL_REPAIR = 1
# The south-west channel mouth keeps a residue of overflow that the router
# reports and hands on to detailed routing instead of stopping.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 100 -congestion_report_iter_step 20 -allow_congestion -verbose
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# finishing
# Decap cells break the Metal1 rules of the kit.
# Post-route repair on sign-off's slow-corner parasitics: what it keeps in hand is the residual between
# the flow's correlated timing and sign-off's over every endpoint of both corners (run record C01). The
# router's extraction reads the top's clock trunks heavier than sign-off's, which the tiles' own trees,
# inside their timing models, do not share, so tile-to-top paths read optimistic: up to 97 ps at the
# merge registers on run S09's layout and on four repairs of it with other margins. With the antenna
# diodes of Release 2.2 that residual rose to 105 ps (run S13) and 126 ps (trial D6 of run record A02),
# at the same merge registers, hence 0.14 ns of setup.
# Hold keeps 0.07 ns, over the 59 ps that the fast corner read optimistic at the sector table's address
# registers.
export SDM_ROUTE_SETUP_MARGIN = 0.14
export SDM_ROUTE_HOLD_MARGIN = 0.07
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
