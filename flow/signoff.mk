# ----------------------------------------------------------------------------
# signoff.mk  Both levels from the sources to GDS, sign-off and own checks
# ----------------------------------------------------------------------------

# Three steps, each using the cores that the one before leaves free:
#  1. the partition and its ECO, to their views;
#  2. the partition's two whole sign-off runs side by side (the top's runs
#     read their reports), and beside them the two top layouts and then the
#     project's own checks on them;
#  3. the two top runs. A top run holds up to about 28 GB (run 43), and a
#     second one beside it was stopped by the kernel on this machine's 47 GB
#     without swap. They run side by side where memory and swap together
#     reach SIGNOFF_TOP_SIDE_GB, and one after the other elsewhere.
# Every step runs; the summary counts those that failed. A sign-off verdict
# of OPEN (every failure on the pending list) lets its run pass, as the
# command's exit status says; only SIGNOFF PASS is signed off. The layouts
# keep THREADS; the runs take SIGNOFF_PE_JOBS and SIGNOFF_TOP_JOBS jobs
# (SIGNOFF_TOP_SIDE_JOBS each when side by side).
SIGNOFF_PE_JOBS       ?= 4
SIGNOFF_TOP_JOBS      ?= 12
SIGNOFF_TOP_SIDE_JOBS ?= 7
SIGNOFF_TOP_SIDE_GB   ?= 80
SIGNOFF_STEPS := signoff-layouts-pe signoff-partitions-and-top signoff-top-runs
# The partition drop checks read the power of the top's sign-off runs, so
# they follow those runs; the others need only the layouts.
OWN_CHECKS_LAYOUT := check-targets flat-timing flat-timing-tile-eco scan-sim-pe scan-sim-tile reset-sim-tile
OWN_CHECKS_POWER  := check-partition-ir check-partition-ir-eco
OWN_CHECKS        := $(OWN_CHECKS_LAYOUT) $(OWN_CHECKS_POWER)

.PHONY: signoff $(SIGNOFF_STEPS) signoff-layouts signoff-partitions signoff-tile-run signoff-tile-eco-run \
        signoff-checks signoff-pe signoff-pe-eco signoff-tile signoff-tile-eco

signoff:
	@failed=0; start=$$SECONDS; \
	for step in $(SIGNOFF_STEPS); do \
	  begun=$$SECONDS; \
	  if $(MAKE) --no-print-directory $$step; then verdict=passed; else verdict=FAILED; failed=$$((failed + 1)); fi; \
	  printf 'signoff: %-28s %s in %d s\n' $$step $$verdict $$((SECONDS - begun)); \
	done; \
	printf 'signoff: %d of %d steps failed, %d s in all\n' $$failed $(words $(SIGNOFF_STEPS)) $$((SECONDS - start)); \
	[ $$failed -eq 0 ]

# The top reads all three of the partition's views, which only the PE's own
# final target writes; the ECO's design file names the patched copy, which
# eco-synth writes first.
signoff-layouts-pe: final-pe eco-synth eco-final eco-views
signoff-layouts: signoff-layouts-pe final-tile final-tile-eco

# Each background run's lines go to its log and are shown once it has ended.
signoff-partitions-and-top: signoff-layouts-pe
	@mkdir -p $(BUILD)/logs
	@$(call signoff_full,spgemm_pe,$(SIGNOFF_PE_JOBS)) > $(BUILD)/logs/signoff_spgemm_pe.log 2>&1 & pe=$$!; \
	$(call signoff_full,spgemm_pe_eco,$(SIGNOFF_PE_JOBS)) > $(BUILD)/logs/signoff_spgemm_pe_eco.log 2>&1 & eco=$$!; \
	layouts=0; checks=0; \
	$(MAKE) --no-print-directory final-tile final-tile-eco || layouts=1; \
	$(MAKE) --no-print-directory signoff-checks OWN_CHECKS='$(OWN_CHECKS_LAYOUT)' || checks=1; \
	pe_status=0; wait $$pe || pe_status=$$?; eco_status=0; wait $$eco || eco_status=$$?; \
	cat $(BUILD)/logs/signoff_spgemm_pe.log $(BUILD)/logs/signoff_spgemm_pe_eco.log; \
	echo "top layouts: $$layouts failed; own checks: $$checks failed; spgemm_pe exit $$pe_status; spgemm_pe_eco exit $$eco_status"; \
	[ $$pe_status -eq 0 ] && [ $$eco_status -eq 0 ] && [ $$layouts -eq 0 ] && [ $$checks -eq 0 ]

signoff-partitions: signoff-layouts-pe
	@mkdir -p $(BUILD)/logs
	@$(call signoff_full,spgemm_pe,$(SIGNOFF_PE_JOBS)) > $(BUILD)/logs/signoff_spgemm_pe.log 2>&1 & pe=$$!; \
	$(call signoff_full,spgemm_pe_eco,$(SIGNOFF_PE_JOBS)) > $(BUILD)/logs/signoff_spgemm_pe_eco.log 2>&1 & eco=$$!; \
	pe_status=0; wait $$pe || pe_status=$$?; eco_status=0; wait $$eco || eco_status=$$?; \
	cat $(BUILD)/logs/signoff_spgemm_pe.log $(BUILD)/logs/signoff_spgemm_pe_eco.log; \
	[ $$pe_status -eq 0 ] && [ $$eco_status -eq 0 ]

signoff-top-runs: signoff-layouts
	@mkdir -p $(BUILD)/logs
	@room=$$(awk '/^(MemTotal|SwapTotal):/ {kb += $$2} END {print int(kb / 1048576)}' /proc/meminfo); \
	if [ $$room -ge $(SIGNOFF_TOP_SIDE_GB) ]; then \
	  echo "top runs side by side: $$room GB of memory and swap"; \
	  $(call signoff_full,spgemm_tile,$(SIGNOFF_TOP_SIDE_JOBS)) > $(BUILD)/logs/signoff_spgemm_tile.log 2>&1 & tile=$$!; \
	  $(call signoff_full,spgemm_tile_eco,$(SIGNOFF_TOP_SIDE_JOBS)) > $(BUILD)/logs/signoff_spgemm_tile_eco.log 2>&1 & eco=$$!; \
	  tile_status=0; wait $$tile || tile_status=$$?; eco_status=0; wait $$eco || eco_status=$$?; \
	else \
	  echo "top runs one at a time: $$room GB of memory and swap"; \
	  $(call signoff_full,spgemm_tile,$(SIGNOFF_TOP_JOBS)) > $(BUILD)/logs/signoff_spgemm_tile.log 2>&1 && tile_status=0 || tile_status=$$?; \
	  $(call signoff_full,spgemm_tile_eco,$(SIGNOFF_TOP_JOBS)) > $(BUILD)/logs/signoff_spgemm_tile_eco.log 2>&1 && eco_status=0 || eco_status=$$?; \
	fi; \
	cat $(BUILD)/logs/signoff_spgemm_tile.log $(BUILD)/logs/signoff_spgemm_tile_eco.log; \
	checks=0; $(MAKE) --no-print-directory signoff-checks OWN_CHECKS='$(OWN_CHECKS_POWER)' || checks=1; \
	echo "spgemm_tile exit $$tile_status; spgemm_tile_eco exit $$eco_status; drop checks: $$checks failed"; \
	[ $$tile_status -eq 0 ] && [ $$eco_status -eq 0 ] && [ $$checks -eq 0 ]

signoff-tile-run: signoff-layouts
	$(call signoff_full,spgemm_tile,$(SIGNOFF_TOP_JOBS))

# The tile with the ECO partition in its four instances, on the frozen
# top's routed layout (eco/README.rst, section 5).
signoff-tile-eco-run: signoff-layouts
	$(call signoff_full,spgemm_tile_eco,$(SIGNOFF_TOP_JOBS))

# ---- One level at a time ----
signoff-pe: final-pe
	$(call signoff_full,spgemm_pe)

# The ECO's design file names the patched copy, which eco-synth writes
# first. Its frozen check reads the frozen PE's final DEF, which the step
# before builds.
signoff-pe-eco: eco-synth eco-final
	$(call signoff_full,spgemm_pe_eco)

# The top reads all three of the partition's views, which only the PE's own
# final target writes.
signoff-tile: final-pe final-tile
	$(call signoff_full,spgemm_tile)

# The tile with the ECO partition in its four instances, on the frozen
# top's routed layout (eco/README.rst, section 5).
signoff-tile-eco: eco-views final-tile-eco
	$(call signoff_full,spgemm_tile_eco)

signoff-checks: signoff-layouts
	@failed=0; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check CHECK_STAGE=$(spgemm_tile_ROUTED) \
	    PE_CHECK_DB=$(BUILD)/spgemm_pe/$(spgemm_pe_ROUTED).odb || failed=$$((failed + 1)); \
	done; \
	echo "own checks: $$failed of $(words $(OWN_CHECKS)) failed"; \
	[ $$failed -eq 0 ]
