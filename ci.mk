# continuous integration: bench and sign-off configuration, the flow through
# placement at every level, early constraint checks, floorplan check, equivalence

CI_OUT = $(BUILD_DIR)/ci
CI_CHECKS ?= lock,design,bench
CI_LEVELS = ccc_lane ccc_alloc ccc_top

.PHONY: ci ci-designs ci-bench ci-early
ci: ci-designs ci-bench xcheck place ci-early check scan-sim equivalence

ci-designs:
	python3 flow/write_designs.py --check

ci-bench: ci-designs | $(BUILD_DIR)/
	@for level in $(CI_LEVELS); do \
	  signoff run signoff/$$level.toml --only $(CI_CHECKS) -j $(THREADS) --out $(CI_OUT)/$$level.bench \
	    > $(CI_OUT).$$level.bench.txt 2>&1; status=$$?; tail -3 $(CI_OUT).$$level.bench.txt; \
	  grep -q 'SIGNOFF PARTIAL\|SIGNOFF OPEN' $(CI_OUT).$$level.bench.txt || { cat $(CI_OUT).$$level.bench.txt; exit 1; }; \
	  [ $$status -eq 0 ] || exit 1; \
	done

ci-early: place
	@for level in $(CI_LEVELS); do \
	  signoff run signoff/$$level.toml --early $(BUILD_DIR)/$$level/placed.def -j $(THREADS) --out $(CI_OUT)/$$level.early \
	    > $(CI_OUT).$$level.early.txt 2>&1; status=$$?; tail -3 $(CI_OUT).$$level.early.txt; \
	  grep -q 'SIGNOFF PARTIAL' $(CI_OUT).$$level.early.txt || { cat $(CI_OUT).$$level.early.txt; exit 1; }; \
	  [ $$status -eq 0 ] || exit 1; \
	done
