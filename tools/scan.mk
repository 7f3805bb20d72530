# Scan shift check on the stitched netlists, with the simulator and the kit's cell models

POPPY ?= poppy
PYTHON ?= python3
PDK_ROOT ?= /opt/pdk
export PDK_ROOT

SCAN_THREADS ?= 4
SCAN_TIMEOUT ?= 900
SCAN_BUILD := build/scan
SCAN_BENCH := tests/scan/sdm_scan_shift_tb.sv

SCAN_TILE_NETLIST ?= build/sdm_tile/sdm_tile.place.v
SCAN_TOP_NETLIST ?= build/sdm_top/sdm_top.place.v
SCAN_TOP_TILE_NETLIST ?= $(SCAN_TILE_NETLIST)
SCAN_TILE_CHAINS := 4
SCAN_TOP_CHAINS := 17
SCAN_BAD_CHAIN ?= 1

SCAN_CELLS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
SCAN_SRAMS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
SCAN_CELL_MODELS := $(SCAN_CELLS)/sg13g2_udp.v $(SCAN_CELLS)/sg13g2_stdcell.v
SCAN_MACRO_MODELS := $(SCAN_SRAMS)/RM_IHPSG13_2P_512x32_c2_bm_bist.v $(SCAN_SRAMS)/RM_IHPSG13_1P_512x64_c2_bm_bist.v
SCAN_SRAM_MODELS := $(SCAN_SRAMS)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
	$(SCAN_SRAMS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v $(SCAN_MACRO_MODELS)

# The kit's models carry zero delays, so -nospecify loses nothing.
SCAN_RUN := timeout $(SCAN_TIMEOUT) $(POPPY) sim -nospecify --timescale 1ns/1ps +define+FUNCTIONAL \
	--threads $(SCAN_THREADS) --build-threads $(SCAN_THREADS) --seed 1 --top sdm_scan_shift_tb

# $(call scan_chains,top,chain count,netlists,models,folder): leaves the script's exit status in $$chains
define scan_chains
	mkdir -p $(5); rm -f $(5)/chains.f; \
	chains=0; \
	$(PYTHON) scripts/scan_chains.py --top $(1) --chains $(2) --rtl rtl $(addprefix --lib ,$(4)) \
		--plusargs $(5)/chains.f --list $(5)/chains.txt $(3) > $(5)/chains.log 2>&1 || chains=$$?; \
	cat $(5)/chains.log
endef

# $(call scan_shift,sources,defines,plusargs file,log): leaves the simulator's exit status in $$shift
define scan_shift
	shift=0; \
	$(SCAN_RUN) $(1) $(SCAN_BENCH) $(2) -f $(3) > $(4) 2>&1 || shift=$$?; \
	grep -E 'SCAN|[Ee]rror|[Ff]atal' $(4) | grep -v '^ *Time:' || true
endef

.PHONY: scan-shift-tile scan-shift-top scan-shift-bad

scan-shift-tile:
	@test -f $(SCAN_TILE_NETLIST) || { echo "scan-shift-tile: no $(SCAN_TILE_NETLIST) (make place-tile)"; false; }
	@$(call scan_chains,sdm_tile,$(SCAN_TILE_CHAINS),$(SCAN_TILE_NETLIST),$(SCAN_CELLS)/sg13g2_stdcell.v,$(SCAN_BUILD)/sdm_tile); \
	test -f $(SCAN_BUILD)/sdm_tile/chains.f || exit 1; \
	$(call scan_shift,$(SCAN_CELL_MODELS) $(SCAN_TILE_NETLIST),+define+SCAN_CHAINS=$(SCAN_TILE_CHAINS),$(SCAN_BUILD)/sdm_tile/chains.f,$(SCAN_BUILD)/sdm_tile/shift.log); \
	test $$chains -eq 0 || { echo 'scan-shift-tile: the chains break the stitching rules'; exit 1; }; \
	test $$shift -eq 0 && grep -qx 'SCAN PASS' $(SCAN_BUILD)/sdm_tile/shift.log

# The top's netlist holds the tiles as blocks, so the tile netlist supplies their insides.
scan-shift-top:
	@test -f $(SCAN_TOP_NETLIST) || { echo "scan-shift-top: no $(SCAN_TOP_NETLIST)"; false; }
	@test -f $(SCAN_TOP_TILE_NETLIST) || { echo "scan-shift-top: no $(SCAN_TOP_TILE_NETLIST)"; false; }
	@$(call scan_chains,sdm_top,$(SCAN_TOP_CHAINS),$(SCAN_TOP_NETLIST) $(SCAN_TOP_TILE_NETLIST),$(SCAN_CELLS)/sg13g2_stdcell.v $(SCAN_MACRO_MODELS),$(SCAN_BUILD)/sdm_top); \
	test -f $(SCAN_BUILD)/sdm_top/chains.f || exit 1; \
	$(call scan_shift,$(SCAN_CELL_MODELS) $(SCAN_SRAM_MODELS) $(SCAN_TOP_NETLIST) $(SCAN_TOP_TILE_NETLIST),+define+SCAN_CHAINS=$(SCAN_TOP_CHAINS) +define+SCAN_TOP,$(SCAN_BUILD)/sdm_top/chains.f,$(SCAN_BUILD)/sdm_top/shift.log); \
	test $$chains -eq 0 || { echo 'scan-shift-top: the chains break the stitching rules'; exit 1; }; \
	test $$shift -eq 0 && grep -qx 'SCAN PASS' $(SCAN_BUILD)/sdm_top/shift.log

# The tile's chains with one length one flop too long: the bench must report that chain and fail.
scan-shift-bad:
	@test -f $(SCAN_TILE_NETLIST) || { echo "scan-shift-bad: no $(SCAN_TILE_NETLIST) (make place-tile)"; false; }
	@$(call scan_chains,sdm_tile,$(SCAN_TILE_CHAINS),$(SCAN_TILE_NETLIST),$(SCAN_CELLS)/sg13g2_stdcell.v,$(SCAN_BUILD)/sdm_tile_bad) > /dev/null; \
	test -f $(SCAN_BUILD)/sdm_tile_bad/chains.f || exit 1; \
	awk '{ if (match($$0, /\+chain$(SCAN_BAD_CHAIN)_length=[0-9]+/)) { \
		length_text = substr($$0, RSTART, RLENGTH); sub(/.*=/, "", length_text); \
		$$0 = substr($$0, 1, RSTART - 1) "+chain$(SCAN_BAD_CHAIN)_length=" (length_text + 1) substr($$0, RSTART + RLENGTH) } print }' \
		$(SCAN_BUILD)/sdm_tile_bad/chains.f > $(SCAN_BUILD)/sdm_tile_bad/wrong.f; \
	! cmp -s $(SCAN_BUILD)/sdm_tile_bad/chains.f $(SCAN_BUILD)/sdm_tile_bad/wrong.f || { echo "scan-shift-bad: no chain $(SCAN_BAD_CHAIN)"; exit 1; }; \
	$(call scan_shift,$(SCAN_CELL_MODELS) $(SCAN_TILE_NETLIST),+define+SCAN_CHAINS=$(SCAN_TILE_CHAINS),$(SCAN_BUILD)/sdm_tile_bad/wrong.f,$(SCAN_BUILD)/sdm_tile_bad/shift.log); \
	test $$shift -eq 1 \
		&& grep -q 'SCAN chain $(SCAN_BAD_CHAIN) mismatch' $(SCAN_BUILD)/sdm_tile_bad/shift.log \
		&& grep -qx 'SCAN FAIL' $(SCAN_BUILD)/sdm_tile_bad/shift.log \
		&& echo 'scan-shift-bad: failed as expected'
