# Ingress rate while the buffer fills, in the four-state simulator, included
# by the Makefile after eco/release_1_3.mk

include tools/sim.mk

INGRESS_RATE_DIR    := build/ingress_rate
# runs as test:seed
INGRESS_RATE_RUNS   := fill:1 refill:2 one_onu:3
INGRESS_RATE_FAULTS := tb/ingress_rate.faults

.PHONY: ingress-rate-run ingress-rate-check ingress-rate-check-bad rel14-ingress-rate rel16-ingress-rate

# $(call ingress_rate_bench,source folder,design files,log folder,core period,test,seed)
# passes only on the bench's own pass line
define ingress_rate_bench
	@mkdir -p $(3)
	@printf '%s\n' $(2) $(1)/macros/*.sv $(1)/tb/kit_cells.sv tb/ingress_rate_tb.sv > $(3)/ingress_rate.f
	$(call four_state_sim,$(3)/ingress_rate.f,ingress_rate_tb,$(3)/$(5).log,+test=$(5) +seed=$(6) $(if $(4),+period_ns=$(4)))
	@test "$$(tail -n 1 $(3)/$(5).log)" = "BENCH PASS" || { echo "$(3)/$(5).log: no pass line"; exit 1; }
endef

# One run on any source folder and file list
INGRESS_RATE_SOURCE ?= $(REL13_SRC)
INGRESS_RATE_FILES  ?= $(REL13_RTL)
INGRESS_RATE_OUT    ?= $(INGRESS_RATE_DIR)/run
INGRESS_RATE_PERIOD ?=
INGRESS_RATE_TEST   ?= fill
INGRESS_RATE_SEED   ?= 1

ingress-rate-run:
	$(call ingress_rate_bench,$(INGRESS_RATE_SOURCE),$(INGRESS_RATE_FILES),$(INGRESS_RATE_OUT),$(INGRESS_RATE_PERIOD),$(INGRESS_RATE_TEST),$(INGRESS_RATE_SEED))

# every run on a source folder: $(call ingress_rate_runs,source,files,log folder,period)
define ingress_rate_runs
	@for run in $(INGRESS_RATE_RUNS); do \
	  $(MAKE) --no-print-directory ingress-rate-run INGRESS_RATE_SOURCE=$(1) INGRESS_RATE_FILES="$(2)" \
	    INGRESS_RATE_OUT=$(3) INGRESS_RATE_PERIOD=$(4) INGRESS_RATE_TEST=$${run%:*} INGRESS_RATE_SEED=$${run#*:} \
	    || exit 1; \
	done
endef

ingress-rate-check: $(REL13_SRC)/applied
	$(call ingress_rate_runs,$(REL13_SRC),$(REL13_RTL),$(INGRESS_RATE_DIR)/rel13,$(CORE_PERIOD_NS))

# Release 1.4 at its own period, and 1.6 with its bank wrapper; 1.5 runs
# 1.3's sources
rel14-ingress-rate: $(REL14_SRC)/applied
	$(call ingress_rate_runs,$(REL14_SRC),$(REL14_RTL),$(INGRESS_RATE_DIR)/rel14,$(REL14_PERIOD_NS))

rel16-ingress-rate: $(REL16_SRC)/applied
	$(call ingress_rate_runs,$(REL16_SRC),$(REL16_RTL),$(INGRESS_RATE_DIR)/rel16,)

# Bad copies of release 1.3's sources, one per line of the fault table. Each
# run of the bench must end in BENCH FAIL on each copy with the failure that
# the table names; a run that ends without a verdict or fails on something
# else alone, or an edit that changes nothing, leaves the copy uncaught.
INGRESS_RATE_BAD := $(INGRESS_RATE_DIR)/bad

ingress-rate-check-bad: $(REL13_SRC)/applied
	@rm -rf $(INGRESS_RATE_BAD); mkdir -p $(INGRESS_RATE_BAD); \
	grep -v -e '^#' -e '^[[:space:]]*$$' $(INGRESS_RATE_FAULTS) | { \
	total=0; caught=0; \
	while IFS='|' read -r name file failure script; do \
	  name=$$(echo $$name); file=$$(echo $$file); \
	  failure=$$(echo "$$failure" | sed -e 's/^ *//' -e 's/ *$$//'); script=$$(echo "$$script" | sed -e 's/^ *//'); \
	  total=$$((total + 1)); copy=$(INGRESS_RATE_BAD)/$$name; \
	  mkdir -p $$copy; cp -r $(REL13_SRC)/rtl $(REL13_SRC)/macros $(REL13_SRC)/tb $$copy/; \
	  sed -i -e "$$script" $$copy/rtl/$$file; \
	  if cmp -s $(REL13_SRC)/rtl/$$file $$copy/rtl/$$file; then echo "$$name: the edit changed nothing"; continue; fi; \
	  runs_caught=0; \
	  for run in $(INGRESS_RATE_RUNS); do \
	    $(MAKE) --no-print-directory ingress-rate-run INGRESS_RATE_SOURCE=$$copy \
	      INGRESS_RATE_FILES="$(patsubst $(REL13_SRC)/%,$$copy/%,$(REL13_RTL))" \
	      INGRESS_RATE_OUT=$$copy/logs INGRESS_RATE_TEST=$${run%:*} INGRESS_RATE_SEED=$${run#*:} \
	      > $$copy/$${run%:*}.txt 2>&1; \
	    log=$$copy/logs/$${run%:*}.log; \
	    if tail -n 1 $$log 2>/dev/null | grep -q '^BENCH FAIL' && grep -q "^BENCH FAIL.*$$failure" $$log; then \
	      runs_caught=$$((runs_caught + 1)); \
	      echo "$$name, $${run%:*}: $$(grep -m 1 "^BENCH FAIL.*$$failure" $$log | cut -c 1-150)"; \
	    else \
	      echo "$$name, $${run%:*}: MISSED"; \
	    fi; \
	  done; \
	  test $$runs_caught -eq $(words $(INGRESS_RATE_RUNS)) && caught=$$((caught + 1)); \
	done; \
	echo "ingress-rate-check-bad: $$caught of $$total bad copies caught by every run"; \
	test $$total -gt 0 && test $$caught -eq $$total; }
