# ----------------------------------------------------------------------------
# checks.mk  Own checks of the targets that sign-off does not measure
# ----------------------------------------------------------------------------

# A check reads the database that is there and builds nothing, so that it
# never starts a layout run, and a missing database fails it. PE_CHECK_DB
# and TILE_CHECK_DB name a database of another stage or place.
CHECK_STAGE   ?= 5_place
PE_CHECK_DB   ?= $(BUILD)/spgemm_pe/$(CHECK_STAGE).odb
TILE_CHECK_DB ?= $(BUILD)/spgemm_tile/$(CHECK_STAGE).odb
CHECK_OUT     ?= $(BUILD)/checks

TARGET_CHECKS := check-slvt-pe check-slvt-tile check-utilization-pe check-cells \
                 check-clock-pe check-clock-tile check-strap-ir
.PHONY: check-targets check-targets-faults $(TARGET_CHECKS) check-partition-ir check-partition-ir-eco \
        check-partition-ir-fault

# Every check runs, and the summary counts the misses.
check-targets:
	@failed=0; \
	for check in $(TARGET_CHECKS); do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || failed=$$((failed + 1)); \
	done; \
	echo "target checks: $$failed of $(words $(TARGET_CHECKS)) failed"; \
	[ $$failed -eq 0 ]

# ---- Threshold voltage ----
check-slvt-pe:
	@$(call target_check,spgemm_pe,check_slvt,$(PE_CHECK_DB),slvt)

check-slvt-tile:
	@$(call target_check,spgemm_tile,check_slvt,$(TILE_CHECK_DB),slvt)

# ---- Size ----
check-utilization-pe:
	@$(call target_check,spgemm_pe,check_utilization,$(PE_CHECK_DB),utilization)

check-cells:
	@rm -f $(CHECK_OUT)/spgemm_pe/cell_count.figures
	@$(call target_check,spgemm_pe,check_cell_count,$(PE_CHECK_DB),cell_count,\
	  CHECK_FIGURES='$(CHECK_OUT)/spgemm_pe/cell_count.figures')
	@$(call target_check,spgemm_tile,check_cell_count,$(TILE_CHECK_DB),cell_count,\
	  CHECK_PARTITION_FIGURES='$(CHECK_OUT)/spgemm_pe/cell_count.figures')

# ---- Clock tree ----
# The top counts the partition's registers by the partition's insertion
# delay from its last run of this check, or by its target when there is
# none.
check-clock-pe:
	@rm -f $(CHECK_OUT)/spgemm_pe/clock_tree.figures
	@$(call target_check,spgemm_pe,check_clock_tree,$(PE_CHECK_DB),clock_tree,\
	  CHECK_FIGURES='$(CHECK_OUT)/spgemm_pe/clock_tree.figures')

check-clock-tile:
	@$(call target_check,spgemm_tile,check_clock_tree,$(TILE_CHECK_DB),clock_tree,\
	  CHECK_PARTITION_FIGURES='$(CHECK_OUT)/spgemm_pe/clock_tree.figures')

# ---- Power grid ----
check-strap-ir:
	@$(call target_check,spgemm_tile,check_strap_ir,$(TILE_CHECK_DB),strap_ir)

# ---- Drop with the partitions' current ----
# Sign-off's drop analysis puts each partition's power at the middle of its
# full-height supply pins, so the top's own check spreads it along them
# (the flow's README, section 14). It reads the cell power that sign-off's
# power check wrote for the same routed layout, so it runs after that.
PARTITION_IR_DB      ?= $(BUILD)/spgemm_tile/$(spgemm_tile_ROUTED).odb
PARTITION_IR_ECO_DB  ?= $(BUILD)/spgemm_tile_eco/9_fix.odb
PARTITION_IR_POWER   ?= $(BUILD)/signoff/spgemm_tile/power/instances.tsv
PARTITION_IR_ECO_POWER ?= $(BUILD)/signoff/spgemm_tile_eco/power/instances.tsv

check-partition-ir:
	@$(call target_check,spgemm_tile,check_partition_ir,$(PARTITION_IR_DB),partition_ir,\
	  CHECK_POWER='$(PARTITION_IR_POWER)' CHECK_PARTITION_REPORT='$(BUILD)/signoff/spgemm_pe/report.json' \
	  CHECK_CUT_LEF='$(CHECK_OUT)/spgemm_tile/partition_cut.lef')

check-partition-ir-eco:
	@$(call target_check,spgemm_tile,check_partition_ir,$(PARTITION_IR_ECO_DB),partition_ir_eco,\
	  CHECK_POWER='$(PARTITION_IR_ECO_POWER)' CHECK_PARTITION_REPORT='$(BUILD)/signoff/spgemm_pe_eco/report.json' \
	  CHECK_CUT_LEF='$(CHECK_OUT)/spgemm_tile/partition_cut_eco.lef')

# The bad copy is the routed top without the VDD stacks over the middle
# half of each partition, which the strap check's fault also uses.
check-partition-ir-fault:
	@rm -rf $(CHECK_FAULTS)/partition_ir
	@mkdir -p $(CHECK_FAULTS)/partition_ir
	@missed=0; \
	$(call fault_copy,remove_strap_vias,$(PARTITION_IR_DB),partition_ir/tile_vias,FAULT_LEVEL_DIR='flow/spgemm_tile'); \
	$(call target_fault,check-partition-ir,PARTITION_IR_DB=$(CHECK_FAULTS)/partition_ir/tile_vias.odb,spgemm_tile/partition_ir.log,^FAIL partition_ir VDD +[0-9.]+ %); \
	[ $$missed -eq 0 ]

# ---- Faults ----
# Each check runs once more on a bad copy and must fail on it with its own
# result line: a PE with about 60% SLVT cells and a top likewise, a PE with
# half its cells, a PE with 80,000 extra buffers in each copy, the placed
# PE and top, which have no clock tree, and a top without the VDD via
# stacks over the middle of each partition. A copy that cannot be made, a
# check that passes or one that ends without that line counts as a miss.
CHECK_FAULTS        := $(BUILD)/checks/faults
CHECK_FAULT_MAKERS  := tests/cases/check_faults
FAULT_PE_DB         ?= $(PE_CHECK_DB)
FAULT_TILE_DB       ?= $(TILE_CHECK_DB)
CLOCK_FAULT_PE_DB   ?= $(BUILD)/spgemm_pe/5_place.odb
CLOCK_FAULT_TILE_DB ?= $(BUILD)/spgemm_tile/5_place.odb
SLVT_LEF            := $(LEF_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef

check-targets-faults:
	@rm -rf $(CHECK_FAULTS)
	@mkdir -p $(CHECK_FAULTS)
	@missed=0; \
	$(call fault_copy,swap_to_slvt,$(FAULT_PE_DB),pe_slvt,FAULT_LEF='$(SLVT_LEF)'); \
	$(call target_fault,check-slvt-pe,PE_CHECK_DB=$(CHECK_FAULTS)/pe_slvt.odb,spgemm_pe/slvt.log,^FAIL slvt_share +[0-9.]+ % SLVT); \
	$(call fault_copy,swap_to_slvt,$(FAULT_TILE_DB),tile_slvt,FAULT_LEF='$(SLVT_LEF)'); \
	$(call target_fault,check-slvt-tile,TILE_CHECK_DB=$(CHECK_FAULTS)/tile_slvt.odb,spgemm_tile/slvt.log,^FAIL slvt_share +[0-9.]+ % SLVT); \
	$(call fault_copy,remove_cells,$(FAULT_PE_DB),pe_half); \
	$(call target_fault,check-utilization-pe,PE_CHECK_DB=$(CHECK_FAULTS)/pe_half.odb,spgemm_pe/utilization.log,^FAIL utilization +[0-9.]+ % of); \
	$(call fault_copy,add_buffers,$(FAULT_PE_DB),pe_buffers); \
	$(call target_fault,check-cells,PE_CHECK_DB=$(CHECK_FAULTS)/pe_buffers.odb TILE_CHECK_DB=$(FAULT_TILE_DB),spgemm_tile/cell_count.log,^FAIL placed_cells +[0-9]+ = [0-9]+ x); \
	$(call target_fault,check-clock-pe,PE_CHECK_DB=$(CLOCK_FAULT_PE_DB),spgemm_pe/clock_tree.log,^FAIL clock_tree [^ ]+ +no clock tree); \
	$(call target_fault,check-clock-tile,TILE_CHECK_DB=$(CLOCK_FAULT_TILE_DB),spgemm_tile/clock_tree.log,^FAIL clock_tree [^ ]+ +no clock tree); \
	$(call fault_copy,remove_strap_vias,$(FAULT_TILE_DB),tile_vias,FAULT_LEVEL_DIR='flow/spgemm_tile'); \
	$(call target_fault,check-strap-ir,TILE_CHECK_DB=$(CHECK_FAULTS)/tile_vias.odb,spgemm_tile/strap_ir.log,^FAIL strap_ir +[0-9.]+ %); \
	echo "check faults: $$missed of $(words $(TARGET_CHECKS)) checks missed their fault"; \
	[ $$missed -eq 0 ]

# A copy that is not made is removed, so that its check finds no database.
# $(call fault_copy,SCRIPT,DATABASE,COPY[,MORE ENVIRONMENT])
fault_copy = echo 'fault copy: $(3) from $(2)'; \
  if FAULT_INPUT='$(2)' FAULT_OUTPUT='$(CHECK_FAULTS)/$(3).odb' $(4) \
       $(LAYOUT_TOOL) -threads $(THREADS) -no_init -no_splash -exit $(CHECK_FAULT_MAKERS)/$(1).tcl \
       > $(CHECK_FAULTS)/$(3).log 2>&1 && [ -s $(CHECK_FAULTS)/$(3).odb ]; \
  then grep -E '^FAULT ' $(CHECK_FAULTS)/$(3).log || true; \
  else grep -E '^FAULT |^\[ERROR|^Error' $(CHECK_FAULTS)/$(3).log || echo 'fault copy: no $(3), see $(CHECK_FAULTS)/$(3).log'; \
       rm -f $(CHECK_FAULTS)/$(3).odb; fi

# $(call target_fault,CHECK,DATABASES,LOG,FAILING LINE)
target_fault = if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(1) CHECK_OUT=$(CHECK_FAULTS) $(2); \
  then echo 'fault missed: $(1) passed on its bad copy'; missed=$$((missed + 1)); \
  elif line=$$(grep -m1 -E '$(4)' $(CHECK_FAULTS)/$(3)); \
  then echo "fault caught: $(1): $$line"; \
  else echo 'fault missed: $(1) failed without a line $(4) in $(CHECK_FAULTS)/$(3)'; missed=$$((missed + 1)); fi

# ---- Runner ----
# From the clock tree on, the top reads the partition's routed views, whose
# clock pin carries its built tree; the placement's view loads that pin with
# every flop of the partition.
CHECK_ROUTED_STAGES := 6_cts 7_grt 8_drt 9_fix
check_libs = $(if $(and $(filter spgemm_tile,$(1)),$(filter $(CHECK_ROUTED_STAGES),$(CHECK_STAGE))),\
  $(call tile_kit_macro_libs,$(1)) $(spgemm_tile_ROUTED_SLOW_LIBS),$(call macro_libs,$(1)))

# The log keeps everything the tool printed; the result lines are shown,
# and a run that ends without a result fails as well.
# $(call target_check,LEVEL,SCRIPT,DATABASE,NAME[,MORE ENVIRONMENT])
target_check = mkdir -p $(CHECK_OUT)/$(1) && echo 'check: $(1) $(4) on $(3)' && \
  { CHECK_DB='$(3)' CHECK_LEVEL_DIR='flow/$(1)' CHECK_SDC='$($(1)_SDC)' \
    LIB_FILES='$(SLOW_LIBS) $(call check_libs,$(1))' $(5) \
    $(LAYOUT_TOOL) -threads $(THREADS) -no_init -no_splash -exit flow/checks/$(2).tcl \
      > $(CHECK_OUT)/$(1)/$(4).log 2>&1 \
    && grep -E '^(PASS|INFO) ' $(CHECK_OUT)/$(1)/$(4).log \
    || { grep -E '^(PASS|FAIL|INFO) |^\[ERROR|^Error' $(CHECK_OUT)/$(1)/$(4).log \
         || echo 'no result in $(CHECK_OUT)/$(1)/$(4).log'; exit 1; }; }
