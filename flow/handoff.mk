# ----------------------------------------------------------------------------
# handoff.mk  Hand-off views of both levels, frozen and with the ECO
# ----------------------------------------------------------------------------

HANDOFF         := $(BUILD)/handoff
HANDOFF_CHECKS  := $(BUILD)/handoff_checks
HANDOFF_MODES   := func shift
HANDOFF_DESIGNS := spgemm_pe spgemm_pe_eco spgemm_tile spgemm_tile_eco
HANDOFF_STEPS   := handoff-pe handoff-pe-eco handoff-tile handoff-tile-eco

# ---- Designs ----
# Each design is a level of the flow with its own build folder. Its port
# budgets are held to the limits of its sign-off configuration.
spgemm_pe_HANDOFF       := pe
spgemm_pe_eco_HANDOFF   := pe-eco
spgemm_tile_HANDOFF     := tile
spgemm_tile_eco_HANDOFF := tile-eco

spgemm_pe_FINAL       := final-pe
spgemm_pe_eco_FINAL   := eco-final
spgemm_tile_FINAL     := final-tile
spgemm_tile_eco_FINAL := final-tile-eco

spgemm_pe_LIMITS       := signoff/spgemm_pe.toml
spgemm_pe_eco_LIMITS   := signoff/spgemm_pe_eco.toml
spgemm_tile_LIMITS     := signoff/spgemm_tile.toml
spgemm_tile_eco_LIMITS := signoff/spgemm_tile_eco.toml

spgemm_pe_eco_MODE_SDC := $(spgemm_pe_MODE_SDC)

# The ECO designs are levels of the ECO's own rules, which also write the
# partition's views.
$(eval $(call view_constraint_rules,spgemm_tile_eco))
$(eval $(call final_view_rules,spgemm_tile_eco))
$(eval $(call flat_spef_rules,spgemm_pe_eco,$(ECO_LAYOUT)/8_drt.odb))
$(eval $(call flat_spef_rules,spgemm_tile_eco,$(call routed_db,spgemm_tile_eco)))

# ---- Files ----
# $(call handoff_files,DESIGN)
handoff_files = $(1).gds $(1).v $(1).lef $(1)_pins.txt \
  $(foreach corner,$(CORNERS),$(1)_$(corner).lib $(1)_$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),$(1)_$(mode).sdc $(1)_$(mode)_budgets.txt)

# The source SDC of a mode, by the end of its name.
mode_sdc = $(filter %_$(2).sdc,$($(1)_SDC) $($(1)_MODE_SDC))

# Hand-off views of the partitions that a design places.
handoff_block_lefs = $(foreach block,$($(1)_VIEW_BLOCKS),$(HANDOFF)/$(block)/$(block).lef)
handoff_block_libs = $(foreach block,$($(1)_VIEW_BLOCKS),$(HANDOFF)/$(block)/$(block)_$(2).lib)

.PHONY: handoff $(HANDOFF_STEPS) $(addprefix handoff-check-,pe pe-eco tile tile-eco) handoff-faults

# $(call handoff_rules,DESIGN)
define handoff_rules
$(HANDOFF)/$(1)/$(1).gds: $(BUILD)/$(1)/final.gds
	@mkdir -p $$(dir $$@)
	cp $$< $$@

$(HANDOFF)/$(1)/$(1).v: $(BUILD)/$(1)/final.v
	@mkdir -p $$(dir $$@)
	cp $$< $$@

$(HANDOFF)/$(1)/$(1).lef: $(BUILD)/$(1)/final/$(1).lef
	@mkdir -p $$(dir $$@)
	cp $$< $$@

$(HANDOFF)/$(1)/$(1)_pins.txt: $(BUILD)/$(1)/final/$(1)_pins.txt
	@mkdir -p $$(dir $$@)
	cp $$< $$@

$(HANDOFF)/$(1)/$(1)_%.lib: $(BUILD)/$(1)/final/$(1)_%.lib
	@mkdir -p $$(dir $$@)
	cp $$< $$@

# The flat timing's extraction of the routed database, run once the
# database stands. The kit's extraction rules hold one RC corner, so every
# corner's file has the same content.
$(foreach corner,$(CORNERS),$(HANDOFF)/$(1)/$(1)_$(corner).spef) &: $(BUILD)/$(1)/$($(1)_ROUTED).odb \
    flow/scripts/spef.tcl flow/scripts/flow.tcl
	@mkdir -p $$(dir $$@)
	@$$(MAKE) --no-print-directory -f $$(firstword $$(MAKEFILE_LIST)) $(FLAT_OUT)/$(1).spef FLAT_ESTIMATE= \
	  FLAT_PE_DB=$(BUILD)/spgemm_pe/$(spgemm_pe_ROUTED).odb FLAT_TILE_DB=$(BUILD)/spgemm_tile/$(spgemm_tile_ROUTED).odb
	$$(foreach corner,$(CORNERS),cp $(FLAT_OUT)/$(1).spef $(HANDOFF)/$(1)/$(1)_$$(corner).spef;)

$(HANDOFF)/$(1)/manifest.txt: $(addprefix $(HANDOFF)/$(1)/,$(call handoff_files,$(1))) flow/scripts/manifest.py FORCE
	@python3 flow/scripts/manifest.py write --folder $(HANDOFF)/$(1) --design $(1) --cell $($(1)_TOP) \
	  --files $(call handoff_files,$(1))

handoff-$($(1)_HANDOFF): $($(1)_FINAL) $(HANDOFF)/$(1)/manifest.txt \
    $(call handoff_block_lefs,$(1)) $(call handoff_block_libs,$(1),SS)
	@$$(MAKE) --no-print-directory -f $$(firstword $$(MAKEFILE_LIST)) handoff-check-$($(1)_HANDOFF)

handoff-check-$($(1)_HANDOFF):
	@$$(call handoff_check,$(1),$(HANDOFF)/$(1),$(HANDOFF_CHECKS)/$(1))
endef

# Constraints and port budgets of one mode.
# $(call handoff_mode_rules,DESIGN,MODE)
define handoff_mode_rules
$(HANDOFF)/$(1)/$(1)_$(2).sdc: $(BUILD)/$(1)/$($(1)_ROUTED).odb $(call mode_sdc,$(1),$(2)) flow/scripts/mode_sdc.tcl \
    flow/scripts/flow.tcl flow/scripts/corners.tcl $(call view_blocks,$(1),SS)
	@mkdir -p $$(dir $$@)
	@$$(call layout,$(1),handoff_$(2)_sdc,mode_sdc,$$<,FLOW_SDC='$(call mode_sdc,$(1),$(2))' FLOW_OUTPUT='$$@' \
	  LIB_FILES='$$(call view_libs,$(1),SS)')

$(HANDOFF)/$(1)/$(1)_$(2)_budgets.txt: $(HANDOFF)/$(1)/$(1)_$(2).sdc $(HANDOFF)/$(1)/$(1).v $($(1)_LIMITS) \
    $(wildcard signoff/*.limits.toml) flow/scripts/port_budgets.py
	python3 flow/scripts/port_budgets.py write --design $(1) --mode $(2) --sdc $$< --netlist $(HANDOFF)/$(1)/$(1).v \
	  --limits $($(1)_LIMITS) --out $$@
endef

$(foreach design,$(HANDOFF_DESIGNS),$(eval $(call handoff_rules,$(design))))
$(foreach design,$(HANDOFF_DESIGNS),$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_mode_rules,$(design),$(mode)))))

# ---- All designs ----
# Every design is tried, and the summary counts those that failed.
handoff:
	@failed=0; \
	for step in $(HANDOFF_STEPS); do \
	  begun=$$SECONDS; \
	  if $(MAKE) --no-print-directory $$step; then verdict=passed; else verdict=FAILED; failed=$$((failed + 1)); fi; \
	  printf 'handoff: %-18s %s in %d s\n' $$step $$verdict $$((SECONDS - begun)); \
	done; \
	printf 'handoff: %d of %d designs failed\n' $$failed $(words $(HANDOFF_STEPS)); \
	[ $$failed -eq 0 ]

# ---- Checks ----
# The views are read back on their own: the netlist linked with its
# parasitics and both modes' constraints, each corner's Liberty alone, the
# LEF with the pin order, then the parasitics' names against the netlist,
# the corners' order, the GDS against the abstract, the budgets against the
# sign-off limits and the manifest. Every part runs; a part without a
# result fails.
# $(call handoff_session,DESIGN,PART,FOLDER,OUT[,MORE ENVIRONMENT])
handoff_session = mkdir -p $(4) && \
  { FLOW_LEVEL='$(1)' FLOW_BUILD='$(4)' FLOW_STAGE='check_$(2)' HANDOFF_DIR='$(3)' HANDOFF_OUT='$(4)' \
    HANDOFF_DESIGN='$(1)' HANDOFF_TOP='$($(1)_TOP)' HANDOFF_PART='$(2)' HANDOFF_CORNERS='$(CORNERS)' \
    HANDOFF_MODES='$(HANDOFF_MODES)' CELL_LEFS='$(CELL_LEFS) $(call kit_macro_lefs,$(1)) $(call handoff_block_lefs,$(1))' \
    LIB_FILES='$(SLOW_LIBS) $(call kit_macro_libs,$(1)) $(call handoff_block_libs,$(1),SS)' $(5) \
    $(LAYOUT_TOOL) -threads $(THREADS) -no_init -no_splash -exit flow/checks/check_handoff.tcl \
      > $(4)/$(2)$(6).log 2>&1 \
    && grep -E '^(PASS|INFO) ' $(4)/$(2)$(6).log \
    || { grep -E '^(PASS|FAIL|INFO) |^\[ERROR|^Error' $(4)/$(2)$(6).log || echo 'no result in $(4)/$(2)$(6).log'; false; }; }

handoff_spef = python3 flow/checks/check_handoff.py spef --top $($(1)_TOP) --names $(4) \
  --spef $(foreach corner,$(CORNERS),$(2)/$(1)_$(corner).spef)

handoff_corners = python3 flow/checks/check_handoff.py corners --top $($(1)_TOP) --corners $(CORNERS) \
  --libs $(foreach corner,$(CORNERS),$(2)/$(1)_$(corner).lib)

handoff_budgets = python3 flow/scripts/port_budgets.py check --mode $(3) --table $(2)/$(1)_$(3)_budgets.txt \
  --netlist $(2)/$(1).v --limits $($(1)_LIMITS)

handoff_manifest = python3 flow/scripts/manifest.py check --folder $(2) --files $(call handoff_files,$(1))

handoff_gds = $(GDS_PYTHON) flow/checks/check_handoff.py gds --top $($(1)_TOP) --gds $(2)/$(1).gds --lef $(2)/$(1).lef \
  --black-boxes $($(1)_GDS_BLACK_BOXES)

# $(call handoff_check,DESIGN,FOLDER,OUT)
handoff_check = echo 'handoff check: $(1) in $(2)'; rm -rf $(3); failed=0; \
  $(call handoff_session,$(1),netlist,$(2),$(3)) || failed=$$((failed + 1)); \
  $(call handoff_spef,$(1),$(2),$(3),$(3)/netlist_names.txt) || failed=$$((failed + 1)); \
  $(foreach corner,$(CORNERS),$(call handoff_session,$(1),liberty,$(2),$(3),HANDOFF_CORNER=$(corner),_$(corner)) \
    || failed=$$((failed + 1));) \
  $(call handoff_session,$(1),lef,$(2),$(3)) || failed=$$((failed + 1)); \
  $(call handoff_corners,$(1),$(2)) || failed=$$((failed + 1)); \
  $(call handoff_gds,$(1),$(2)) || failed=$$((failed + 1)); \
  $(foreach mode,$(HANDOFF_MODES),$(call handoff_budgets,$(1),$(2),$(mode)) || failed=$$((failed + 1));) \
  $(call handoff_manifest,$(1),$(2)) || failed=$$((failed + 1)); \
  echo "handoff check: $(1): $$failed of $(words netlist spef lef corners gds manifest $(CORNERS) $(HANDOFF_MODES)) parts failed"; \
  [ $$failed -eq 0 ]

# ---- Faults ----
# The PE's hand-off is copied once for each fault, every file a link to the
# good one but the file broken, and the part that reads that file must fail
# on it with its own line. The view stage also runs once from the
# functional SDC, driving cells and all, and must stop on them. A copy that
# is not made, a part that passes or one that fails without that line is a
# miss.
HANDOFF_FAULTS      := $(BUILD)/handoff_faults
HANDOFF_FAULT_MAKER := tests/cases/handoff_faults/make_fault.py
FAULT_HANDOFF       ?= spgemm_pe

# $(call handoff_fault,CASE,CHECK,FAILING LINE)
handoff_fault = echo 'handoff fault: $(1)'; \
  if python3 $(HANDOFF_FAULT_MAKER) --case $(1) --design $(FAULT_HANDOFF) --good $(HANDOFF)/$(FAULT_HANDOFF) \
       --out $(HANDOFF_FAULTS)/$(1)/files > $(HANDOFF_FAULTS)/$(1).log 2>&1 \
     && mkdir -p $(HANDOFF_FAULTS)/$(1)/check \
     && cp $(HANDOFF_FAULTS)/good/netlist_names.txt $(HANDOFF_FAULTS)/$(1)/check/; then \
    if { $(2); } >> $(HANDOFF_FAULTS)/$(1).log 2>&1; then echo 'fault missed: $(1) passed'; missed=$$((missed + 1)); \
    elif line=$$(grep -m1 -E '$(3)' $(HANDOFF_FAULTS)/$(1).log); then echo "fault caught: $(1): $$line"; \
    else echo 'fault missed: $(1) failed without a line $(3)'; missed=$$((missed + 1)); fi; \
  else echo 'fault missed: no bad copy for $(1)'; tail -3 $(HANDOFF_FAULTS)/$(1).log; missed=$$((missed + 1)); fi

fault_files = $(HANDOFF_FAULTS)/$(1)/files
fault_check = $(HANDOFF_FAULTS)/$(1)/check
HANDOFF_FAULT_CASES := liberty_pin liberty_cut corner_views lef_pin pin_order spef_net netlist_cell sdc_port \
                       gds_cut budget manifest view_sdc

handoff-faults:
	@rm -rf $(HANDOFF_FAULTS) && mkdir -p $(HANDOFF_FAULTS)
	@$(call handoff_session,$(FAULT_HANDOFF),netlist,$(HANDOFF)/$(FAULT_HANDOFF),$(HANDOFF_FAULTS)/good) > /dev/null \
	  || { echo 'handoff faults: the netlist part fails on the good hand-off $(HANDOFF)/$(FAULT_HANDOFF)'; exit 1; }
	@missed=0; \
	$(call handoff_fault,liberty_pin,$(call handoff_session,$(FAULT_HANDOFF),liberty,$(call fault_files,liberty_pin),$(call fault_check,liberty_pin),HANDOFF_CORNER=SS,_SS),^FAIL liberty SS .*done missing); \
	$(call handoff_fault,liberty_cut,$(call handoff_session,$(FAULT_HANDOFF),liberty,$(call fault_files,liberty_cut),$(call fault_check,liberty_cut),HANDOFF_CORNER=TT,_TT),^FAIL liberty TT .*does not read); \
	$(call handoff_fault,corner_views,$(call handoff_corners,$(FAULT_HANDOFF),$(call fault_files,corner_views)),^FAIL corners +[0-9]+ delay arcs$(comma) [1-9][0-9]* not longer); \
	$(call handoff_fault,lef_pin,$(call handoff_session,$(FAULT_HANDOFF),lef,$(call fault_files,lef_pin),$(call fault_check,lef_pin)),^FAIL lef .*done missing); \
	$(call handoff_fault,pin_order,$(call handoff_session,$(FAULT_HANDOFF),lef,$(call fault_files,pin_order),$(call fault_check,pin_order)),^FAIL pin order .*comes after); \
	$(call handoff_fault,spef_net,$(call handoff_spef,$(FAULT_HANDOFF),$(call fault_files,spef_net),,$(call fault_check,spef_net)/netlist_names.txt),^FAIL spef SS .*is not in the netlist); \
	$(call handoff_fault,netlist_cell,$(call handoff_session,$(FAULT_HANDOFF),netlist,$(call fault_files,netlist_cell),$(call fault_check,netlist_cell)),^FAIL netlist .*does not link); \
	$(call handoff_fault,sdc_port,$(call handoff_session,$(FAULT_HANDOFF),netlist,$(call fault_files,sdc_port),$(call fault_check,sdc_port)),^FAIL sdc func .*job_begin); \
	$(call handoff_fault,gds_cut,$(call handoff_gds,$(FAULT_HANDOFF),$(call fault_files,gds_cut)),^FAIL gds .*does not read); \
	$(call handoff_fault,budget,$(call handoff_budgets,$(FAULT_HANDOFF),$(call fault_files,budget),func),^FAIL budgets func .*rst_n -max 488.0 ps under the limit); \
	$(call handoff_fault,manifest,$(call handoff_manifest,$(FAULT_HANDOFF),$(call fault_files,manifest)),manifest .*\.lef has [0-9]+ bytes$(comma) listed); \
	echo 'handoff fault: view_sdc'; mkdir -p $(HANDOFF_FAULTS)/view_sdc; \
	if ( $(call layout,$(FAULT_HANDOFF),fault_view_SS,abstract,$(BUILD)/$(FAULT_HANDOFF)/8_drt.odb,FLOW_VIEW=SS FLOW_ROUTED=1 \
	     FLOW_SDC='$($(FAULT_HANDOFF)_SDC)' FLOW_BUILD='$(HANDOFF_FAULTS)/view_sdc' LIB_FILES='$(call view_libs,$(FAULT_HANDOFF),SS)') ) \
	     > $(HANDOFF_FAULTS)/view_sdc.log 2>&1; then echo 'fault missed: view_sdc passed'; missed=$$((missed + 1)); \
	elif line=$$(grep -m1 -E 'FLOW FAULT: view constraints .* drive inputs' $(HANDOFF_FAULTS)/view_sdc.log); then \
	  echo "fault caught: view_sdc: $$line"; \
	else echo 'fault missed: view_sdc failed without a FLOW FAULT line'; missed=$$((missed + 1)); fi; \
	echo "handoff faults: $$missed of $(words $(HANDOFF_FAULT_CASES)) missed"; \
	[ $$missed -eq 0 ]
