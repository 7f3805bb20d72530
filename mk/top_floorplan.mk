# Top floorplan and global placement, included by the main Makefile after tools/flow.mk.
# ROUTER (the place-and-route command), OPENROAD, THREADS, TOP_NETLIST, TOP_SDC, TOP_BUILD, TILE_RESULTS
# and the LEF lists come from there.

TOP_CONFIG := flow/sdm_top/config.mk
TOP_WORK := $(TOP_BUILD)/orfs
TOP_RESULTS := $(TOP_WORK)/results/ihp-sg13g2/sdm_top/base
TOP_LOGS := $(TOP_WORK)/logs/ihp-sg13g2/sdm_top/base
TOP_DEF := $(TOP_BUILD)/sdm_top.place.def
TOP_PLACED_NETLIST := $(TOP_BUILD)/sdm_top.place.v

# The tile's abstract and timing views from the tile's own layout. SDM_TILE_LEF on the command line
# overrides the abstract (an estimate of the tile's size and pins, before its layout exists).
SDM_TILE_LEF ?= $(TILE_LEF)
TOP_TILE_SLOW_LIB := $(wildcard $(TILE_BUILD)/sdm_tile_slow.lib)
TOP_TILE_FAST_LIB := $(wildcard $(TILE_BUILD)/sdm_tile_fast.lib)
TOP_TILE_TYP_LIB := $(wildcard $(TILE_BUILD)/sdm_tile_typ.lib)

# The flow takes a copy of the abstract, which changes only when the abstract's content does, so that a
# different abstract restarts the flow from the netlist's database.
TOP_TILE_LEF := $(TOP_RESULTS)/sdm_tile.lef

$(TOP_TILE_LEF): FORCE
	mkdir -p $(@D)
	cmp -s $(SDM_TILE_LEF) $@ || cp $(SDM_TILE_LEF) $@

.PHONY: FORCE
FORCE:

TOP_ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(TOP_CONFIG) \
	WORK_HOME=$(TOP_WORK) FLOW_HOME=$(FLOW_HOME) OPENROAD_EXE=$(ROUTER) NUM_CORES=$(THREADS) \
	SYNTH_NETLIST_FILES=$(TOP_NETLIST) SDM_TILE_LEF=$(abspath $(TOP_TILE_LEF)) \
	$(if $(TOP_TILE_SLOW_LIB),SDM_TILE_SLOW_LIB=$(abspath $(TOP_TILE_SLOW_LIB))) \
	$(if $(TOP_TILE_FAST_LIB),SDM_TILE_FAST_LIB=$(abspath $(TOP_TILE_FAST_LIB))) \
	$(if $(TOP_TILE_TYP_LIB),SDM_TILE_TYP_LIB=$(abspath $(TOP_TILE_TYP_LIB))) \
	-o $(TOP_RESULTS)/1_2_yosys.v -o $(TOP_RESULTS)/1_2_yosys.sdc

$(TOP_RESULTS)/1_2_yosys.v: $(TOP_NETLIST)
	mkdir -p $(@D)
	cp $< $@

$(TOP_RESULTS)/1_2_yosys.sdc: $(TOP_SDC)
	mkdir -p $(@D)
	cp $< $@

# A stage whose scripts or settings changed is deleted, so that the flow restarts from it.
TOP_STAGES := 1_synth 2_1_floorplan 2_2_floorplan_macro 2_3_floorplan_tapcell 2_4_floorplan_pdn 3_2_place_iop 3_3_place_gp
TOP_STAGE_INPUTS_1_synth := $(TOP_RESULTS)/1_2_yosys.v $(TOP_RESULTS)/1_2_yosys.sdc $(TOP_TILE_LEF)
TOP_STAGE_INPUTS_2_1_floorplan := $(TOP_CONFIG)
TOP_STAGE_INPUTS_2_2_floorplan_macro := flow/sdm_top/macro_place.tcl
TOP_STAGE_INPUTS_2_3_floorplan_tapcell := flow/sdm_top/rows.tcl
TOP_STAGE_INPUTS_2_4_floorplan_pdn := flow/sdm_top/pdn.tcl flow/sdm_top/pdn_check.tcl
TOP_STAGE_INPUTS_3_2_place_iop := flow/sdm_top/pins.tcl
TOP_STAGE_INPUTS_3_3_place_gp := flow/sdm_top/global_place_report.tcl

$(foreach stage,$(TOP_STAGES),$(eval $(TOP_RESULTS)/$(stage).odb: $(TOP_STAGE_INPUTS_$(stage)) ; rm -f $$@))

.PHONY: top-stale
top-stale: $(foreach stage,$(TOP_STAGES),$(TOP_RESULTS)/$(stage).odb)

# outline, macros, tiles, rows and power grid
.PHONY: floorplan-top
floorplan-top: top-stale $(TOP_RESULTS)/1_2_yosys.v $(TOP_RESULTS)/1_2_yosys.sdc
	$(if $(ROUTER),,$(error ROUTER, the place-and-route command, is not set))
	$(TOP_ORFS) floorplan

# pins and global placement of the top's own cells, tiles and SRAMs fixed
.PHONY: place-top
place-top: floorplan-top
	$(TOP_ORFS) 3_3_place_gp
	cp $(TOP_RESULTS)/3_3_place_gp.def $(TOP_DEF)
	cp $(TOP_RESULTS)/3_3_place_gp.v $(TOP_PLACED_NETLIST)

# Floorplan targets held against the placed layout and the settings. The second run rotates one sector
# macro in the layout as read and must fail, which shows that the check sees such a fault.
FLOORPLAN_LEFS := $(TECH_LEF) $(STD_LEF) $(SRAM_LEFS) $(TOP_TILE_LEF)
TOP_CHECK := python3 scripts/check_floorplan.py top --def $(TOP_DEF) --config $(TOP_CONFIG) \
	--lef $(FLOORPLAN_LEFS) --tile-def $(TILE_BUILD)/sdm_tile.place.def

.PHONY: check-floorplan-top
check-floorplan-top: $(TILE_BUILD)/sdm_tile.place.def
	$(TOP_CHECK)
	@$(TOP_CHECK) --inject rotate-macro > $(TOP_BUILD)/check_fault.log; status=$$?; \
		grep -E '^(NOTE|FAIL)' $(TOP_BUILD)/check_fault.log; \
		test $$status -eq 1 && grep -q '^FAIL blocks/srams' $(TOP_BUILD)/check_fault.log

.PHONY: check-floorplan-tile
check-floorplan-tile: $(TILE_BUILD)/sdm_tile.place.def
	python3 scripts/check_floorplan.py tile --def $< --config $(TILE_CONFIG) --lef $(TECH_LEF) $(STD_LEF)

.PHONY: image-top
image-top:
	LAYOUT_DEF=$(TOP_DEF) LAYOUT_LEFS="$(FLOORPLAN_LEFS)" \
	LAYOUT_IMAGE=$(abspath $(TOP_BUILD))/sdm_top.place.png QT_QPA_PLATFORM=offscreen \
	$(OPENROAD) -no_splash -exit flow/sdm_top/save_image.tcl > $(TOP_BUILD)/image.log 2>&1 \
		|| { tail -n 20 $(TOP_BUILD)/image.log; false; }
