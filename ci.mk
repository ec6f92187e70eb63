# ----------------------------------------------------------------------------
# ci.mk  Continuous integration of the PE and the tile
# ----------------------------------------------------------------------------

# Steps in order. The first failure stops the run, and every step after it
# counts as failed, since it cannot run. The last line is the summary.
CI_FUNCTION_CHECKS := lock,design,bench,coverage,mutants
CI_STEPS := pe-function tile-function pe-flow pe-equivalence pe-early tile-early tile-equivalence
CI_STEPS += $(if $(wildcard flow/checks/check_floorplan.tcl),floorplan-check)

.PHONY: ci $(addprefix ci-,$(CI_STEPS))

ci:
	@passed=0; failed=0; start=$$SECONDS; \
	for step in $(CI_STEPS); do \
	  if [ $$failed -ne 0 ]; then \
	    failed=$$((failed + 1)); \
	    printf 'ci: %-16s not run\n' $$step; \
	    continue; \
	  fi; \
	  begun=$$SECONDS; \
	  if $(MAKE) --no-print-directory ci-$$step; then \
	    passed=$$((passed + 1)); verdict=passed; \
	  else \
	    failed=$$((failed + 1)); verdict=FAILED; \
	  fi; \
	  printf 'ci: %-16s %s in %d s\n' $$step $$verdict $$((SECONDS - begun)); \
	done; \
	printf 'ci: %d s in all\n' $$((SECONDS - start)); \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# ---- Function ----
ci-pe-function:
	$(call signoff_checks,spgemm_pe,$(CI_FUNCTION_CHECKS),ci_pe_function)

ci-tile-function:
	$(call signoff_checks,spgemm_tile,$(CI_FUNCTION_CHECKS),ci_tile_function)

# ---- PE layout ----
# Through placement, with the partition's LEF and timing views for the top.
ci-pe-flow: place-pe abstract-pe

# The synthesized netlist against the RTL, the placed one against it.
ci-pe-equivalence: eqcheck-pe eqcheck-place-pe

# ---- Constraints before routing ----
ci-pe-early: $(BUILD)/spgemm_pe/5_place.odb
	$(call signoff_early,spgemm_pe,$(BUILD)/spgemm_pe/5_place.def,ci_pe_early)

ci-tile-early: $(BUILD)/spgemm_tile/5_place.odb
	$(call signoff_early,spgemm_tile,$(BUILD)/spgemm_tile/5_place.def,ci_tile_early)

# The top's synthesized netlist against its RTL. It stands in for the
# register pairing of sign-off's rtl check, which pairs the bits of the
# RTL's [39:12] configuration vectors with the wrong netlist bits.
ci-tile-equivalence: eqcheck-tile

# ---- Floorplan ----
ci-floorplan-check: check-floorplan-pe check-floorplan-tile
