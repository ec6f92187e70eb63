# ----------------------------------------------------------------------------
# tile.mk  Synthesis and layout targets of the tile top
# ----------------------------------------------------------------------------

LEVELS += spgemm_tile

spgemm_tile_SHORT      := tile
spgemm_tile_TOP        := spgemm_tile
spgemm_tile_PARAMETERS ?=
spgemm_tile_RESETS     := rst_n hresetn
spgemm_tile_MACROS     := fakeregfile_128x64
spgemm_tile_SDC        := constraints/spgemm_tile_func.sdc
spgemm_tile_MODE_SDC   := constraints/spgemm_tile_shift.sdc
spgemm_tile_CLOCKS     := clk hclk

# ---- Partitions as blocks ----
# The PE is hardened on its own and placed four times, so its RTL stays out
# of the top's synthesis, which takes the partition's abstract and slow view
# as a library cell instead. The wrappers that both levels use stay in.
tile_shared_rtl := rtl/clock_gate.sv rtl/synchronizer.sv rtl/sram_1r1w_128x64.sv
spgemm_tile_RTL ?= $(filter-out $(filter-out $(tile_shared_rtl),$(spgemm_pe_RTL)),\
  $(call design_files,design.json))
spgemm_tile_BLOCK_LEFS ?= $(BUILD)/spgemm_pe/spgemm_pe.lef
spgemm_tile_BLOCK_LIBS ?= $(BUILD)/spgemm_pe/spgemm_pe_SS.lib

# A level's macro views are the kit's macros named in LEVEL_MACROS and, at
# the top, the partition's own views.
$(eval tile_kit_macro_libs = $(value macro_libs))
$(eval tile_kit_macro_lefs = $(value macro_lefs))
macro_libs = $(call tile_kit_macro_libs,$(1)) $($(1)_BLOCK_LIBS)
macro_lefs = $(call tile_kit_macro_lefs,$(1)) $($(1)_BLOCK_LEFS)

$(BUILD)/spgemm_tile/1_synth.hash:     $(spgemm_tile_BLOCK_LEFS) $(spgemm_tile_BLOCK_LIBS)
$(BUILD)/spgemm_tile/2_floorplan.hash: $(spgemm_tile_BLOCK_LEFS) $(spgemm_tile_BLOCK_LIBS)

# ---- Floorplan check ----
# Holds a placed level to its floorplan and scan targets.
.PHONY: check-floorplan-tile check-floorplan-pe
check-floorplan-tile: $(BUILD)/spgemm_tile/5_place.odb
	$(call floorplan_check,spgemm_tile,$<)

check-floorplan-pe: $(BUILD)/spgemm_pe/5_place.odb
	$(call floorplan_check,spgemm_pe,$<)

# $(call floorplan_check,LEVEL,ODB)
floorplan_check = mkdir -p $(BUILD)/$(1)/reports $(BUILD)/$(1)/logs && \
  CHECK_LEVEL='$(1)' CHECK_DB='$(2)' CHECK_LEVEL_DIR='flow/$(1)' \
  CHECK_REPORT='$(BUILD)/$(1)/reports/floorplan_check.txt' \
  $(LAYOUT_TOOL) -threads $(THREADS) -no_init -no_splash -exit flow/checks/check_floorplan.tcl \
    > $(BUILD)/$(1)/logs/floorplan_check.log 2>&1 \
  && cat $(BUILD)/$(1)/reports/floorplan_check.txt \
  || { cat $(BUILD)/$(1)/reports/floorplan_check.txt 2>/dev/null; \
       grep -E '^\[ERROR|^Error' $(BUILD)/$(1)/logs/floorplan_check.log; exit 1; }

# ---- Clock tree and routing ----
# The stages behind placement time the partition from the views of its
# routed layout (flow/gds.mk), which carry its clock tree: the slow view at
# SS and the fast one at FF.
spgemm_tile_ROUTED_SLOW_LIBS ?= $(BUILD)/spgemm_pe/final/spgemm_pe_SS.lib
spgemm_tile_ROUTED_FAST_LIBS ?= $(BUILD)/spgemm_pe/final/spgemm_pe_FF.lib
tile_routed_stages := 6_cts 7_grt 8_drt 9_fix

# ---- Timing repair on the routes ----
# The hold misses that only the extracted routes show are mended on the
# routed database, which the final views and sign-off then take.
spgemm_tile_ROUTED := 9_fix

$(BUILD)/spgemm_tile/9_fix.hash: $(BUILD)/spgemm_tile/8_drt.odb flow/scripts/flow.tcl flow/spgemm_tile/settings.tcl flow/scripts/corners.tcl \
    flow/scripts/fix.tcl flow/spgemm_tile/fix.tcl flow/spgemm_tile/clock.tcl $(spgemm_tile_SDC) FORCE
	$(call fingerprint,$@,$(filter-out FORCE,$^),$(call corner_layout_words,spgemm_tile))

$(BUILD)/spgemm_tile/9_fix.odb: $(BUILD)/spgemm_tile/9_fix.hash
	@$(call corner_layout,spgemm_tile,9_fix,fix,$(BUILD)/spgemm_tile/8_drt.odb)

$(foreach stage,$(tile_routed_stages),$(BUILD)/spgemm_tile/$(stage).hash): \
  flow/spgemm_tile/views.tcl flow/spgemm_tile/controls.tcl flow/spgemm_tile/scan.tcl flow/scripts/scan_chains.tcl $(spgemm_tile_ROUTED_SLOW_LIBS) $(spgemm_tile_ROUTED_FAST_LIBS)
$(foreach stage,$(tile_routed_stages),$(BUILD)/spgemm_tile/$(stage).odb): \
  export SLOW_BLOCK_LIBS := $(spgemm_tile_ROUTED_SLOW_LIBS)
$(foreach stage,$(tile_routed_stages),$(BUILD)/spgemm_tile/$(stage).odb): \
  export FAST_BLOCK_LIBS := $(spgemm_tile_ROUTED_FAST_LIBS)
