# Slack of the paths through the SRAM macros on the final layout, timed once
# with the macros scaled to the sign-off bar and once to the kit's own corner
# ratio, since the macros have a typical view only

MACRO_MARGIN_DB    ?= $(FINAL_DB)
MACRO_MARGIN_DIR   ?= $(REPORTS)/macro_margin
MACRO_MARGIN_MODES ?= func capture
MACRO_MARGIN_BAR   := MACRO_LATE=1.10 MACRO_EARLY=0.90
MACRO_KIT_RATIO    := $(MACRO_MARGIN_DIR)/kit_ratio.env
MACRO_MARGIN_ITEMS := $(foreach mode,$(MACRO_MARGIN_MODES),$(mode)_SS $(mode)_FF)
MACRO_MARGIN_FILES := $(foreach scaling,bar kit,$(foreach item,$(MACRO_MARGIN_ITEMS),$(MACRO_MARGIN_DIR)/$(scaling)/margin_$(item).txt))

# Parasitics of a corner: the sign-off run's extraction where there is one,
# else the final stage's own
macro_margin_spef = $(firstword $(wildcard $(SIGNOFF_OUT)/parasitics/$(1).spef) $(dir $(MACRO_MARGIN_DB))final.spef)

# $(call macro_margin_run,scale assignments,MODE_CORNER,scaling)
define macro_margin_run
	@mkdir -p $(@D) $(MACRO_MARGIN_DIR)/logs
	$(1) STAGE_DB=$(MACRO_MARGIN_DB) PARASITICS=$(call macro_margin_spef,$(call corner_of,$(2))) REPORT_DIR=$(@D) \
	  MODE=$(call mode_of,$(2)) CORNER=$(call corner_of,$(2)) MODE_SDC=constraints/$(call mode_of,$(2)).sdc \
	  $(call run_pnr,flow/macro_margin.tcl,$(MACRO_MARGIN_DIR)/logs/$(3)_$(2).log)
endef

.PHONY: macro-margin macro-margin-bad

$(MACRO_KIT_RATIO): scripts/kit_corner_ratio.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/kit_corner_ratio.py --env-out $@ > $(@D)/kit_ratio.txt
	@tail -2 $(@D)/kit_ratio.txt

$(MACRO_MARGIN_DIR)/bar/margin_%.txt: $(MACRO_MARGIN_DB) flow/macro_margin.tcl FORCE
	$(call macro_margin_run,$(MACRO_MARGIN_BAR),$*,bar)

$(MACRO_MARGIN_DIR)/kit/margin_%.txt: $(MACRO_MARGIN_DB) flow/macro_margin.tcl $(MACRO_KIT_RATIO) FORCE
	$(call macro_margin_run,env $$(cat $(MACRO_KIT_RATIO)),$*,kit)

macro-margin: $(MACRO_MARGIN_FILES) scripts/macro_margin_table.py
	$(PYTHON) scripts/macro_margin_table.py $(MACRO_MARGIN_DIR) --modes $(MACRO_MARGIN_MODES) \
	  --kit-ratio $(MACRO_KIT_RATIO) --out $(MACRO_MARGIN_DIR)/macro_margin.rst

# The table from a copy of the reports with one slack unreadable and one
# report missing: this target must fail
MACRO_MARGIN_BAD_DIR := build/macro_margin_bad

macro-margin-bad: $(MACRO_MARGIN_FILES)
	rm -rf $(MACRO_MARGIN_BAD_DIR)
	cp -r $(MACRO_MARGIN_DIR) $(MACRO_MARGIN_BAD_DIR)
	sed -i 's/^\(cell_bank_crossbar  *func  *SS  *setup  *[0-9.]*\)  *[-0-9.]* /\1 none /' \
	  $(MACRO_MARGIN_BAD_DIR)/bar/margin_func_SS.txt
	rm $(MACRO_MARGIN_BAD_DIR)/kit/margin_func_FF.txt
	$(PYTHON) scripts/macro_margin_table.py $(MACRO_MARGIN_BAD_DIR) --modes $(MACRO_MARGIN_MODES) \
	  --kit-ratio $(MACRO_MARGIN_BAD_DIR)/kit_ratio.env --out $(MACRO_MARGIN_BAD_DIR)/macro_margin.rst
