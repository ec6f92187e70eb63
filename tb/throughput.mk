# ----------------------------------------------------------------------------
# throughput.mk  Sustained throughput over generated workload cases
# ----------------------------------------------------------------------------

# Run workload of the testbench on THROUGHPUT_CASES cases, case N generated
# from seed N and served with memory seed N. Seed 1 is the committed case.
# Every run must pass its checks and print both figures, or the target
# fails.
THROUGHPUT_CASES ?= 24
THROUGHPUT_DIR   := $(BUILD)/throughput

.PHONY: throughput

$(THROUGHPUT_DIR)/bench: $(wildcard rtl/*.sv rtl/models/*.v tb/*.sv)
	@mkdir -p $(THROUGHPUT_DIR)
	@$(call eco_bench,.,$(THROUGHPUT_DIR))

throughput: $(THROUGHPUT_DIR)/bench
	@rm -rf $(THROUGHPUT_DIR)/runs && mkdir -p $(THROUGHPUT_DIR)/runs
	@seq 1 $(THROUGHPUT_CASES) | xargs -P $(THREADS) -I SEED sh -c \
	  'python3 model/gen_cases.py --workload SEED $(THROUGHPUT_DIR)/runs/SEED && \
	   timeout 1800 $(THROUGHPUT_DIR)/bench +test=workload +cases=$(THROUGHPUT_DIR)/runs/SEED +seed=SEED \
	   > $(THROUGHPUT_DIR)/runs/SEED.log 2>&1; echo $$? > $(THROUGHPUT_DIR)/runs/SEED.exit'
	@for seed in $$(seq 1 $(THROUGHPUT_CASES)); do \
	  log=$(THROUGHPUT_DIR)/runs/$$seed.log; \
	  rate=$$(awk '/^FIGURE products_per_cycle/ {print $$3}' $$log 2>/dev/null); \
	  cycles=$$(awk '/^FIGURE cycles/ {print $$3}' $$log 2>/dev/null); \
	  if [ "$$(cat $(THROUGHPUT_DIR)/runs/$$seed.exit 2>/dev/null)" = 0 ] && grep -q '^BENCH PASS' $$log \
	     && [ -n "$$rate" ] && [ -n "$$cycles" ]; then \
	    printf 'throughput: case %2d  %6d cycles  %s products per cycle\n' $$seed $$cycles $$rate; \
	  else \
	    printf 'throughput: case %2d  FAILED\n' $$seed; \
	  fi; \
	done | tee $(THROUGHPUT_DIR)/summary.txt; \
	awk '/products per cycle/ {n++; r = 32768 / $$4; s += r; if (n == 1 || r < lo) lo = r; if (n == 1 || r > hi) hi = r} \
	  /FAILED/ {f++} \
	  END {if (n == 0 || f > 0) {printf "throughput: %d of %d cases failed\n", f, n + f; exit 1} \
	       printf "throughput: %.2f products per cycle on average, %.2f to %.2f over %d cases\n", s / n, lo, hi, n}' \
	  $(THROUGHPUT_DIR)/summary.txt
