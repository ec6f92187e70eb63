# ----------------------------------------------------------------------------
# flat.mk  Flat timing of the tile on extracted parasitics
# ----------------------------------------------------------------------------

# The tile is timed flat: the top's routed netlist linked with the
# partition's for each instance, each level with its own SPEF. FLAT_PE_DB
# and FLAT_TILE_DB name routed databases of another place. FLAT_ESTIMATE
# (placement or global_route) lets an unrouted database stand in with
# estimated parasitics while the layout is under way; the check itself
# runs without it. FLAT_RESULTS takes the sessions' reports to another
# folder, as the fault runs do.
FLAT_OUT        ?= $(BUILD)/flat
FLAT_RESULTS    ?= $(FLAT_OUT)
FLAT_PE_DB      ?= $(BUILD)/spgemm_pe/$(spgemm_pe_ROUTED).odb
FLAT_TILE_DB    ?= $(BUILD)/spgemm_tile/$(spgemm_tile_ROUTED).odb
FLAT_ESTIMATE   ?=
FLAT_PARTITIONS ?= u_pe0 u_pe1 u_pe2 u_pe3
FLAT_CORNERS    ?= SS FF
FLAT_MODES      ?= func shift
FLAT_func_SDC   ?= $(spgemm_tile_SDC)
FLAT_shift_SDC  ?= $(spgemm_tile_MODE_SDC)

# Each corner is timed in a session of its own: with several corners loaded,
# the fast corner takes slow delays. Sessions run FLAT_JOBS at a time.
FLAT_JOBS       ?= 2
FLAT_THREADS    ?= 2
FLAT_TIME_LIMIT ?= 1800

flat_macros     = $(spgemm_pe_MACROS) $(spgemm_tile_MACROS)
flat_macro_libs = $(foreach macro,$(flat_macros),$(or $($(macro)_LIB),$(LIB_DIR)/$(macro).lib))
flat_sessions   = $(foreach corner,$(FLAT_CORNERS),$(foreach mode,$(FLAT_MODES),$(corner)_$(mode)))
flat_inputs     = $(foreach level,spgemm_pe spgemm_tile,$(FLAT_OUT)/$(level).spef $(FLAT_OUT)/$(level).v)

.PHONY: spef-pe spef-tile flat-timing flat-timing-faults

# ---- Extraction ----
# Like the checks, extraction reads the database that is there and never
# starts a layout run; it is redone when the database's content changes.
spef-pe:   $(FLAT_OUT)/spgemm_pe.spef
spef-tile: $(FLAT_OUT)/spgemm_tile.spef

# $(call flat_spef_rules,LEVEL,DATABASE)
define flat_spef_rules
$(FLAT_OUT)/$(1).hash: FORCE
	@test -f $(2) || { echo 'spef: no database $(2)'; exit 1; }
	$$(call fingerprint,$$@,$(2) flow/scripts/spef.tcl flow/scripts/flow.tcl,\
	  $$(shell $$(LAYOUT_TOOL) -version) estimate=$$(FLAT_ESTIMATE))

$(FLAT_OUT)/$(1).spef $(FLAT_OUT)/$(1).v &: $(FLAT_OUT)/$(1).hash
	@$$(call flat_extract,$(1),$(2))
endef

$(eval $(call flat_spef_rules,spgemm_pe,$(FLAT_PE_DB)))
$(eval $(call flat_spef_rules,spgemm_tile,$(FLAT_TILE_DB)))

# $(call flat_extract,LEVEL,DATABASE)
flat_extract = echo 'spef: $(1) from $(2)' && mkdir -p $(FLAT_OUT)/logs && \
  { FLOW_LEVEL='$(1)' FLOW_BUILD='$(FLAT_OUT)' FLOW_STAGE='spef_$(1)' FLOW_INPUT='$(2)' \
    FLOW_LEVEL_DIR='flow/$(1)' FLOW_SPEF='$(FLAT_OUT)/$(1).spef' FLOW_NETLIST='$(FLAT_OUT)/$(1).v' \
    FLOW_ESTIMATE='$(FLAT_ESTIMATE)' LIB_FILES='$(SLOW_LIBS) $(flat_macro_libs)' \
    $(LAYOUT_TOOL) -threads $(FLAT_THREADS) -no_init -no_splash -exit -log $(FLAT_OUT)/logs/spef_$(1).log \
      flow/scripts/spef.tcl > /dev/null 2>&1 \
    || { grep -E '^\[ERROR|^Error|FLOW FAULT' $(FLAT_OUT)/logs/spef_$(1).log | tail -20; \
         rm -f $(FLAT_OUT)/$(1).spef $(FLAT_OUT)/$(1).v; exit 1; }; } && \
  { grep -E 'FLOW NOTE: .* not routed' $(FLAT_OUT)/logs/spef_$(1).log || true; }

# ---- Timing ----
# Every session runs, and the table has one row for each; a session without
# a result shows as such and fails the check.
flat-timing: $(flat_inputs)
	@rm -rf $(addprefix $(FLAT_RESULTS)/,$(flat_sessions)) $(FLAT_RESULTS)/summary.txt
	@status=0; \
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -j $(FLAT_JOBS) -k -O \
	  $(addprefix flat-session-,$(flat_sessions)) || status=1; \
	{ echo '# slack in ps; t2p top register to partition register, p2t the reverse, p2p between partitions'; \
	  printf '%-9s %9s %11s %7s %9s %11s %7s %11s %9s %9s %9s %9s %9s %9s %s\n' session setup_ps setup_tns \
	    failing hold_ps hold_tns failing unannotated t2p_setup p2t_setup p2p_setup t2p_hold p2t_hold p2p_hold result; \
	  for session in $(flat_sessions); do \
	    head -1 $(FLAT_RESULTS)/$$session/summary.txt 2>/dev/null || printf '%-9s no result\n' $$session; \
	  done; } | tee $(FLAT_RESULTS)/summary.txt; \
	exit $$status

flat-session-%:
	$(call flat_session,$(firstword $(subst _, ,$*)),$(lastword $(subst _, ,$*)))

# ---- Faults ----
# The SS functional session runs once more for each case, and must fail on
# the port reference with its own result line: constraints that count the
# port budgets from the mean over every register, the partitions' included,
# and constraints that count them from the latest register of the top. A
# session that passes or ends without that line counts as a miss.
FLAT_FAULTS      := $(FLAT_OUT)/faults
FLAT_FAULT_CASES := tests/cases/flat_faults
flat_fault_names := all_registers late_reference

flat-timing-faults: $(flat_inputs)
	@rm -rf $(FLAT_FAULTS)
	@missed=0; \
	for fault in $(flat_fault_names); do \
	  echo "flat fault: $$fault"; \
	  if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) flat-session-SS_func \
	       FLAT_func_SDC=$(FLAT_FAULT_CASES)/$$fault.sdc FLAT_RESULTS=$(FLAT_FAULTS)/$$fault; \
	  then echo "fault missed: flat timing passed with $$fault"; missed=$$((missed + 1)); \
	  elif line=$$(grep -m1 -E '^FAIL reference +core_clk ' $(FLAT_FAULTS)/$$fault/logs/SS_func.log); \
	  then echo "fault caught: $$fault: $$line"; \
	  else echo "fault missed: $$fault failed without a FAIL reference line"; missed=$$((missed + 1)); fi; \
	done; \
	echo "flat faults: $$missed of $(words $(flat_fault_names)) missed"; \
	[ $$missed -eq 0 ]

# ---- Runner ----
# The log keeps everything the tool printed and the result lines are shown.
# A session fails on a FAIL line, on a tool error, on a time-out and on a
# run that ends without its verdict.
# $(call flat_session,CORNER,MODE)
define flat_session
	@mkdir -p $(FLAT_RESULTS)/$(1)_$(2) $(FLAT_RESULTS)/logs
	@echo 'flat timing: $(1) $(2)'
	@log=$(FLAT_RESULTS)/logs/$(1)_$(2).log; status=0; \
	FLOW_LEVEL='$(spgemm_tile_TOP)' FLOW_BUILD='$(FLAT_RESULTS)/$(1)_$(2)' FLOW_STAGE='flat_$(1)_$(2)' \
	FLAT_CORNER='$(1)' FLAT_MODE='$(2)' FLAT_SDC='$(FLAT_$(2)_SDC)' FLAT_REPORTS='$(FLAT_RESULTS)/$(1)_$(2)' \
	FLAT_TOP='$(spgemm_tile_TOP)' FLAT_TOP_NETLIST='$(FLAT_OUT)/spgemm_tile.v' \
	FLAT_TOP_SPEF='$(FLAT_OUT)/spgemm_tile.spef' FLAT_PARTITION='$(spgemm_pe_TOP)' \
	FLAT_PARTITION_NETLIST='$(FLAT_OUT)/spgemm_pe.v' FLAT_PARTITION_SPEF='$(FLAT_OUT)/spgemm_pe.spef' \
	FLAT_PARTITIONS='$(FLAT_PARTITIONS)' FLAT_TYPICAL_MACROS='$(flat_macros)' \
	LIB_FILES='$(call cell_libs,$(1)) $(flat_macro_libs)' \
	timeout --kill-after=60 $(FLAT_TIME_LIMIT) \
	  $(LAYOUT_TOOL) -threads $(FLAT_THREADS) -no_init -no_splash -exit flow/checks/flat_timing.tcl \
	  > $$log 2>&1 || status=$$?; \
	grep -E '^(PASS|FAIL|INFO) ' $$log || true; \
	if [ $$status -eq 124 ] || [ $$status -eq 137 ]; then \
	  echo "FAIL time-out after $(FLAT_TIME_LIMIT) s, $$log"; exit 1; fi; \
	if grep -E '^\[ERROR|^Error' $$log; then exit 1; fi; \
	if [ $$status -ne 0 ]; then \
	  grep -q '^FAIL flat_timing' $$log || echo "FAIL tool stopped with status $$status, $$log"; exit 1; fi; \
	grep -q '^PASS flat_timing' $$log || { echo "FAIL no verdict in $$log"; exit 1; }
endef
