# Top layout from the netlist to the GDS, included by the main Makefile after tools/flow.mk.
# ROUTER (the place-and-route command), OPENROAD, THREADS, TOP_NETLIST, TOP_BASE_NETLIST, TOP_SDC,
# TOP_BUILD, TILE_RESULTS and the LEF and library lists come from there.

TOP_CONFIG := flow/sdm_top/config.mk
TOP_WORK := $(TOP_BUILD)/orfs
TOP_RESULTS := $(TOP_WORK)/results/ihp-sg13g2/sdm_top/base
TOP_REPORTS := $(TOP_WORK)/reports/ihp-sg13g2/sdm_top/base
TOP_LOGS := $(TOP_WORK)/logs/ihp-sg13g2/sdm_top/base
TOP_DEF := $(TOP_BUILD)/sdm_top.place.def
TOP_PLACED_NETLIST := $(TOP_BUILD)/sdm_top.place.v
TOP_FINAL_DEF := $(TOP_BUILD)/sdm_top.final.def
TOP_GDS := $(TOP_BUILD)/sdm_top.gds
TOP_ECO := $(TOP_BUILD)/eco
TOP_ECO_SOURCES := $(TOP_ECO)/scan_sources.txt
TOP_ECO_DB := $(TOP_ECO)/netlist.odb

# The tile's abstract and timing views from the tile's own layout. SDM_TILE_LEF on the command line
# overrides the abstract (an estimate of the tile's size and pins, before its layout exists).
SDM_TILE_LEF ?= $(TILE_LEF)

# The flow takes copies of the tile's views, each written again only when its content changed, so that
# a new abstract restarts the flow from the netlist's database and new timing views from the clock tree.
TOP_VIEWS := $(TOP_BUILD)/views
TOP_TILE_LEF := $(TOP_RESULTS)/sdm_tile.lef
TOP_TILE_LIBS := $(foreach corner,slow typ fast,$(TOP_VIEWS)/sdm_tile_$(corner).lib)

$(TOP_TILE_LEF): FORCE
	mkdir -p $(@D)
	cmp -s $(SDM_TILE_LEF) $@ || cp $(SDM_TILE_LEF) $@

$(TOP_VIEWS)/sdm_tile_%.lib: FORCE
	mkdir -p $(@D)
	cmp -s $(TILE_BUILD)/sdm_tile_$*.lib $@ || cp $(TILE_BUILD)/sdm_tile_$*.lib $@

.PHONY: FORCE
FORCE:

TOP_ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(TOP_CONFIG) \
	WORK_HOME=$(TOP_WORK) FLOW_HOME=$(FLOW_HOME) OPENROAD_EXE=$(ROUTER) NUM_CORES=$(THREADS) \
	SYNTH_NETLIST_FILES=$(TOP_BASE_NETLIST) SDM_TILE_LEF=$(abspath $(TOP_TILE_LEF)) SDM_ECO_DB=$(abspath $(TOP_ECO_DB)) \
	SDM_TILE_SLOW_LIB=$(abspath $(TOP_VIEWS)/sdm_tile_slow.lib) \
	SDM_TILE_FAST_LIB=$(abspath $(TOP_VIEWS)/sdm_tile_fast.lib) \
	SDM_TILE_TYP_LIB=$(abspath $(TOP_VIEWS)/sdm_tile_typ.lib) $(TOP_ROUTER_HOOKS) \
	-o $(TOP_RESULTS)/1_2_yosys.v -o $(TOP_RESULTS)/1_2_yosys.sdc

# A netlist or SDC that synthesis wrote again unchanged keeps its date here, so the layout does not restart.
$(TOP_RESULTS)/1_2_yosys.v: $(TOP_BASE_NETLIST)
	mkdir -p $(@D)
	cmp -s $< $@ || cp $< $@

$(TOP_RESULTS)/1_2_yosys.sdc: $(TOP_SDC)
	mkdir -p $(@D)
	cmp -s $< $@ || cp $< $@

# A stage whose hooks, constraints or settings changed is deleted, so that the flow restarts from it.
TOP_STAGES := 1_synth 2_1_floorplan 2_2_floorplan_macro 2_3_floorplan_tapcell 2_4_floorplan_pdn \
	3_2_place_iop 3_3_place_gp 4_1_cts 5_1_grt 5_2_route 5_3_fillcell
TOP_STAGE_INPUTS_1_synth := $(TOP_RESULTS)/1_2_yosys.v $(TOP_RESULTS)/1_2_yosys.sdc $(TOP_TILE_LEF) $(TOP_TILE_LIBS)
TOP_STAGE_INPUTS_2_1_floorplan := flow/sdm_top/make_tracks.tcl flow/sdm_top/fastroute.tcl flow/scripts/scan_swap.tcl
TOP_STAGE_INPUTS_2_2_floorplan_macro := flow/sdm_top/macro_place.tcl
TOP_STAGE_INPUTS_2_3_floorplan_tapcell := flow/sdm_top/rows.tcl
TOP_STAGE_INPUTS_2_4_floorplan_pdn := flow/sdm_top/pdn.tcl flow/sdm_top/post_pdn.tcl flow/sdm_top/pdn_check.tcl
TOP_STAGE_INPUTS_3_2_place_iop := flow/sdm_top/pins.tcl flow/sdm_top/pin_positions.tcl
TOP_STAGE_INPUTS_3_3_place_gp := flow/sdm_top/global_place_report.tcl flow/sdm_top/post_global_place.tcl \
	flow/sdm_top/scan_stitch.tcl flow/sdm_top/spare_cells.tcl flow/sdm_top/planned_buffers.tcl \
	$(wildcard flow/sdm_top/place_guides.tcl)
TOP_STAGE_INPUTS_4_1_cts := flow/sdm_top/pre_cts.tcl flow/sdm_top/post_cts.tcl
TOP_STAGE_INPUTS_5_1_grt := flow/sdm_top/macro_antennas.tcl flow/sdm_top/gate_antennas.tcl flow/sdm_top/antenna_gates.txt flow/sdm_top/global_route.tcl $(TOP_ROUTER_GRT_FILES)
TOP_STAGE_INPUTS_5_3_fillcell := $(TOP_ROUTER_HOOK_FILES) flow/scripts/signoff_parasitics.tcl flow/scripts/eco_clock_leaves.tcl

# The settings of each stage from placement on, by name; every other setting belongs to the floorplan.
# A stage restarts only when one of its own lines in the configuration changed.
TOP_SETTINGS_3_3_place_gp := PLACE_DENSITY GPL_TIMING_DRIVEN GPL_ROUTABILITY_DRIVEN PRE_GLOBAL_PLACE_TCL \
	POST_GLOBAL_PLACE_TCL SDM_CLK_CHAINS SPARE_SHARE
TOP_SETTINGS_4_1_cts := CTS_CLUSTER_SIZE CTS_BUF_DISTANCE CTS_BUF_LIST CTS_ARGS SKIP_CTS_REPAIR_TIMING PRE_CTS_TCL POST_CTS_TCL \
	HOLD_SLACK_MARGIN SETUP_SLACK_MARGIN SDM_FLOW_SDC
TOP_SETTINGS_5_1_grt := PRE_GLOBAL_ROUTE_TCL MAX_REPAIR_ANTENNAS_ITER_GRT SKIP_INCREMENTAL_REPAIR GLOBAL_ROUTE_ARGS
TOP_SETTINGS_5_2_route := MAX_REPAIR_ANTENNAS_ITER_DRT DETAILED_ROUTE_ARGS
TOP_SETTINGS_5_3_fillcell := FILL_CELLS SDM_ROUTE_SETUP_MARGIN SDM_ROUTE_HOLD_MARGIN SDM_CLOCK_FANOUT
TOP_SETTINGS_6_final := ADDITIONAL_GDS
TOP_LATER_STAGES := 3_3_place_gp 4_1_cts 5_1_grt 5_2_route 5_3_fillcell
TOP_LATER_SETTINGS := $(foreach stage,$(TOP_LATER_STAGES) 6_final,$(TOP_SETTINGS_$(stage)))
TOP_SETTINGS_PATTERN_2_1_floorplan := -v -E '^export ($(subst $(eval) ,|,$(strip $(TOP_LATER_SETTINGS)))) '
$(foreach stage,$(TOP_LATER_STAGES) 6_final,\
	$(eval TOP_SETTINGS_PATTERN_$(stage) := -E '^export ($(subst $(eval) ,|,$(strip $(TOP_SETTINGS_$(stage))))) '))

# A stage's settings file is written again only when its lines differ, so its date tells when they changed.
TOP_SETTINGS := $(TOP_BUILD)/settings
$(foreach stage,2_1_floorplan $(TOP_LATER_STAGES),\
	$(eval TOP_STAGE_INPUTS_$(stage) += $(TOP_SETTINGS)/$(stage).mk))

$(TOP_SETTINGS)/%.mk: FORCE
	@mkdir -p $(@D)
	@grep $(TOP_SETTINGS_PATTERN_$*) $(TOP_CONFIG) | grep -v '^#' > $@.new || true
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "settings of $* changed"; fi

$(foreach stage,$(TOP_STAGES),$(eval $(TOP_RESULTS)/$(stage).odb: $(TOP_STAGE_INPUTS_$(stage)) ; rm -f $$@))

.PHONY: top-stale
top-stale: $(foreach stage,$(TOP_STAGES),$(TOP_RESULTS)/$(stage).odb)

# outline, macros, tiles, rows and power grid
.PHONY: floorplan-top
floorplan-top: top-stale $(TOP_RESULTS)/1_2_yosys.v $(TOP_RESULTS)/1_2_yosys.sdc
	$(if $(ROUTER),,$(error ROUTER, the place-and-route command, is not set))
	$(TOP_ORFS) floorplan

# pins, global placement of the top's own cells (tiles and SRAMs fixed), scan chains
.PHONY: place-top
place-top: floorplan-top
	$(TOP_ORFS) 3_3_place_gp
	cp $(TOP_RESULTS)/3_3_place_gp.def $(TOP_DEF)
	cp $(TOP_RESULTS)/3_3_place_gp.v $(TOP_PLACED_NETLIST)

# Clock trees, repair and global routing with the tiles' diodes and antenna repair, where a layout is
# judged before detailed routing.
.PHONY: grt-top
grt-top: floorplan-top
	$(TOP_ORFS) $(TOP_RESULTS)/5_1_grt.odb

# Clock trees, repair, global routing with the tiles' diodes and antenna repair, detailed routing, the
# ECO onto the netlist of record, repair on extracted wires and fill cells.
.PHONY: route-top
route-top: floorplan-top
	$(TOP_ORFS) $(TOP_RESULTS)/5_2_route.odb
	$(FLOW_MAKE) $(TOP_ECO_DB)
	$(TOP_ORFS) route

# ECO onto the netlist of record. The layout is made from the base netlist (TOP_BASE_NETLIST), and after
# detailed routing it takes on the netlist of record, which differs from it only in the ring nodes, with
# the base's scan wiring given to it; the route repair hook makes the change, so a new ECO database
# restarts the flow from that stage. Both files are written again only when their content changed.

$(TOP_ECO_SOURCES): $(TOP_RESULTS)/5_2_route.odb flow/scripts/eco_scan_sources.tcl
	mkdir -p $(@D)
	ECO_BASE_DB=$< ECO_SOURCES=$@.new $(ROUTER) -no_splash -threads $(THREADS) -exit flow/scripts/eco_scan_sources.tcl \
		> $(TOP_ECO)/scan_sources.log 2>&1 || { tail -n 20 $(TOP_ECO)/scan_sources.log; false; }
	cmp -s $@.new $@ && rm $@.new || mv $@.new $@

$(TOP_ECO_DB): $(TOP_ECO_SOURCES) $(TOP_NETLIST) flow/scripts/eco_netlist.tcl
	mkdir -p $(@D)
	ECO_LEFS="$(TECH_LEF) $(STD_LEF) $(SRAM_LEFS) $(TOP_TILE_LEF)" \
	ECO_LIBS="$(STD_SLOW_LIB) $(SRAM_SLOW_LIBS) $(TOP_VIEWS)/sdm_tile_slow.lib" \
	ECO_NETLIST=$(TOP_NETLIST) ECO_SOURCES=$(TOP_ECO_SOURCES) ECO_DB=$@ \
	$(ROUTER) -no_splash -threads $(THREADS) -exit flow/scripts/eco_netlist.tcl > $(TOP_ECO)/netlist.log 2>&1 \
		|| { tail -n 20 $(TOP_ECO)/netlist.log; false; }
	grep '^eco_netlist:' $(TOP_ECO)/netlist.log
	rm -f $(TOP_RESULTS)/5_3_fillcell.odb

# Final database, DEF and GDS; sign-off reads the DEF and the GDS from the build folder.
.PHONY: final-top
final-top: floorplan-top
	$(TOP_ORFS) $(TOP_RESULTS)/5_2_route.odb
	$(FLOW_MAKE) $(TOP_ECO_DB)
	$(TOP_ORFS) $(TOP_LOGS)/6_report.log
	$(FLOW_MAKE) $(TOP_FINAL_DEF) $(TOP_GDS)

$(TOP_FINAL_DEF): $(TOP_RESULTS)/6_final.def
	cmp -s $< $@ || cp $< $@

# The flow merges the GDS with the tile's and the SRAMs' on every call, so it is merged and copied only
# when the DEF changed.
$(TOP_GDS): $(TOP_FINAL_DEF) $(TOP_SETTINGS)/6_final.mk
	$(TOP_ORFS) gds
	cp $(TOP_RESULTS)/6_final.gds $@

# Floorplan targets held against the placed layout and the settings. The second run rotates one sector
# macro in the layout as read and must fail, which shows that the check sees such a fault.
FLOORPLAN_LEFS := $(TECH_LEF) $(STD_LEF) $(SRAM_LEFS) $(TOP_TILE_LEF)
# The check also holds every signal pin at its frozen position and the global route to no overflow; a
# copy of the route's log with overflow in its final report must fail too.
TOP_GRT_LOG := $(TOP_LOGS)/5_1_grt.log
TOP_CHECK := python3 scripts/check_floorplan.py top --def $(TOP_DEF) --config $(TOP_CONFIG) \
	--lef $(FLOORPLAN_LEFS) --tile-def $(TILE_BUILD)/sdm_tile.place.def --frozen-pins flow/sdm_top/pin_positions.tcl

.PHONY: check-floorplan-top
check-floorplan-top: $(TILE_BUILD)/sdm_tile.place.def
	$(TOP_CHECK) --grt-log $(TOP_GRT_LOG)
	@$(TOP_CHECK) --grt-log $(TOP_GRT_LOG) --inject rotate-macro > $(TOP_BUILD)/check_fault.log; status=$$?; \
		grep -E '^(NOTE|FAIL)' $(TOP_BUILD)/check_fault.log; \
		test $$status -eq 1 && grep -q '^FAIL blocks/srams' $(TOP_BUILD)/check_fault.log
	sed -E '/Final congestion report/,$$ s/^(Total .*\/ +)0$$/\17238/' $(TOP_GRT_LOG) > $(TOP_BUILD)/grt_overflow.log
	@$(TOP_CHECK) --grt-log $(TOP_BUILD)/grt_overflow.log > $(TOP_BUILD)/check_overflow.log; status=$$?; \
		grep -E '^FAIL' $(TOP_BUILD)/check_overflow.log; \
		test $$status -eq 1 && grep -q '^FAIL routing/overflow' $(TOP_BUILD)/check_overflow.log

.PHONY: check-floorplan-tile
check-floorplan-tile: $(TILE_BUILD)/sdm_tile.place.def
	python3 scripts/check_floorplan.py tile --def $< --config $(TILE_CONFIG) --lef $(TECH_LEF) $(STD_LEF)

# Pictures of the placed and the routed top, without the power grid and tracks
TOP_IMAGE = LAYOUT_LEFS="$(FLOORPLAN_LEFS)" QT_QPA_PLATFORM=offscreen \
	$(OPENROAD) -no_splash -exit flow/sdm_top/save_image.tcl > $(TOP_BUILD)/image.log 2>&1 \
	|| { tail -n 20 $(TOP_BUILD)/image.log; false; }

.PHONY: image-top image-top-routed
image-top:
	LAYOUT_DEF=$(TOP_DEF) LAYOUT_IMAGE=$(abspath $(TOP_BUILD))/sdm_top.place.png $(TOP_IMAGE)

image-top-routed:
	LAYOUT_DEF=$(TOP_FINAL_DEF) LAYOUT_IMAGE=$(abspath $(TOP_BUILD))/sdm_top.route.png $(TOP_IMAGE)

# The README's picture: the routed top at half size in 256 colours.
.PHONY: readme-image
readme-image: image-top-routed
	convert $(TOP_BUILD)/sdm_top.route.png -resize 1200x -colors 256 doc/images/sdm_top.png

# Track use of every gcell of the top's global route, drawn from its route guides over the block
# outlines; the committed picture doc/images/sdm_top_congestion.png is made by this target. The pitches
# are those of flow/sdm_top/make_tracks.tcl, and the reserves are read from the route's hooks.
TOP_ROUTE_LAYERS := Metal2:V:0.48 Metal3:H:0.42 Metal4:V:0.48 Metal5:H:0.42 TopMetal1:V:3.28 TopMetal2:H:4.0
TOP_GCELL := 7.2

.PHONY: congestion-top
congestion-top:
	python3 scripts/route_use_map.py --guides $(TOP_RESULTS)/route.guide --def $(TOP_FINAL_DEF) \
		--lef $(SRAM_LEFS) $(TOP_TILE_LEF) --layer $(TOP_ROUTE_LAYERS) --gcell $(TOP_GCELL) \
		--reserves flow/sdm_top/fastroute.tcl flow/sdm_top/global_route.tcl \
		--image $(TOP_BUILD)/sdm_top_congestion.png --title "global route of $(TOP_RESULTS)/5_1_grt.odb" \
		| tee $(TOP_BUILD)/sdm_top_congestion.txt
	convert $(TOP_BUILD)/sdm_top_congestion.png -colors 256 doc/images/sdm_top_congestion.png

# The placed top's cells coloured by RTL unit over the block outlines.
.PHONY: placement-map-top
placement-map-top:
	python3 scripts/placement_map.py --def $(TOP_DEF) --lef $(SRAM_LEFS) $(TOP_TILE_LEF) --cell-lef $(STD_LEF) \
		--image $(TOP_BUILD)/sdm_top_placement.png

# Nets through the overflowing gcell edges of the top's global route, by group and region.
# The -bad target feeds it a cut report, which must fail.
OVERFLOW_REPORT ?= $(TOP_REPORTS)/congestion.rpt
OVERFLOW_LEFS := $(STD_LEF) $(SRAM_LEFS) $(TOP_TILE_LEF)

.PHONY: overflow-groups-top overflow-groups-top-bad
overflow-groups-top:
	python3 scripts/overflow_groups.py --report $(OVERFLOW_REPORT) --def $(TOP_FINAL_DEF) \
		--lef $(OVERFLOW_LEFS) --output $(TOP_BUILD)/sdm_top_overflow_groups.rst

overflow-groups-top-bad:
	python3 scripts/overflow_groups.py --self-test
	head -c 100000 $(OVERFLOW_REPORT) > $(TOP_BUILD)/congestion_cut.rpt
	for report in $(TOP_BUILD)/congestion_cut.rpt $(TOP_BUILD)/no_such_congestion.rpt; do \
		if python3 scripts/overflow_groups.py --report $$report --def $(TOP_FINAL_DEF) --lef $(OVERFLOW_LEFS) \
			> $(TOP_BUILD)/overflow_groups_bad.log 2>&1; then echo "$$report was read"; exit 1; fi; \
		grep -E 'unparsed line|truncated|cannot read' $(TOP_BUILD)/overflow_groups_bad.log || exit 1; \
	done
