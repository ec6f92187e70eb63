# ----------------------------------------------------------------------------
# ci.mk  Continuous integration of the PE and the tile
# ----------------------------------------------------------------------------

# Three lanes run side by side, each a list of steps in order: the two
# function checks, and the layout chain, whose steps read what the ones
# before them built. In a lane the first failure stops it, and every step
# after it counts as failed, since it cannot run. Each step's output goes
# to build/ci/STEP.log and is shown when the step fails. The last line is
# the summary.
CI_FUNCTION_CHECKS := lock,design,bench,coverage,mutants
CI_LANE_1 := pe-unit pe-function
CI_LANE_2 := tile-function
CI_LANE_3 := pe-flow pe-equivalence pe-early tile-early tile-equivalence
CI_LANE_3 += $(if $(wildcard flow/checks/check_floorplan.tcl),floorplan-check)
CI_STEPS  := $(CI_LANE_1) $(CI_LANE_2) $(CI_LANE_3)

.PHONY: ci $(addprefix ci-,$(CI_STEPS))

ci:
	@mkdir -p $(BUILD)/ci; rm -f $(BUILD)/ci/*.verdict; start=$$SECONDS; \
	lane() { \
	  stopped=0; \
	  for step in "$$@"; do \
	    if [ $$stopped -ne 0 ]; then \
	      echo "not run" > $(BUILD)/ci/$$step.verdict; \
	      continue; \
	    fi; \
	    begun=$$SECONDS; \
	    if $(MAKE) --no-print-directory ci-$$step > $(BUILD)/ci/$$step.log 2>&1; then \
	      verdict=passed; \
	    else \
	      verdict=FAILED; stopped=1; \
	    fi; \
	    echo "$$verdict in $$((SECONDS - begun)) s" > $(BUILD)/ci/$$step.verdict; \
	  done; \
	}; \
	lane $(CI_LANE_1) & lane $(CI_LANE_2) & lane $(CI_LANE_3) & wait; \
	passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  verdict=$$(cat $(BUILD)/ci/$$step.verdict 2>/dev/null || echo "not run"); \
	  printf 'ci: %-16s %s\n' $$step "$$verdict"; \
	  case "$$verdict" in \
	    passed*) passed=$$((passed + 1)) ;; \
	    FAILED*) failed=$$((failed + 1)); tail -40 $(BUILD)/ci/$$step.log ;; \
	    *) failed=$$((failed + 1)) ;; \
	  esac; \
	done; \
	printf 'ci: %d s in all\n' $$((SECONDS - start)); \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# ---- Function ----
# The PE's unit bench at two and three lanes, and its fault run.
ci-pe-unit: unit-pe unit-pe-lanes3 unit-pe-faults

ci-pe-function:
	$(call signoff_checks,spgemm_pe,$(CI_FUNCTION_CHECKS),ci_pe_function)

ci-tile-function:
	$(call signoff_checks,spgemm_tile,$(CI_FUNCTION_CHECKS),ci_tile_function)

# ---- PE layout ----
# Through placement, with the partition's LEF and timing views for the top.
ci-pe-flow: place-pe abstract-pe

# The synthesized netlist against the RTL, the placed one against it.
ci-pe-equivalence: equiv-pe equiv-place-pe

# ---- Constraints before routing ----
ci-pe-early: $(BUILD)/spgemm_pe/5_place.odb
	$(call signoff_early,spgemm_pe,$(BUILD)/spgemm_pe/5_place.def,ci_pe_early)

ci-tile-early: $(BUILD)/spgemm_tile/5_place.odb
	$(call signoff_early,spgemm_tile,$(BUILD)/spgemm_tile/5_place.def,ci_tile_early)

# The top's synthesized netlist against its RTL. It stands in for the
# register pairing of sign-off's rtl check, which pairs the bits of the
# RTL's [39:12] configuration vectors with the wrong netlist bits.
ci-tile-equivalence: equiv-tile

# ---- Floorplan ----
ci-floorplan-check: check-floorplan-pe check-floorplan-tile
