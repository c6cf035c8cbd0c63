# Release 1.6: release 1.3's function with each cell bank built from two
# 256x128 memories, on release 1.3's outline, ports and pins, included by the
# Makefile. The sources are 1.3's with eco/bank_pairs.patch applied last,
# which touches the bank wrapper alone; the macro arrangement and the hold
# steps are the release's own settings.

REL16_DIR          ?= build/$(DESIGN)_1_6
REL16_SRC          := $(REL16_DIR)/src
REL16_PATCHES      := $(REL13_PATCHES) eco/bank_pairs.patch
REL16_DESIGN       := eco/design_1_6.json
REL16_RTL          := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(REL16_DESIGN)"))["files"]))' 2>/dev/null)
REL16_STAMPS       := $(REL16_DIR)/stamps
REL16_REPORTS      := $(REL16_DIR)/reports
REL16_CONFIG       := signoff/$(DESIGN)_1_6.toml
REL16_SIGNOFF_OUT  ?= build/signoff/$(DESIGN)_1_6
REL16_NETLIST_SIM  := build/netlist_sim_1_6
REL16_SETTINGS     ?= flow/settings_1_6.tcl
REL16_MACROS       := fakeram_256x128 fakeram7_256x32 fakeregfile_128x64

REL16_FLOW = $(MAKE) --no-print-directory BUILD_DIR=$(REL16_DIR) RTL_FILES="$(REL16_RTL)" \
             CTS_INPUT_DB=$(REL16_DIR)/place_spares.odb FINAL_INPUT_DB=$(REL16_DIR)/leakage.odb \
             PIN_SOURCE_DEF=$(REL13_PINS) LAYOUT_SETTINGS=$(REL16_SETTINGS) MACRO_MASTERS="$(REL16_MACROS)" \
             LAYOUT_SCRIPTS="flow/hold_at_cause.tcl flow/ingress_hold_eco.tcl"

.PHONY: rel16-source rel16-synth rel16-floorplan rel16-place rel16-cts rel16-route rel16-gds

# Sources of release 1.6: a copy with 1.3's patches and the memory patch
# applied in order
$(REL16_STAMPS)/source: FORCE
	$(call stamp,$(ECO_COPIED) $(REL16_PATCHES),$(REL16_SRC))

$(REL16_SRC)/applied: $(REL16_STAMPS)/source
	rm -rf $(REL16_SRC)
	mkdir -p $(REL16_SRC)
	cp --parents $(ECO_COPIED) $(REL16_SRC)/
	for patch in $(REL16_PATCHES); do patch -p1 -s -d $(REL16_SRC) < $$patch || exit 1; done
	touch $@

rel16-source: $(REL16_SRC)/applied

rel16-synth: rel16-source
	$(REL16_FLOW) synth

rel16-floorplan: rel16-source
	$(REL16_FLOW) floorplan

rel16-place: rel16-source
	$(REL16_FLOW) place place-spares

rel16-cts: rel16-place
	$(REL16_FLOW) cts

rel16-route: rel16-cts
	$(REL16_FLOW) route

rel16-gds: rel16-source
	$(REL16_FLOW) gds final-reports

# Setup at SS by release 1.3's path classes: 1.3 placed and final, and 1.6
# placed, on global routes after its tree, and final, with the forecast that
# adds 1.3's change from placement to final to each 1.6 stage
REL16_TIMING := $(REL16_DIR)/timing
REL16_FINAL_PARASITICS ?= $(firstword $(wildcard $(REL16_SIGNOFF_OUT)/parasitics/SS.spef) $(REL16_DIR)/final.spef)

# $(call rel16_endpoints,database,parasitics or empty,mode,table)
define rel16_endpoints
	@mkdir -p $(dir $(4))
	STAGE_DB=$(1) $(if $(2),PARASITICS=$(2)) MODE=$(3) MODE_SDC=constraints/$(3).sdc ENDPOINT_TABLE=$(4).new \
	  LAYOUT_SETTINGS=$(REL16_SETTINGS) MACRO_MASTERS="$(REL16_MACROS)" $(call run_pnr,flow/endpoint_slacks.tcl,$(4:.tsv=.log))
	mv $(4).new $(4)
endef

$(REL16_TIMING)/placed/%.tsv: $(REL16_DIR)/place.odb flow/endpoint_slacks.tcl $(CONSTRAINTS)
	$(call rel16_endpoints,$<,,$*,$@)

$(REL16_TIMING)/global_route/%.tsv: $(REL16_DIR)/cts.odb flow/endpoint_slacks.tcl $(CONSTRAINTS)
	$(call rel16_endpoints,$<,global_route,$*,$@)

$(REL16_TIMING)/final/%.tsv: $(REL16_DIR)/final.odb flow/endpoint_slacks.tcl $(CONSTRAINTS) FORCE
	$(call rel16_endpoints,$<,$(REL16_FINAL_PARASITICS),$*,$@)

REL16_STAGES         ?= placed global_route final
REL16_TIMING_TABLES   = $(foreach stage,$(REL16_STAGES),$(foreach mode,$(MODES),$(REL16_TIMING)/$(stage)/$(mode).tsv)) \
                        $(foreach stage,1.3 1.3_final,$(foreach mode,$(MODES),$(GRADE_DIR)/timing/$(stage)/$(mode).tsv))

.PHONY: rel16-class-timing

rel16-class-timing: $(REL16_TIMING_TABLES) scripts/class_timing.py
	$(PYTHON) scripts/class_timing.py --stage 1.3_placed=$(GRADE_DIR)/timing/1.3 --stage 1.3_final=$(GRADE_DIR)/timing/1.3_final \
	  $(foreach stage,$(REL16_STAGES),--stage 1.6_$(stage)=$(REL16_TIMING)/$(stage)) \
	  --base-placed 1.3_placed --base-final 1.3_final \
	  $(foreach stage,$(filter-out final,$(REL16_STAGES)),--forecast-from 1.6_$(stage)) --tsv $(REL16_TIMING)/class_timing.tsv

.PHONY: rel16-clock-report rel16-checks rel16-handoff rel16-signoff-timing rel16-hold-causes rel16-pictures rel16-clock-report-tree

rel16-clock-report: rel16-gds
	$(REL16_FLOW) clock-report

# The project's checks of the 1.6 layout: floorplan, scan shift through all
# 16 chains, the capture pulses and the four-state reset run, each on the
# final netlist
rel16-checks: rel16-gds rel16-check-floorplan-final
	$(MAKE) --no-print-directory scan-shift occ-pulse-netlist reset-x-netlist NETLIST=$(REL16_DIR)/final.v \
	  SCAN_CHAINS=$(REL16_DIR)/scan_chains.txt NETLIST_SIM_DIR=$(REL16_NETLIST_SIM)

# Hand-off views of release 1.6, as those of release 1.3, and the map of
# its spare cells
rel16-handoff: rel16-gds
	$(REL16_FLOW) handoff-views spare-map
	cp $(REL16_DIR)/spare_map.csv $(REL16_DIR)/handoff/spare_map.csv

# Timing on the sign-off run's own parasitics, per mode, corner and clock,
# and the risk paths, copied into the hand-off
rel16-signoff-timing:
	$(REL16_FLOW) handoff-signoff-timing SIGNOFF_OUT=$(REL16_SIGNOFF_OUT)

# Causes of the hold cells on the final layout, by class, with the margins
# of the release's own settings
rel16-hold-causes: rel16-gds
	$(MAKE) --no-print-directory hold-causes HOLD_CAUSES_DIR=$(REL16_DIR)/hold_causes HOLD_CAUSES_LAYOUT=$(REL16_DIR) \
	  HOLD_CAUSES_SIGNOFF=$(REL16_SIGNOFF_OUT) HOLD_CAUSES_SETTINGS="flow/settings.tcl $(REL16_SETTINGS)" \
	  LAYOUT_SETTINGS=$(REL16_SETTINGS) MACRO_MASTERS="$(REL16_MACROS)"

# Pictures of the 1.6 layout at release 1.0's scale, and one with every
# hold cell marked
rel16-pictures: rel16-hold-causes
	$(MAKE) --no-print-directory pictures PICTURE_DEF=$(REL16_DIR)/final.def PICTURE_DIR=$(REL16_REPORTS)/pictures \
	  MACRO_MASTERS="$(REL16_MACROS)"
	awk -F'\t' 'NR > 2 && $$3 != "" { print $$1 }' $(REL16_DIR)/hold_causes/hold_buffers.tsv > $(REL16_DIR)/hold_cells.txt
	$(MAKE) --no-print-directory picture-highlight PICTURE_DEF=$(REL16_DIR)/final.def \
	  PICTURE_DIR=$(REL16_REPORTS)/pictures/hold PICTURE_NAMES=$(REL16_DIR)/hold_cells.txt MACRO_MASTERS="$(REL16_MACROS)"

handoff: rel16-handoff

# Arrival at the port registers and skew of each fast domain after the tree
# stage, in every mode at both corners, on the placement's estimates

$(REL16_REPORTS)/tree/clock_sinks_%.tsv: $(REL16_DIR)/cts.odb flow/clock_report.tcl
	@mkdir -p $(@D)
	STAGE_DB=$< REPORT_DIR=$(@D) LAYOUT_SETTINGS=$(REL16_SETTINGS) MACRO_MASTERS="$(REL16_MACROS)" \
	  MODE=$(call mode_of,$*) CORNER=$(call corner_of,$*) MODE_SDC=constraints/$(call mode_of,$*).sdc \
	  $(call run_pnr,flow/clock_report.tcl,$(@D)/clock_report_$*.log)

rel16-clock-report-tree: $(foreach item,$(MODE_CORNERS),$(REL16_REPORTS)/tree/clock_sinks_$(item).tsv) scripts/clock_report.py
	$(PYTHON) scripts/clock_report.py $(REL16_REPORTS)/tree $(CLOCK_REPORT_LIMITS) \
	  --out $(REL16_REPORTS)/tree/clock_report.txt
