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
.PHONY: check-targets $(TARGET_CHECKS)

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

# ---- Runner ----
# The log keeps everything the tool printed; the result lines are shown,
# and a run that ends without a result fails as well.
# $(call target_check,LEVEL,SCRIPT,DATABASE,NAME[,MORE ENVIRONMENT])
target_check = mkdir -p $(CHECK_OUT)/$(1) && echo 'check: $(1) $(4) on $(3)' && \
  { CHECK_DB='$(3)' CHECK_LEVEL_DIR='flow/$(1)' CHECK_SDC='$($(1)_SDC)' \
    LIB_FILES='$(SLOW_LIBS) $(call macro_libs,$(1))' $(5) \
    $(LAYOUT_TOOL) -threads $(THREADS) -no_init -no_splash -exit flow/checks/$(2).tcl \
      > $(CHECK_OUT)/$(1)/$(4).log 2>&1 \
    && grep -E '^(PASS|INFO) ' $(CHECK_OUT)/$(1)/$(4).log \
    || { grep -E '^(PASS|FAIL|INFO) |^\[ERROR|^Error' $(CHECK_OUT)/$(1)/$(4).log \
         || echo 'no result in $(CHECK_OUT)/$(1)/$(4).log'; exit 1; }; }
