# ----------------------------------------------------------------------------
# gds.mk  Final DEF, netlist, GDS and views of both levels
# ----------------------------------------------------------------------------

GDS_PYTHON     ?= $(or $(PYTHON_EXE),/opt/eda/bin/python3)
GDS_TECHNOLOGY := $(PLATFORM_DIR)/KLayout/asap7.lyt
GDS_CELLS      := $(foreach vt,$(VTS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(patsubst %VT,%,$(vt))_220121a.gds)

# The kit ships no layout of its fakeram and fakeregfile macros: they stay
# empty cells, which sign-off takes as black boxes drawn by their LEF pins.
# The partition's GDS fills its master at the top.
spgemm_pe_GDS_BLACK_BOXES   := $(spgemm_pe_MACROS)
spgemm_tile_GDS_BLACK_BOXES := $(spgemm_tile_MACROS) $(spgemm_pe_MACROS)
spgemm_tile_GDS_BLOCKS      := spgemm_pe=$(BUILD)/spgemm_pe/final.gds

.PHONY: final-pe final-tile

PE_FINAL_VIEWS := $(BUILD)/spgemm_pe/final/spgemm_pe.lef $(BUILD)/spgemm_pe/final/spgemm_pe_pins.txt \
  $(foreach corner,$(CORNERS),$(BUILD)/spgemm_pe/final/spgemm_pe_$(corner).lib)

final-pe: $(BUILD)/spgemm_pe/final.def $(BUILD)/spgemm_pe/final.v $(BUILD)/spgemm_pe/final.gds $(PE_FINAL_VIEWS)

final-tile: $(BUILD)/spgemm_tile/final.def $(BUILD)/spgemm_tile/final.v $(BUILD)/spgemm_tile/final.gds

$(BUILD)/spgemm_tile/final.gds: $(BUILD)/spgemm_pe/final.gds

# $(call final_rules,LEVEL)
define final_rules
# ---- Final database ----
# The detailed route stage writes its DEF and netlist with the database,
# before extraction, which drops the router's patches.
$(BUILD)/$(1)/final.def: $(BUILD)/$(1)/8_drt.odb
	cp $(BUILD)/$(1)/8_drt.def $$@

$(BUILD)/$(1)/final.v: $(BUILD)/$(1)/8_drt.odb
	cp $(BUILD)/$(1)/8_drt.v $$@

# ---- GDS ----
$(BUILD)/$(1)/final.gds: $(BUILD)/$(1)/final.def flow/scripts/gds.py $(GDS_CELLS)
	@mkdir -p $(BUILD)/$(1)/logs
	$(GDS_PYTHON) flow/scripts/gds.py --def $$< --top $($(1)_TOP) --technology $(GDS_TECHNOLOGY) \
	  --lef $(TECH_LEF) $(CELL_LEFS) $$(call macro_lefs,$(1)) --gds $(GDS_CELLS) \
	  --black-box $$($(1)_GDS_BLACK_BOXES) $$(if $$($(1)_GDS_BLOCKS),--block $$($(1)_GDS_BLOCKS)) \
	  --out $$@ > $(BUILD)/$(1)/logs/final_gds.log 2>&1 \
	  || { tail -20 $(BUILD)/$(1)/logs/final_gds.log; exit 1; }
	@tail -1 $(BUILD)/$(1)/logs/final_gds.log
endef

$(foreach level,$(LEVELS),$(eval $(call final_rules,$(level))))

# ---- Views of the routed partition ----
# One corner a session, from the SDC without driving cells, with the built
# tree and extracted wires: the top's routed stages and its sign-off take
# these, and the placement's views only serve the top's synthesis and
# placement, whose clocks are ideal.
$(BUILD)/spgemm_pe/final/spgemm_pe.lef: $(BUILD)/spgemm_pe/8_drt.odb flow/scripts/abstract.tcl
	@mkdir -p $(dir $@)
	@$(call layout,spgemm_pe,final_lef,abstract,$<,FLOW_VIEW=lef FLOW_SDC= FLOW_BUILD='$(BUILD)/spgemm_pe/final')

$(BUILD)/spgemm_pe/final/spgemm_pe_pins.txt: $(BUILD)/spgemm_pe/8_drt.odb flow/scripts/abstract.tcl
	@mkdir -p $(dir $@)
	@$(call layout,spgemm_pe,final_pins,abstract,$<,FLOW_VIEW=pins FLOW_SDC= FLOW_BUILD='$(BUILD)/spgemm_pe/final')

$(BUILD)/spgemm_pe/final/spgemm_pe_%.lib: $(BUILD)/spgemm_pe/8_drt.odb $(BUILD)/spgemm_pe/abstract.sdc flow/scripts/abstract.tcl
	@mkdir -p $(dir $@)
	@$(call layout,spgemm_pe,final_$*,abstract,$<,FLOW_VIEW=$* FLOW_ROUTED=1 FLOW_SDC='$(BUILD)/spgemm_pe/abstract.sdc' \
	  FLOW_BUILD='$(BUILD)/spgemm_pe/final' LIB_FILES='$(call cell_libs,$*) $(call macro_libs,spgemm_pe)')
