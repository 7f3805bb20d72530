# Correlation of the flow's post-route timing with sign-off's, on the top's final layout.
# Included by the main Makefile after tools/flow.mk (ROUTER, OPENROAD) and mk/layout_checks.mk (the views).
#
# The router's timer reads the final DEF at each corner, one corner a session, on its own extraction
# scaled as sign-off scales it (flow/scripts/correlation_report.tcl). The open timer reads the same
# DEF with sign-off's own SPEF files, for the slews of the asked pins, which sign-off's report does
# not list. scripts/correlation.py compares both with sign-off's endpoint slacks (its sta.tsv) at every
# endpoint, and fails where the flow reads a figure more optimistic than sign-off by more than the
# post-route repair keeps in hand for it (flow/sdm_top/config.mk).

CORR_DIR := $(LAYOUT_CHECKS)/correlation
CORR_SIGNOFF ?= build/signoff/sdm_top
CORR_DEF ?= $(LEVEL_DEF_sdm_top)
CORR_MARGINS = $(shell sed -n -E 's/^export SDM_ROUTE_(SETUP|HOLD)_MARGIN = ([0-9.]+).*/\2/p' flow/sdm_top/config.mk)
CORR_VIEW = $(1):$(2)_slow_1p08V_125C.lib:$(2)_fast_1p32V_m55C.lib
CORR_ENV = CORR_LEFS="$(TOP_LEFS)" CORR_DEF=$(CORR_DEF) CORR_SDC=$(LEVEL_SDC_sdm_top) CORR_MODE=func \
	CORR_RULES=$(KIT_VIEWS)/IHP_rcx_patterns.rules CORR_PINS=$(CORR_DIR)/pins

# One corner: the router's timer on its own scaled extraction, the open timer on sign-off's SPEF.
CORR_RUN = test -f $(CORR_SIGNOFF)/parasitics/$(2).spef \
		|| { echo "correlation: sign-off's SPEF $(CORR_SIGNOFF)/parasitics/$(2).spef not found"; exit 1; }; \
	$(CORR_ENV) CORR_CORNER=$(1) CORR_OUT=$(CORR_DIR)/flow CORR_LIBS="$(call LEVEL_LIBS_sdm_top,$(2))" \
		timeout 1800 $(ROUTER) -threads $(CHECK_THREADS) -exit flow/scripts/correlation_report.tcl \
		> $(CORR_DIR)/flow_$(1).log 2>&1 || { tail -n 5 $(CORR_DIR)/flow_$(1).log; exit 1; }; \
	$(CORR_ENV) CORR_CORNER=$(1) CORR_OUT=$(CORR_DIR)/signoff CORR_SPEF=$(CORR_SIGNOFF)/parasitics/$(2).spef \
		CORR_LIBS="$(call LEVEL_LIBS_sdm_top,$(2))" \
		timeout 1800 $(OPENROAD) -threads $(CHECK_THREADS) -exit flow/scripts/correlation_report.tcl \
		> $(CORR_DIR)/signoff_$(1).log 2>&1 || { tail -n 5 $(CORR_DIR)/signoff_$(1).log; exit 1; };

.PHONY: correlation-top correlation-top-bad
correlation-top:
	@mkdir -p $(CORR_DIR); \
	test -f $(CORR_DEF) || { echo "correlation: no final DEF $(CORR_DEF)"; exit 1; }; \
	$(CHECK_PYTHON) scripts/correlation_pins.py --def $(CORR_DEF) \
		--view sdm_tile:build/sdm_tile/sdm_tile_slow.lib:build/sdm_tile/sdm_tile_fast.lib \
		$(foreach macro,$(SRAM_MACROS),--view $(call CORR_VIEW,$(macro),$(SRAM_VIEWS)/lib/$(macro))) \
		--cell-slow $(KIT_VIEWS)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
		--cell-fast $(KIT_VIEWS)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
		--pins $(CORR_DIR)/pins --limits $(CORR_DIR)/limits || exit 1; \
	$(call CORR_RUN,slow,slow_1p08V_125C) \
	$(call CORR_RUN,fast,fast_1p32V_m40C) \
	$(CHECK_PYTHON) scripts/correlation.py --flow $(CORR_DIR)/flow --signoff-slews $(CORR_DIR)/signoff \
		--signoff $(CORR_SIGNOFF) --slow-corner slow_1p08V_125C --fast-corner fast_1p32V_m40C \
		--limits $(CORR_DIR)/limits --setup-margin $(word 1,$(CORR_MARGINS)) \
		--hold-margin $(word 2,$(CORR_MARGINS)) -o $(CORR_DIR)/table.rst

# The same comparison with the flow's slow-corner report read 0.3 ns more optimistic on setup must fail,
# and so must one with a single fast-corner hold figure read 0.3 ns better, at the endpoint that the flow
# reads with the most hold slack, far from the 50 worst.
CORR_BAD_RUN = $(CHECK_PYTHON) scripts/correlation.py --flow $(1) --signoff-slews $(CORR_DIR)/signoff \
		--signoff $(CORR_SIGNOFF) --slow-corner slow_1p08V_125C --fast-corner fast_1p32V_m40C \
		--limits $(CORR_DIR)/limits --setup-margin $(word 1,$(CORR_MARGINS)) \
		--hold-margin $(word 2,$(CORR_MARGINS)) -o $(1)/table.rst > $(1)/log 2>&1

correlation-top-bad:
	@test -f $(CORR_DIR)/flow/slow.txt || { echo "correlation-top-bad: run correlation-top first"; exit 1; }; \
	rm -rf $(CORR_DIR)/bad $(CORR_DIR)/bad_hold; mkdir -p $(CORR_DIR)/bad $(CORR_DIR)/bad_hold; \
	cp $(CORR_DIR)/flow/fast.txt $(CORR_DIR)/bad/; cp $(CORR_DIR)/flow/slow.txt $(CORR_DIR)/bad_hold/; \
	awk '$$1 == "END" && $$2 == "max" { $$4 = sprintf("%.4f", $$4 + 0.3) } { print }' $(CORR_DIR)/flow/slow.txt \
		> $(CORR_DIR)/bad/slow.txt; \
	$(call CORR_BAD_RUN,$(CORR_DIR)/bad); \
	test $$? -eq 1 && grep -q 'correlation FAIL' $(CORR_DIR)/bad/log \
		|| { cat $(CORR_DIR)/bad/log; echo 'correlation-top-bad: an optimistic flow passed'; exit 1; }; \
	pin=$$(awk '$$1 == "END" && $$2 == "min" { print $$4, $$3 }' $(CORR_DIR)/flow/fast.txt | sort -g | tail -n 1 | cut -d ' ' -f 2); \
	awk -v pin="$$pin" '$$1 == "END" && $$2 == "min" && $$3 == pin { $$4 = sprintf("%.4f", $$4 + 0.3) } { print }' \
		$(CORR_DIR)/flow/fast.txt > $(CORR_DIR)/bad_hold/fast.txt; \
	$(call CORR_BAD_RUN,$(CORR_DIR)/bad_hold); \
	test $$? -eq 1 && grep -q 'correlation FAIL: 1 figures' $(CORR_DIR)/bad_hold/log \
		&& grep -qF "fast hold $$pin +" $(CORR_DIR)/bad_hold/log \
		|| { cat $(CORR_DIR)/bad_hold/log; echo "correlation-top-bad: one optimistic hold figure at $$pin passed"; exit 1; }; \
	echo 'correlation-top-bad: failed as expected'
