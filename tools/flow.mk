# Tools of the flow and their options, included by the Makefile

SYNTH         := gatesyn
SYNTH_SCRIPT  := tools/synth.tcl
SYNTH_EFFORT  ?= medium
export SYNTH_EFFORT
SYNTH_VERSION := $(shell $(SYNTH) --version 2>/dev/null | head -1)

PNR           := laypnr
PNR_VERSION   := $(shell $(PNR) -version 2>/dev/null | tail -1)

# The constraints source the sign-off helper from its installed folder
SDC_HELPER_DIR := /opt/signoff

# $(call run_synth,log)
define run_synth
	$(SYNTH) $(SYNTH_SCRIPT) > $(1) 2>&1 || { tail -20 $(1); exit 1; }
endef

# $(call run_spare_synth,log): an ECO's patch logic on the spare cells' kinds
SPARE_SYNTH_SCRIPT := tools/spare_synth.tcl
define run_spare_synth
	$(SYNTH) $(SPARE_SYNTH_SCRIPT) > $(1) 2>&1 || { tail -20 $(1); exit 1; }
endef

# Warnings by which the layout tool tells that a constraint or query
# matched nothing; a stage whose log holds one fails
PNR_UNMATCHED := WARNING STA-[0-9]+\] .*(not found\.|does nothing: one of its lists is empty)

# $(call run_pnr,script,log)
define run_pnr
	$(PNR) -exit $(1) > $(2) 2>&1 || { tail -20 $(2); exit 1; }
	@! grep -E '$(PNR_UNMATCHED)' $(2) || { echo "$(2): a constraint matched nothing"; exit 1; }
endef

TOOL_VERSIONS := $(SYNTH_VERSION) $(PNR_VERSION)
