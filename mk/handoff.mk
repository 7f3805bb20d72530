# Hand-off views of both levels and of the top of Release 1.2, built from their final databases into build/handoff.
# Included by the Makefile after tools/flow.mk and mk/top_floorplan.mk, which give ROUTER, the kit's views
# and each level's results.

HANDOFF := build/handoff
HANDOFF_WORK := $(HANDOFF)/work
HANDOFF_RUN ?= $(shell git rev-parse --short HEAD)
HANDOFF_PYTHON ?= python3
# The tile's views came out the same at 4 and 8 threads, so the hand-off keeps to 4.
HANDOFF_THREADS ?= 4
HANDOFF_CORNERS := slow typ fast
HANDOFF_MODES := func shift

# ---------------------------------------------------------------- inputs

# The views are made only from what the flow left (make final-tile views-tile, make final-top), never by
# running it. Each level's inputs are hashed into a record that is rewritten only when they change, and
# every view of the level depends on that record instead of on the flow's own targets.
HANDOFF_DB_sdm_tile := $(TILE_RESULTS)/6_final.odb
HANDOFF_FLOW_DEF_sdm_tile := $(TILE_RESULTS)/6_final.def
HANDOFF_DEF_sdm_tile := $(TILE_FINAL_DEF)
HANDOFF_FLOW_sdm_tile := final-tile views-tile
HANDOFF_SOURCES_sdm_tile := $(HANDOFF_DB_sdm_tile) $(TILE_FINAL_DEF) $(TILE_GDS) $(TILE_LEF) $(TILE_LIBS)
HANDOFF_ORDER_sdm_tile := $(foreach view,$(TILE_GDS) $(TILE_LEF) $(TILE_LIBS),$(view):$(TILE_FINAL_DEF))

HANDOFF_DB_sdm_top := $(TOP_RESULTS)/6_final.odb
HANDOFF_FLOW_DEF_sdm_top := $(TOP_RESULTS)/6_final.def
HANDOFF_DEF_sdm_top := $(TOP_FINAL_DEF)
HANDOFF_FLOW_sdm_top := final-top
HANDOFF_SOURCES_sdm_top := $(HANDOFF_DB_sdm_top) $(TOP_FINAL_DEF) $(TOP_GDS)
# The top's GDS merges the tile's at the time it is written, so it must not be older than the tile's.
HANDOFF_ORDER_sdm_top := $(TOP_GDS):$(TOP_FINAL_DEF) $(TOP_GDS):$(TILE_GDS)
# The tile views that the top was laid out with must still be the tile's own.
HANDOFF_SAME_sdm_top := $(TOP_TILE_LEF):$(TILE_LEF) \
	$(foreach corner,$(HANDOFF_CORNERS),$(TOP_VIEWS)/sdm_tile_$(corner).lib:$(TILE_BUILD)/sdm_tile_$(corner).lib)

HANDOFF_RECORD = $(HANDOFF_WORK)/$(1)/sources.sha256
HANDOFF_RUN_RECORD := $(HANDOFF_WORK)/run.txt
HANDOFF_COMMIT = $(shell git rev-parse HEAD)$(if $(shell git status --porcelain --untracked-files=no),+modified)

# A new run name or commit remakes every view, so that the manifest's run and commit hold for all of them.
$(HANDOFF_RUN_RECORD): FORCE
	@mkdir -p $(@D)
	@printf 'run %s\ncommit %s\n' '$(HANDOFF_RUN)' '$(HANDOFF_COMMIT)' > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; rm -f $(HANDOFF)/MANIFEST.csv; echo "handoff: run $(HANDOFF_RUN)"; fi

$(HANDOFF_WORK)/%/sources.sha256: FORCE
	@mkdir -p $(@D)
	@for file in $(HANDOFF_SOURCES_$*) $(HANDOFF_FLOW_DEF_$*) $(subst :, ,$(HANDOFF_SAME_$*)); do \
		test -s $$file || { echo "handoff: $$file is missing or empty; make $(HANDOFF_FLOW_$*) writes it" >&2; exit 1; }; \
	done
	@cmp -s $(HANDOFF_FLOW_DEF_$*) $(HANDOFF_DEF_$*) || { \
		echo "handoff: $(HANDOFF_DEF_$*) differs from $(HANDOFF_FLOW_DEF_$*); run make $(HANDOFF_FLOW_$*)" >&2; exit 1; }
	@for pair in $(HANDOFF_ORDER_$*); do \
		if test $${pair##*:} -nt $${pair%%:*}; then \
			echo "handoff: $${pair%%:*} is older than $${pair##*:}; run make $(HANDOFF_FLOW_$*)" >&2; exit 1; \
		fi; \
	done
	@for pair in $(HANDOFF_SAME_$*); do \
		cmp -s $${pair%%:*} $${pair##*:} || { \
			echo "handoff: $${pair%%:*} differs from $${pair##*:}, so $* was laid out with other views; run make $(HANDOFF_FLOW_$*)" >&2; exit 1; }; \
	done
	@sha256sum $(HANDOFF_SOURCES_$*) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; rm -f $(HANDOFF)/MANIFEST.csv; echo "handoff: new inputs of $*"; fi

HANDOFF_INPUTS = $(HANDOFF_RUN_RECORD) $(call HANDOFF_RECORD,$(1))

# ---------------------------------------------------------------- views

# Each view is written under a temporary name and moved into place once its step succeeded.
# $(call handoff_router,level,log name,script,environment)
define handoff_router
	@mkdir -p $(@D) $(HANDOFF_WORK)/$(1)
	$(4) $(ROUTER) -no_splash -threads $(HANDOFF_THREADS) -exit $(3) > $(HANDOFF_WORK)/$(1)/$(2).log 2>&1 \
		|| { tail -n 20 $(HANDOFF_WORK)/$(1)/$(2).log; false; }
endef

# $(call handoff_copy,file)
define handoff_copy
	@mkdir -p $(@D)
	cp $(1) $@.new
	mv $@.new $@
endef

# netlists: LEVEL.v for timing, LEVEL.lvs.v with the physical-only cells and the supplies
# $(call handoff_netlists,level)
define handoff_netlists
	$(call handoff_router,$(1),netlist,flow/scripts/handoff_netlist.tcl,HANDOFF_DB=$(HANDOFF_DB_$(1)) \
		HANDOFF_TIMING_NETLIST=$(HANDOFF)/$(1)/$(1).v.new HANDOFF_LVS_NETLIST=$(HANDOFF)/$(1)/$(1).lvs.v.new)
	mv $(HANDOFF)/$(1)/$(1).lvs.v.new $(HANDOFF)/$(1)/$(1).lvs.v
	mv $(HANDOFF)/$(1)/$(1).v.new $(HANDOFF)/$(1)/$(1).v
endef

# Parasitics, one extraction corner ($*) a session. The slow and fast corners scale the capacitance of the
# kit's nominal rules by the same factors as the tile's timing views.
HANDOFF_CAP_SCALE_slow := 1.12
HANDOFF_CAP_SCALE_typ := 1
HANDOFF_CAP_SCALE_fast := 0.88

# $(call handoff_spef,level)
define handoff_spef
	$(call handoff_router,$(1),spef_$*,flow/scripts/handoff_spef.tcl,HANDOFF_DB=$(HANDOFF_DB_$(1)) \
		HANDOFF_TECH_LEF=$(TECH_LEF) HANDOFF_RULES=$(KIT_DIR)/rcx_patterns.rules \
		HANDOFF_CAP_SCALE=$(HANDOFF_CAP_SCALE_$*) HANDOFF_SPEF=$@.new)
	mv $@.new $@
endef

# Constraints of one mode ($*) as plain SDC. SIGNOFF_MODE fixes the mode, and the helper that the constraints
# source is resolved into reference pins on the routed level, with every corner and its parasitics loaded.
HANDOFF_SRAM_LIBS = $(foreach name,$(SRAM_NAMES),$(SRAM_DIR)/lib/$(name)_$(1).lib)
HANDOFF_LIBS_sdm_tile_slow := $(TILE_CORNER_LIB_slow)
HANDOFF_LIBS_sdm_tile_typ := $(TILE_CORNER_LIB_typ)
HANDOFF_LIBS_sdm_tile_fast := $(TILE_CORNER_LIB_fast)
HANDOFF_LIBS_sdm_top_slow := $(TILE_CORNER_LIB_slow) $(call HANDOFF_SRAM_LIBS,slow_1p08V_125C) $(TILE_BUILD)/sdm_tile_slow.lib
HANDOFF_LIBS_sdm_top_typ := $(TILE_CORNER_LIB_typ) $(call HANDOFF_SRAM_LIBS,typ_1p20V_25C) $(TILE_BUILD)/sdm_tile_typ.lib
# The kit characterizes the SRAMs' fast corner at -55 C and the cells' at -40 C.
HANDOFF_LIBS_sdm_top_fast := $(TILE_CORNER_LIB_fast) $(call HANDOFF_SRAM_LIBS,fast_1p32V_m55C) $(TILE_BUILD)/sdm_tile_fast.lib

# $(call handoff_sdc,level,constraints)
define handoff_sdc
	$(call handoff_router,$(1),sdc_$*,flow/scripts/handoff_sdc.tcl,SIGNOFF_MODE=$* HANDOFF_DB=$(HANDOFF_DB_$(1)) \
		HANDOFF_CORNERS="$(HANDOFF_CORNERS)" $(foreach corner,$(HANDOFF_CORNERS),\
			HANDOFF_LIBS_$(corner)="$(HANDOFF_LIBS_$(1)_$(corner))" HANDOFF_SPEF_$(corner)=$(HANDOFF)/$(1)/$(1)_$(corner).spef) \
		HANDOFF_SDC_SOURCE=$(2) HANDOFF_SDC=$@.new)
	mv $@.new $@
endef

# tile
HANDOFF_TILE := $(HANDOFF)/sdm_tile
HANDOFF_TILE_LIBS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TILE)/sdm_tile_$(corner).lib)
HANDOFF_TILE_SPEFS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TILE)/sdm_tile_$(corner).spef)
HANDOFF_TILE_SDCS := $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_TILE)/sdm_tile.$(mode).sdc)

$(HANDOFF_TILE)/sdm_tile.gds: $(call HANDOFF_INPUTS,sdm_tile)
	$(call handoff_copy,$(TILE_GDS))

# the abstract that the top was laid out with
$(HANDOFF_TILE)/sdm_tile.lef: $(call HANDOFF_INPUTS,sdm_tile)
	$(call handoff_copy,$(TILE_LEF))

# timing models, each corner written in a session of its own by the flow
$(HANDOFF_TILE_LIBS): $(HANDOFF_TILE)/sdm_tile_%.lib: $(call HANDOFF_INPUTS,sdm_tile)
	$(call handoff_copy,$(TILE_BUILD)/sdm_tile_$*.lib)

$(HANDOFF_TILE)/sdm_tile.v $(HANDOFF_TILE)/sdm_tile.lvs.v &: $(call HANDOFF_INPUTS,sdm_tile) flow/scripts/handoff_netlist.tcl
	$(call handoff_netlists,sdm_tile)

$(HANDOFF_TILE_SPEFS): $(HANDOFF_TILE)/sdm_tile_%.spef: $(call HANDOFF_INPUTS,sdm_tile) flow/scripts/handoff_spef.tcl
	$(call handoff_spef,sdm_tile)

$(HANDOFF_TILE_SDCS): $(HANDOFF_TILE)/sdm_tile.%.sdc: $(call HANDOFF_INPUTS,sdm_tile) flow/scripts/handoff_sdc.tcl \
		$(TILE_SDC) $(HANDOFF_TILE_SPEFS)
	$(call handoff_sdc,sdm_tile,$(TILE_SDC))

# top
HANDOFF_TOP := $(HANDOFF)/sdm_top
HANDOFF_TOP_SPEFS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TOP)/sdm_top_$(corner).spef)
HANDOFF_TOP_SDCS := $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_TOP)/sdm_top.$(mode).sdc)

# with the tile and the SRAMs merged in by the flow
$(HANDOFF_TOP)/sdm_top.gds: $(call HANDOFF_INPUTS,sdm_top)
	$(call handoff_copy,$(TOP_GDS))

# an abstract from the final database, written as the tile's
$(HANDOFF_TOP)/sdm_top.lef: $(call HANDOFF_INPUTS,sdm_top) flow/scripts/write_abstract.tcl
	$(call handoff_router,sdm_top,abstract,flow/scripts/write_abstract.tcl,VIEW_DB=$(HANDOFF_DB_sdm_top) VIEW_LEF=$@.new)
	mv $@.new $@

$(HANDOFF_TOP)/sdm_top.v $(HANDOFF_TOP)/sdm_top.lvs.v &: $(call HANDOFF_INPUTS,sdm_top) flow/scripts/handoff_netlist.tcl
	$(call handoff_netlists,sdm_top)

$(HANDOFF_TOP_SPEFS): $(HANDOFF_TOP)/sdm_top_%.spef: $(call HANDOFF_INPUTS,sdm_top) flow/scripts/handoff_spef.tcl
	$(call handoff_spef,sdm_top)

$(HANDOFF_TOP_SDCS): $(HANDOFF_TOP)/sdm_top.%.sdc: $(call HANDOFF_INPUTS,sdm_top) flow/scripts/handoff_sdc.tcl \
		flow/constraints/sdm_top.%.sdc $(HANDOFF_TOP_SPEFS)
	$(call handoff_sdc,sdm_top,flow/constraints/sdm_top.$*.sdc)

# top of Release 1.2
# ---------------------------------------------------------------- manifest and targets

HANDOFF_VIEWS_sdm_tile := $(addprefix $(HANDOFF_TILE)/,sdm_tile.gds sdm_tile.lef sdm_tile.v sdm_tile.lvs.v) \
	$(HANDOFF_TILE_LIBS) $(HANDOFF_TILE_SPEFS) $(HANDOFF_TILE_SDCS)
HANDOFF_VIEWS_sdm_top := $(addprefix $(HANDOFF_TOP)/,sdm_top.gds sdm_top.lef sdm_top.v sdm_top.lvs.v) \
	$(HANDOFF_TOP_SPEFS) $(HANDOFF_TOP_SDCS)

# What the manifest needs to mark estimates: the blocks that a level's extraction sees only as their
# abstracts, and the parasitics that the flow made each tile timing model from.
HANDOFF_BLOCKS_sdm_top := sdm_tile $(SRAM_NAMES)
HANDOFF_MADE_FROM_sdm_tile := $(foreach corner,$(HANDOFF_CORNERS),sdm_tile/sdm_tile_$(corner).lib=$(TILE_VIEWS)/$(corner).spef)
comma := ,

# $(call handoff_manifest,root,levels,manifest)
handoff_manifest = $(HANDOFF_PYTHON) scripts/handoff_manifest.py --root $(1) --run-record $(HANDOFF_RUN_RECORD) \
	$(foreach level,$(2),--sources $(level)=$(call HANDOFF_RECORD,$(level)) \
		$(if $(HANDOFF_BLOCKS_$(level)),--blocks $(level)=$(subst $(eval) ,$(comma),$(strip $(HANDOFF_BLOCKS_$(level))))) \
		$(addprefix --made-from ,$(HANDOFF_MADE_FROM_$(level)))) \
	--out $(3) $(patsubst $(HANDOFF)/%,%,$(foreach level,$(2),$(HANDOFF_VIEWS_$(level))))

.PHONY: handoff handoff-tile handoff-top handoff-check handoff-bad
handoff: $(HANDOFF_VIEWS_sdm_tile) $(HANDOFF_VIEWS_sdm_top)
	$(call handoff_manifest,$(HANDOFF),sdm_tile sdm_top,$(HANDOFF)/MANIFEST.csv)

handoff-tile: $(HANDOFF_VIEWS_sdm_tile)
	$(call handoff_manifest,$(HANDOFF),sdm_tile,$(HANDOFF)/MANIFEST.csv)

handoff-top: $(HANDOFF_VIEWS_sdm_top)
	$(call handoff_manifest,$(HANDOFF),sdm_top,$(HANDOFF)/MANIFEST.csv)

# every file that the manifest lists, held to its size and hash
handoff-check:
	$(HANDOFF_PYTHON) scripts/handoff_manifest.py --check $(HANDOFF)/MANIFEST.csv

# The tile's views linked into a scratch folder, with one view gone, then one empty, then one changed
# after its manifest was written: the manifest and the check must each fail on their own fault.
HANDOFF_BAD := $(HANDOFF_WORK)/bad

handoff-bad: $(HANDOFF_VIEWS_sdm_tile)
	rm -rf $(HANDOFF_BAD)
	mkdir -p $(HANDOFF_BAD)
	cp -al $(HANDOFF)/sdm_tile $(HANDOFF_BAD)/sdm_tile
	rm $(HANDOFF_BAD)/sdm_tile/sdm_tile_fast.spef
	@if $(call handoff_manifest,$(HANDOFF_BAD),sdm_tile,$(HANDOFF_BAD)/MANIFEST.csv) > $(HANDOFF_BAD)/missing.log 2>&1; then \
		echo "handoff-bad: a missing SPEF passed"; exit 1; fi
	grep 'missing.*sdm_tile_fast.spef' $(HANDOFF_BAD)/missing.log
	ln $(HANDOFF)/sdm_tile/sdm_tile_fast.spef $(HANDOFF_BAD)/sdm_tile/sdm_tile_fast.spef
	rm $(HANDOFF_BAD)/sdm_tile/sdm_tile.shift.sdc
	touch $(HANDOFF_BAD)/sdm_tile/sdm_tile.shift.sdc
	@if $(call handoff_manifest,$(HANDOFF_BAD),sdm_tile,$(HANDOFF_BAD)/MANIFEST.csv) > $(HANDOFF_BAD)/empty.log 2>&1; then \
		echo "handoff-bad: an empty SDC passed"; exit 1; fi
	grep 'empty.*sdm_tile.shift.sdc' $(HANDOFF_BAD)/empty.log
	rm $(HANDOFF_BAD)/sdm_tile/sdm_tile.shift.sdc
	ln $(HANDOFF)/sdm_tile/sdm_tile.shift.sdc $(HANDOFF_BAD)/sdm_tile/sdm_tile.shift.sdc
	$(call handoff_manifest,$(HANDOFF_BAD),sdm_tile,$(HANDOFF_BAD)/MANIFEST.csv) > $(HANDOFF_BAD)/good.log
	rm $(HANDOFF_BAD)/sdm_tile/sdm_tile.func.sdc
	{ cat $(HANDOFF)/sdm_tile/sdm_tile.func.sdc; echo 'set_max_transition 1.0 [current_design]'; } > $(HANDOFF_BAD)/sdm_tile/sdm_tile.func.sdc
	@if $(HANDOFF_PYTHON) scripts/handoff_manifest.py --check $(HANDOFF_BAD)/MANIFEST.csv > $(HANDOFF_BAD)/changed.log 2>&1; then \
		echo "handoff-bad: a changed SDC passed the check"; exit 1; fi
	grep 'sdm_tile.func.sdc' $(HANDOFF_BAD)/changed.log
	@echo "handoff-bad: the missing, the empty and the changed view each failed"
