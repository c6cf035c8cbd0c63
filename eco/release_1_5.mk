# Release 1.5: release 1.3's design at 933.12 MHz on a tall outline (die
# 165.24 x 245.43 um), included by the Makefile. The sources, patches and
# constraints are release 1.3's; the outline, the macro arrangement and the
# hold steps are the release's own settings, and the pins are placed anew.

REL15_DIR          := build/$(DESIGN)_1_5
REL15_STAMPS       := $(REL15_DIR)/stamps
REL15_REPORTS      := $(REL15_DIR)/reports
REL15_CONFIG       := signoff/$(DESIGN)_1_5.toml
REL15_SIGNOFF_OUT  ?= build/signoff/$(DESIGN)_1_5
REL15_NETLIST_SIM  := build/netlist_sim_1_5
REL15_SETTINGS     := flow/settings_1_5.tcl

REL15_FLOW = $(MAKE) --no-print-directory BUILD_DIR=$(REL15_DIR) RTL_FILES="$(REL13_RTL)" \
             CTS_INPUT_DB=$(REL15_DIR)/place_spares.odb FINAL_INPUT_DB=$(REL15_DIR)/leakage.odb \
             PIN_ORDER_DEF=$(REL13_PINS) LAYOUT_SETTINGS=$(REL15_SETTINGS) LAYOUT_SCRIPTS="flow/hold_at_cause.tcl flow/ingress_hold_eco.tcl"

.PHONY: rel15-synth rel15-floorplan rel15-place rel15-cts rel15-route rel15-gds

rel15-synth: rel13-source
	$(REL15_FLOW) synth

rel15-floorplan: rel13-source
	$(REL15_FLOW) floorplan

rel15-place: rel13-source
	$(REL15_FLOW) place place-spares

rel15-cts: rel15-place
	$(REL15_FLOW) cts

rel15-route: rel15-cts
	$(REL15_FLOW) route

rel15-gds: rel13-source
	$(REL15_FLOW) gds final-reports

# Setup at SS by release 1.3's path classes: 1.3 placed and final, and 1.5
# placed, on global routes after its tree, and final, with the forecast that
# adds 1.3's change from placement to final to each 1.5 stage
REL15_TIMING := $(REL15_DIR)/timing
REL15_FINAL_PARASITICS ?= $(firstword $(wildcard $(REL15_SIGNOFF_OUT)/parasitics/SS.spef) $(REL15_DIR)/final.spef)

# $(call rel15_endpoints,database,parasitics or empty,mode,table)
define rel15_endpoints
	@mkdir -p $(dir $(4))
	STAGE_DB=$(1) $(if $(2),PARASITICS=$(2)) MODE=$(3) MODE_SDC=constraints/$(3).sdc ENDPOINT_TABLE=$(4).new \
	  LAYOUT_SETTINGS=$(REL15_SETTINGS) $(call run_pnr,flow/endpoint_slacks.tcl,$(4:.tsv=.log))
	mv $(4).new $(4)
endef

$(REL15_TIMING)/placed/%.tsv: $(REL15_DIR)/place.odb flow/endpoint_slacks.tcl $(CONSTRAINTS)
	$(call rel15_endpoints,$<,,$*,$@)

$(REL15_TIMING)/global_route/%.tsv: $(REL15_DIR)/cts.odb flow/endpoint_slacks.tcl $(CONSTRAINTS)
	$(call rel15_endpoints,$<,global_route,$*,$@)

$(REL15_TIMING)/final/%.tsv: $(REL15_DIR)/final.odb flow/endpoint_slacks.tcl $(CONSTRAINTS) FORCE
	$(call rel15_endpoints,$<,$(REL15_FINAL_PARASITICS),$*,$@)

REL15_STAGES         ?= placed global_route final
REL15_TIMING_TABLES   = $(foreach stage,$(REL15_STAGES),$(foreach mode,$(MODES),$(REL15_TIMING)/$(stage)/$(mode).tsv)) \
                        $(foreach stage,1.3 1.3_final,$(foreach mode,$(MODES),$(GRADE_DIR)/timing/$(stage)/$(mode).tsv))

.PHONY: rel15-class-timing rel15-long-paths

rel15-class-timing: $(REL15_TIMING_TABLES) scripts/class_timing.py
	$(PYTHON) scripts/class_timing.py --stage 1.3_placed=$(GRADE_DIR)/timing/1.3 --stage 1.3_final=$(GRADE_DIR)/timing/1.3_final \
	  $(foreach stage,$(REL15_STAGES),--stage 1.5_$(stage)=$(REL15_TIMING)/$(stage)) \
	  --base-placed 1.3_placed --base-final 1.3_final \
	  $(foreach stage,$(filter-out final,$(REL15_STAGES)),--forecast-from 1.5_$(stage)) --tsv $(REL15_TIMING)/class_timing.tsv

# The three long paths of the tall outline, with the distance that each
# spans, at each stage, beside release 1.3's placed and final layouts
# $(call long_paths,database,parasitics or empty,table)
define long_paths
	@mkdir -p $(dir $(3))
	STAGE_DB=$(1) $(if $(2),PARASITICS=$(2)) MODE_SDC=constraints/func.sdc LONG_PATHS_TABLE=$(3).new \
	  $(call run_pnr,flow/long_paths.tcl,$(3:.tsv=.log))
	mv $(3).new $(3)
endef

REL13_FINAL_PARASITICS ?= $(firstword $(wildcard $(REL13_SIGNOFF_OUT)/parasitics/SS.spef) $(REL13_DIR)/final.spef)

$(REL15_TIMING)/long_paths/1.3_placed.tsv: $(REL13_DIR)/place.odb flow/long_paths.tcl $(CONSTRAINTS)
	$(call long_paths,$<,,$@)

$(REL15_TIMING)/long_paths/1.3_final.tsv: $(REL13_DIR)/final.odb flow/long_paths.tcl $(CONSTRAINTS)
	$(call long_paths,$<,$(REL13_FINAL_PARASITICS),$@)

$(REL15_TIMING)/long_paths/1.5_placed.tsv: $(REL15_DIR)/place.odb flow/long_paths.tcl $(CONSTRAINTS)
	$(call long_paths,$<,,$@)

$(REL15_TIMING)/long_paths/1.5_global_route.tsv: $(REL15_DIR)/cts.odb flow/long_paths.tcl $(CONSTRAINTS)
	$(call long_paths,$<,global_route,$@)

$(REL15_TIMING)/long_paths/1.5_final.tsv: $(REL15_DIR)/final.odb flow/long_paths.tcl $(CONSTRAINTS) FORCE
	$(call long_paths,$<,$(REL15_FINAL_PARASITICS),$@)

rel15-long-paths: $(foreach stage,1.3_placed 1.3_final $(addprefix 1.5_,$(REL15_STAGES)),$(REL15_TIMING)/long_paths/$(stage).tsv)
	@for table in $^; do echo "== $$table"; column -t -s "$$(printf '\t')" $$table; done

.PHONY: rel15-clock-report rel15-checks rel15-handoff rel15-signoff-timing rel15-hold-causes rel15-pictures

rel15-clock-report: rel15-gds
	$(REL15_FLOW) clock-report

# The project's checks of the 1.5 layout: floorplan, scan shift through all
# 16 chains, the capture pulses and the four-state reset run, each on the
# final netlist
rel15-checks: rel15-gds rel15-check-floorplan-final
	$(MAKE) --no-print-directory scan-shift occ-pulse-netlist reset-x-netlist NETLIST=$(REL15_DIR)/final.v \
	  SCAN_CHAINS=$(REL15_DIR)/scan_chains.txt NETLIST_SIM_DIR=$(REL15_NETLIST_SIM)

# Hand-off views of release 1.5, as those of release 1.3, and the map of
# its spare cells
rel15-handoff: rel15-gds
	$(REL15_FLOW) handoff-views spare-map
	cp $(REL15_DIR)/spare_map.csv $(REL15_DIR)/handoff/spare_map.csv

# Timing on the sign-off run's own parasitics, per mode, corner and clock,
# and the risk paths, copied into the hand-off
rel15-signoff-timing:
	$(REL15_FLOW) handoff-signoff-timing SIGNOFF_OUT=$(REL15_SIGNOFF_OUT)

# Causes of the hold cells on the final layout, by class, with the margins
# of the release's own settings
rel15-hold-causes: rel15-gds
	$(MAKE) --no-print-directory hold-causes HOLD_CAUSES_DIR=$(REL15_DIR)/hold_causes HOLD_CAUSES_LAYOUT=$(REL15_DIR) \
	  HOLD_CAUSES_SIGNOFF=$(REL15_SIGNOFF_OUT) HOLD_CAUSES_SETTINGS="flow/settings.tcl $(REL15_SETTINGS)"

# Pictures of the 1.5 layout at release 1.0's scale
rel15-pictures: rel15-gds
	$(MAKE) --no-print-directory pictures PICTURE_DEF=$(REL15_DIR)/final.def PICTURE_DIR=$(REL15_REPORTS)/pictures

handoff: rel15-handoff

# Arrival at the port registers and skew of each fast domain after the tree
# stage, in every mode at both corners, on the placement's estimates

$(REL15_REPORTS)/tree/clock_sinks_%.tsv: $(REL15_DIR)/cts.odb flow/clock_report.tcl
	@mkdir -p $(@D)
	STAGE_DB=$< REPORT_DIR=$(@D) LAYOUT_SETTINGS=$(REL15_SETTINGS) \
	  MODE=$(call mode_of,$*) CORNER=$(call corner_of,$*) MODE_SDC=constraints/$(call mode_of,$*).sdc \
	  $(call run_pnr,flow/clock_report.tcl,$(@D)/clock_report_$*.log)

.PHONY: rel15-clock-report-tree

rel15-clock-report-tree: $(foreach item,$(MODE_CORNERS),$(REL15_REPORTS)/tree/clock_sinks_$(item).tsv) scripts/clock_report.py
	$(PYTHON) scripts/clock_report.py $(REL15_REPORTS)/tree $(CLOCK_REPORT_LIMITS) \
	  --out $(REL15_REPORTS)/tree/clock_report.txt
