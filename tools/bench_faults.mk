# Design faults planted for the top testbench's reset_clk test, included by the main Makefile

FAULTS_BUILD ?= build/faults
FAULTS_TABLE ?= $(FAULTS_BUILD)/table.txt
FAULTS_BENCH ?= tb/sdm_top_tb.sv
FAULTS_PERIOD ?= 8.0
FAULTS_RELEASE20_BENCH ?= $(FAULTS_BUILD)/release20_tb.sv
FAULTS_RELEASE20_PERIOD ?= 8.51
# Release 2.0, whose sign-off ran the earlier copy of the testbench
FAULTS_RELEASE20_COMMIT ?= e9535d8

FAULTS_SIM = timeout $(SIM_TIMEOUT) $(POPPY) sim --timescale 1ns/1ps \
	--threads $(SIM_THREADS) --build-threads $(SIM_THREADS) --seed 1

# Each fault is one edit of one RTL file, applied by sed -z so that an edit may span lines.
FAULTS ?= credit-restart credit-e1 credit-e2 credit-limit valid-reset overflow-reset

# the counter restarts one credit short of LLR_CREDITS
FAULT_FILE.credit-restart := rtl/top/sdm_llr_buffer.v
FAULT_EDIT.credit-restart := s/credits <= CREDIT_LIMIT;/credits <= CREDIT_LIMIT - 1;/

# the credit input register is left out of reset, so a credit at E1 reaches the counter at E2
FAULT_FILE.credit-e1 := rtl/top/sdm_llr_buffer.v
FAULT_EDIT.credit-e1 := s/always @(posedge clk or negedge rst_n) begin\n *if (!rst_n) begin\n *credit_input <= 1.b0;\n *end else begin\n *credit_input <= llr_credit;\n *end\n *end/always @(posedge clk) begin\n        credit_input <= llr_credit;\n    end/

# the credit input is cleared with the macro controls, which release two edges late and drop the E2 credit
FAULT_FILE.credit-e2 := rtl/top/sdm_llr_buffer.v
FAULT_EDIT.credit-e2 := s/credit_input <= llr_credit;/credit_input <= llr_credit \& ~sram_clear;/

# a credit is dropped only above the limit, so the full counter takes one more and a word leaves at zero
FAULT_FILE.credit-limit := rtl/top/sdm_llr_buffer.v
FAULT_EDIT.credit-limit := s/(credits == CREDIT_LIMIT)/(credits > CREDIT_LIMIT)/

# llr_valid keeps its value through rst_n, so the word on the link at the assertion is seen again
FAULT_FILE.valid-reset := rtl/top/sdm_llr_buffer.v
FAULT_EDIT.valid-reset := s/\n *llr_valid <= 1.b0;//

# the sticky credit overflow bit is not cleared by rst_n
FAULT_FILE.overflow-reset := rtl/top/sdm_status.v
FAULT_EDIT.overflow-reset := s/if (!rst_n) begin\n *credit_overflow_seen <= 1.b0;/if (!rst_n) begin/

# Bad input: the same credit test written another way, which the testbench must pass
FAULT_FILE.neutral := rtl/top/sdm_llr_buffer.v
FAULT_EDIT.neutral := s/(credits != 6.d0)/(|credits)/

$(FAULTS_RELEASE20_BENCH):
	mkdir -p $(dir $@)
	git show $(FAULTS_RELEASE20_COMMIT):tb/sdm_top_tb.sv > $@.part && mv $@.part $@

# $(call plant_fault,name): the edited copy and a file list that reads it in place of the original
define plant_fault
mkdir -p $(FAULTS_BUILD)/$(1); \
sed -z '$(FAULT_EDIT.$(1))' $(FAULT_FILE.$(1)) > $(FAULTS_BUILD)/$(1)/$(notdir $(FAULT_FILE.$(1))); \
if cmp -s $(FAULT_FILE.$(1)) $(FAULTS_BUILD)/$(1)/$(notdir $(FAULT_FILE.$(1))); then \
	echo "bench-faults: the edit of $(1) changed nothing in $(FAULT_FILE.$(1))"; exit 1; fi; \
sed 's|^$(FAULT_FILE.$(1))$$|$(FAULTS_BUILD)/$(1)/$(notdir $(FAULT_FILE.$(1)))|' rtl/files.f > $(FAULTS_BUILD)/$(1)/files.f; \
grep -qx '$(FAULTS_BUILD)/$(1)/$(notdir $(FAULT_FILE.$(1)))' $(FAULTS_BUILD)/$(1)/files.f \
	|| { echo "bench-faults: $(FAULT_FILE.$(1)) is not in rtl/files.f"; exit 1; }; \
diff $(FAULT_FILE.$(1)) $(FAULTS_BUILD)/$(1)/$(notdir $(FAULT_FILE.$(1))) | sed 's/^/  /';
endef

# Every fault must fail reset_clk on the present testbench, and the unchanged RTL must pass it.
# Release 2.0's testbench runs beside them at its own period and is only recorded. A run that
# prints no verdict fails the target. The verdict is the testbench's own line, since the RTL's
# assertions also end a run with exit 1; their failures are counted in a column of their own.
# A run whose only failures are the testbench's own preconditions (bench error) is an ERROR, and
# a fault that gives no more than that is not caught.
.PHONY: bench-faults bench-faults-bad
bench-faults: $(FAULTS_RELEASE20_BENCH)
	@set -u; \
	mkdir -p $(FAULTS_BUILD)/control; \
	cp rtl/files.f $(FAULTS_BUILD)/control/files.f; \
	$(foreach fault,$(FAULTS),echo "== plant $(fault)"; $(call plant_fault,$(fault))) \
	table=$(FAULTS_TABLE).part; status=0; \
	if cmp -s $(FAULTS_BENCH) $(FAULTS_RELEASE20_BENCH); then same=yes; else same=no; fi; \
	{ echo "present testbench $(FAULTS_BENCH), the same as Release 2.0's: $$same"; \
	  printf '%-15s %-8s %-6s %-8s %-5s %-8s %-6s %s\n' fault bench period verdict exit asserts time 'first BENCH FAIL lines'; } > $$table; \
	run() { \
		local fault=$$1 role=$$2 bench=$$3 period=$$4; \
		local log=$(FAULTS_BUILD)/$$fault/$$role.log; \
		local start=$$SECONDS code=0 verdict lines asserts; \
		$(FAULTS_SIM) -f $(FAULTS_BUILD)/$$fault/files.f -f rtl/sim_models.f tb/sdm_reference_pkg.sv $$bench \
			--top sdm_top_tb +test=reset_clk +period_ns=$$period > $$log 2>&1 || code=$$?; \
		if grep -qx 'BENCH PASS' $$log; then verdict=PASS; \
		elif grep -q '^BENCH FAIL \[' $$log && ! grep '^BENCH FAIL \[' $$log | grep -qv '(bench error)$$'; then verdict=ERROR; \
		elif grep -q '^BENCH FAIL' $$log; then verdict=FAIL; \
		else verdict=NONE; fi; \
		lines=$$(grep '^BENCH FAIL \[' $$log | head -n 2); \
		test -n "$$lines" || lines=$$(grep -m 1 '^BENCH FAIL' $$log); \
		asserts=$$(grep -c 'assertion failed' $$log); \
		printf '%-15s %-8s %-6s %-8s %-5s %-8s %-6s %s\n' $$fault $$role $$period $$verdict $$code $$asserts \
			$$((SECONDS - start))s "$$(echo "$$lines" | head -n 1)" >> $$table; \
		echo "$$lines" | tail -n +2 | sed 's/^/                                                               /' >> $$table; \
		echo "$$fault $$role $$period ns: $$verdict (exit $$code)"; \
		case $$verdict in \
			NONE) echo "bench-faults: $$fault on the $$role testbench printed no verdict ($$log)"; status=1;; \
		esac; \
		last_verdict=$$verdict; last_code=$$code; \
	}; \
	run control present $(FAULTS_BENCH) $(FAULTS_PERIOD); \
	if [ $$last_verdict != PASS ] || [ $$last_code -ne 0 ]; then \
		echo "bench-faults: the unchanged RTL does not pass the present testbench"; status=1; fi; \
	run control release20 $(FAULTS_RELEASE20_BENCH) $(FAULTS_RELEASE20_PERIOD); \
	for fault in $(FAULTS); do \
		run $$fault present $(FAULTS_BENCH) $(FAULTS_PERIOD); \
		if [ $$last_verdict != FAIL ]; then \
			echo "bench-faults: fault $$fault is not caught by the present testbench ($$last_verdict)"; status=1; fi; \
		run $$fault release20 $(FAULTS_RELEASE20_BENCH) $(FAULTS_RELEASE20_PERIOD); \
	done; \
	mv $$table $(FAULTS_TABLE); \
	echo "== $(FAULTS_TABLE)"; cat $(FAULTS_TABLE); \
	exit $$status

# The neutral edit must pass the testbench, so the target must fail on it.
bench-faults-bad: $(FAULTS_RELEASE20_BENCH)
	@mkdir -p $(FAULTS_BUILD)/bad; \
	status=0; \
	$(MAKE) --no-print-directory bench-faults FAULTS=neutral FAULTS_TABLE=$(FAULTS_BUILD)/bad/table.txt \
		> $(FAULTS_BUILD)/bad/bench-faults.log 2>&1 || status=$$?; \
	cat $(FAULTS_BUILD)/bad/bench-faults.log; \
	test $$status -ne 0 \
		&& grep -q 'bench-faults: fault neutral is not caught by the present testbench (PASS)' $(FAULTS_BUILD)/bad/bench-faults.log \
		&& echo 'bench-faults-bad: failed as expected'
