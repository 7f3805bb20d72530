# Synthesis, layout and equivalence rules, included by the main Makefile.
# Each tool runs on THREADS threads. Layouts repeat exactly only at the same thread count, so every
# layout of record is made with the default.

THREADS ?= 8
FLOW_MAKE := $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))
FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk

GATESYN ?= gatesyn
LAYPNR ?= /usr/local/bin/laypnr
# the place-and-route command under a neutral name, for the make fragments outside tools/
ROUTER := $(LAYPNR)
EQCHECK ?= eqcheck
OPENROAD ?= openroad
SIGNOFF ?= signoff
SIGNOFF_SDC_DIR ?= /opt/signoff

# kit
KIT_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
STD_SLOW_LIB := $(KIT_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
TECH_LEF := $(KIT_DIR)/lef/sg13g2_tech.lef
STD_LEF := $(KIT_DIR)/lef/sg13g2_stdcell.lef
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_NAMES := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist
SRAM_SLOW_LIBS := $(foreach name,$(SRAM_NAMES),$(SRAM_DIR)/lib/$(name)_slow_1p08V_125C.lib)
SRAM_LEFS := $(foreach name,$(SRAM_NAMES),$(SRAM_DIR)/lef/$(name).lef)

# Scan flops are left to the layout, which swaps them in after the floorplan.
SYNTH_DONT_USE := sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdf*

# synthesis: $(call synthesize,top,folder,sources,sdc,include folders,black boxes,more libraries,more LEFs[,0])
# A ninth argument of 0 lets synthesis drop registers that are constant or equal (make registers-top only).
define synthesize
	mkdir -p $(2)
	SYNTH_KEEP_REGISTERS=$(if $(9),$(9),1) SYNTH_TOP=$(1) SYNTH_DIR=$(2) SYNTH_FILES="$(3)" SYNTH_SDC=$(4) SYNTH_SDC_DIR=$(SIGNOFF_SDC_DIR) \
	SYNTH_INCLUDES="$(5)" SYNTH_BLACKBOXES="$(6)" SYNTH_LIBS="$(STD_SLOW_LIB) $(7)" \
	SYNTH_TECH_LEF=$(TECH_LEF) SYNTH_LEFS="$(STD_LEF) $(8)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	SYNTH_THREADS=$(THREADS) $(GATESYN) tools/synth.tcl > $(2)/synth.log 2>&1 \
		|| { tail -n 30 $(2)/synth.log; false; }
	grep -E '^(cells|registers|area|worst slack)' $(2)/results.txt
endef

# Equivalence of a routed netlist with the RTL: $(call eqcheck_final,TILE or TOP,folder,netlist filter)
# leaves the checker's exit status in $$status. The checker refuses links and inputs in its own folder,
# so it runs in the real folder with its inputs one folder below. The top's synthesis stages know the
# tile only as a library cell, so every stage file gets the reference's boxes as well; the checker takes
# the stages as hints and believes nothing in them.
comma := ,

# The netlist copy keeps scan_out as an inner wire, because the reference lacks it.
EQ_SCAN_OUT := awk '/^module / { head = 1 } \
	head { text = text $$0 "\n"; if (!/\);/) next; sub(/\n *scan_out,/, "", text); sub(/,\n *scan_out\);/, ");", text); \
	printf "%s", text; head = 0; text = ""; next } \
	/^ *output (\[[0-9:]*\] )?scan_out;$$/ { sub(/output/, "wire") } { print }'

define eqcheck_final
	rm -rf $(2)
	mkdir -p $(2)/in
	$(GATESYN) ref --top $($(1)_EQ_MODULE) $(addprefix --lib ,$($(1)_EQ_LIBS)) -I $($(1)_EQ_INCLUDE) $($(1)_EQ_BOXES) \
		--remove-port scan_out --findings $(2)/findings.txt -o $(2)/in/reference.v $($(1)_RTL) \
		> $(2)/reference.log 2>&1 || { tail -n 20 $(2)/reference.log; false; }
	cp $($(1)_EQ_NETLIST) $(2)/final.v
	tail -n 1 $(2)/final.v | grep -q '^endmodule' || { echo "$(2)/final.v is cut short"; false; }
	$(3) < $(2)/final.v | $(EQ_SCAN_OUT) | $($(1)_EQ_SCAN_IN) > $(2)/in/netlist.v
	! grep -q '^ *output .*scan_out;' $(2)/in/netlist.v
	test $$(grep -c "^ *\.scan_in([0-9]*'b0)" $(2)/in/netlist.v) -eq $$(grep -c '^ *sdm_tile ' $(2)/in/netlist.v)
	cp -r $($(1)_EQ_STAGES) $(2)/in/stages
	for stage in $(2)/in/stages/*.v; do cat $(2)/in/reference.v.boxes >> $$stage; done
	sed -e 's|@TOP@|$($(1)_EQ_MODULE)|g' -e 's|@LIBRARY@|$(realpath $(firstword $($(1)_EQ_LIBS)))|g' \
		-e "s|@LIBRARIES@|$(subst $(eval) ,$(comma) ,$(foreach lib,$($(1)_EQ_LIBS),'$(realpath $(lib))'))|" \
		-e 's|@THREADS@|$(THREADS)|g' -e 's|@BUDGET@|$($(1)_EQ_BUDGET)|g' $($(1)_EQ_JOB) > $(2)/job.yaml
	! grep '@[A-Z]*@' $(2)/job.yaml
	cd $$(realpath $(2)) && /usr/bin/time -f 'wall %e s, peak %M kB' -o time.txt $(EQCHECK) --config job.yaml > run.log 2>&1; \
		status=$$?; grep -v 'is at work' run.log | tail -n 5; cat time.txt; echo "equivalence check exit $$status"
endef

# Fault copy: the first NAND2 that synthesis named (_N_) becomes an AND2. The proof must end in a
# difference (exit 1), so no answer fails as well.
EQ_FAULT := awk '!done && /^ *sg13g2_nand2_1 _[0-9]+_ / { sub(/sg13g2_nand2_1/, "sg13g2_and2_1"); \
	print "fault at " $$2 > "/dev/stderr"; swap = 1; done = 1 } swap { sub(/\.Y\(/, ".X("); if (/\);/) swap = 0 } { print }'

define eqcheck_fault
	$(call eqcheck_final,$(1),$(2),$(EQ_FAULT)); \
		test $$(grep -c '^ *sg13g2_and2_1 ' in/netlist.v) -eq $$(( $$(grep -c '^ *sg13g2_and2_1 ' final.v) + 1 )) \
		&& test $$status -eq 1
endef

# ---------------------------------------------------------------- tile

TILE_RTL := $(sort $(wildcard rtl/tile/*.v)) rtl/lib/sdm_clock_gate.v rtl/lib/sdm_reset_sync.v
TILE_SDC := flow/constraints/sdm_tile.sdc
TILE_CONFIG := flow/sdm_tile/config.mk
TILE_BUILD := build/sdm_tile
TILE_NETLIST := $(TILE_BUILD)/synth/sdm_tile.v

$(TILE_NETLIST): $(TILE_RTL) rtl/sdm_params.vh $(TILE_SDC) tools/synth.tcl
	$(call synthesize,sdm_tile,$(TILE_BUILD)/synth,$(TILE_RTL),$(TILE_SDC),rtl)

.PHONY: synth-tile
synth-tile: $(TILE_NETLIST)

# Sizing trial: the tile for 3, 4 and 5 candidates, each from a copy of the header in the build folder.
TILE_CANDS := 3 4 5

.PHONY: synth-tile-cands
synth-tile-cands: $(TILE_RTL) rtl/sdm_params.vh $(TILE_SDC) tools/synth.tcl
	@for cands in $(TILE_CANDS); do \
		folder=$(TILE_BUILD)/cands/$$cands; \
		mkdir -p $$folder/include; \
		sed 's/define SDM_CANDS .*/define SDM_CANDS '$$cands'/' rtl/sdm_params.vh > $$folder/include/sdm_params.vh; \
		$(FLOW_MAKE) tile-cands-run CANDS_FOLDER=$$folder || exit 1; \
	done
	@printf 'CANDS  cells  registers  area_um2\n'
	@for cands in $(TILE_CANDS); do \
		awk -v cands=$$cands '/^cells/ {c=$$2} /^registers/ {r=$$2} /^area/ {a=$$2} END {printf "%5s  %5s  %9s  %8s\n", cands, c, r, a}' \
			$(TILE_BUILD)/cands/$$cands/results.txt; \
	done

.PHONY: tile-cands-run
tile-cands-run:
	$(call synthesize,sdm_tile,$(CANDS_FOLDER),$(TILE_RTL),$(TILE_SDC),$(CANDS_FOLDER)/include rtl)

# Layout through OpenROAD-flow-scripts. Synthesis is never run there: the netlist and constraints are
# copied in, and make is told (-o) not to rebuild them. A stage whose own scripts or settings changed
# is deleted first, so that the flow restarts from it.
TILE_WORK := $(TILE_BUILD)/orfs
TILE_RESULTS := $(TILE_WORK)/results/ihp-sg13g2/sdm_tile/base
TILE_REPORTS := $(TILE_WORK)/reports/ihp-sg13g2/sdm_tile/base
TILE_LOGS := $(TILE_WORK)/logs/ihp-sg13g2/sdm_tile/base
TILE_ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(TILE_CONFIG) \
	WORK_HOME=$(TILE_WORK) FLOW_HOME=$(FLOW_HOME) OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(THREADS) \
	SYNTH_NETLIST_FILES=$(TILE_NETLIST) \
	-o $(TILE_RESULTS)/1_2_yosys.v -o $(TILE_RESULTS)/1_2_yosys.sdc

# A netlist or SDC that synthesis wrote again unchanged keeps its date here, so the layout does not restart.
$(TILE_RESULTS)/1_2_yosys.v: $(TILE_NETLIST)
	mkdir -p $(@D)
	cmp -s $< $@ || cp $< $@

$(TILE_RESULTS)/1_2_yosys.sdc: $(TILE_SDC)
	mkdir -p $(@D)
	cmp -s $< $@ || cp $< $@

TILE_STAGES := 1_synth 2_1_floorplan 2_4_floorplan_pdn 3_3_place_gp 4_1_cts 5_1_grt 5_2_route 5_3_fillcell
TILE_STAGE_INPUTS_1_synth := $(TILE_RESULTS)/1_2_yosys.v $(TILE_RESULTS)/1_2_yosys.sdc
TILE_STAGE_INPUTS_2_1_floorplan := flow/scripts/make_tracks.tcl flow/scripts/fastroute.tcl \
	flow/scripts/sdm_tile_pins.tcl flow/scripts/scan_swap.tcl flow/scripts/tapless.tcl
TILE_STAGE_INPUTS_2_4_floorplan_pdn := flow/scripts/sdm_tile_pdn.tcl
TILE_STAGE_INPUTS_3_3_place_gp := flow/scripts/sdm_tile_post_place.tcl flow/scripts/scan_stitch.tcl \
	flow/scripts/spare_cells.tcl
TILE_STAGE_INPUTS_4_1_cts := flow/scripts/post_cts.tcl flow/scripts/scan_gates.tcl

# The settings of each stage from placement on, by name; every other setting belongs to the floorplan.
# A stage restarts only when one of its own lines in the configuration changed.
TILE_SETTINGS_3_3_place_gp := GPL_TIMING_DRIVEN PLACE_DENSITY_LB_ADDON POST_GLOBAL_PLACE_TCL SCAN_CHAINS SPARE_SHARE
TILE_SETTINGS_4_1_cts := CTS_CLUSTER_SIZE CTS_BUF_LIST SKIP_CTS_REPAIR_TIMING POST_CTS_TCL HOLD_SLACK_MARGIN SCAN_GATES
TILE_SETTINGS_5_1_grt := MAX_REPAIR_ANTENNAS_ITER_GRT
TILE_SETTINGS_5_2_route := MAX_REPAIR_ANTENNAS_ITER_DRT
TILE_SETTINGS_5_3_fillcell := FILL_CELLS
TILE_LATER_SETTINGS := $(foreach stage,3_3_place_gp 4_1_cts 5_1_grt 5_2_route 5_3_fillcell,$(TILE_SETTINGS_$(stage)))
TILE_SETTINGS_PATTERN_2_1_floorplan := -v -E '^export ($(subst $(eval) ,|,$(strip $(TILE_LATER_SETTINGS)))) '
$(foreach stage,3_3_place_gp 4_1_cts 5_1_grt 5_2_route 5_3_fillcell,\
	$(eval TILE_SETTINGS_PATTERN_$(stage) := -E '^export ($(subst $(eval) ,|,$(strip $(TILE_SETTINGS_$(stage))))) '))

# A stage's settings file is written again only when its lines differ, so its date tells when they changed.
TILE_SETTINGS := $(TILE_BUILD)/settings
$(foreach stage,2_1_floorplan 3_3_place_gp 4_1_cts 5_1_grt 5_2_route 5_3_fillcell,\
	$(eval TILE_STAGE_INPUTS_$(stage) += $(TILE_SETTINGS)/$(stage).mk))

$(TILE_SETTINGS)/%.mk: FORCE
	@mkdir -p $(@D)
	@grep $(TILE_SETTINGS_PATTERN_$*) $(TILE_CONFIG) | grep -v '^#' > $@.new || true
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "settings of $* changed"; fi

.PHONY: FORCE
FORCE:

$(foreach stage,$(TILE_STAGES),$(eval $(TILE_RESULTS)/$(stage).odb: $(TILE_STAGE_INPUTS_$(stage)) ; rm -f $$@))

.PHONY: tile-stale
tile-stale: $(foreach stage,$(TILE_STAGES),$(TILE_RESULTS)/$(stage).odb)

# Through global placement: floorplan, PDN, scan swap, placement, scan stitch, spares, detailed placement.
.PHONY: place-tile
place-tile: tile-stale
	$(TILE_ORFS) place
	$(FLOW_MAKE) $(TILE_BUILD)/sdm_tile.place.def

# Clock tree, global routing with antenna repair, detailed routing and fill cells.
.PHONY: route-tile
route-tile: tile-stale
	$(TILE_ORFS) route

# Final database, DEF and GDS; sign-off reads the DEF and the GDS from the build folder.
TILE_FINAL_DEF := $(TILE_BUILD)/sdm_tile.final.def
TILE_GDS := $(TILE_BUILD)/sdm_tile.gds

.PHONY: final-tile gds-tile
final-tile: tile-stale
	$(TILE_ORFS) $(TILE_LOGS)/6_report.log
	$(FLOW_MAKE) $(TILE_FINAL_DEF) $(TILE_GDS)

gds-tile: final-tile

$(TILE_FINAL_DEF): $(TILE_RESULTS)/6_final.def
	cmp -s $< $@ || cp $< $@

# The flow merges the GDS on every call, so it is merged and copied only when the DEF changed.
$(TILE_GDS): $(TILE_FINAL_DEF)
	$(TILE_ORFS) gds
	cp $(TILE_RESULTS)/6_final.gds $@

# Hand-off views for the top: the abstract, and a timing model for each corner, each corner in a
# session of its own.
TILE_CORNERS := slow typ fast
TILE_CORNER_LIB_slow := $(KIT_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
TILE_CORNER_LIB_typ := $(KIT_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
TILE_CORNER_LIB_fast := $(KIT_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
TILE_LEF := $(TILE_BUILD)/sdm_tile.lef
TILE_LIBS := $(foreach corner,$(TILE_CORNERS),$(TILE_BUILD)/sdm_tile_$(corner).lib)
TILE_VIEWS := $(TILE_BUILD)/views

.PHONY: views-tile
views-tile: final-tile
	$(FLOW_MAKE) $(TILE_LEF) $(TILE_LIBS)
	grep -H . $(TILE_VIEWS)/*.slack.txt

$(TILE_BUILD)/sdm_tile_%.lib: $(TILE_FINAL_DEF) flow/scripts/write_views.tcl $(TILE_SDC)
	mkdir -p $(TILE_VIEWS)
	VIEW_CORNER=$* VIEW_WORK=$(TILE_VIEWS) VIEW_LIBS=$(TILE_CORNER_LIB_$*) VIEW_DB=$(TILE_RESULTS)/6_final.odb \
	VIEW_TECH_LEF=$(TECH_LEF) VIEW_RULES=$(KIT_DIR)/rcx_patterns.rules VIEW_SDC=$(TILE_SDC) VIEW_LIB=$@ \
	$(LAYPNR) -no_splash -threads $(THREADS) -exit flow/scripts/write_views.tcl > $(TILE_VIEWS)/$*.log 2>&1 \
		|| { tail -n 20 $(TILE_VIEWS)/$*.log; false; }

$(TILE_LEF): $(TILE_FINAL_DEF) flow/scripts/write_abstract.tcl
	mkdir -p $(TILE_VIEWS)
	VIEW_DB=$(TILE_RESULTS)/6_final.odb VIEW_LEF=$@ \
	$(LAYPNR) -no_splash -threads $(THREADS) -exit flow/scripts/write_abstract.tcl > $(TILE_VIEWS)/abstract.log 2>&1 \
		|| { tail -n 20 $(TILE_VIEWS)/abstract.log; false; }

# The placed layout as DEF and netlists, for the open tools, sign-off and the equivalence check.
$(TILE_BUILD)/sdm_tile.place.def: $(TILE_RESULTS)/3_place.odb flow/scripts/export_layout.tcl
	LAYOUT_DB=$< LAYOUT_DEF=$@ LAYOUT_NETLIST=$(TILE_BUILD)/sdm_tile.place.v \
	LAYOUT_EQ_NETLIST=$(TILE_BUILD)/sdm_tile.place.noscan.v LAYOUT_REMOVE_PORTS=scan_out \
	$(LAYPNR) -no_splash -threads $(THREADS) -exit flow/scripts/export_layout.tcl > $(TILE_BUILD)/export.log 2>&1 \
		|| { tail -n 20 $(TILE_BUILD)/export.log; false; }

# placed layout checks and a picture, in the open tools
.PHONY: check-tile
check-tile: $(TILE_BUILD)/sdm_tile.place.def
	LAYOUT_DEF=$< LAYOUT_SDC=$(TILE_SDC) LAYOUT_LEFS="$(TECH_LEF) $(STD_LEF)" LAYOUT_LIBS="$(STD_SLOW_LIB)" \
	$(OPENROAD) -no_splash -threads $(THREADS) -exit flow/scripts/check_layout.tcl > $(TILE_BUILD)/check.log 2>&1; \
		status=$$?; grep '^check_layout' $(TILE_BUILD)/check.log; \
		test $$status -eq 0 && grep -q '^check_layout: clean' $(TILE_BUILD)/check.log

.PHONY: image-tile
image-tile: $(TILE_BUILD)/sdm_tile.place.def
	LAYOUT_DEF=$< LAYOUT_LEFS="$(TECH_LEF) $(STD_LEF)" LAYOUT_IMAGE=$(TILE_BUILD)/sdm_tile.place.png \
	QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_splash -exit flow/scripts/save_layout_image.tcl > $(TILE_BUILD)/image.log 2>&1 \
		|| { tail -n 20 $(TILE_BUILD)/image.log; false; }

# Equivalence of the placed netlist with the RTL, scan_en held at 0 and scan_out taken off both sides.
# The checker refuses links and inputs in its own folder, so it runs in the real build folder with its
# inputs one folder below.
TILE_EQ := $(TILE_BUILD)/eqcheck
TILE_EQ_BUDGET ?= 1800

.PHONY: equiv-tile
equiv-tile: $(TILE_BUILD)/sdm_tile.place.def
	rm -rf $(TILE_EQ)
	mkdir -p $(TILE_EQ)/in
	$(GATESYN) ref --top sdm_tile --lib $(STD_SLOW_LIB) -I rtl --remove-port scan_out \
		-o $(TILE_EQ)/in/reference.v $(TILE_RTL) > $(TILE_EQ)/reference.log 2>&1 \
		|| { tail -n 20 $(TILE_EQ)/reference.log; false; }
	cp $(TILE_BUILD)/sdm_tile.place.noscan.v $(TILE_EQ)/in/netlist.v
	cp -r $(TILE_BUILD)/synth/stages $(TILE_EQ)/in/stages
	sed -e 's|@TOP@|sdm_tile|g' -e 's|@LIBRARY@|$(realpath $(STD_SLOW_LIB))|g' -e 's|@THREADS@|$(THREADS)|g' \
		-e 's|@BUDGET@|$(TILE_EQ_BUDGET)|g' tools/eqcheck_job.yaml > $(TILE_EQ)/job.yaml
	cd $$(realpath $(TILE_EQ)) && $(EQCHECK) --config job.yaml > run.log 2>&1; \
		status=$$?; tail -n 5 run.log; echo "equivalence check exit $$status"; test $$status -eq 0

# The routed netlist, checked as the top's is. The router writes it without fill and tap cells, so only
# scan_out needs changing. Note that equiv-tile clears the whole folder, these results included.
TILE_EQ_MODULE := sdm_tile
TILE_EQ_NETLIST := $(TILE_RESULTS)/6_final.v
TILE_EQ_LIBS := $(STD_SLOW_LIB)
TILE_EQ_BOXES :=
TILE_EQ_INCLUDE := rtl
TILE_EQ_STAGES := $(TILE_BUILD)/synth/stages
TILE_EQ_SCAN_IN := cat
TILE_EQ_JOB := tools/eqcheck_job.yaml

.PHONY: equiv-tile-final
equiv-tile-final:
	$(call eqcheck_final,TILE,$(TILE_EQ)/final,cat); test $$status -eq 0

.PHONY: equiv-tile-final-bad
equiv-tile-final-bad:
	$(call eqcheck_fault,TILE,$(TILE_EQ)/bad)

# ---------------------------------------------------------------- top

TOP_RTL := $(sort $(wildcard rtl/top/*.v)) $(sort $(wildcard rtl/lib/*.v)) rtl/tile/sdm_tile.v
TOP_SDC := flow/constraints/sdm_top.func.sdc
TOP_BUILD := build/sdm_top
# The tile is a black box, timed by its abstract once the tile's layout has written one.
TILE_ABSTRACT_LIB := $(wildcard $(TILE_BUILD)/sdm_tile_slow.lib)

# The present RTL, synthesized.
TOP_TARGET_NETLIST := $(TOP_BUILD)/synth/sdm_top.v

$(TOP_TARGET_NETLIST): $(TOP_RTL) rtl/sdm_params.vh $(TOP_SDC) tools/synth.tcl $(TILE_ABSTRACT_LIB)
	$(call synthesize,sdm_top,$(TOP_BUILD)/synth,$(TOP_RTL),$(TOP_SDC),rtl,sdm_tile,$(SRAM_SLOW_LIBS) $(TILE_ABSTRACT_LIB),$(SRAM_LEFS))

# The base: the RTL with Release 2.0's ring nodes (flow/sdm_top/eco/base_ring_nodes.patch), synthesized.
# The top's layout is made from it (mk/top_floorplan.mk).
TOP_BASE_PATCH := flow/sdm_top/eco/base_ring_nodes.patch
TOP_BASE_CHANGED := rtl/top/sdm_ring_control_node.v rtl/top/sdm_ring_table_node.v
TOP_BASE_DIR := $(TOP_BUILD)/base_rtl
TOP_BASE_RTL := $(filter-out $(TOP_BASE_CHANGED),$(TOP_RTL)) $(addprefix $(TOP_BASE_DIR)/,$(TOP_BASE_CHANGED))
TOP_BASE_NETLIST := $(TOP_BUILD)/synth_base/sdm_top.v

$(addprefix $(TOP_BASE_DIR)/,$(TOP_BASE_CHANGED)) &: $(TOP_BASE_CHANGED) $(TOP_BASE_PATCH)
	rm -rf $(TOP_BASE_DIR)
	mkdir -p $(TOP_BASE_DIR)/rtl/top
	cp $(TOP_BASE_CHANGED) $(TOP_BASE_DIR)/rtl/top/
	patch -s -d $(TOP_BASE_DIR) -p1 < $(TOP_BASE_PATCH)

$(TOP_BASE_NETLIST): $(TOP_BASE_RTL) rtl/sdm_params.vh $(TOP_SDC) tools/synth.tcl $(TILE_ABSTRACT_LIB)
	$(call synthesize,sdm_top,$(TOP_BUILD)/synth_base,$(TOP_BASE_RTL),$(TOP_SDC),rtl,sdm_tile,$(SRAM_SLOW_LIBS) $(TILE_ABSTRACT_LIB),$(SRAM_LEFS))

# The netlist of record: the base netlist changed by laypnr's update_netlist until its registers, blocks
# and ports get the signals of the present RTL's netlist, so that it keeps the base's structure everywhere
# else. Sign-off reads it as the synthesized netlist, and the layout takes it on after detailed routing.
# It is written again only when its content changed.
TOP_NETLIST := $(TOP_BUILD)/synth_eco/sdm_top.v

$(TOP_NETLIST): $(TOP_BASE_NETLIST) $(TOP_TARGET_NETLIST) tools/eco_synth.tcl $(TILE_LEF) $(TILE_ABSTRACT_LIB)
	mkdir -p $(@D)
	ECO_LEFS="$(TECH_LEF) $(STD_LEF) $(SRAM_LEFS) $(TILE_LEF)" ECO_LIBS="$(STD_SLOW_LIB) $(SRAM_SLOW_LIBS) $(TILE_ABSTRACT_LIB)" \
	ECO_BASE=$(TOP_BASE_NETLIST) ECO_TARGET=$(TOP_TARGET_NETLIST) ECO_OUT=$@.new \
	$(LAYPNR) -no_splash -threads $(THREADS) -exit tools/eco_synth.tcl > $(@D)/eco.log 2>&1 \
		|| { tail -n 20 $(@D)/eco.log; false; }
	grep 'ECO-00' $(@D)/eco.log
	cmp -s $@.new $@ && rm $@.new || mv $@.new $@

.PHONY: synth-top
synth-top: $(TOP_NETLIST)

# The top's registers that synthesis drops when it need not keep them all (constant or equal to another
# from reset on): the top synthesized again without the register-keeping policy, and the registers of
# the netlist of record that it lacks, by name, in build/sdm_top/registers/dropped.txt.
TOP_REGISTERS := $(TOP_BUILD)/registers

.PHONY: registers-top
registers-top: $(TOP_NETLIST)
	mkdir -p $(TOP_REGISTERS)
	$(call synthesize,sdm_top,$(TOP_REGISTERS)/synth,$(TOP_RTL),$(TOP_SDC),rtl,sdm_tile,$(SRAM_SLOW_LIBS) $(TILE_ABSTRACT_LIB),$(SRAM_LEFS),0)
	python3 scripts/dropped_registers.py --kept $(TOP_NETLIST) --free $(TOP_REGISTERS)/synth/sdm_top.v \
		--out $(TOP_REGISTERS)/dropped.txt

# The top's router hooks that use commands or options of the router's own, handed to the flow by
# mk/top_floorplan.mk: the global route kept to the real tracks (around the project's own hook), and
# repair on extracted wires after detailed routing, before the fill cells.
TOP_ROUTER_HOOKS := PRE_GLOBAL_ROUTE_TCL=$(abspath tools/global_route.tcl) PRE_FILLCELL_TCL=$(abspath tools/route_repair.tcl)
TOP_ROUTER_GRT_FILES := tools/global_route.tcl
TOP_ROUTER_HOOK_FILES := tools/route_repair.tcl

# Equivalence of the routed netlist with the RTL, the tile and the SRAMs compared at their pins. The routed
# netlist keeps the base synthesis' structure, so that synthesis' stages are the hints.
TOP_EQ := $(TOP_BUILD)/eqcheck
TOP_EQ_MODULE := sdm_top
TOP_EQ_NETLIST := $(TOP_BUILD)/orfs/results/ihp-sg13g2/sdm_top/base/6_final.v
TOP_EQ_LIBS := $(STD_SLOW_LIB) $(SRAM_SLOW_LIBS)
TOP_EQ_BOXES := --blackbox sdm_tile
TOP_EQ_INCLUDE := rtl
TOP_EQ_STAGES := $(TOP_BUILD)/synth_base/stages
TOP_EQ_JOB := tools/eqcheck_job_top.yaml
TOP_EQ_BUDGET ?= 2400

# The chains also run through the tiles, whose scan_in pins the RTL ties to 0. The copy ties them
# the same way: with scan_en at 0 the tile never reads them, as equiv-tile shows.
TOP_EQ_SCAN_IN := awk '/^ *\.scan_in\(/ { tie = 1; text = "" } \
	tie { text = text $$0; if (text ~ /\}\)/) { body = text; sub(/^.*\(\{/, "", body); sub(/\}\).*$$/, "", body); \
	rest = text; sub(/^.*\}\)/, "", rest); print "    .scan_in(" split(body, bits, ",") "'"'"'b0)" rest; tie = 0 } next } \
	{ print }'

.PHONY: equiv-top
equiv-top:
	$(call eqcheck_final,TOP,$(TOP_EQ)/final,cat); test $$status -eq 0

.PHONY: equiv-top-bad
equiv-top-bad:
	$(call eqcheck_fault,TOP,$(TOP_EQ)/bad)

# ---------------------------------------------------------------- CI and early sign-off

.PHONY: ci-flow
ci-flow: synth-tile
	$(FLOW_MAKE) place-tile
	$(FLOW_MAKE) check-tile
	$(FLOW_MAKE) equiv-tile

# Constraints and taps of each level before routing: the tile on its placed DEF, the top on its netlist.
.PHONY: early
early: $(TILE_BUILD)/sdm_tile.place.def $(TOP_TARGET_NETLIST)
	$(SIGNOFF) run signoff/sdm_tile.toml --early $(TILE_BUILD)/sdm_tile.place.def
	$(SIGNOFF) run signoff/sdm_top.toml --early $(TOP_TARGET_NETLIST)

