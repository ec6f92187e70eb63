# ----------------------------------------------------------------------------
# eco.mk  Testbench runs of the frozen design and the zero-drop ECO
# ----------------------------------------------------------------------------

# The frozen bench is built from the checkout as it stands. The ECO bench is
# built from a copy of it with eco/zero_drop.patch applied. Each runs the
# runs that its own design.json lists, from its own root, so the frozen
# tree reads the frozen cases and the ECO tree the eco_ cases where the
# results differ. A run passes only if it prints BENCH PASS and exits 0.
ECO_BUILD     := $(BUILD)/eco
ECO_TREE      := $(ECO_BUILD)/tree
ECO_PATCH     := eco/zero_drop.patch
ECO_COPIED    := rtl tb tests model design.json designs
ECO_RUN_LIMIT ?= 1800

.PHONY: eco eco-tree eco-frozen-bench eco-tree-bench

# $(call eco_bench,ROOT,MDIR)
eco_bench = cd $(1) && verilator --binary --timing -j $(THREADS) --timescale 1ns/1ps --top-module spgemm_tile_tb \
  -Wno-fatal --Mdir $(abspath $(2)) -o bench rtl/*.sv rtl/models/*.v tb/*.sv > $(abspath $(2))/build.log 2>&1 \
  || { tail -20 $(abspath $(2))/build.log; exit 1; }

# $(call eco_runs,ROOT,MDIR,LABEL)
define eco_runs
	@rm -rf $(2)/runs && mkdir -p $(2)/runs
	@python3 -c "import json; print('\n'.join(a.removeprefix('+test=') for a in json.load(open('$(1)/design.json'))['bench']['plusargs']))" \
	  > $(2)/runs/list
	@cd $(1) && xargs -P $(THREADS) -I RUN sh -c \
	  'start=$$(date +%s); \
	   timeout $(ECO_RUN_LIMIT) $(abspath $(2))/bench +test=RUN > $(abspath $(2))/runs/RUN.log 2>&1; code=$$?; \
	   if [ $$code -eq 0 ] && grep -q "^BENCH PASS" $(abspath $(2))/runs/RUN.log; then verdict=passed; \
	   else verdict="FAILED (exit $$code)"; fi; \
	   echo "$$verdict in $$(( $$(date +%s) - start )) s" > $(abspath $(2))/runs/RUN.verdict' < $(abspath $(2))/runs/list
	@for run in $$(cat $(2)/runs/list); do \
	  printf '%s: %-12s %s\n' $(3) $$run "$$(cat $(2)/runs/$$run.verdict)"; \
	  grep -h '^FIGURE' $(2)/runs/$$run.log | sed 's/^/$(3): /' || true; \
	done
endef

# frozen design, frozen cases
eco-frozen-bench:
	@rm -rf $(ECO_BUILD)/frozen && mkdir -p $(ECO_BUILD)/frozen
	@echo "eco: building the frozen bench"
	@$(call eco_bench,.,$(ECO_BUILD)/frozen)
	$(call eco_runs,.,$(ECO_BUILD)/frozen,frozen)

# copy of the frozen tree with the patch
$(ECO_TREE)/patched: $(ECO_PATCH) $(shell find $(ECO_COPIED) -type f)
	@rm -rf $(ECO_TREE) && mkdir -p $(ECO_TREE)
	cp -r $(ECO_COPIED) $(ECO_TREE)/
	patch -d $(ECO_TREE) -p1 --forward --no-backup-if-mismatch -s < $(ECO_PATCH)
	touch $@

eco-tree: $(ECO_TREE)/patched
	cd $(ECO_TREE) && python3 model/test_model.py 2>&1 | tail -1

# ECO design, ECO cases
eco-tree-bench: eco-tree
	@rm -rf $(ECO_BUILD)/patched && mkdir -p $(ECO_BUILD)/patched
	@echo "eco: building the ECO bench"
	@$(call eco_bench,$(ECO_TREE),$(ECO_BUILD)/patched)
	$(call eco_runs,$(ECO_TREE),$(ECO_BUILD)/patched,eco)

eco: eco-frozen-bench eco-tree-bench
	@cat $(ECO_BUILD)/frozen/runs/list $(ECO_BUILD)/patched/runs/list > /dev/null
	@passed=0; failed=0; \
	for side in frozen patched; do \
	  for run in $$(cat $(ECO_BUILD)/$$side/runs/list); do \
	    if grep -qs '^passed' $(ECO_BUILD)/$$side/runs/$$run.verdict; then passed=$$((passed + 1)); \
	    else failed=$$((failed + 1)); fi; \
	  done; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# ---- Synthesis of the ECO ----
# The patched RTL goes through the frozen synthesis script and settings,
# as a level of its own whose sources lie in the patched tree.
ECO_SYNTH := $(ECO_BUILD)/spgemm_pe/1_synth.v

spgemm_pe_eco_TOP        := $(spgemm_pe_TOP)
spgemm_pe_eco_RTL        := $(addprefix $(ECO_TREE)/,$(spgemm_pe_RTL))
spgemm_pe_eco_PARAMETERS := $(spgemm_pe_PARAMETERS)
spgemm_pe_eco_RESETS     := $(spgemm_pe_RESETS)
spgemm_pe_eco_CLOCK_GATE := $(spgemm_pe_CLOCK_GATE)
spgemm_pe_eco_MACROS     := $(spgemm_pe_MACROS)
spgemm_pe_eco_SDC        := $(spgemm_pe_SDC)

.PHONY: eco-synth eco-layout eco-final eco-equiv

eco-synth: $(ECO_SYNTH)

$(ECO_SYNTH): $(ECO_TREE)/patched tools/synth.tcl $(spgemm_pe_SDC)
	@$(call synthesize,spgemm_pe_eco,$@,$(ECO_BUILD)/spgemm_pe/reports/synth,$(ECO_BUILD)/spgemm_pe/synth_stages)

# ---- Layout of the ECO ----
# The change is made on the frozen routed database, in the level's own
# folder, and the final DEF, netlist and GDS follow as for the frozen PE.
# The start is read as it stands and is no prerequisite, so that a check of
# the frozen stages' fingerprints never starts their rebuild from here.
ECO_LAYOUT := $(BUILD)/spgemm_pe_eco
ECO_START  := $(BUILD)/spgemm_pe/8_drt.odb

spgemm_pe_eco_ROUTED          := 8_drt
spgemm_pe_eco_GDS_BLACK_BOXES := $(spgemm_pe_GDS_BLACK_BOXES)

eco-layout: $(ECO_LAYOUT)/8_drt.odb

$(ECO_LAYOUT)/8_drt.odb: $(ECO_SYNTH) flow/scripts/eco.tcl flow/spgemm_pe/eco.tcl flow/scripts/flow.tcl \
    flow/scripts/corners.tcl flow/spgemm_pe/settings.tcl flow/spgemm_pe/clock.tcl $(spgemm_pe_SDC)
	@test -f $(ECO_START) || { echo "eco: $(ECO_START) is missing, run make drt-pe first"; exit 1; }
	@$(call corner_layout,spgemm_pe_eco,8_drt,eco,$(ECO_START),FLOW_LEVEL_DIR='flow/spgemm_pe')
	@sed 's/^/eco: /' $(ECO_LAYOUT)/reports/8_drt.eco.txt | head -9

$(eval $(call final_rules,spgemm_pe_eco))

eco-final: $(ECO_LAYOUT)/final.def $(ECO_LAYOUT)/final.v $(ECO_LAYOUT)/final.gds

# ---- Equivalence of the ECO ----
# The routed ECO netlist against the patched RTL's own synthesis.
eco-equiv: $(ECO_LAYOUT)/final.v $(ECO_SYNTH)
	$(call netlist_equivalence,spgemm_pe_eco,$(ECO_SYNTH),$(ECO_LAYOUT)/final.v)

# ---- Views of the ECO ----
# LEF, pin order and one timing view a corner, as for the frozen PE. They
# read the ECO's routed database as it stands and are redone when its
# content changes. The ECO stage follows the dates of the patched tree,
# which a new checkout renews, so it is never started from here.
spgemm_pe_eco_ROUTED_WAIT := $(ECO_LAYOUT)/routed.hash

.PHONY: eco-views

$(ECO_LAYOUT)/routed.hash: FORCE
	@test -f $(ECO_LAYOUT)/8_drt.odb || { echo "eco: $(ECO_LAYOUT)/8_drt.odb is missing, run make eco-layout first"; exit 1; }
	$(call fingerprint,$@,$(ECO_LAYOUT)/8_drt.odb)

$(eval $(call view_constraint_rules,spgemm_pe_eco))
$(eval $(call final_view_rules,spgemm_pe_eco))

eco-views: $(call final_views,spgemm_pe_eco)

# ---- Tile with the ECO partition ----
# The ECO keeps every pin, the outline, the placement and the clock tree of
# the PE, so the frozen top's routed layout stands. Its routed database is
# read as it stands, timed with the ECO's views and mended by the top's own
# repair stage, which adds cells only where a miss appears. The frozen
# top's files are never written.
TILE_ECO_LAYOUT := $(BUILD)/spgemm_tile_eco
TILE_ECO_START  := $(BUILD)/spgemm_tile/$(spgemm_tile_ROUTED).odb

spgemm_tile_eco_TOP             := $(spgemm_tile_TOP)
spgemm_tile_eco_MACROS          := $(spgemm_tile_MACROS)
spgemm_tile_eco_SDC             := $(spgemm_tile_SDC)
spgemm_tile_eco_MODE_SDC        := $(spgemm_tile_MODE_SDC)
spgemm_tile_eco_ROUTED          := 9_fix
spgemm_tile_eco_VIEW_BLOCKS     := spgemm_pe_eco
spgemm_tile_eco_BLOCK_LEFS      := $(ECO_LAYOUT)/final/spgemm_pe_eco.lef
spgemm_tile_eco_BLOCK_LIBS      := $(ECO_LAYOUT)/final/spgemm_pe_eco_SS.lib
spgemm_tile_eco_GDS_BLACK_BOXES := $(spgemm_tile_GDS_BLACK_BOXES)
spgemm_tile_eco_GDS_BLOCKS      := spgemm_pe=$(ECO_LAYOUT)/final.gds

.PHONY: fix-tile-eco final-tile-eco flat-timing-tile-eco

fix-tile-eco: $(TILE_ECO_LAYOUT)/9_fix.odb

$(TILE_ECO_LAYOUT)/9_fix.hash: flow/scripts/flow.tcl flow/spgemm_tile/settings.tcl flow/scripts/corners.tcl \
    flow/scripts/fix.tcl flow/spgemm_tile/fix.tcl flow/spgemm_tile/clock.tcl flow/spgemm_tile/views.tcl \
    flow/spgemm_tile/controls.tcl flow/spgemm_tile/scan.tcl flow/scripts/scan_chains.tcl $(spgemm_tile_SDC) \
    $(call view_blocks,spgemm_tile_eco,SS) $(call view_blocks,spgemm_tile_eco,FF) FORCE
	@test -f $(TILE_ECO_START) || { echo "eco: $(TILE_ECO_START) is missing, run make final-tile first"; exit 1; }
	$(call fingerprint,$@,$(TILE_ECO_START) $(filter-out FORCE,$^),$(call corner_layout_words,spgemm_tile_eco))

$(TILE_ECO_LAYOUT)/9_fix.odb: $(TILE_ECO_LAYOUT)/9_fix.hash
	@$(call corner_layout,spgemm_tile_eco,9_fix,fix,$(TILE_ECO_START),FLOW_LEVEL_DIR='flow/spgemm_tile' \
	  SLOW_BLOCK_LIBS='$(call view_blocks,spgemm_tile_eco,SS)' FAST_BLOCK_LIBS='$(call view_blocks,spgemm_tile_eco,FF)')
	@sed 's/^/eco: /' $(TILE_ECO_LAYOUT)/reports/9_fix.changes.txt

# The partition's GDS is merged as it stands, for the reason given above.
$(ECO_LAYOUT)/gds.hash: FORCE
	@test -f $(ECO_LAYOUT)/final.gds || { echo "eco: $(ECO_LAYOUT)/final.gds is missing, run make eco-final first"; exit 1; }
	$(call fingerprint,$@,$(ECO_LAYOUT)/final.gds)

$(TILE_ECO_LAYOUT)/final.gds: $(ECO_LAYOUT)/gds.hash $(spgemm_tile_eco_BLOCK_LEFS)

$(eval $(call final_rules,spgemm_tile_eco))

final-tile-eco: $(TILE_ECO_LAYOUT)/final.def $(TILE_ECO_LAYOUT)/final.v $(TILE_ECO_LAYOUT)/final.gds

# The whole tile flat, with the ECO partition under each instance.
flat-timing-tile-eco:
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) flat-timing FLAT_OUT=$(BUILD)/flat_tile_eco \
	  FLAT_PE_DB=$(ECO_LAYOUT)/8_drt.odb FLAT_TILE_DB=$(TILE_ECO_LAYOUT)/9_fix.odb
