# Simulator checks: four-state reset check, latency probe and status unit check, included by the main Makefile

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
STATUS_BENCH := tests/status/sdm_status_tb.sv
STATUS_UNIT := rtl/top/sdm_status.v rtl/lib/sdm_clock_gate.v
STATUS_SIM := timeout $(SIM_TIMEOUT) $(POPPY) sim -f rtl/sim_models.f --timescale 1ns/1ps --seed 1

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

# The status unit acts once per request and loses no event that comes while the request is held
# (tests/status). The bad input is the unit with its request guard taken out, a mutant that the
# top's bench leaves alive; it must fail.
.PHONY: status-unit status-unit-bad
status-unit:
	@mkdir -p $(CHECKS_BUILD); \
	status=0; \
	$(STATUS_SIM) $(STATUS_UNIT) $(STATUS_BENCH) --top sdm_status_tb > $(CHECKS_BUILD)/status-unit.log 2>&1 || status=$$?; \
	grep -E 'STATUS|[Ee]rror|[Ff]atal' $(CHECKS_BUILD)/status-unit.log | grep -v '^ *Time:' || true; \
	test $$status -eq 0 && grep -qx 'STATUS PASS' $(CHECKS_BUILD)/status-unit.log

status-unit-bad:
	@mkdir -p $(CHECKS_BUILD)/status-bad; \
	sed 's/assign start = status_request & ~request_done;/assign start = status_request;/' rtl/top/sdm_status.v \
		> $(CHECKS_BUILD)/status-bad/sdm_status.v; \
	! cmp -s rtl/top/sdm_status.v $(CHECKS_BUILD)/status-bad/sdm_status.v || { echo 'status-unit-bad: the guard was not found'; exit 1; }; \
	status=0; \
	$(STATUS_SIM) $(CHECKS_BUILD)/status-bad/sdm_status.v rtl/lib/sdm_clock_gate.v $(STATUS_BENCH) --top sdm_status_tb \
		> $(CHECKS_BUILD)/status-unit-bad.log 2>&1 || status=$$?; \
	test $$status -eq 1 \
		&& grep -q 'a stray during a clear request was lost' $(CHECKS_BUILD)/status-unit-bad.log \
		&& grep -q 'STATUS FAIL' $(CHECKS_BUILD)/status-unit-bad.log \
		&& echo 'status-unit-bad: failed as expected'
