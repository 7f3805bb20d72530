# TAJUMULCO-SDM build: model, checks, layout of both levels, sign-off and hand-off views
SHELL := /bin/bash
.DEFAULT_GOAL := help

include tools/flow.mk
include tools/sim.mk
include tools/scan.mk
include tools/bench_faults.mk
include mk/model.mk
include mk/top_floorplan.mk
include mk/layout_checks.mk
include mk/handoff.mk
include mk/tile_view_check.mk
include mk/correlation.mk
include mk/area_power.mk
include mk/slack_classes.mk
include mk/pin_table.mk

SIGNOFF ?= signoff
LEVELS := sdm_tile sdm_top

.PHONY: help
help:
	@echo "make ci           the continuous-integration checks (README: Tests)"
	@echo "make model        reference model self-test and vector cases"
	@echo "make bench        sign-off function checks (design, bench, mutants) at both levels"
	@echo "make place-tile   tile through global placement; make place-top likewise"
	@echo "make early        sign-off's early constraint checks at both levels"
	@echo "make signoff      every level from a clean checkout to GDS, then sign-off and the own checks"
	@echo "make handoff      hand-off views of both levels from their final databases into build/handoff"
	@echo "make tile-view-check  the tile's Liberty views against its flat timing on the port paths"

# ---------------------------------------------------------------- function

FUNCTION_CHECKS ?= lock,design,bench

.PHONY: bench
bench:
	$(SIGNOFF) run signoff/sdm_tile.toml --only $(FUNCTION_CHECKS)
	$(SIGNOFF) run signoff/sdm_top.toml --only $(FUNCTION_CHECKS)

# ---------------------------------------------------------------- continuous integration

.PHONY: ci
ci:
	bash scripts/ci_checks.sh

# ---------------------------------------------------------------- sign-off

SIGNOFF_JOBS ?= 4
# SIGNOFF_RECORD=--record writes the run's figures to runs/signoff.csv
SIGNOFF_RECORD ?=

# Own checks that the sign-off command does not make; each has a variant that must fail. Every check
# runs and prints its result, and the target fails at the end if any of them failed. The first group
# reads only the build; the second reads what sign-off left in build/signoff.
OWN_CHECKS_BUILD := xcheck xcheck-bad latency latency-bad status-unit status-unit-bad ring-collect ring-collect-bad scan-shift-tile scan-shift-tile-final scan-shift-top scan-shift-top-final scan-shift-bad \
	check-floorplan-tile check-floorplan-top equiv-tile-final equiv-top equiv-tile-final-bad equiv-top-bad antenna-strict-bad
# The strict antenna check of the top's GDS takes about 25 minutes on its own: `make signoff` runs it
# beside the rest, and `make own-checks` in its turn.
OWN_CHECKS_ANTENNA := antenna-strict
OWN_CHECKS_SIGNOFF := check-current flat-timing clock-report bus-record correlation-top \
	check-current-bad flat-timing-bad clock-report-bad bus-record-bad correlation-top-bad
OWN_CHECKS := $(OWN_CHECKS_BUILD) $(OWN_CHECKS_ANTENNA) $(OWN_CHECKS_SIGNOFF)
CHECK_RESULTS := build/check_results.txt

# The routed tile's chains, which pass through the scan data gates of its clock-tree stage.
.PHONY: scan-shift-tile-final
scan-shift-tile-final:
	$(MAKE) --no-print-directory scan-shift-tile SCAN_TILE_NETLIST=$(TILE_RESULTS)/6_final.v SCAN_BUILD=build/scan_final

# The routed top's chains, with the registers that the ECO stitched into the ring clock's chain.
.PHONY: scan-shift-top-final
scan-shift-top-final:
	$(MAKE) --no-print-directory scan-shift-top SCAN_TOP_NETLIST=$(TOP_RESULTS)/6_final.v SCAN_BUILD=build/scan_final

.PHONY: own-checks
own-checks:
	@mkdir -p $(dir $(CHECK_RESULTS)); : > $(CHECK_RESULTS); \
	for check in $(OWN_CHECKS); do \
		$(MAKE) --no-print-directory $$check && result=PASS || result=FAIL; \
		echo "$$result $$check" >> $(CHECK_RESULTS); \
	done; \
	echo "== own checks"; cat $(CHECK_RESULTS); \
	! grep -q '^FAIL' $(CHECK_RESULTS)

# Every level from its sources to GDS (the placed netlists exported too, for the scan check), then the
# whole sign-off of each level and the own checks. The tile's sign-off runs beside the top's layout,
# since the top's levels check reads only its finished run; the own checks that read only the build run
# beside the top's sign-off, the strict antenna check beside both, and the rest after it. Sign-off itself runs one level at a time. A failed build stops the target; sign-off and the
# own checks all run and report, and the target fails at the end unless every level gives SIGNOFF PASS
# and every own check passes.
signoff_run = $(SIGNOFF) run signoff/$(1).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) > build/signoff_$(1).log 2>&1; \
	tail -n 3 build/signoff_$(1).log

.PHONY: signoff
signoff:
	$(MAKE) --no-print-directory final-tile views-tile
	@mkdir -p build; \
	{ $(call signoff_run,sdm_tile); } & tile=$$!; \
	status=0; \
	$(MAKE) --no-print-directory final-top && $(MAKE) --no-print-directory place-tile place-top || status=1; \
	wait $$tile; \
	test $$status -eq 0 || exit 1; \
	{ $(MAKE) --no-print-directory own-checks OWN_CHECKS="$(OWN_CHECKS_ANTENNA)" CHECK_RESULTS=build/check_results_antenna.txt \
		> build/own_checks_antenna.log 2>&1; echo $$? > build/own_checks_antenna.status; } & antennas=$$!; \
	{ $(MAKE) --no-print-directory own-checks OWN_CHECKS="$(OWN_CHECKS_BUILD)" CHECK_RESULTS=build/check_results_build.txt \
		> build/own_checks_build.log 2>&1; echo $$? > build/own_checks_build.status; } & checks=$$!; \
	$(call signoff_run,sdm_top); \
	wait $$checks; cat build/own_checks_build.log; test "$$(cat build/own_checks_build.status)" -eq 0 || status=1; \
	$(MAKE) --no-print-directory own-checks OWN_CHECKS="$(OWN_CHECKS_SIGNOFF)" CHECK_RESULTS=build/check_results_signoff.txt \
		|| status=1; \
	wait $$antennas; cat build/own_checks_antenna.log; test "$$(cat build/own_checks_antenna.status)" -eq 0 || status=1; \
	cat build/check_results_build.txt build/check_results_antenna.txt build/check_results_signoff.txt > $(CHECK_RESULTS); \
	echo "== sign-off"; for level in $(LEVELS); do \
		tail -n 1 build/signoff_$$level.log; \
		grep -q "^SIGNOFF PASS $$level" build/signoff_$$level.log || status=1; \
	done; \
	exit $$status
