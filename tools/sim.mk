# Simulator checks: four-state reset check and latency probe, included by the main Makefile

POPPY ?= poppy
SIM_THREADS ?= 4
SIM_TIMEOUT ?= 600
PDK_ROOT ?= /opt/pdk
export PDK_ROOT

CHECKS_BUILD := build/checks
SIM_SOURCES := -f rtl/files.f -f rtl/sim_models.f
SIM_RUN := timeout $(SIM_TIMEOUT) $(POPPY) sim $(SIM_SOURCES) --timescale 1ns/1ps \
	--threads $(SIM_THREADS) --build-threads $(SIM_THREADS) --seed 1

XCHECK_BENCH := tests/xcheck/sdm_xcheck_tb.sv
LATENCY_BENCH := tests/latency/sdm_latency_tb.sv

# $(call sim_check,bench,top,log,plusargs,tag): runs the bench, shows its lines, leaves the exit status in $$status
define sim_check
	mkdir -p $(CHECKS_BUILD); \
	status=0; \
	$(SIM_RUN) $(1) --top $(2) $(4) > $(3) 2>&1 || status=$$?; \
	grep -E '$(5)|[Ee]rror|[Ff]atal' $(3) | grep -v '^ *Time:' || true
endef

.PHONY: xcheck xcheck-bad latency latency-bad

xcheck:
	@$(call sim_check,$(XCHECK_BENCH),sdm_xcheck_tb,$(CHECKS_BUILD)/xcheck.log,,XCHECK); \
	test $$status -eq 0 && grep -qx 'XCHECK PASS' $(CHECKS_BUILD)/xcheck.log

# An X on ring_in_valid must reach ring_out_valid and fail the bench.
xcheck-bad:
	@$(call sim_check,$(XCHECK_BENCH),sdm_xcheck_tb,$(CHECKS_BUILD)/xcheck-bad.log,+bad_input,XCHECK); \
	test $$status -eq 1 \
		&& grep -q 'XCHECK ring_out_valid unknown' $(CHECKS_BUILD)/xcheck-bad.log \
		&& grep -q 'XCHECK FAIL' $(CHECKS_BUILD)/xcheck-bad.log \
		&& echo 'xcheck-bad: failed as expected'

latency:
	@$(call sim_check,$(LATENCY_BENCH),sdm_latency_tb,$(CHECKS_BUILD)/latency.log,,LATENCY); \
	test $$status -eq 0 && grep -qx 'LATENCY PASS' $(CHECKS_BUILD)/latency.log

# A bound of 21 sits below the measured latency and must fail the bench.
latency-bad:
	@$(call sim_check,$(LATENCY_BENCH),sdm_latency_tb,$(CHECKS_BUILD)/latency-bad.log,+bad_bound=21,LATENCY); \
	test $$status -eq 1 \
		&& grep -q 'exceeds the bound of 21' $(CHECKS_BUILD)/latency-bad.log \
		&& grep -q 'LATENCY FAIL' $(CHECKS_BUILD)/latency-bad.log \
		&& echo 'latency-bad: failed as expected'
