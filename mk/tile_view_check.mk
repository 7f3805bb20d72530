# The tile's Liberty views against its own flat timing on the port paths, at each corner.
# Included by the Makefile after tools/flow.mk, which gives the kit's cell libraries by corner.

STA ?= sta
CHECK_PYTHON ?= python3

# TILE_VIEW_CHECK_BUILD may point at another checkout's build folder; the results go to its portcheck/.
# The flat side reads the hand-off netlist and parasitics (handoff), or sign-off's netlist and its own
# extraction (signoff).
TILE_VIEW_CHECK_BUILD ?= build
TILE_VIEW_CHECK_EXTRACTION ?= handoff
TILE_VIEW_CHECK_OUT ?= $(TILE_VIEW_CHECK_BUILD)/portcheck/$(TILE_VIEW_CHECK_EXTRACTION)
TILE_VIEW_CHECK_CORNERS ?= slow typ fast
TILE_VIEW_CHECK_THREADS ?= 3
# The top keeps 0.05 ns of hold uncertainty, the smaller of its two margins, and a view error past that
# is covered by neither.
TILE_VIEW_CHECK_LIMIT ?= 0.05

tile_view_lib = $(TILE_VIEW_CHECK_BUILD)/sdm_tile/sdm_tile_$(1).lib
tile_view_netlist_handoff := $(TILE_VIEW_CHECK_BUILD)/handoff/sdm_tile/sdm_tile.v
tile_view_netlist_signoff := $(TILE_VIEW_CHECK_BUILD)/signoff/sdm_tile/layout/final.v
tile_view_spef_handoff = $(TILE_VIEW_CHECK_BUILD)/handoff/sdm_tile/sdm_tile_$(1).spef
# sign-off names its corners after the cell libraries (slow_1p08V_125C)
tile_view_spef_signoff = $(TILE_VIEW_CHECK_BUILD)/signoff/sdm_tile/parasitics/$(patsubst sg13g2_stdcell_%.lib,%,$(notdir $(TILE_CORNER_LIB_$(1)))).spef

# $(call tile_view_run,step,corner,folder,tile Liberty,netlist,SPEF)
tile_view_run = VIEW_CHECK_STEP=$(1) VIEW_CHECK_OUT=$(3)/$(2).$(1).txt VIEW_CHECK_SLEWS=$(3)/$(2).drive.txt \
	VIEW_CHECK_CELL_LIB=$(TILE_CORNER_LIB_$(2)) VIEW_CHECK_LIB=$(strip $(4)) VIEW_CHECK_SDC=$(TILE_SDC) \
	VIEW_CHECK_NETLIST=$(strip $(5)) VIEW_CHECK_SPEF=$(strip $(6)) \
	timeout 1800 $(STA) -no_init -no_splash -threads $(TILE_VIEW_CHECK_THREADS) -exit scripts/tile_view_check.tcl \
	> $(3)/$(2).$(1).log 2>&1
tile_view_step = { $(call tile_view_run,$(1),$(2),$(3),$(4),$(5),$(6)) || { tail -n 3 $(3)/$(2).$(1).log; exit 1; }; }

# $(call tile_view_corner,corner,folder,tile Liberty,netlist,SPEF): the drive slews, then both sides
tile_view_corner = echo 'tile-view-check: $(1) corner' && rm -f $(2)/$(1).*.txt && \
	$(call tile_view_step,drive,$(1),$(2),$(3)) && $(call tile_view_step,view,$(1),$(2),$(3)) && \
	$(call tile_view_step,flat,$(1),$(2),$(3),$(4),$(5))

tile_view_compare = $(CHECK_PYTHON) scripts/tile_view_check.py --limit $(TILE_VIEW_CHECK_LIMIT) \
	--extraction $(TILE_VIEW_CHECK_EXTRACTION) $(foreach corner,$(1),--corner $(corner) $(2)/$(corner).view.txt $(2)/$(corner).flat.txt)

.PHONY: tile-view-check tile-view-check-bad

tile-view-check:
	@mkdir -p $(TILE_VIEW_CHECK_OUT)
	@$(foreach corner,$(TILE_VIEW_CHECK_CORNERS),$(call tile_view_corner,$(corner),$(TILE_VIEW_CHECK_OUT),\
		$(call tile_view_lib,$(corner)),$(tile_view_netlist_$(TILE_VIEW_CHECK_EXTRACTION)),\
		$(call tile_view_spef_$(TILE_VIEW_CHECK_EXTRACTION),$(corner))) &&) true
	@$(call tile_view_compare,$(TILE_VIEW_CHECK_CORNERS),$(TILE_VIEW_CHECK_OUT)) > $(TILE_VIEW_CHECK_OUT)/report.txt; \
		status=$$?; cat $(TILE_VIEW_CHECK_OUT)/report.txt; exit $$status

# The slow view with bc_valid's hold arc scaled by 1.5 must fail on that port, the comparison must stop
# on a cut table, and the flat side on a missing SPEF.
TILE_VIEW_CHECK_BAD := $(TILE_VIEW_CHECK_OUT)/bad

tile-view-check-bad:
	rm -rf $(TILE_VIEW_CHECK_BAD)
	mkdir -p $(TILE_VIEW_CHECK_BAD)
	$(CHECK_PYTHON) scripts/tile_view_check.py --scale-arc --lib $(call tile_view_lib,slow) --pin bc_valid \
		--type hold_rising --factor 1.5 --out $(TILE_VIEW_CHECK_BAD)/sdm_tile_slow.lib
	@$(call tile_view_corner,slow,$(TILE_VIEW_CHECK_BAD),$(TILE_VIEW_CHECK_BAD)/sdm_tile_slow.lib,\
		$(tile_view_netlist_$(TILE_VIEW_CHECK_EXTRACTION)),$(call tile_view_spef_$(TILE_VIEW_CHECK_EXTRACTION),slow))
	@$(call tile_view_compare,slow,$(TILE_VIEW_CHECK_BAD)) > $(TILE_VIEW_CHECK_BAD)/scaled.txt; \
		test $$? -eq 1 && grep '^tile_view_check FAIL: .* at slow bc_valid hold' $(TILE_VIEW_CHECK_BAD)/scaled.txt \
		|| { cat $(TILE_VIEW_CHECK_BAD)/scaled.txt; echo 'tile-view-check-bad: the scaled hold arc passed'; exit 1; }
	@head -n 100 $(TILE_VIEW_CHECK_BAD)/slow.flat.txt > $(TILE_VIEW_CHECK_BAD)/slow.cut.txt; \
		$(CHECK_PYTHON) scripts/tile_view_check.py --limit $(TILE_VIEW_CHECK_LIMIT) \
			--corner slow $(TILE_VIEW_CHECK_BAD)/slow.view.txt $(TILE_VIEW_CHECK_BAD)/slow.cut.txt > $(TILE_VIEW_CHECK_BAD)/cut.txt; \
		test $$? -eq 2 && grep 'incomplete' $(TILE_VIEW_CHECK_BAD)/cut.txt \
		|| { cat $(TILE_VIEW_CHECK_BAD)/cut.txt; echo 'tile-view-check-bad: the cut table passed'; exit 1; }
	@$(call tile_view_run,flat,slow,$(TILE_VIEW_CHECK_BAD),,$(tile_view_netlist_$(TILE_VIEW_CHECK_EXTRACTION)),\
		$(TILE_VIEW_CHECK_BAD)/missing.spef) && { echo 'tile-view-check-bad: the missing SPEF passed'; exit 1; }; \
		grep 'tile SPEF not found' $(TILE_VIEW_CHECK_BAD)/slow.flat.log
	@echo 'tile-view-check-bad: failed as expected'
