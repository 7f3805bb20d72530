# TAJUMULCO-SDM build: model, checks, layout of both levels, sign-off and hand-off views
SHELL := /bin/bash
.DEFAULT_GOAL := help

include tools/flow.mk
include tools/sim.mk
include tools/scan.mk
include mk/model.mk
include mk/top_floorplan.mk
include mk/layout_checks.mk
include mk/handoff.mk
include mk/tile_view_check.mk
include mk/correlation.mk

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
# runs and prints its result, and the target fails at the end if any of them failed.
OWN_CHECKS := xcheck xcheck-bad latency latency-bad scan-shift-tile scan-shift-top scan-shift-bad \
	check-floorplan-tile check-floorplan-top check-current flat-timing clock-report bus-record correlation-top eqcheck-tile-final eqcheck-top \
	check-current-bad flat-timing-bad clock-report-bad bus-record-bad correlation-top-bad eqcheck-tile-final-bad eqcheck-top-bad
CHECK_RESULTS := build/check_results.txt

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
# whole sign-off of each level (the tile first, since the top's levels check reads the tile's run) and
# the own checks. A failed build stops the target; sign-off and the own checks all run and report, and
# the target fails at the end unless both levels give SIGNOFF PASS and every own check passes.
.PHONY: signoff
signoff:
	$(MAKE) --no-print-directory final-tile views-tile
	$(MAKE) --no-print-directory final-top
	$(MAKE) --no-print-directory place-tile place-top
	@status=0; \
	for level in $(LEVELS); do \
		$(SIGNOFF) run signoff/$$level.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) 2>&1 | tee build/signoff_$$level.log; \
		grep -q "^SIGNOFF PASS $$level" build/signoff_$$level.log || status=1; \
	done; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	echo "== sign-off"; for level in $(LEVELS); do tail -n 1 build/signoff_$$level.log; done; \
	exit $$status
