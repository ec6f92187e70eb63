# ----------------------------------------------------------------------------
# unit.mk  Unit bench runs of the PE partition
# ----------------------------------------------------------------------------

UNIT_TOOL    := poppy
UNIT_WALL_S  ?= 600
UNIT_BUILD   := $(BUILD)/unit
UNIT_PE_RTL   = $(call design_files,designs/spgemm_pe.json)
UNIT_PE_BENCH := tb/unit/pe_tb.sv

# Behavioural models of the queue macro and the clock gate cell
UNIT_PE_MODELS := rtl/models/fakeram_256x64.v rtl/models/ICGx1_ASAP7_75t_R.v

# ---- Simulator ----
# Four states and no timing. The bench stops itself after 20 errors; a
# design assertion that keeps failing ends the run at the 100th.
UNIT_OPTIONS := sim --timescale 1ns/1ps --threads $(THREADS) --build-threads $(THREADS) --stop-after-errors 100

# A run passes on exit 0 with the bench's pass line in the log; a missing
# input, a simulator error, a time-out or a missing pass line fails it.
# $(call unit_pe_run,LANES,OUT,RTL)
define unit_pe_run
	@for input in $(UNIT_PE_MODELS) $(3) $(UNIT_PE_BENCH); do [ -f "$$input" ] || { echo "unit: missing input $$input"; exit 1; }; done
	@mkdir -p $(2)
	@printf '%s\n' $(UNIT_PE_MODELS) $(3) $(UNIT_PE_BENCH) > $(2)/files.f
	@echo 'unit: pe_tb at LANES=$(1)'
	@begun=$$SECONDS; status=0; \
	timeout --kill-after=30 $(UNIT_WALL_S) $(UNIT_TOOL) $(UNIT_OPTIONS) -f $(2)/files.f --top pe_tb -G LANES=$(1) \
	  > $(2)/sim.log 2>&1 || status=$$?; \
	grep -E '^(ERROR|FATAL)|^(burst )?job [0-9]' $(2)/sim.log | head -12 || true; \
	grep -E '^(PASS|FAIL) pe_tb' $(2)/sim.log || true; \
	echo "unit: pe_tb at LANES=$(1) ended with $$status after $$((SECONDS - begun)) s, log in $(2)/sim.log"; \
	if [ $$status -eq 124 ] || [ $$status -eq 137 ]; then echo "unit: time-out after $(UNIT_WALL_S) s"; exit 1; fi; \
	[ $$status -eq 0 ] && grep -q '^PASS pe_tb$$' $(2)/sim.log
endef

.PHONY: unit-pe unit-pe-lanes3 unit-pe-faults

# ---- PE bench ----
# Burst jobs of one row until the row has been merged in every lane, then
# two generated jobs of 48 rows.
unit-pe:
	$(call unit_pe_run,2,$(UNIT_BUILD)/pe_lanes2,$(UNIT_PE_RTL))

unit-pe-lanes3:
	$(call unit_pe_run,3,$(UNIT_BUILD)/pe_lanes3,$(UNIT_PE_RTL))

# ---- Faults ----
# The LANES=3 run must fail on a copy of c_write whose AW order queue has
# LANES * QUEUE_DEPTH entries, six, while its pointers wrap at eight, and
# the first error must come from a burst job's W beats.
UNIT_FAULTS := $(UNIT_BUILD)/faults

unit-pe-faults:
	@mkdir -p $(UNIT_FAULTS)/order_depth
	sed 's/^\( *localparam int ORDER_DEPTH *= *\)1 << ORDER_BITS;/\1LANES * QUEUE_DEPTH;/' \
	  rtl/c_write.sv > $(UNIT_FAULTS)/order_depth/c_write.sv
	grep -q 'ORDER_DEPTH *= *LANES \* QUEUE_DEPTH;' $(UNIT_FAULTS)/order_depth/c_write.sv \
	  || { echo 'unit: the order depth line of c_write was not found'; exit 1; }
	! $(MAKE) --no-print-directory unit-pe-fault-run
	awk '/^ERROR|^job [0-9]/ {print; exit}' $(UNIT_FAULTS)/order_depth/sim.log \
	  | grep -qE '^ERROR cycle [0-9]+: (W beat|C data beat|table entry|w_last)'
	@echo 'unit faults: the cut AW order queue failed the LANES=3 run'

.PHONY: unit-pe-fault-run
unit-pe-fault-run:
	$(call unit_pe_run,3,$(UNIT_FAULTS)/order_depth,$(patsubst rtl/c_write.sv,$(UNIT_FAULTS)/order_depth/c_write.sv,$(UNIT_PE_RTL)))
