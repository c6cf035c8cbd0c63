# Migration drain across a tx reset, in the four-state simulator, included by
# the Makefile after eco/release_1_3.mk

include tools/sim.mk

DRAIN_RESET_DIR     := build/drain_reset
DRAIN_RESET_MEND    := eco/drain_clear.patch

# clk_core runs at CORE_PERIOD_NS where it is given, and DRAIN_RESET_ARGS
# may narrow the sweep (+first=16 +last=31) or pick the tuned positions
CORE_PERIOD_NS      ?=
DRAIN_RESET_ARGS    ?=

.PHONY: drain-reset-run drain-reset-check drain-reset-check-bad rel14-drain-reset rel16-drain-reset

# $(call drain_reset_bench,source folder,design files,log folder,core period)
# passes only on the bench's own pass line
define drain_reset_bench
	@mkdir -p $(3)
	@printf '%s\n' $(2) $(1)/macros/*.sv $(1)/tb/kit_cells.sv tb/drain_reset_tb.sv > $(3)/drain_reset.f
	$(call four_state_sim,$(3)/drain_reset.f,drain_reset_tb,$(3)/drain_reset.log,$(if $(4),+period_ns=$(4)) $(DRAIN_RESET_ARGS))
	@grep '^drain reset: P' $(3)/drain_reset.log || { echo "$(3)/drain_reset.log: no summary line"; exit 1; }
	@test "$$(tail -n 1 $(3)/drain_reset.log)" = "DRAIN RESET PASS" || { echo "$(3)/drain_reset.log: no pass line"; exit 1; }
endef

# Any source folder and file list
DRAIN_RESET_SOURCE  ?= $(REL13_SRC)
DRAIN_RESET_FILES   ?= $(REL13_RTL)
DRAIN_RESET_OUT     ?= $(DRAIN_RESET_DIR)/run

drain-reset-run:
	$(call drain_reset_bench,$(DRAIN_RESET_SOURCE),$(DRAIN_RESET_FILES),$(DRAIN_RESET_OUT),$(CORE_PERIOD_NS))

drain-reset-check: $(REL13_SRC)/applied
	$(call drain_reset_bench,$(REL13_SRC),$(REL13_RTL),$(DRAIN_RESET_DIR)/rel13,$(CORE_PERIOD_NS))

# Release 1.4 at its own period, and 1.6 with its bank wrapper; 1.5 runs
# 1.3's sources
rel14-drain-reset: $(REL14_SRC)/applied
	$(call drain_reset_bench,$(REL14_SRC),$(REL14_RTL),$(DRAIN_RESET_DIR)/rel14,$(REL14_PERIOD_NS))

rel16-drain-reset: $(REL16_SRC)/applied
	$(call drain_reset_bench,$(REL16_SRC),$(REL16_RTL),$(DRAIN_RESET_DIR)/rel16,)

# Release 1.3's sources without the mend: every patch of the release but
# that one, in the release's order
DRAIN_RESET_BAD     := $(DRAIN_RESET_DIR)/unmended
DRAIN_RESET_BAD_SRC := $(DRAIN_RESET_BAD)/src
DRAIN_RESET_BAD_RTL := $(patsubst $(REL13_SRC)/%,$(DRAIN_RESET_BAD_SRC)/%,$(REL13_RTL))

$(DRAIN_RESET_BAD_SRC)/applied: $(REL13_STAMPS)/source
	rm -rf $(DRAIN_RESET_BAD_SRC)
	mkdir -p $(DRAIN_RESET_BAD_SRC)
	cp --parents $(ECO_COPIED) $(DRAIN_RESET_BAD_SRC)/
	for patch in $(filter-out $(DRAIN_RESET_MEND),$(REL13_PATCHES)); do \
	  patch -p1 -s -d $(DRAIN_RESET_BAD_SRC) < $$patch || exit 1; done
	touch $@

# The check on the unmended copy, which must fail with a resume inside the
# reset, so this target fails when it does. A run that ends without its
# verdict line, or that fails on something else alone, leaves the copy
# uncaught.
drain-reset-check-bad: $(DRAIN_RESET_BAD_SRC)/applied
	@$(MAKE) --no-print-directory drain-reset-run DRAIN_RESET_SOURCE=$(DRAIN_RESET_BAD_SRC) \
	  DRAIN_RESET_FILES="$(DRAIN_RESET_BAD_RTL)" DRAIN_RESET_OUT=$(DRAIN_RESET_BAD) \
	  > $(DRAIN_RESET_BAD)/run.txt 2>&1; \
	log=$(DRAIN_RESET_BAD)/drain_reset.log; \
	grep -s -m 1 'while rst_tx_n is low' $$log | cut -c 1-160; \
	grep -s '^drain reset: P' $$log | cut -c 1-400; \
	caught=0; \
	grep -qs 'while rst_tx_n is low' $$log && tail -n 1 $$log | grep -Eq '^DRAIN RESET FAIL [1-9][0-9]*$$' && caught=1; \
	echo "drain-reset-check-bad: $$caught of 1 unmended copy caught"; \
	test $$caught -ne 1
