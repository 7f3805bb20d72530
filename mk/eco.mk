# Release 1.2: the credit depth of 24 words as a metal-only change on the routed top of Release 1.1.
# Included by the main Makefile after tools/flow.mk and mk/top_floorplan.mk.
#
# The frozen design's RTL, bench, flow and scripts stay as they are, and make builds Release 1.1 from
# them first. The change lives in eco/$(ECO): patches for a copy of the sources (applied here in the
# build folder, in name order), and the script that edits the routed database with spare gates.

ECO := llr_credits_24
ECO_DIR := eco/$(ECO)
ECO_BUILD := build/eco/$(ECO)
ECO_SRC := $(ECO_BUILD)/src
ECO_PATCHES := $(sort $(wildcard $(ECO_DIR)/*.patch))
# the parts of the project that a patch may change; the copy holds only these
ECO_COPIED := rtl tb tests designs
ECO_BASE_FILES := $(shell git ls-files $(ECO_COPIED) 2>/dev/null)

# A copy of the sources with the patches applied. Each patch must apply cleanly, with no fuzz.
$(ECO_SRC)/.applied: $(ECO_PATCHES) $(ECO_BASE_FILES)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r $(ECO_COPIED) $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
		echo "applying $$patch"; \
		patch -p1 --fuzz=0 --no-backup-if-mismatch -d $(ECO_SRC) < $$patch || exit 1; \
	done
	! find $(ECO_SRC) -name '*.rej' | grep .
	touch $@

.PHONY: eco-src
eco-src: $(ECO_SRC)/.applied

# The patched design description for sign-off: the RTL and the bench from the copy, everything else
# (cases, specification, model, flow) from the project.
ECO_DESIGN := $(ECO_BUILD)/sdm_top.json
$(ECO_DESIGN): $(ECO_SRC)/.applied scripts/eco_design.py
	python3 scripts/eco_design.py --design $(ECO_SRC)/designs/sdm_top.json --source $(ECO_SRC) --output $@

.PHONY: eco-design
eco-design: $(ECO_DESIGN)

# Synthesis of the patched RTL, as the base's: sign-off's equivalence reads it as files.synth.
ECO_RTL = $(sort $(wildcard $(ECO_SRC)/rtl/top/*.v)) $(sort $(wildcard $(ECO_SRC)/rtl/lib/*.v)) \
	$(ECO_SRC)/rtl/tile/sdm_tile.v
ECO_NETLIST := $(ECO_BUILD)/synth/sdm_top.v
$(ECO_NETLIST): $(ECO_SRC)/.applied $(TOP_SDC) tools/synth.tcl $(TILE_ABSTRACT_LIB)
	$(call synthesize,sdm_top,$(ECO_BUILD)/synth,$(ECO_RTL),$(TOP_SDC),$(ECO_SRC)/rtl,sdm_tile,$(SRAM_SLOW_LIBS) $(TILE_ABSTRACT_LIB),$(SRAM_LEFS))

.PHONY: synth-eco
synth-eco: $(ECO_NETLIST)

# The change's layout: the routed top of Release 1.1 edited by eco/$(ECO)/eco.tcl, finished by the
# flow as a variant of its own.
ECO_VARIANT := eco
ECO_RESULTS := $(TOP_WORK)/results/ihp-sg13g2/sdm_top/$(ECO_VARIANT)
ECO_REPORTS := $(TOP_WORK)/reports/ihp-sg13g2/sdm_top/$(ECO_VARIANT)
ECO_LOGS := $(TOP_WORK)/logs/ihp-sg13g2/sdm_top/$(ECO_VARIANT)
ECO_FINAL_NETLIST := $(ECO_RESULTS)/6_final.v
ECO_FINAL_DEF := $(ECO_BUILD)/sdm_top.final.def
ECO_GDS := $(ECO_BUILD)/sdm_top.gds
# sign-off's run of the change, which the own checks read as they read build/signoff/sdm_top
ECO_SIGNOFF := build/signoff/sdm_top_eco

# The change on the routed top: the base's final database and constraints are copied into the
# variant's results as its start, the script edits and routes, and the flow's final report and GDS
# merge follow as for the base.
ECO_START := 6_eco_start
ECO_FLOW := $(subst -o $(TOP_RESULTS)/1_2_yosys.v -o $(TOP_RESULTS)/1_2_yosys.sdc,,$(TOP_ORFS)) FLOW_VARIANT=$(ECO_VARIANT)

$(ECO_RESULTS)/6_1_fill.odb: $(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/6_1_fill.sdc $(ECO_DIR)/eco.tcl $(ECO_ROUTE_HOOK) \
		flow/scripts/signoff_parasitics.tcl
	rm -rf $(ECO_RESULTS) $(ECO_REPORTS) $(ECO_LOGS)
	mkdir -p $(ECO_RESULTS) $(ECO_REPORTS) $(ECO_LOGS) $(ECO_BUILD)
	cp $(TOP_RESULTS)/6_final.odb $(ECO_RESULTS)/$(ECO_START).odb
	cp $(TOP_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/$(ECO_START).sdc
	ECO_START=$(ECO_START) ECO_ROUTE=$(abspath $(ECO_ROUTE_HOOK)) ECO_RECORD=$(abspath $(ECO_REPORTS))/6_eco.rpt \
		$(ECO_FLOW) run RUN_SCRIPT=$(abspath $(ECO_DIR)/eco.tcl) RUN_LOG_NAME_STEM=6_eco > $(ECO_BUILD)/eco.log 2>&1 \
		|| { tail -n 30 $(ECO_BUILD)/eco.log; false; }
	grep '^eco:' $(ECO_BUILD)/eco.log
	test -f $@

.PHONY: eco-layout
eco-layout: $(ECO_RESULTS)/6_1_fill.odb

# The flow's final report (database, DEF, netlist, SPEF) and GDS merge of the variant.
$(ECO_RESULTS)/6_final.def: $(ECO_RESULTS)/6_1_fill.odb
	mkdir -p $(ECO_BUILD)
	$(ECO_FLOW) do-6_report > $(ECO_BUILD)/final.log 2>&1 || { tail -n 30 $(ECO_BUILD)/final.log; false; }
	test -f $@ && test -f $(ECO_FINAL_NETLIST)

$(ECO_FINAL_DEF): $(ECO_RESULTS)/6_final.def
	cmp -s $< $@ || cp $< $@

$(ECO_GDS): $(ECO_FINAL_DEF) $(TOP_SETTINGS)/6_final.mk
	$(ECO_FLOW) do-gds > $(ECO_BUILD)/gds.log 2>&1 || { tail -n 30 $(ECO_BUILD)/gds.log; false; }
	cp $(ECO_RESULTS)/6_final.gds $@

.PHONY: final-eco
final-eco: $(ECO_FINAL_DEF) $(ECO_GDS) $(ECO_NETLIST) $(ECO_DESIGN)

# results of the own checks on the change's top (mk/eco_checks.mk lists them)
ECO_CHECK_RESULTS := build/check_results_eco.txt

# Setup and hold through the credit counter at both corners, flat with the tiles, on sign-off's
# parasitics of the change (figures for run record E01). LOOP_RUN names the top's sign-off run.
LOOP_RUN ?= $(ECO_SIGNOFF)
.PHONY: credit-loop-timing
credit-loop-timing:
	@mkdir -p $(ECO_BUILD)/checks
	@for corner in $(CHECK_CORNERS); do \
		FLAT_TOP=$(LOOP_RUN) FLAT_TILE=build/signoff/sdm_tile FLAT_CORNER=$$corner \
		timeout 3600 $(STA) -no_init -no_splash -threads $(CHECK_THREADS) -exit scripts/credit_loop_timing.tcl \
			> $(ECO_BUILD)/checks/credit_loop_$$corner.log 2>&1 || { tail -n 3 $(ECO_BUILD)/checks/credit_loop_$$corner.log; exit 1; }; \
		grep '^credit loop' $(ECO_BUILD)/checks/credit_loop_$$corner.log; \
	done
