# Own checks on the top of Release 1.2, run as on the base top on the change's sources, netlist and sign-off run

ECO_CHECKS := $(ECO_BUILD)/checks
ECO_OWN_CHECKS := xcheck-eco latency-eco scan-shift-eco flat-timing-eco check-current-eco clock-report-eco \
	eqcheck-eco eqcheck-eco-bad

.PHONY: $(ECO_OWN_CHECKS)

# $(call eco_check,prerequisites,base target and settings)
eco_check = $(if $(1),$(MAKE) --no-print-directory -s $(1) &&) $(MAKE) --no-print-directory $(2) \
	&& echo '$@: PASS' || { echo '$@: FAIL'; exit 1; }

eco_result = test $$status -eq 0 && echo '$@: PASS' || { echo '$@: FAIL'; exit 1; }

# ---------------------------------------------------------------- simulation

# The copy's file list names rtl/ from the project root, so every path is moved into the copy.
ECO_SIM_FILES := $(ECO_CHECKS)/sim/files.f
$(ECO_SIM_FILES): $(ECO_SRC)/.applied
	mkdir -p $(@D)
	awk -v source=$(ECO_SRC) '/^\+incdir\+rtl$$/ { print "+incdir+" source "/rtl"; next } \
		/^rtl\// { print source "/" $$0; next } \
		{ print "files.f line " FNR " not understood: " $$0 > "/dev/stderr"; failed = 1 } END { exit failed }' \
		$(ECO_SRC)/rtl/files.f > $@.new
	mv $@.new $@

ECO_SIM_SETTINGS = CHECKS_BUILD=$(ECO_CHECKS)/sim SIM_SOURCES="-f $(ECO_SIM_FILES) -f $(ECO_SRC)/rtl/sim_models.f" \
	XCHECK_BENCH=$(ECO_SRC)/tests/xcheck/sdm_xcheck_tb.sv LATENCY_BENCH=$(ECO_SRC)/tests/latency/sdm_latency_tb.sv
ECO_LATENCY_BOUND := 27

xcheck-eco:
	@$(call eco_check,$(ECO_SIM_FILES),xcheck $(ECO_SIM_SETTINGS))

latency-eco:
	@grep -q 'SPEC_BOUND = $(ECO_LATENCY_BOUND);' $(ECO_SRC)/tests/latency/sdm_latency_tb.sv \
		|| { echo 'latency-eco: the bench no longer bounds the latency at $(ECO_LATENCY_BOUND) cycles'; echo 'latency-eco: FAIL'; exit 1; }
	@$(call eco_check,$(ECO_SIM_FILES),latency $(ECO_SIM_SETTINGS))

# ---------------------------------------------------------------- scan

scan-shift-eco:
	@$(call eco_check,,scan-shift-top SCAN_TOP_NETLIST=$(ECO_FINAL_NETLIST) SCAN_BUILD=$(ECO_CHECKS)/scan)

# ---------------------------------------------------------------- layout

# the change's top as a level of its own
LEVEL_DEF_sdm_top_eco = $(ECO_FINAL_DEF)
LEVEL_SDC_sdm_top_eco := $(LEVEL_SDC_sdm_top)
LEVEL_LEFS_sdm_top_eco := $(LEVEL_LEFS_sdm_top)
LEVEL_LIBS_sdm_top_eco = $(call LEVEL_LIBS_sdm_top,$(1))
CURRENT_IR_sdm_top_eco = $(ECO_SIGNOFF)/ir

flat-timing-eco check-current-eco clock-report-eco: LAYOUT_CHECKS := $(ECO_CHECKS)/layout

flat-timing-eco:
	@mkdir -p $(LAYOUT_CHECKS); \
	status=0; \
	for corner in $(CHECK_CORNERS); do \
		$(call FLAT_RUN,$$corner,build/signoff,$(ECO_SIGNOFF)) > $(LAYOUT_CHECKS)/flat_$$corner.log 2>&1 || status=1; \
		tail -n 2 $(LAYOUT_CHECKS)/flat_$$corner.log; \
	done; \
	$(eco_result)

check-current-eco:
	@mkdir -p $(LAYOUT_CHECKS); \
	$(call CURRENT_RUN,sdm_top_eco,$(LEVEL_DEF_sdm_top_eco)) 2>&1 | tee $(LAYOUT_CHECKS)/current.log; \
	status=$${PIPESTATUS[0]}; \
	$(eco_result)

clock-report-eco:
	@mkdir -p $(LAYOUT_CHECKS); \
	status=0; \
	$(foreach corner,$(CHECK_CORNERS), \
		$(call CLOCK_RUN,sdm_top_eco,$(corner),$(ECO_SIGNOFF)/parasitics/$(corner).spef) \
			> $(LAYOUT_CHECKS)/clock_sdm_top_eco_$(corner).log 2>&1 || status=1; \
		sed -n '/clock insertion delay/,$$p;/^clock_report:/p' $(LAYOUT_CHECKS)/clock_sdm_top_eco_$(corner).log;) \
	$(eco_result)

# ---------------------------------------------------------------- equivalence

# The top's proof with the copy's RTL and include folder. TOP_RTL is handed on unexpanded, because the
# sources exist only once the first call has made the copy. The stage hints are the copy's synthesis
# stages once that synthesis has run, the base's before.
ECO_EQ_STAGES = $(if $(wildcard $(ECO_BUILD)/synth/stages/*.v),$(ECO_BUILD)/synth/stages,$(TOP_EQ_STAGES))
ECO_EQ_SETTINGS = TOP_EQ=$(ECO_CHECKS)/equivalence TOP_EQ_NETLIST=$(ECO_FINAL_NETLIST) TOP_RTL='$$(ECO_RTL)' \
	TOP_EQ_INCLUDE=$(ECO_SRC)/rtl TOP_EQ_STAGES=$(ECO_EQ_STAGES)

eqcheck-eco:
	@$(call eco_check,$(ECO_SRC)/.applied,eqcheck-top $(ECO_EQ_SETTINGS))

eqcheck-eco-bad:
	@$(call eco_check,$(ECO_SRC)/.applied,eqcheck-top-bad $(ECO_EQ_SETTINGS))
