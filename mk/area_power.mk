# Area of the top by origin and sign-off's power by group, from a finished build.
# Included by the main Makefile after tools/flow.mk (ROUTER, STD_LEF, SRAM_LEFS).

AREA_POWER_BUILD ?= build
AREA_POWER_OUT ?= build/area_power
AREA_POWER_CONFIGS ?= sdm_top
AREA_POWER_STAGES := 3_place 4_cts 5_2_route
AREA_POWER_PYTHON ?= python3

AREA_POWER_RESULTS = $(AREA_POWER_BUILD)/sdm_top/orfs/results/ihp-sg13g2/sdm_top/base
AREA_POWER_SIGNOFF = $(AREA_POWER_BUILD)/signoff
# A configuration's column is headed by its label, or by its name.
AREA_POWER_LABEL_sdm_top ?= sdm_top
AREA_POWER_LABEL_sdm_top_eco ?= sdm_top_eco

# The stage databases are written out as DEF because only the final and the global-placement DEFs are kept.
.PHONY: area-power-top
area-power-top:
	@mkdir -p $(AREA_POWER_OUT)/stages
	@for stage in $(AREA_POWER_STAGES); do \
		test -f $(AREA_POWER_RESULTS)/$$stage.odb || { echo "area-power-top: no $(AREA_POWER_RESULTS)/$$stage.odb"; exit 1; }; \
		printf 'read_db %s\nwrite_def %s\n' $(AREA_POWER_RESULTS)/$$stage.odb $(AREA_POWER_OUT)/stages/$$stage.def \
			> $(AREA_POWER_OUT)/stages/$$stage.tcl; \
		timeout 1800 $(ROUTER) -no_splash -exit $(AREA_POWER_OUT)/stages/$$stage.tcl \
			> $(AREA_POWER_OUT)/stages/$$stage.log 2>&1 \
			|| { tail -n 5 $(AREA_POWER_OUT)/stages/$$stage.log; exit 1; }; \
	done
	$(AREA_POWER_PYTHON) scripts/area_power_groups.py --def $(AREA_POWER_BUILD)/sdm_top/sdm_top.final.def \
		--lef $(STD_LEF) $(addprefix --lef ,$(SRAM_LEFS)) --lef $(AREA_POWER_BUILD)/sdm_tile/sdm_tile.lef \
		--synth $(AREA_POWER_BUILD)/sdm_top/synth/sdm_top.v \
		--stage gp=$(AREA_POWER_RESULTS)/3_3_place_gp.def \
		--stage place=$(AREA_POWER_OUT)/stages/3_place.def \
		--stage cts=$(AREA_POWER_OUT)/stages/4_cts.def \
		--stage route=$(AREA_POWER_OUT)/stages/5_2_route.def \
		$(foreach config,$(AREA_POWER_CONFIGS),--power "$(AREA_POWER_LABEL_$(config))=$(AREA_POWER_SIGNOFF)/$(config)") \
		--tile-signoff $(AREA_POWER_SIGNOFF)/sdm_tile --tile-def $(AREA_POWER_BUILD)/sdm_tile/sdm_tile.final.def \
		--tile-synth $(AREA_POWER_BUILD)/sdm_tile/synth/sdm_tile.v > $(AREA_POWER_OUT)/top.txt.part
	mv $(AREA_POWER_OUT)/top.txt.part $(AREA_POWER_OUT)/top.txt
	@echo "area-power-top: $(AREA_POWER_OUT)/top.txt"

# Register banks of each level by the share of clock edges that reach them and the share of cycles on
# which their outputs change, over sign-off's power window (run record W01).
.PHONY: register-activity
register-activity:
	@mkdir -p $(AREA_POWER_OUT)
	@for level in sdm_top sdm_tile; do \
		$(AREA_POWER_PYTHON) scripts/register_activity.py \
			--netlist $(AREA_POWER_BUILD)/$$level/orfs/results/ihp-sg13g2/$$level/base/6_final.v \
			--activity $(AREA_POWER_SIGNOFF)/$$level/activity/activity.tcl \
			--instances $(AREA_POWER_SIGNOFF)/$$level/power/instances.tsv --min-flops 1 --top 10000 \
			> $(AREA_POWER_OUT)/registers_$$level.txt || exit 1; \
		echo "register-activity: $(AREA_POWER_OUT)/registers_$$level.txt"; \
	done
