# continuous integration: bench and sign-off configuration, the flow at every
# level, early constraint checks, floorplan check, equivalence

CI_OUT = $(BUILD_DIR)/ci
CI_CHECKS ?= lock,design,bench,coverage,mutants
CI_LEVELS = ccc_lane ccc_alloc ccc_top

.PHONY: ci ci-designs ci-bench ci-early $(addprefix ci-bench-,$(CI_LEVELS)) $(addprefix ci-early-,$(CI_LEVELS))
ci: ci-pending ci-designs ci-bench xcheck unit place ci-early check scan-sim equivalence ci-route

# Every level goes through detailed routing, the top on the partitions'
# routed views. Each level's routed reports and own checks, and the top's
# tap report, are held to the pending list, and each routed netlist is
# proved equal to the RTL.
CI_ROUTED = ccc_lane ccc_alloc ccc_top

.PHONY: ci-route
ci-route: $(foreach level,$(CI_ROUTED),routed-gate-$(level) routed-check-$(level) routed-equivalence-$(level)) \
  routed-taps-ccc_top

# every own row of the pending list stands under a check that reads it
PENDING_CHECKS = $(foreach level,$(CI_ROUTED),routed-gate-$(level) routed-check-$(level)) routed-taps-ccc_top \
  $(addprefix unit-,$(UNIT_BENCHES)) flat-timing-ccc_top

.PHONY: ci-pending
ci-pending:
	python3 flow/pending.py signoff/pending $(PENDING_CHECKS)

ci-designs:
	python3 flow/write_designs.py --check

# a sign-off run that --only or --early cuts short ends in SIGNOFF PARTIAL, or
# OPEN where all that failed is on the pending list
signoff_partial = signoff run signoff/$(1).toml $(2) -j $(THREADS) --out $(CI_OUT)/$(1).$(3) > $(CI_OUT).$(1).$(3).txt 2>&1; \
  status=$$?; tail -3 $(CI_OUT).$(1).$(3).txt; \
  grep -q 'SIGNOFF PARTIAL\|SIGNOFF OPEN' $(CI_OUT).$(1).$(3).txt || { cat $(CI_OUT).$(1).$(3).txt; exit 1; }; \
  exit $$status

ci-bench: $(addprefix ci-bench-,$(CI_LEVELS))

$(addprefix ci-bench-,$(CI_LEVELS)): ci-bench-%: ci-designs | $(BUILD_DIR)/
	@mkdir -p $(CI_OUT)
	@$(call signoff_partial,$*,--only $(CI_CHECKS),bench)

ci-early: $(addprefix ci-early-,$(CI_LEVELS))

$(addprefix ci-early-,$(CI_LEVELS)): ci-early-%: place-%
	@mkdir -p $(CI_OUT)
	@$(call signoff_partial,$*,--early $(BUILD_DIR)/$*/placed.def,early)
