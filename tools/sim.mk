# Simulator checks: four-state reset check, latency probe, status unit check, ring collect check and the top
# bench's period sweep, included by the main Makefile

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

# Ring nodes 0 and 2 (tests/ring): a collect that answers not done carries the previous result
# whole, and one that answers done the new result whole. The bad inputs put back the copy at every
# completion, one node at a time beside the real other node, and end node 0's hold at the next valid
# byte (a mutant that the top bench leaves alive); each run must fail on its node.
RING_BENCH := tests/ring/sdm_ring_collect_tb.sv
RING_COMMON := rtl/top/sdm_handshake.v rtl/top/sdm_ring_packet_tracker.v rtl/lib/sdm_sync.v
RING_SIM := timeout $(SIM_TIMEOUT) $(POPPY) sim +incdir+rtl --timescale 1ns/1ps --seed 1

.PHONY: ring-collect ring-collect-bad
ring-collect:
	@mkdir -p $(CHECKS_BUILD); \
	status=0; \
	$(RING_SIM) rtl/top/sdm_ring_control_node.v rtl/top/sdm_ring_table_node.v $(RING_COMMON) $(RING_BENCH) \
		--top sdm_ring_collect_tb > $(CHECKS_BUILD)/ring-collect.log 2>&1 || status=$$?; \
	grep -E 'RING|[Ee]rror|[Ff]atal' $(CHECKS_BUILD)/ring-collect.log | grep -v '^ *Time:' || true; \
	test $$status -eq 0 && grep -qx 'RING PASS' $(CHECKS_BUILD)/ring-collect.log

ring-collect-bad:
	@mkdir -p $(CHECKS_BUILD)/ring-bad; \
	result=0; \
	for run in 'control 0 table copy' 'table 2 control copy' 'control 0 table end'; do \
		set -- $$run; node=$$1; number=$$2; other=rtl/top/sdm_ring_$$3_node.v; edit=$$4; \
		source=rtl/top/sdm_ring_$${node}_node.v; mkdir -p $(CHECKS_BUILD)/ring-bad/$$edit; \
		mutant=$(CHECKS_BUILD)/ring-bad/$$edit/sdm_ring_$${node}_node.v; \
		log=$(CHECKS_BUILD)/ring-collect-bad-$$node-$$edit.log; \
		if [ $$edit = copy ]; then \
			sed "s/^    wire copy_held = collect_hold || collect_not_done;\$$/    wire copy_held = 1'b0;/" $$source > $$mutant; \
		else \
			sed 's/^        end else if (!in_valid || last_slot) begin$$/        end else if (in_valid || last_slot) begin/' $$source > $$mutant; \
		fi; \
		! cmp -s $$source $$mutant || { echo "ring-collect-bad: the hold was not found in $$source"; exit 1; }; \
		status=0; \
		$(RING_SIM) $$mutant $$other $(RING_COMMON) $(RING_BENCH) --top sdm_ring_collect_tb > $$log 2>&1 || status=$$?; \
		grep -m 3 "^RING ERROR node $$number " $$log; \
		grep -E '^RING node|^RING (PASS|FAIL)' $$log; \
		if [ $$status -ne 0 ] && grep -q "^RING ERROR node $$number trial " $$log && grep -qx 'RING FAIL' $$log; then \
			echo "ring-collect-bad: node $$number with edit $$edit failed"; \
		else echo "ring-collect-bad: node $$number with edit $$edit did not fail (exit $$status)"; result=1; fi; \
	done; \
	test $$result -eq 0 && echo 'ring-collect-bad: failed as expected'

# Bench sweep: tests of the top bench over seeds and clk periods around the sign-off period, to show
# that the bench's own preconditions (bench error) hold at any period. Sign-off runs the bench in
# Verilator, and poppy's Verilator mode schedules this bench differently: it passes the Release 2.0
# bench's reset_clk at 8.0 ns, where Verilator and sign-off stop on a bench error. So the sweep builds
# with Verilator itself, once, and runs the binary for each point. Outside CI.
VERILATOR ?= verilator
BENCH_SWEEP_BUILD ?= build/bench_sweep
BENCH_SWEEP_BENCH ?= tb/sdm_top_tb.sv
BENCH_SWEEP_JOBS ?= 6
BENCH_SWEEP_TIMEOUT ?= 120
# the tests whose scenario steps wait on a bench precondition; any list of the bench's tests works
BENCH_SWEEP_TESTS ?= reset_clk errors
BENCH_SWEEP_SEEDS ?= 1 2 3
BENCH_SWEEP_PERIODS ?= $(shell awk 'BEGIN { for (k = 0; k <= 30; k++) printf "%.2f ", 7.5 + 0.05 * k }')
BENCH_SWEEP_OPTIONS := --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
	-Wno-TIMESCALEMOD -Wno-ZERODLY -DUNIT_DELAY= --x-initial unique --x-assign unique \
	--cc --main --exe --top-module sdm_top_tb -o bench

# $(call bench_build,folder,bench): the bench binary in folder/obj, or the recipe stops
define bench_build
	mkdir -p $(1); \
	$(VERILATOR) $(BENCH_SWEEP_OPTIONS) --Mdir $(1)/obj -f rtl/files.f -f rtl/sim_models.f \
		tb/sdm_reference_pkg.sv $(2) > $(1)/build.log 2>&1 \
		&& make -s -C $(1)/obj -f Vsdm_top_tb.mk -j $(BENCH_SWEEP_JOBS) OPT_FAST=-O1 OPT_GLOBAL=-O1 >> $(1)/build.log 2>&1 \
		|| { tail -20 $(1)/build.log; echo "the build of $(2) failed"; exit 1; }
endef

# A run passes on exit 0 with the line BENCH PASS and no BENCH FAIL or %Error line. A run that
# prints no verdict, crashes or times out fails.
.PHONY: bench-sweep bench-sweep-bad bench-bound-bad
bench-sweep:
	@set -u; \
	dir=$(BENCH_SWEEP_BUILD); \
	echo "bench-sweep: $(BENCH_SWEEP_BENCH), tests $(BENCH_SWEEP_TESTS), seeds $(BENCH_SWEEP_SEEDS)"; \
	$(call bench_build,$$dir,$(BENCH_SWEEP_BENCH)); \
	rm -rf $$dir/logs $$dir/points; mkdir -p $$dir/logs $$dir/points; \
	run_point() { \
		local test=$$1 seed=$$2 period=$$3; \
		local log=$$dir/logs/$$test.$$seed.$$period.log code=0 first verdict=PASS; \
		timeout $(BENCH_SWEEP_TIMEOUT) $$dir/obj/bench +verilator+seed+1 +test=$$test +seed=$$seed +period_ns=$$period \
			> $$log 2>&1 || code=$$?; \
		first=$$(grep -m1 -E 'BENCH FAIL|%Error' $$log); \
		if [ $$code -ne 0 ] || [ -n "$$first" ] || ! grep -qx 'BENCH PASS' $$log; then \
			verdict=FAIL; [ -n "$$first" ] || first="no verdict, exit $$code"; \
		else first=-; fi; \
		printf '%-10s %-4s %-6s %-4s %s\n' $$test $$seed $$period $$verdict "$$first" > $$dir/points/$$test.$$seed.$$period; \
	}; \
	export -f run_point; export dir; \
	for test in $(BENCH_SWEEP_TESTS); do for seed in $(BENCH_SWEEP_SEEDS); do for period in $(BENCH_SWEEP_PERIODS); do \
		echo $$test $$seed $$period; done; done; done > $$dir/points.txt; \
	start=$$SECONDS; \
	xargs -P $(BENCH_SWEEP_JOBS) -L 1 bash -c 'run_point "$$@"' run < $$dir/points.txt; \
	{ printf '%-10s %-4s %-6s %-4s %s\n' test seed period verdict 'first failure line'; \
	  cat $$dir/points/* | sort -k1,1 -k2,2n -k3,3n; } > $$dir/table.txt; \
	expected=$$(wc -l < $$dir/points.txt); done_runs=$$(ls $$dir/points | wc -l); \
	failed=$$(grep -c ' FAIL ' $$dir/table.txt || true); \
	for test in $(BENCH_SWEEP_TESTS); do \
		echo "$$test: $$(grep -c "^$$test " $$dir/table.txt) runs, $$(grep "^$$test " $$dir/table.txt | grep -c ' FAIL ') failed"; \
	done | tee $$dir/summary.txt; \
	echo "bench-sweep: $$done_runs of $$expected runs, $$failed failed, $$((SECONDS - start)) s; table in $$dir/table.txt" \
		| tee -a $$dir/summary.txt; \
	test $$done_runs -eq $$expected && test $$failed -eq 0

# Bad input: the Release 2.0 bench, whose reset_clk run stops on a bench error at 8.0 ns
BENCH_SWEEP_BAD_BUILD ?= build/bench_sweep_bad
BENCH_SWEEP_RELEASE ?= e9535d8
bench-sweep-bad:
	@mkdir -p $(BENCH_SWEEP_BAD_BUILD); \
	git show $(BENCH_SWEEP_RELEASE):tb/sdm_top_tb.sv > $(BENCH_SWEEP_BAD_BUILD)/sdm_top_tb.sv || exit 1; \
	if $(MAKE) --no-print-directory bench-sweep BENCH_SWEEP_BENCH=$(BENCH_SWEEP_BAD_BUILD)/sdm_top_tb.sv \
		BENCH_SWEEP_BUILD=$(BENCH_SWEEP_BAD_BUILD)/sweep BENCH_SWEEP_TESTS=reset_clk BENCH_SWEEP_SEEDS=1 \
		BENCH_SWEEP_PERIODS='7.90 8.00 8.51'; then \
		echo "bench-sweep-bad: the sweep passed the Release 2.0 bench"; exit 1; fi; \
	grep -E '^reset_clk +1 +8\.00 +FAIL +BENCH FAIL .*no credit outstanding before rst_n \(bench error\)' \
		$(BENCH_SWEEP_BAD_BUILD)/sweep/table.txt \
		&& echo 'bench-sweep-bad: failed as expected'

# The bounded waits of the scenario steps must end in a bench error when traffic is held off. A copy
# of the bench gets one hold for each wait, switched on by a plusarg: the generator off from the
# traffic before the E1 stall, the generator off and the link drained before the E2 reset, and a
# block of 14 where errors needs 30 so that no word waits behind the empty counter. The status checks
# compare the word with the model only where the link stands still through the snapshot: random's
# quiet point, with the generator started again and its first word out just before it, must end in
# that bench error too, and random's wait for its 2,000 words with the generator off in its own.
BENCH_BOUND_BUILD ?= build/bench_bound_bad
BENCH_BOUND_EDITS := \
	-e 's/\(credit_delay_max = 6;\n *start_generator();\)/\1\n        if ($$test$$plusargs("hold_stall")) generator_enable = 0;/' \
	-e 's/\(\n *\/\/ again with credits returning[^\n]*\)/\1\n        if ($$test$$plusargs("hold_e2")) begin generator_enable = 0; wait_quiet(20000); end/' \
	-e 's/script_random_block(1, 30, phase_var, noise_var);/script_random_block(1, $$test$$plusargs("hold_block") ? 14 : 30, phase_var, noise_var);/' \
	-e 's/\(\n *\)\(check_status("random quiet point");\)/\1if ($$test$$plusargs("hold_still")) begin longint words_before_hold; words_before_hold = words_seen; start_generator(); for (int w = 0; w < 5000 \&\& words_seen == words_before_hold; w++) @(posedge clk); end\1\2/' \
	-e 's/\(\n *\)\(wait_words_checked(minimum_words, 20000);\)/\1if ($$test$$plusargs("hold_words")) begin generator_enable = 0; wait_quiet(20000); minimum_words = words_checked + 1; end\1\2/'
bench-bound-bad:
	@set -u; \
	dir=$(BENCH_BOUND_BUILD); mkdir -p $$dir; \
	sed -z $(BENCH_BOUND_EDITS) $(BENCH_SWEEP_BENCH) > $$dir/sdm_top_tb.sv; \
	test $$(grep -c 'plusargs("hold_' $$dir/sdm_top_tb.sv) -eq 5 || { echo 'bench-bound-bad: a hold was not placed'; exit 1; }; \
	diff $(BENCH_SWEEP_BENCH) $$dir/sdm_top_tb.sv | sed 's/^/  /'; \
	$(call bench_build,$$dir,$$dir/sdm_top_tb.sv); \
	status=0; \
	for hold in 'reset_clk hold_stall before the stall: 0 words owed after 3000 cycles, 24 needed (bench error)' \
		'reset_clk hold_e2 no credit outstanding before rst_n (bench error)' \
		'errors hold_block a block of 30 on 14 credits: no word waits behind the empty counter (bench error)' \
		'random hold_still random quiet point: the link moved during the status snapshot' \
		'random hold_words more cycles of traffic'; do \
		set -- $$hold; test=$$1; plusarg=$$2; shift 2; message="$$*"; \
		log=$$dir/$$plusarg.log; code=0; \
		timeout $(BENCH_SWEEP_TIMEOUT) $$dir/obj/bench +verilator+seed+1 +test=$$test +$$plusarg +period_ns=8.0 \
			> $$log 2>&1 || code=$$?; \
		grep -F "$$message" $$log | head -1; \
		if [ $$code -ne 0 ] && grep -qF "$$message" $$log && grep -q "^BENCH FAIL $$test:" $$log \
			&& ! grep -qx 'BENCH PASS' $$log; then \
			echo "bench-bound-bad: $$test +$$plusarg failed as expected"; \
		else echo "bench-bound-bad: $$test +$$plusarg did not fail on its bound (exit $$code)"; status=1; fi; \
	done; \
	exit $$status
