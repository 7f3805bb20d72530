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
CURRENT_TECH_LEF := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef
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

BUS_RECORD ?= $(LAYOUT_CHECKS)/bus_record.rst

.PHONY: layout-checks check-current check-current-bad flat-timing flat-timing-bad \
	clock-report clock-report-bad bus-record bus-record-bad

layout-checks: check-current flat-timing clock-report bus-record

# ---------------------------------------------------------------- DC current density

check-current:
	@status=0; \
	$(foreach level,sdm_tile sdm_top, \
		echo "== $(level)"; \
		$(CHECK_PYTHON) scripts/check_current_density.py --lef $(CURRENT_TECH_LEF) --def $(LEVEL_DEF_$(level)) \
			build/signoff/$(level)/ir || status=1;) \
	exit $$status

# A rail and a via stack at ten times the current of a passing case, and a file with a foreign header.
check-current-bad:
	$(CHECK_PYTHON) scripts/check_current_density.py --lef $(CURRENT_TECH_LEF) --self-test

# ---------------------------------------------------------------- flat timing

FLAT_RUN = FLAT_TOP=$(2)/sdm_top FLAT_TILE=$(2)/sdm_tile FLAT_CORNER=$(1) \
	timeout 3600 $(STA) -no_init -no_splash -threads $(CHECK_THREADS) -exit scripts/flat_timing.tcl

flat-timing:
	@mkdir -p $(LAYOUT_CHECKS); \
	status=0; \
	for corner in $(CHECK_CORNERS); do \
		$(call FLAT_RUN,$$corner,build/signoff) > $(LAYOUT_CHECKS)/flat_$$corner.log 2>&1 || status=1; \
		tail -n 2 $(LAYOUT_CHECKS)/flat_$$corner.log; \
	done; \
	exit $$status

# A stand-in hierarchy clocked at 0.8 ns must fail on setup, and again once its tile SPEF is gone.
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

BUS_TIMING_RUN = FLAT_CORNER=$(1) BUS_TIMING_OUT=$(LAYOUT_CHECKS)/bus_timing_$(1).txt \
	timeout 3600 $(STA) -no_init -no_splash -threads $(CHECK_THREADS) -exit scripts/bus_timing.tcl

bus-record:
	@mkdir -p $(LAYOUT_CHECKS)
	@$(foreach corner,$(CHECK_CORNERS),$(call BUS_TIMING_RUN,$(corner)) > $(LAYOUT_CHECKS)/bus_timing_$(corner).log 2>&1 \
		|| { tail -n 1 $(LAYOUT_CHECKS)/bus_timing_$(corner).log; exit 1; };)
	$(CHECK_PYTHON) scripts/bus_record.py --def $(LEVEL_DEF_sdm_top) --lef $(TOP_LEFS) \
		--timing $(foreach corner,$(CHECK_CORNERS),$(LAYOUT_CHECKS)/bus_timing_$(corner).txt) --out $(BUS_RECORD)

# A stand-in top with one buffered bus net, once complete and once without its fast corner.
bus-record-bad:
	$(CHECK_PYTHON) scripts/bus_record.py --self-test
