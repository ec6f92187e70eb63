# ----------------------------------------------------------------------------
# tools.mk  Commands of synthesis, layout and equivalence
# ----------------------------------------------------------------------------

THREADS        ?= 4
SYNTH_TOOL     := gatesyn
LAYOUT_TOOL    := laypnr
EQUIV_TOOL     := eqcheck
SIGNOFF_TOOL   := signoff
EQUIV_WALL_S   ?= 3600

# ---- Synthesis ----
# $(call synthesize,LEVEL,NETLIST,REPORTS,STAGES,PARAMETERS)
synthesis_words = $(shell $(SYNTH_TOOL) --version) tools/synth.tcl threads=$(THREADS) \
  libs=$(SLOW_LIBS) $(call macro_libs,$(1)) lefs=$(TECH_LEF) $(CELL_LEFS) dont_use=$(DONT_USE) \
  clock_gate=$($(1)_CLOCK_GATE) ties=$(TIE_HIGH) $(TIE_LOW) resets=$($(1)_RESETS) top=$($(1)_TOP)

synthesize = echo 'synthesis: $(2) $(5)' && mkdir -p $(dir $(2))logs $(3) && \
  SYNTH_TOP='$($(1)_TOP)' SYNTH_OUT='$(2)' SYNTH_REPORTS='$(3)' SYNTH_STAGES='$(4)' \
  SYNTH_THREADS='$(THREADS)' SYNTH_LIBERTY='$(SLOW_LIBS)' SYNTH_MACRO_LIBERTY='$(call macro_libs,$(1))' \
  SYNTH_TECH_LEF='$(TECH_LEF)' SYNTH_CELL_LEFS='$(CELL_LEFS) $(call macro_lefs,$(1))' \
  SYNTH_DONT_USE='$(DONT_USE)' SYNTH_CLOCK_GATE='$($(1)_CLOCK_GATE)' SYNTH_TIE_HIGH='$(TIE_HIGH)' SYNTH_TIE_LOW='$(TIE_LOW)' \
  SYNTH_RESETS='$($(1)_RESETS)' SYNTH_PARAMETERS='$(5)' SYNTH_RTL='$($(1)_RTL)' \
  SYNTH_SDC='$($(1)_SDC)' SYNTH_SDC_DIR='$(SIGNOFF_HOME)' \
  $(SYNTH_TOOL) --run-record $(dir $(2))logs/$(notdir $(2)).run.json tools/synth.tcl \
    > $(dir $(2))logs/$(notdir $(2)).log 2>&1 \
  && { grep -h 'FLOW-040' $(dir $(2))logs/$(notdir $(2)).log || true; } \
  || { grep -hE '^Error|SDC-00[0-9]' $(dir $(2))logs/$(notdir $(2)).log || true; \
       tail -5 $(dir $(2))logs/$(notdir $(2)).log; exit 1; }

# ---- Layout ----
# $(call layout,LEVEL,STAGE,SCRIPT,INPUT[,MORE ENVIRONMENT])
layout_words = $(shell $(LAYOUT_TOOL) -version) -threads $(THREADS) lefs=$(TECH_LEF) $(CELL_LEFS) libs=$(SLOW_LIBS)

layout = echo 'layout: $(1) $(2)' && mkdir -p $(BUILD)/$(1)/logs $(BUILD)/$(1)/reports && \
  FLOW_LEVEL='$(1)' FLOW_TOP='$($(1)_TOP)' FLOW_STAGE='$(2)' FLOW_INPUT='$(4)' \
  FLOW_BUILD='$(BUILD)/$(1)' FLOW_SDC='$($(1)_SDC)' FLOW_LEVEL_DIR='flow/$(1)' \
  CELL_LEFS='$(CELL_LEFS) $(call macro_lefs,$(1))' LIB_FILES='$(SLOW_LIBS) $(call macro_libs,$(1))' $(5) \
  $(LAYOUT_TOOL) -threads $(THREADS) -no_init -no_splash -exit -log $(BUILD)/$(1)/logs/$(2).log \
    flow/scripts/$(3).tcl > /dev/null 2>&1 \
  || { grep -E '^\[ERROR|^Error|FLOW FAULT' $(BUILD)/$(1)/logs/$(2).log | tail -20; exit 1; }

# The stages behind placement time the fast corner as well.
# $(call corner_layout,LEVEL,STAGE,SCRIPT,INPUT[,MORE ENVIRONMENT])
corner_layout_words = $(call layout_words,$(1)) fast_libs=$(call cell_libs,FF)

corner_layout = $(call layout,$(1),$(2),$(3),$(4),FAST_LIB_FILES='$(call cell_libs,FF) $(call macro_libs,$(1))' $(5))

# ---- Equivalence ----
# The checker refuses paths through links and inputs in its own folder, so it
# runs in the real build folder with its inputs one level below. Keys that
# the hints ask for, such as clock gates taken as enables, join the job.
# The reference is written from the RTL as it stands, so the run stops if
# an input has changed since synthesis.
# LEVEL_CLOCKS lists a level's clock ports (default clk); with several, the
# checker's rule on clock and control paths is off, so glitches and
# crossings are left to sign-off's own checks.
# $(call equivalence,LEVEL,NETLIST,STAGES)
define equivalence
	@grep -E '^[0-9a-f]{64}  ' $(BUILD)/$(1)/1_synth.hash | sha256sum --check --quiet \
	  || { echo "equivalence: inputs of $(2) changed since its synthesis"; exit 1; }
	@rm -rf $(BUILD)/$(1)/eqcheck && mkdir -p $(BUILD)/$(1)/eqcheck/in
	$(SYNTH_TOOL) ref --top $($(1)_TOP) $(addprefix --lib ,$(SLOW_LIBS) $(call macro_libs,$(1))) \
	  $(addprefix -G ,$($(1)_PARAMETERS)) --remove-port scan_out --unit-per-file \
	  -o $(BUILD)/$(1)/eqcheck/in/ref.v --findings $(BUILD)/$(1)/eqcheck/in/ref.findings $($(1)_RTL) \
	  > $(BUILD)/$(1)/logs/eqcheck_ref.log 2>&1 || { tail -20 $(BUILD)/$(1)/logs/eqcheck_ref.log; exit 1; }
	sed -e '/^module /,/);/{s/\<scan_out, *//;s/, *scan_out)/)/}' -e 's/^\( *\)output \(.*\) scan_out;/\1wire \2 scan_out;/' \
	  $(2) > $(BUILD)/$(1)/eqcheck/in/net.v
	cp -r $(3) $(BUILD)/$(1)/eqcheck/in/stages
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$($(1)_TOP)'"; \
	  echo "verilog_design2_top: '$($(1)_TOP)'"; \
	  echo "liberty_files: [$(subst $(space),$(comma) ,$(abspath $(strip $(SLOW_LIBS) $(call macro_libs,$(1)))))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: $$(grep -qsE '^(x|undriven|full_case|parallel_case)\b' $(BUILD)/$(1)/eqcheck/in/ref.findings && echo dont_care || echo free)"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [$(subst $(space),$(comma) ,$(foreach clock,$(or $($(1)_CLOCKS),clk),'$(clock)'))]"; \
	  $(if $(word 2,$($(1)_CLOCKS)),echo "control_rule: off";) \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['in/stages']"; \
	  sed -n 's/^# the job needs //p' $(3)/hints.lec; \
	  echo "budget_wall_s: $(EQUIV_WALL_S)"; \
	  echo "threads: $(THREADS)"; \
	  echo "report_json: report.json"; \
	  echo "log_file: eqcheck.log"; } > $(BUILD)/$(1)/eqcheck/job.yaml
	cd $(realpath $(BUILD))/$(1)/eqcheck && $(EQUIV_TOOL) --config job.yaml > run.log 2>&1 \
	  || { tail -20 run.log; exit 1; }
	@tail -3 $(BUILD)/$(1)/eqcheck/run.log
endef

# The placed netlist against the synthesized one: scan twins, chains, spare
# cells, port buffers and repairs, with scan_en held at 0.
# $(call netlist_equivalence,LEVEL,GOLDEN,CANDIDATE)
define netlist_equivalence
	@rm -rf $(BUILD)/$(1)/eqcheck_place && mkdir -p $(BUILD)/$(1)/eqcheck_place/in
	sed -e '/^module /,/);/{s/\<scan_out, *//;s/, *scan_out)/)/}' -e 's/^\( *\)output \(.*\) scan_out;/\1wire \2 scan_out;/' \
	  $(2) > $(BUILD)/$(1)/eqcheck_place/in/golden.v
	sed -e '/^module /,/);/{s/\<scan_out, *//;s/, *scan_out)/)/}' -e 's/^\( *\)output \(.*\) scan_out;/\1wire \2 scan_out;/' \
	  $(3) > $(BUILD)/$(1)/eqcheck_place/in/net.v
	{ echo "input_paths:"; \
	  echo "  - ['in/golden.v']"; \
	  echo "  - ['in/net.v']"; \
	  echo "verilog_design1_top: '$($(1)_TOP)'"; \
	  echo "verilog_design2_top: '$($(1)_TOP)'"; \
	  echo "liberty_files: [$(subst $(space),$(comma) ,$(abspath $(strip $(SLOW_LIBS) $(call macro_libs,$(1)))))]"; \
	  echo "mode: replace"; \
	  echo "clock: ['clk']"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "ignored_cells: [TAPCELL_ASAP7_75t_R]"; \
	  echo "budget_wall_s: $(EQUIV_WALL_S)"; \
	  echo "threads: $(THREADS)"; \
	  echo "report_json: report.json"; \
	  echo "log_file: eqcheck.log"; } > $(BUILD)/$(1)/eqcheck_place/job.yaml
	cd $(realpath $(BUILD))/$(1)/eqcheck_place && $(EQUIV_TOOL) --config job.yaml > run.log 2>&1 \
	  || { tail -20 run.log; exit 1; }
	@tail -1 $(BUILD)/$(1)/eqcheck_place/run.log
endef

# ---- Sign-off ----
# Checks of a level's sign-off configuration, each run into a folder of its
# own under build/signoff/.
# $(call signoff_checks,LEVEL,CHECKS,OUT)
signoff_checks = $(SIGNOFF_TOOL) run signoff/$(1).toml --only $(2) --out $(BUILD)/signoff/$(3) -j $(THREADS)

# Every check of a level, into build/signoff/LEVEL. SIGNOFF_RECORD=--record
# writes the run's figures to runs/signoff.csv, against which later runs are
# held. A whole run takes JOBS jobs, or SIGNOFF_JOBS, which is THREADS
# unless given: the layout stages keep THREADS, which their fingerprints
# hold, so that more sign-off jobs rebuild no layout.
# $(call signoff_full,LEVEL[,JOBS])
SIGNOFF_RECORD ?=
SIGNOFF_JOBS   ?= $(THREADS)
signoff_full = $(SIGNOFF_TOOL) run signoff/$(1).toml --out $(BUILD)/signoff/$(1) -j $(or $(2),$(SIGNOFF_JOBS)) $(SIGNOFF_RECORD)

# Constraints and taps of an unrouted DEF or a synthesized netlist.
# $(call signoff_early,LEVEL,DESIGN,OUT)
signoff_early = $(SIGNOFF_TOOL) run signoff/$(1).toml --early $(2) --out $(BUILD)/signoff/$(3) -j $(THREADS)

# ---- Unit benches ----
include tools/unit.mk
