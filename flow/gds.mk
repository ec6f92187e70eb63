# ----------------------------------------------------------------------------
# gds.mk  Final DEF, netlist and GDS of the PE partition
# ----------------------------------------------------------------------------

GDS_PYTHON     ?= $(or $(PYTHON_EXE),/opt/eda/bin/python3)
GDS_TECHNOLOGY := $(PLATFORM_DIR)/KLayout/asap7.lyt
GDS_CELLS      := $(foreach vt,$(VTS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(patsubst %VT,%,$(vt))_220121a.gds)

# The kit ships no layout of its fakeram macros: they stay empty cells,
# which sign-off takes as black boxes drawn by their LEF pins.
GDS_BLACK_BOXES = $(spgemm_pe_MACROS)

.PHONY: final-pe

final-pe: $(BUILD)/spgemm_pe/final.def $(BUILD)/spgemm_pe/final.v $(BUILD)/spgemm_pe/final.gds

# ---- Final database ----
# The detailed route stage writes its DEF and netlist with the database,
# before extraction, which drops the router's patches.
$(BUILD)/spgemm_pe/final.def: $(BUILD)/spgemm_pe/8_drt.odb
	cp $(BUILD)/spgemm_pe/8_drt.def $@

$(BUILD)/spgemm_pe/final.v: $(BUILD)/spgemm_pe/8_drt.odb
	cp $(BUILD)/spgemm_pe/8_drt.v $@

# ---- GDS ----
$(BUILD)/spgemm_pe/final.gds: $(BUILD)/spgemm_pe/final.def flow/scripts/gds.py $(GDS_CELLS)
	@mkdir -p $(BUILD)/spgemm_pe/logs
	$(GDS_PYTHON) flow/scripts/gds.py --def $< --top $(spgemm_pe_TOP) --technology $(GDS_TECHNOLOGY) \
	  --lef $(TECH_LEF) $(CELL_LEFS) $(call macro_lefs,spgemm_pe) --gds $(GDS_CELLS) \
	  --black-box $(GDS_BLACK_BOXES) --out $@ > $(BUILD)/spgemm_pe/logs/final_gds.log 2>&1 \
	  || { tail -20 $(BUILD)/spgemm_pe/logs/final_gds.log; exit 1; }
	@tail -1 $(BUILD)/spgemm_pe/logs/final_gds.log
