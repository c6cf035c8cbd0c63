# Checks of every landing, in order; each step runs even when an earlier one
# failed, and the last line counts them

SIGNOFF_CONFIG ?= signoff/cotinga_dqb_1_3.toml
CI_DIR         ?= build/ci
CI_JOBS        ?= 4

comma := ,

# Mutants run since the bench passes, coverage since the RTL freeze;
# CI_MUTANTS=no leaves both out
CI_MUTANTS ?= yes
CI_CHECKS  := lock,design,bench$(if $(filter yes,$(CI_MUTANTS)),$(comma)mutants$(comma)coverage)

CI_STEPS := ci-signoff ci-place ci-floorplan ci-equivalence ci-grade ci-early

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

# Lock, design description, bench, mutants and coverage on the RTL of
# release 1.3, the patched copy, the case files of the models, the drain
# across a tx reset, and the ingress rate while the buffer fills with its
# bad copies
ci-signoff:
	$(MAKE) --no-print-directory rel13-source rel12-cases-check eco-cases-check drain-reset-check \
	  ingress-rate-check ingress-rate-check-bad
	signoff run $(SIGNOFF_CONFIG) --only $(CI_CHECKS) -j $(CI_JOBS) --out build/signoff/ci

# Synthesis, floorplan, scan, placement and spare cells of one release of
# each macro arrangement, since the layouts share the scripts: 1.3's columns
# (1.4 has the same), 1.5's row and 1.6's bank pairs. The constraint files at
# the base period against 1.3's own.
ci-place:
	$(MAKE) --no-print-directory rel13-place rel15-place rel16-place constraints-base-check

# Floorplan and scan settings held to the placed designs of the three
# arrangements
ci-floorplan:
	$(REL13_FLOW) check-floorplan
	$(MAKE) --no-print-directory rel15-check-floorplan rel16-check-floorplan

# The placed netlist against the 1.3 RTL, and 1.6's RTL against 1.3's with
# its bank wrapper checked apart and the drain and ingress-rate benches on it
ci-equivalence:
	$(REL13_FLOW) equivalence EQUIVALENCE_RTL="$(REL13_RTL)"
	$(MAKE) --no-print-directory rel16-rtl-equiv rel16-wrapper-check rel16-drain-reset rel16-ingress-rate

# The speed grade: its tick equal to 1.3's at the default, the locked bench,
# the second bench, the drain bench and the ingress-rate bench on release
# 1.4's RTL at 918.6 ps, the proof of its FIFO room flag, and the proof that
# the FIFO clears agree
ci-grade:
	$(MAKE) --no-print-directory core-tick-proof rel14-bench grade-tests rel14-drain-reset rel14-ingress-rate \
	  egress-room-proof fifo-cleared-proof

# Constraints of every mode on the placed design
ci-early:
	signoff run $(SIGNOFF_CONFIG) --early $(REL13_DIR)/place.def -j $(CI_JOBS)
