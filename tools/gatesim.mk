# ----------------------------------------------------------------------------
# gatesim.mk  Gate-level scan shift and reset simulations
# ----------------------------------------------------------------------------

GATESIM_TOOL   := poppy
GATESIM_WALL_S ?= 900
GATE_BUILD     := $(BUILD)/gate
GATE_TB        := tb/gate

# ---- Inputs ----
# Routed netlists and the layout's chain reports; each can be pointed at
# another copy on the command line.
SCAN_PE_NETLIST    ?= $(BUILD)/spgemm_pe/final.v
SCAN_PE_CHAINS     ?= $(BUILD)/spgemm_pe/reports/scan_chains.txt
SCAN_TILE_NETLIST  ?= $(BUILD)/spgemm_tile/final.v
SCAN_TILE_CHAINS   ?= $(BUILD)/spgemm_tile/reports/scan_chains.txt
RESET_TILE_NETLIST ?= $(BUILD)/spgemm_tile/final.v
RESET_PE_NETLIST   ?= $(SCAN_PE_NETLIST)

SCAN_PE_BENCH    := $(GATE_TB)/scan_check.sv $(GATE_TB)/scan_pe_tb.sv
SCAN_TILE_BENCH  := $(GATE_TB)/scan_check.sv $(GATE_TB)/scan_tile_tb.sv
RESET_TILE_BENCH := $(GATE_TB)/reset_tile_tb.sv

SCAN_PE_OUT    ?= $(GATE_BUILD)/scan_pe
SCAN_TILE_OUT  ?= $(GATE_BUILD)/scan_tile
RESET_TILE_OUT ?= $(GATE_BUILD)/reset_tile

# ---- Models ----
# The kit's RVT models at TT serve the LVT cells as well, through wrappers
# written beside each run, which also give the filler and tap cells empty
# modules.
GATE_CELL_MODELS  := $(addprefix $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_,AO_RVT_TT_201020.v \
  INVBUF_RVT_TT_201020.v OA_RVT_TT_201020.v SIMPLE_RVT_TT_201020.v SEQ_RVT_TT_220101.v)
GATE_MACRO_MODELS := rtl/models/fakeram_256x64.v rtl/models/fakeregfile_128x64.v

# ---- Simulator ----
# Four states, every register from X, and zero delay: -nospecify drops the
# cells' path delays and timing checks, whose delayed copies of the inputs
# then follow the inputs themselves.
GATESIM_OPTIONS := sim -nospecify --timescale 1ns/1ps --threads $(THREADS) --build-threads $(THREADS)

# A run passes on exit 0 with its verdict line in the log; a missing input,
# a generator or simulator error, a time-out or a missing verdict fails it.
# $(call gate_simulation,OUT,TOP,NETLISTS,BENCH,VERDICT)
define gate_simulation
	@for input in $(3); do [ -f "$$input" ] || { echo "gate simulation: missing input $$input"; exit 1; }; done
	@mkdir -p $(1)
	@python3 $(GATE_TB)/cell_models.py --models $(GATE_CELL_MODELS) $(GATE_MACRO_MODELS) --netlists $(3) \
	  --out $(1)/cell_models.v > $(1)/cell_models.log
	@printf '%s\n' $(GATE_CELL_MODELS) $(GATE_MACRO_MODELS) $(1)/cell_models.v $(3) $(4) > $(1)/files.f
	@echo 'gate simulation: $(2) on $(3)'
	@begun=$$SECONDS; status=0; \
	timeout --kill-after=30 $(GATESIM_WALL_S) $(GATESIM_TOOL) $(GATESIM_OPTIONS) -f $(1)/files.f -I $(1) -I $(GATE_TB) \
	  --top $(2) > $(1)/sim.log 2>&1 || status=$$?; \
	grep -E '^scan: chain .*(FAIL|measured|matches no)|^reset: |^ERROR|: error' $(1)/sim.log | head -40 || true; \
	grep -E '^$(5) (PASS|FAIL)' $(1)/sim.log || true; \
	echo "gate simulation: $(2) ended with $$status after $$((SECONDS - begun)) s, log in $(1)/sim.log"; \
	if [ $$status -eq 124 ] || [ $$status -eq 137 ]; then echo "gate simulation: time-out after $(GATESIM_WALL_S) s"; exit 1; fi; \
	[ $$status -eq 0 ] && grep -q '^$(5) PASS' $(1)/sim.log
endef

.PHONY: scan-sim-pe scan-sim-tile reset-sim-tile gatesim-faults

# ---- Scan shift ----
# The PE's four chains alone, then the top's seventeen, each a top segment
# followed by a PE chain, with the PE netlist in each PE instance.
scan-sim-pe:
	@mkdir -p $(SCAN_PE_OUT)
	@python3 $(GATE_TB)/scan_chains.py --pe $(SCAN_PE_CHAINS) --out $(SCAN_PE_OUT)/scan_chains.svh > $(SCAN_PE_OUT)/chains.log \
	  || { cat $(SCAN_PE_OUT)/chains.log; exit 1; }
	$(call gate_simulation,$(SCAN_PE_OUT),scan_pe_tb,$(SCAN_PE_NETLIST),$(SCAN_PE_BENCH),SCAN)

scan-sim-tile:
	@mkdir -p $(SCAN_TILE_OUT)
	@python3 $(GATE_TB)/scan_chains.py --pe $(SCAN_PE_CHAINS) --tile $(SCAN_TILE_CHAINS) \
	  --out $(SCAN_TILE_OUT)/scan_chains.svh > $(SCAN_TILE_OUT)/chains.log || { cat $(SCAN_TILE_OUT)/chains.log; exit 1; }
	$(call gate_simulation,$(SCAN_TILE_OUT),scan_tile_tb,$(SCAN_PE_NETLIST) $(SCAN_TILE_NETLIST),$(SCAN_TILE_BENCH),SCAN)

# ---- Reset ----
reset-sim-tile:
	$(call gate_simulation,$(RESET_TILE_OUT),reset_tile_tb,$(RESET_PE_NETLIST) $(RESET_TILE_NETLIST),$(RESET_TILE_BENCH),RESET)

# ---- Faults ----
# Each simulation runs once more on a netlist copy with one fault and must
# fail on it: two neighbouring SI pins of PE chain 1 swapped (one flop
# short, polarity flipped), the SI pins of two top flops swapped, and the D
# pin of the channel 0 register of the held arvalid left undriven.
GATE_FAULTS      := $(GATE_BUILD)/faults
GATE_FAULT_MAKER := tests/cases/gate_faults/netlist_fault.py

gatesim-faults:
	@mkdir -p $(GATE_FAULTS)
	python3 $(GATE_FAULT_MAKER) $(SCAN_PE_NETLIST) $(GATE_FAULTS)/pe_swap.v --report $(SCAN_PE_CHAINS) \
	  --swap-si chain:1:100 chain:1:101
	! $(MAKE) --no-print-directory scan-sim-pe SCAN_PE_NETLIST=$(GATE_FAULTS)/pe_swap.v SCAN_PE_OUT=$(GATE_FAULTS)/scan_pe
	grep -q '^scan: chain 1 FAIL' $(GATE_FAULTS)/scan_pe/sim.log
	python3 $(GATE_FAULT_MAKER) $(SCAN_TILE_NETLIST) $(GATE_FAULTS)/tile_swap.v \
	  --swap-si '~g_channel[0].u_chan_if.ar_held_valid' '~g_channel[1].u_chan_if.ar_held_valid'
	! $(MAKE) --no-print-directory scan-sim-tile SCAN_TILE_NETLIST=$(GATE_FAULTS)/tile_swap.v SCAN_TILE_OUT=$(GATE_FAULTS)/scan_tile
	grep -q '^SCAN FAIL' $(GATE_FAULTS)/scan_tile/sim.log
	python3 $(GATE_FAULT_MAKER) $(RESET_TILE_NETLIST) $(GATE_FAULTS)/tile_undriven.v \
	  --undrive-d '~g_channel[0].u_chan_if.ar_held_valid'
	! $(MAKE) --no-print-directory reset-sim-tile RESET_TILE_NETLIST=$(GATE_FAULTS)/tile_undriven.v RESET_TILE_OUT=$(GATE_FAULTS)/reset_tile
	grep -q 'mem0_arvalid' $(GATE_FAULTS)/reset_tile/sim.log
	@echo 'gate simulation faults: every fault failed its simulation'
