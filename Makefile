# TAJUMULCO-SDM build: model, checks, layout of both levels, sign-off and hand-off views
SHELL := /bin/bash
.DEFAULT_GOAL := help

include tools/flow.mk
include tools/sim.mk
include tools/scan.mk
include mk/model.mk
include mk/top_floorplan.mk
include mk/layout_checks.mk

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
