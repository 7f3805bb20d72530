# Own layout checks: DC current density, flat timing, clock insertion delay and the bus record.
# They read what sign-off leaves in build/signoff/LEVEL/ and the levels' final DEFs.

LAYOUT_CHECKS := build/layout_checks
CHECK_PYTHON ?= python3
STA ?= sta
OPENROAD ?= openroad
CHECK_THREADS ?= 4
PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT FLOW_HOME

KIT_VIEWS := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_VIEWS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MACROS := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist
LEVEL_LEFS := $(KIT_VIEWS)/lef/sg13g2_tech.lef $(KIT_VIEWS)/lef/sg13g2_stdcell.lef
TOP_LEFS := $(LEVEL_LEFS) $(foreach macro,$(SRAM_MACROS),$(SRAM_VIEWS)/lef/$(macro).lef) build/sdm_tile/sdm_tile.lef

# sign-off's corners, with the first word of each naming the tile's Liberty and the SRAMs' views
CHECK_CORNERS := slow_1p08V_125C fast_1p32V_m40C
corner_role = $(firstword $(subst _, ,$(1)))
corner_libs = $(KIT_VIEWS)/lib/sg13g2_stdcell_$(1).lib \
	$(foreach macro,$(SRAM_MACROS),$(wildcard $(SRAM_VIEWS)/lib/$(macro)_$(call corner_role,$(1))_*.lib))

LEVEL_DEF_sdm_tile := build/sdm_tile/sdm_tile.final.def
LEVEL_DEF_sdm_top := build/sdm_top/sdm_top.final.def
LEVEL_SDC_sdm_tile := flow/constraints/sdm_tile.sdc
LEVEL_SDC_sdm_top := flow/constraints/sdm_top.func.sdc
LEVEL_LEFS_sdm_tile := $(LEVEL_LEFS)
LEVEL_LEFS_sdm_top := $(TOP_LEFS)
LEVEL_LIBS_sdm_tile = $(call corner_libs,$(1))
LEVEL_LIBS_sdm_top = $(call corner_libs,$(1)) build/sdm_tile/sdm_tile_$(call corner_role,$(1)).lib

.PHONY: layout-checks check-current check-current-bad check-current-bad-strap check-current-bad-via \
	flat-timing flat-timing-bad clock-report clock-report-bad bus-record bus-record-bad

layout-checks: check-current flat-timing clock-report bus-record

# ---------------------------------------------------------------- DC current density

# The levels' LEFs give the cells' and macros' supply pins, which the solver meshes beside the grid.
CURRENT_IR_sdm_tile ?= build/signoff/sdm_tile/ir
CURRENT_IR_sdm_top ?= build/signoff/sdm_top/ir
CURRENT_BAD_LEVEL ?= sdm_top
CURRENT_BAD := $(LAYOUT_CHECKS)/current_bad
CURRENT_RUN = $(CHECK_PYTHON) scripts/check_current_density.py --lef $(LEVEL_LEFS_$(1)) --def $(2) $(CURRENT_IR_$(1))

check-current:
	@status=0; \
	$(foreach level,sdm_tile sdm_top, \
		echo "== $(level)"; \
		$(call CURRENT_RUN,$(level),$(LEVEL_DEF_$(level))) || status=1;) \
	exit $$status

# A copy of the level's DEF with its most loaded strap narrowed to twice its limit must fail on density.
check-current-bad-strap:
	@mkdir -p $(CURRENT_BAD); \
	$(call CURRENT_RUN,$(CURRENT_BAD_LEVEL),$(LEVEL_DEF_$(CURRENT_BAD_LEVEL))) --narrow-strap $(CURRENT_BAD)/narrow.def \
		> $(CURRENT_BAD)/narrow_copy.log 2>&1; \
	grep '^narrowed' $(CURRENT_BAD)/narrow_copy.log || { tail -n 3 $(CURRENT_BAD)/narrow_copy.log; exit 1; }; \
	$(call CURRENT_RUN,$(CURRENT_BAD_LEVEL),$(CURRENT_BAD)/narrow.def) > $(CURRENT_BAD)/narrow.log 2>&1; \
	test $$? -eq 1 && grep ' over$$' $(CURRENT_BAD)/narrow.log \
		|| { tail -n 3 $(CURRENT_BAD)/narrow.log; echo 'check-current-bad-strap: the narrowed strap passed'; exit 1; }; \
	echo 'check-current-bad-strap: failed as expected'

# A copy without the most loaded Via4 stack over a macro must fail, since the currents still use that via.
check-current-bad-via:
	@mkdir -p $(CURRENT_BAD); \
	$(call CURRENT_RUN,$(CURRENT_BAD_LEVEL),$(LEVEL_DEF_$(CURRENT_BAD_LEVEL))) --drop-via Via4 $(CURRENT_BAD)/drop.def \
		> $(CURRENT_BAD)/drop_copy.log 2>&1; \
	grep '^took out' $(CURRENT_BAD)/drop_copy.log || { tail -n 3 $(CURRENT_BAD)/drop_copy.log; exit 1; }; \
	$(call CURRENT_RUN,$(CURRENT_BAD_LEVEL),$(CURRENT_BAD)/drop.def) > $(CURRENT_BAD)/drop.log 2>&1; \
	test $$? -eq 2 && grep 'no Via4 via of' $(CURRENT_BAD)/drop.log \
		|| { tail -n 3 $(CURRENT_BAD)/drop.log; echo 'check-current-bad-via: the missing via passed'; exit 1; }; \
	echo 'check-current-bad-via: failed as expected'

# Both bad copies of the real layout, then the stand-in cases of the self-test.
check-current-bad: check-current-bad-strap check-current-bad-via
	$(CHECK_PYTHON) scripts/check_current_density.py --lef $(firstword $(LEVEL_LEFS)) --self-test

# ---------------------------------------------------------------- flat timing

# $(call FLAT_RUN,corner,sign-off folder,the top's run when it lies elsewhere)
FLAT_RUN = FLAT_TOP=$(or $(3),$(2)/sdm_top) FLAT_TILE=$(2)/sdm_tile FLAT_CORNER=$(1) \
	timeout 3600 $(STA) -no_init -no_splash -threads $(CHECK_THREADS) -exit scripts/flat_timing.tcl

flat-timing:
	@mkdir -p $(LAYOUT_CHECKS); \
	status=0; \
	for corner in $(CHECK_CORNERS); do \
		$(call FLAT_RUN,$$corner,build/signoff) > $(LAYOUT_CHECKS)/flat_$$corner.log 2>&1 || status=1; \
		tail -n 2 $(LAYOUT_CHECKS)/flat_$$corner.log; \
	done; \
	exit $$status

# A stand-in hierarchy clocked at 0.8 ns must fail on setup, and again once its tile SPEF is gone; the
# top's own constraints on it must fail where sign-off's constraints (the port reference registers) are missing.
flat-timing-bad:
	@case=$(LAYOUT_CHECKS)/flat_bad; \
	rm -rf $$case; \
	$(CHECK_PYTHON) scripts/gen_flat_timing_case.py $$case --period 0.8 || exit 1; \
	FLAT_SDC=$$case/sdm_top.sdc $(call FLAT_RUN,slow_1p08V_125C,$$case) > $$case/slack.log 2>&1; \
	test $$? -eq 1 && grep -q 'flat timing FAIL' $$case/slack.log || { echo 'flat-timing-bad: no setup failure'; exit 1; }; \
	tail -n 2 $$case/slack.log; \
	rm $$case/sdm_tile/parasitics/slow_1p08V_125C.spef; \
	FLAT_SDC=$$case/sdm_top.sdc $(call FLAT_RUN,slow_1p08V_125C,$$case) > $$case/spef.log 2>&1; \
	test $$? -eq 1 && grep 'tile SPEF not found' $$case/spef.log || { echo 'flat-timing-bad: missing SPEF passed'; exit 1; }; \
	$(call FLAT_RUN,slow_1p08V_125C,$$case) > $$case/reference.log 2>&1; \
	test $$? -eq 1 && grep "sign-off's constraints of the corner not found" $$case/reference.log || { echo 'flat-timing-bad: port reference without sign-off constraints passed'; exit 1; }; \
	echo 'flat-timing-bad: failed as expected'

# ---------------------------------------------------------------- clock insertion delay

CLOCK_RUN = CLOCK_LEFS="$(LEVEL_LEFS_$(1))" CLOCK_DEF=$(or $(4),$(LEVEL_DEF_$(1))) CLOCK_LIBS="$(call LEVEL_LIBS_$(1),$(2))" \
	CLOCK_SDC=$(or $(5),$(LEVEL_SDC_$(1))) CLOCK_SPEF=$(3) CLOCK_REPORT=$(LAYOUT_CHECKS)/clock_$(1)_$(2).txt \
	timeout 3600 $(OPENROAD) -threads $(CHECK_THREADS) -exit scripts/clock_report.tcl

clock-report:
	@mkdir -p $(LAYOUT_CHECKS); \
	status=0; \
	$(foreach level,sdm_tile sdm_top,$(foreach corner,$(CHECK_CORNERS), \
		$(call CLOCK_RUN,$(level),$(corner),build/signoff/$(level)/parasitics/$(corner).spef) \
			> $(LAYOUT_CHECKS)/clock_$(level)_$(corner).log 2>&1 || status=1; \
		sed -n '/clock insertion delay/,$$p;/^clock_report:/p' $(LAYOUT_CHECKS)/clock_$(level)_$(corner).log;)) \
	exit $$status

# The stand-in tile's DEF, once its SPEF is gone.
clock-report-bad:
	@case=$(LAYOUT_CHECKS)/clock_bad; \
	rm -rf $$case; \
	$(CHECK_PYTHON) scripts/gen_flat_timing_case.py $$case || exit 1; \
	rm $$case/sdm_tile/parasitics/slow_1p08V_125C.spef; \
	$(call CLOCK_RUN,sdm_tile,slow_1p08V_125C,$$case/sdm_tile/parasitics/slow_1p08V_125C.spef,$$case/sdm_tile/layout/final.def,$$case/sdm_tile.sdc) \
		> $$case/clock.log 2>&1; \
	test $$? -eq 1 && grep 'SPEF not found' $$case/clock.log || { echo 'clock-report-bad: missing SPEF passed'; exit 1; }; \
	echo 'clock-report-bad: failed as expected'

# ---------------------------------------------------------------- bus record

# The record names the commit of the checkout it was made in; give BUS_COMMIT if the layout came from another.
BUS_RECORD ?= doc/bus_record.rst
BUS_COMMIT ?= $(shell git rev-parse --short HEAD)$(if $(shell git status --porcelain --untracked-files=no),+modified)
BUS_TIMING_RUN = FLAT_CORNER=$(1) BUS_TIMING_OUT=$(LAYOUT_CHECKS)/bus_timing_$(1).txt \
	timeout 3600 $(STA) -no_init -no_splash -threads $(CHECK_THREADS) -exit scripts/bus_timing.tcl

bus-record:
	@mkdir -p $(LAYOUT_CHECKS)
	@$(foreach corner,$(CHECK_CORNERS),$(call BUS_TIMING_RUN,$(corner)) > $(LAYOUT_CHECKS)/bus_timing_$(corner).log 2>&1 \
		|| { tail -n 1 $(LAYOUT_CHECKS)/bus_timing_$(corner).log; exit 1; };)
	$(CHECK_PYTHON) scripts/bus_record.py --def $(LEVEL_DEF_sdm_top) --lef $(TOP_LEFS) --commit '$(BUS_COMMIT)' \
		--timing $(foreach corner,$(CHECK_CORNERS),$(LAYOUT_CHECKS)/bus_timing_$(corner).txt) \
		$(foreach level,sdm_top sdm_tile,--run $(LEVEL_DEF_$(level))=build/signoff/$(level)) --out $(BUS_RECORD)

# A stand-in floorplan with one buffered net per bus: its record must hold the counted crossings, and a
# missing fast corner or macro, an unrouted bus or parasitics older than the DEF must fail.
bus-record-bad:
	$(CHECK_PYTHON) scripts/bus_record.py --self-test

# ---------------------------------------------------------------- timing exceptions

# Endpoints covered by each timing exception of the routed top, in both modes at the slow corner.
EXCEPTION_LIBS = $(STD_SLOW_LIB) $(SRAM_SLOW_LIBS) $(TILE_BUILD)/sdm_tile_slow.lib

.PHONY: exceptions-top
exceptions-top:
	@mkdir -p $(LAYOUT_CHECKS)
	@for mode in func shift; do \
		SIGNOFF_MODE=$$mode EXC_MODE=$$mode EXC_LIBS="$(EXCEPTION_LIBS)" EXC_SDC=flow/constraints/sdm_top.$$mode.sdc \
		EXC_NETLIST=$(TOP_RESULTS)/6_final.v timeout 1800 $(STA) -no_init -no_splash -exit scripts/exception_endpoints.tcl \
			> $(LAYOUT_CHECKS)/exceptions_$$mode.log 2>&1 || { tail -n 5 $(LAYOUT_CHECKS)/exceptions_$$mode.log; exit 1; }; \
		grep '^exception_endpoints' $(LAYOUT_CHECKS)/exceptions_$$mode.log; \
	done

# ---------------------------------------------------------------- planned buffer trees

# The kappa bundle's slack into each tile and each tile's reset arrival, flat, at each corner.
.PHONY: planned-trees
planned-trees:
	@mkdir -p $(LAYOUT_CHECKS); \
	status=0; \
	for corner in $(CHECK_CORNERS); do \
		FLAT_TOP=build/signoff/sdm_top FLAT_TILE=build/signoff/sdm_tile FLAT_CORNER=$$corner \
			timeout 3600 $(STA) -no_init -no_splash -threads $(CHECK_THREADS) -exit scripts/planned_trees.tcl \
			> $(LAYOUT_CHECKS)/planned_trees_$$corner.log 2>&1 || status=1; \
		grep '^planned_trees' $(LAYOUT_CHECKS)/planned_trees_$$corner.log; \
	done; \
	exit $$status

# ---------------------------------------------------------------- antennas on the drawn layout

# The top's GDS, with the tiles and SRAMs drawn inside it, by the strict copy of the kit's antenna deck
# that scripts/antenna_strict.py makes at run time: a net's diffusion (a diode or a driver) counts on a
# layer only where the metal up to that layer joins it. A gate over 220 fails; from 200 to 220 it
# stands and is listed. Beside it runs the bound of scripts/antenna_component.drc, which counts all
# the metal that joins a gate at each step, lower metal joined through higher metal too; its gates at
# 200 and over are listed, not failed. About 25 minutes; it reads only the build, so `make signoff`
# starts it beside the top's sign-off. antenna-strict-bad runs the same deck
# and judgement on stand-in layouts whose verdicts are known, and passes only if they come out so.
ANTENNA_STRICT := build/antenna_strict
ANTENNA_THREADS ?= 4
# Gates from this ratio up to the limit are listed in the report as near it, and make antenna-list
# writes those of the top's own cells to flow/sdm_top/antenna_gates.txt, where the next layout gives
# them diodes.
ANTENNA_NEAR ?= 150
ANTENNA_ARGS = --top sdm_top --out $(ANTENNA_STRICT) --def $(LEVEL_DEF_sdm_top) --lef $(KIT_VIEWS)/lef/sg13g2_stdcell.lef \
	--report-from $(ANTENNA_NEAR) --bound
.PHONY: antenna-strict antenna-strict-bad antenna-list
antenna-strict:
	@mkdir -p $(ANTENNA_STRICT); \
	$(CHECK_PYTHON) scripts/antenna_strict.py --gds build/sdm_top/sdm_top.gds $(ANTENNA_ARGS) \
		--threads $(ANTENNA_THREADS) --timeout 5400

antenna-list:
	$(CHECK_PYTHON) scripts/antenna_strict.py --lyrdb $(ANTENNA_STRICT)/antenna.lyrdb $(ANTENNA_ARGS) \
		--list flow/sdm_top/antenna_gates.txt > /dev/null; test $$? -le 1

antenna-strict-bad:
	@mkdir -p $(ANTENNA_STRICT)_bad; \
	$(CHECK_PYTHON) scripts/antenna_strict.py --self-test --out $(ANTENNA_STRICT)_bad > $(ANTENNA_STRICT)_bad/self_test.log 2>&1; \
	status=$$?; cat $(ANTENNA_STRICT)_bad/self_test.log; \
	test $$status -eq 1 && grep -q 'as expected$$' $(ANTENNA_STRICT)_bad/self_test.log \
		|| { echo 'antenna-strict-bad: the stand-in faults were not found as they are'; exit 1; }; \
	echo 'antenna-strict-bad: failed as expected'
