# Failing ends by class (inside, top to tile, tile to top, ports) at every corner that sign-off timed,
# read on sign-off's own database, parasitics and effective constraints. Included by the main Makefile
# after tools/flow.mk (OPENROAD).

SLACK_LEVEL ?= sdm_top
SLACK_SIGNOFF ?= build/signoff/$(SLACK_LEVEL)
SLACK_OUT ?= build/slack_classes/$(SLACK_LEVEL)
SLACK_MODE ?= func
SLACK_LIMIT ?= 0.0

.PHONY: slack-classes
slack-classes:
	@mkdir -p $(SLACK_OUT); tables=; \
	for timing in $(SLACK_SIGNOFF)/timing/$(SLACK_MODE)/*/; do \
		corner=$$(basename $$timing); \
		test -f $$timing/effective.sdc -a -f $$timing/sta.tcl -a -f $(SLACK_SIGNOFF)/parasitics/$$corner.spef \
			|| { echo "slack-classes: $$timing lacks sign-off's constraints, script or parasitics"; exit 1; }; \
		libs=$$(sed -n 's/^set ::so::libs \[list \(.*\)\]$$/\1/p' $$timing/sta.tcl | tr -d '"'); \
		test -n "$$libs" || { echo "slack-classes: no Liberty list in $$timing/sta.tcl"; exit 1; }; \
		for side in max min; do \
			SC_ODB=$(SLACK_SIGNOFF)/layout/final.odb SC_SPEF=$(SLACK_SIGNOFF)/parasitics/$$corner.spef \
			SC_SDC=$$timing/effective.sdc SC_LIBS="$$libs" SC_SIDE=$$side SC_LIMIT=$(SLACK_LIMIT) \
			SC_OUT=$(SLACK_OUT)/$$corner.$$side.tsv \
				$(OPENROAD) -no_splash -no_init -exit scripts/slack_classes.tcl > $(SLACK_OUT)/$$corner.$$side.log 2>&1 \
				|| { tail -n 5 $(SLACK_OUT)/$$corner.$$side.log; exit 1; }; \
			tables="$$tables $$corner.$$side=$(SLACK_OUT)/$$corner.$$side.tsv"; \
		done; \
	done; \
	test -n "$$tables" || { echo "slack-classes: no corner under $(SLACK_SIGNOFF)/timing/$(SLACK_MODE)"; exit 1; }; \
	python3 scripts/slack_summary.py $$tables > $(SLACK_OUT)/summary.txt && cat $(SLACK_OUT)/summary.txt
