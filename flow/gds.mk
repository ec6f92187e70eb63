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

# A level's views at one corner read the kit's cells and macros of that
# corner and the routed views of the partitions that it places.
spgemm_tile_VIEW_BLOCKS := spgemm_pe

final_views = $(BUILD)/$(1)/final/$(1).lef $(BUILD)/$(1)/final/$(1)_pins.txt \
  $(foreach corner,$(CORNERS),$(BUILD)/$(1)/final/$(1)_$(corner).lib)

# The views read a level's routed database and wait for its stage, or for
# LEVEL_ROUTED_WAIT where the database is read as it stands.
routed_db   = $(BUILD)/$(1)/$($(1)_ROUTED).odb
routed_wait = $(or $($(1)_ROUTED_WAIT),$(call routed_db,$(1)))
view_blocks = $(foreach block,$($(1)_VIEW_BLOCKS),$(BUILD)/$(block)/final/$(block)_$(2).lib)
view_libs   = $(call cell_libs,$(2)) $(call kit_macro_libs,$(1)) $(call view_blocks,$(1),$(2))

.PHONY: final-pe final-tile

final-pe: $(BUILD)/spgemm_pe/final.def $(BUILD)/spgemm_pe/final.v $(BUILD)/spgemm_pe/final.gds \
  $(call final_views,spgemm_pe)

final-tile: $(BUILD)/spgemm_tile/final.def $(BUILD)/spgemm_tile/final.v $(BUILD)/spgemm_tile/final.gds

$(BUILD)/spgemm_tile/final.gds: $(BUILD)/spgemm_pe/final.gds

# $(call final_rules,LEVEL)
define final_rules
# ---- Final database ----
# The detailed route stage writes its DEF and netlist with the database,
# before extraction, which drops the router's patches.
$(BUILD)/$(1)/final.def: $(BUILD)/$(1)/$($(1)_ROUTED).odb
	cp $(BUILD)/$(1)/$($(1)_ROUTED).def $$@

$(BUILD)/$(1)/final.v: $(BUILD)/$(1)/$($(1)_ROUTED).odb
	cp $(BUILD)/$(1)/$($(1)_ROUTED).v $$@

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

# ---- Views ----
# The timing views are written from the functional SDC without its driving
# cells, which the timing model would count into every arc from the clock.
# $(call view_constraint_rules,LEVEL)
define view_constraint_rules
$(BUILD)/$(1)/abstract.sdc: $$($(1)_SDC)
	@mkdir -p $$(dir $$@)
	grep -v set_driving_cell $$< > $$@
endef

# One corner a session, with the built tree and extracted wires: the top's
# routed stages and its sign-off take the partition's views, and the
# placement's views only serve the top's synthesis and placement, whose
# clocks are ideal.
# $(call final_view_rules,LEVEL)
define final_view_rules
$(BUILD)/$(1)/final/$(1).lef: $(call routed_wait,$(1)) flow/scripts/abstract.tcl
	@mkdir -p $$(dir $$@)
	@$$(call layout,$(1),final_lef,abstract,$(call routed_db,$(1)),FLOW_VIEW=lef FLOW_SDC= FLOW_BUILD='$(BUILD)/$(1)/final')

$(BUILD)/$(1)/final/$(1)_pins.txt: $(call routed_wait,$(1)) flow/scripts/abstract.tcl
	@mkdir -p $$(dir $$@)
	@$$(call layout,$(1),final_pins,abstract,$(call routed_db,$(1)),FLOW_VIEW=pins FLOW_SDC= FLOW_BUILD='$(BUILD)/$(1)/final')

$(BUILD)/$(1)/final/$(1)_%.lib: $(call routed_wait,$(1)) $(BUILD)/$(1)/abstract.sdc flow/scripts/abstract.tcl \
    $(call view_blocks,$(1),%)
	@mkdir -p $$(dir $$@)
	@$$(call layout,$(1),final_$$*,abstract,$(call routed_db,$(1)),FLOW_VIEW=$$* FLOW_ROUTED=1 FLOW_SDC='$(BUILD)/$(1)/abstract.sdc' \
	  FLOW_BUILD='$(BUILD)/$(1)/final' LIB_FILES='$$(call view_libs,$(1),$$*)')
endef

$(foreach level,$(LEVELS),$(eval $(call view_constraint_rules,$(level))))
$(foreach level,$(LEVELS),$(eval $(call final_view_rules,$(level))))
