# Timing of the final layout per mode, corner and clock, and the risk paths,
# on the parasitics that the whole sign-off run extracted (SIGNOFF_OUT), with
# the mode constraints that it reads. Run after make signoff.

SIGNOFF_TIMING  := $(REPORTS)/signoff_timing
TABLE_CORNERS   := SS TT FF
TABLE_ITEMS     := $(foreach mode,$(MODES),$(foreach corner,$(TABLE_CORNERS),$(mode)_$(corner)))
RISK_ITEMS      := $(foreach mode,$(MODES),$(mode)_SS $(mode)_FF)

.PHONY: timing-table risk-paths handoff-signoff-timing

$(SIGNOFF_TIMING)/timing_%.txt: $(FINAL_DB) flow/timing_report.tcl FORCE
	@test -s $(SIGNOFF_OUT)/parasitics/$(call corner_of,$*).spef || \
	  { echo "$(SIGNOFF_OUT)/parasitics/$(call corner_of,$*).spef is missing: run make signoff first"; exit 1; }
	@mkdir -p $(@D)
	STAGE_DB=$(FINAL_DB) PARASITICS=$(SIGNOFF_OUT)/parasitics/$(call corner_of,$*).spef REPORT_DIR=$(@D) \
	  MODE=$(call mode_of,$*) CORNER=$(call corner_of,$*) MODE_SDC=constraints/$(call mode_of,$*).sdc \
	  $(call run_pnr,flow/timing_report.tcl,$(LOGS)/signoff_timing_$*.log)

$(SIGNOFF_TIMING)/risk_%.txt: $(FINAL_DB) flow/risk_paths.tcl FORCE
	@test -s $(SIGNOFF_OUT)/parasitics/$(call corner_of,$*).spef || \
	  { echo "$(SIGNOFF_OUT)/parasitics/$(call corner_of,$*).spef is missing: run make signoff first"; exit 1; }
	@mkdir -p $(@D)
	STAGE_DB=$(FINAL_DB) PARASITICS=$(SIGNOFF_OUT)/parasitics/$(call corner_of,$*).spef REPORT_DIR=$(@D) \
	  MODE=$(call mode_of,$*) CORNER=$(call corner_of,$*) MODE_SDC=constraints/$(call mode_of,$*).sdc \
	  $(call run_pnr,flow/risk_paths.tcl,$(LOGS)/signoff_risk_$*.log)

timing-table: $(foreach item,$(TABLE_ITEMS),$(SIGNOFF_TIMING)/timing_$(item).txt) scripts/timing_table.py
	$(PYTHON) scripts/timing_table.py --modes $(MODES) --corners $(TABLE_CORNERS) \
	  --out $(SIGNOFF_TIMING)/timing_table.rst $(SIGNOFF_TIMING)

risk-paths: $(foreach item,$(RISK_ITEMS),$(SIGNOFF_TIMING)/risk_$(item).txt)
	@cat $^

# The same reports go into the hand-off folder beside the views, timed on the
# sign-off run's own parasitics; make signoff ends with this step
handoff-signoff-timing: timing-table risk-paths
	rm -rf $(HANDOFF_DIR)/signoff_timing
	mkdir -p $(HANDOFF_DIR)/signoff_timing
	cp $(SIGNOFF_TIMING)/*.txt $(SIGNOFF_TIMING)/timing_table.rst $(HANDOFF_DIR)/signoff_timing/
	$(PYTHON) scripts/check_handoff.py $(HANDOFF_DIR) $(HANDOFF_CHECK_ARGS) --signoff-timing
