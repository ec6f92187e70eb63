# ----------------------------------------------------------------------------
# signoff.mk  Both levels from the sources to GDS, sign-off and own checks
# ----------------------------------------------------------------------------

# The partition first, then its ECO and the top, each a whole sign-off run
# of its own, then the project's own checks on the routed layouts. Every
# step runs; the summary counts those that failed. A sign-off verdict of
# OPEN (every failure on the pending list) lets its step pass, as the
# command's exit status says; only SIGNOFF PASS is signed off.
SIGNOFF_STEPS := signoff-pe signoff-pe-eco signoff-tile signoff-tile-eco signoff-checks
OWN_CHECKS    := check-targets flat-timing flat-timing-tile-eco scan-sim-pe scan-sim-tile reset-sim-tile \
                 check-partition-ir check-partition-ir-eco

.PHONY: signoff $(SIGNOFF_STEPS)

signoff:
	@failed=0; start=$$SECONDS; \
	for step in $(SIGNOFF_STEPS); do \
	  begun=$$SECONDS; \
	  if $(MAKE) --no-print-directory $$step; then verdict=passed; else verdict=FAILED; failed=$$((failed + 1)); fi; \
	  printf 'signoff: %-16s %s in %d s\n' $$step $$verdict $$((SECONDS - begun)); \
	done; \
	printf 'signoff: %d of %d steps failed, %d s in all\n' $$failed $(words $(SIGNOFF_STEPS)) $$((SECONDS - start)); \
	[ $$failed -eq 0 ]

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

signoff-checks: final-tile final-tile-eco
	@failed=0; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check CHECK_STAGE=$(spgemm_tile_ROUTED) \
	    PE_CHECK_DB=$(BUILD)/spgemm_pe/$(spgemm_pe_ROUTED).odb || failed=$$((failed + 1)); \
	done; \
	echo "own checks: $$failed of $(words $(OWN_CHECKS)) failed"; \
	[ $$failed -eq 0 ]
