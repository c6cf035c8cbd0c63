# Checks of every landing, in order; each step runs even when an earlier one
# failed, and the last line counts them

SIGNOFF_CONFIG ?= signoff/cotinga_dqb_1_2.toml
EARLY_CONFIG   ?= signoff/cotinga_dqb.toml
PLACED_DEF     ?= $(or $(BUILD_DIR),build/cotinga_dqb)/place.def
CI_DIR         ?= build/ci
CI_JOBS        ?= 4

comma := ,

# Mutants run since the bench passes, coverage since the RTL freeze;
# CI_MUTANTS=no leaves both out
CI_MUTANTS ?= yes
CI_CHECKS  := lock,design,bench$(if $(filter yes,$(CI_MUTANTS)),$(comma)mutants$(comma)coverage)

CI_STEPS := ci-signoff ci-place ci-floorplan ci-equivalence ci-early ci-eco

.PHONY: ci $(CI_STEPS)

ci:
	@mkdir -p $(CI_DIR); passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "ci: $$step"; \
	  if $(MAKE) --no-print-directory $$step; then \
	    echo "ci: $$step passed"; passed=$$((passed + 1)); \
	  else \
	    echo "ci: $$step failed"; failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed" | tee $(CI_DIR)/count.txt; \
	test $$failed -eq 0

# Lock, design.json, bench, mutants and coverage on the RTL of release 1.2,
# the patched copy
ci-signoff:
	$(MAKE) --no-print-directory rel12-source rel12-cases-check eco-cases-check
	signoff run $(SIGNOFF_CONFIG) --only $(CI_CHECKS) -j $(CI_JOBS) --out build/signoff/ci

# Synthesis, floorplan and global placement
ci-place:
	$(MAKE) --no-print-directory place

# Floorplan and scan settings held to the placed design
ci-floorplan:
	$(MAKE) --no-print-directory check-floorplan

# The placed netlist against the RTL
ci-equivalence:
	$(MAKE) --no-print-directory equivalence

# Constraints of every mode on the placed design
ci-early:
	signoff run $(EARLY_CONFIG) --early $(PLACED_DEF) -j $(CI_JOBS)

# The ECO of release 1.1 on the routed release 1.0 database, its [frozen]
# table, and the ECO layout's netlist against the resynthesized one. The
# spare base and the metal-only ECO of release 1.2 would add about ten
# minutes, so make signoff checks them.
ci-eco:
	$(MAKE) --no-print-directory eco-gds eco-frozen-check
	signoff run signoff/cotinga_dqb_1_1.toml --only frozen,equiv -j $(CI_JOBS) --out build/signoff/ci_eco
