# Release 1.4: the speed grade at 1,088.64 MHz (clk_core 918.6 ps), release
# 1.3's function in a layout of its own, included by the Makefile. The
# sources are 1.3's with eco/core_tick.patch and eco/speed_grade.patch
# applied after 1.3's patches; the constraint files are the same as 1.3's,
# with the core period given as CORE_PERIOD_PS.

REL14_DIR          := build/$(DESIGN)_1_4
REL14_SRC          := $(REL14_DIR)/src
REL14_PATCHES      := $(GRADE_PATCHES) eco/speed_grade.patch
REL14_DESIGN       := eco/design_1_4.json
REL14_RTL          := $(subst $(REL13_SRC)/,$(REL14_SRC)/,$(REL13_RTL))
REL14_STAMPS       := $(REL14_DIR)/stamps
REL14_REPORTS      := $(REL14_DIR)/reports
REL14_CONFIG       := signoff/$(DESIGN)_1_4.toml
REL14_SIGNOFF_OUT  ?= build/signoff/$(DESIGN)_1_4
REL14_NETLIST_SIM  := build/netlist_sim_1_4
REL14_PERIOD_PS    := 918.6
REL14_PERIOD_NS    := 0.9186
REL14_CYCLES_PER_US := 1088.64

.PHONY: rel14-source constraints-base-check constraints-base-check-bad

# Sources of release 1.4: a copy with the five patches applied in order
$(REL14_STAMPS)/source: FORCE
	$(call stamp,$(ECO_COPIED) $(REL14_PATCHES),$(REL14_SRC))

$(REL14_SRC)/applied: $(REL14_STAMPS)/source
	rm -rf $(REL14_SRC)
	mkdir -p $(REL14_SRC)
	cp --parents $(ECO_COPIED) $(REL14_SRC)/
	for patch in $(REL14_PATCHES); do patch -p1 -s -d $(REL14_SRC) < $$patch || exit 1; done
	touch $@

rel14-source: $(REL14_SRC)/applied

# The constraint files at the base period must give exactly release 1.3's
# constraints: each mode's and the flow's, as the timer writes them on 1.3's
# placed design, from 1.3's own files (the release commit) and from the
# current ones, with the period left at its default and given as 1071.7.
REL13_COMMIT          := 915cf15
CONSTRAINT_CHECK_DIR  := build/constraints_check
CONSTRAINT_CHECK_SDCS := func shift capture flow

# $(call written_sdc,source folder,sdc stem,output,period or empty)
define written_sdc
	STAGE_DB=$(REL13_DIR)/place.odb MODE_SDC=$(1)/$(2).sdc WRITTEN_SDC=$(3) CORE_PERIOD_PS=$(4) \
	  $(call run_pnr,flow/written_constraints.tcl,$(3).log)

endef

constraints-base-check: rel13-place
	rm -rf $(CONSTRAINT_CHECK_DIR)
	mkdir -p $(CONSTRAINT_CHECK_DIR)/release_1_3
	git archive $(REL13_COMMIT) constraints | tar -x -C $(CONSTRAINT_CHECK_DIR)/release_1_3
	$(foreach sdc,$(CONSTRAINT_CHECK_SDCS),\
	  $(call written_sdc,$(CONSTRAINT_CHECK_DIR)/release_1_3/constraints,$(sdc),$(CONSTRAINT_CHECK_DIR)/$(sdc)_1_3.sdc,)\
	  $(call written_sdc,constraints,$(sdc),$(CONSTRAINT_CHECK_DIR)/$(sdc)_default.sdc,)\
	  $(call written_sdc,constraints,$(sdc),$(CONSTRAINT_CHECK_DIR)/$(sdc)_1071.7.sdc,1071.7))
	$(PYTHON) scripts/compare_constraints.py \
	  $(foreach sdc,$(CONSTRAINT_CHECK_SDCS),--pair $(CONSTRAINT_CHECK_DIR)/$(sdc)_1_3.sdc $(CONSTRAINT_CHECK_DIR)/$(sdc)_default.sdc \
	                                          --pair $(CONSTRAINT_CHECK_DIR)/$(sdc)_1_3.sdc $(CONSTRAINT_CHECK_DIR)/$(sdc)_1071.7.sdc)

# At the grade's period the files must differ from 1.3's: this target must
# fail
constraints-base-check-bad: constraints-base-check
	$(call written_sdc,constraints,func,$(CONSTRAINT_CHECK_DIR)/func_grade.sdc,$(REL14_PERIOD_PS))
	$(PYTHON) scripts/compare_constraints.py --pair $(CONSTRAINT_CHECK_DIR)/func_1_3.sdc $(CONSTRAINT_CHECK_DIR)/func_grade.sdc

# The locked bench on the 1.4 RTL, every entry of its design description,
# built and run as the sign-off command does at the grade's core period
REL14_BENCH_DIR := $(REL14_DIR)/bench_runs
REL14_BENCH_SOURCES = $(REL14_RTL) $$(echo $(REL14_SRC)/macros/*.sv) $(REL14_SRC)/tb/kit_cells.sv \
                      $(REL14_SRC)/tb/cotinga_dqb_tb.sv

.PHONY: rel14-bench

rel14-bench: $(REL14_SRC)/applied
	BENCH_OUT=$(REL14_BENCH_DIR) BENCH_SOURCES="$(REL14_BENCH_SOURCES)" BENCH_DESIGN=$(REL14_DESIGN) \
	  BENCH_PERIOD_NS=$(REL14_PERIOD_NS) nice tb/run_bench.sh

# The flow's own targets, run on the 1.4 build folder at the grade's period,
# with release 1.3's pins
REL14_FLOW = $(MAKE) --no-print-directory BUILD_DIR=$(REL14_DIR) RTL_FILES="$(REL14_RTL)" \
             CTS_INPUT_DB=$(REL14_DIR)/place_spares.odb FINAL_INPUT_DB=$(REL14_DIR)/leakage.odb \
             PIN_SOURCE_DEF=$(REL13_PINS) CORE_PERIOD_PS=$(REL14_PERIOD_PS) CORE_PERIOD_NS=$(REL14_PERIOD_NS) LAYOUT_SETTINGS=flow/settings_1_4.tcl LAYOUT_SCRIPTS="flow/hold_at_cause.tcl flow/ingress_hold_eco.tcl"

.PHONY: rel14-synth rel14-place rel14-cts rel14-route rel14-gds

rel14-synth: rel14-source
	$(REL14_FLOW) synth

rel14-place: rel14-source
	$(REL14_FLOW) place place-spares

rel14-cts: rel14-place
	$(REL14_FLOW) cts

rel14-route: rel14-cts
	$(REL14_FLOW) route

rel14-gds: rel14-source
	$(REL14_FLOW) gds final-reports

# Setup at SS by path class: release 1.3 placed and final (at 1071.7 ps, the
# tables of the grade's measurement), and release 1.4 placed, on global
# routes after its tree, and final (at 918.6 ps), with the forecast that adds
# 1.3's change from placement to final to each 1.4 stage
REL14_TIMING := $(REL14_DIR)/timing
REL14_FINAL_PARASITICS ?= $(firstword $(wildcard $(REL14_SIGNOFF_OUT)/parasitics/SS.spef) $(REL14_DIR)/final.spef)

# $(call rel14_endpoints,database,parasitics or empty,mode,table)
define rel14_endpoints
	@mkdir -p $(dir $(4))
	STAGE_DB=$(1) $(if $(2),PARASITICS=$(2)) MODE=$(3) MODE_SDC=constraints/$(3).sdc ENDPOINT_TABLE=$(4).new \
	  CORE_PERIOD_PS=$(REL14_PERIOD_PS) $(call run_pnr,flow/endpoint_slacks.tcl,$(4:.tsv=.log))
	mv $(4).new $(4)
endef

$(REL14_TIMING)/placed/%.tsv: $(REL14_DIR)/place.odb flow/endpoint_slacks.tcl $(CONSTRAINTS)
	$(call rel14_endpoints,$<,,$*,$@)

$(REL14_TIMING)/global_route/%.tsv: $(REL14_DIR)/cts.odb flow/endpoint_slacks.tcl $(CONSTRAINTS)
	$(call rel14_endpoints,$<,global_route,$*,$@)

$(REL14_TIMING)/final/%.tsv: $(REL14_DIR)/final.odb flow/endpoint_slacks.tcl $(CONSTRAINTS) FORCE
	$(call rel14_endpoints,$<,$(REL14_FINAL_PARASITICS),$*,$@)

REL14_TIMING_TABLES  = $(foreach stage,placed global_route final,$(foreach mode,$(MODES),$(REL14_TIMING)/$(stage)/$(mode).tsv)) \
                       $(foreach stage,1.3 1.3_final,$(foreach mode,$(MODES),$(GRADE_DIR)/timing/$(stage)/$(mode).tsv))

.PHONY: rel14-class-timing

rel14-class-timing: $(REL14_TIMING_TABLES) scripts/class_timing.py
	$(PYTHON) scripts/class_timing.py --stage 1.3_placed=$(GRADE_DIR)/timing/1.3 --stage 1.3_final=$(GRADE_DIR)/timing/1.3_final \
	  --stage 1.4_placed=$(REL14_TIMING)/placed --stage 1.4_global_route=$(REL14_TIMING)/global_route \
	  --stage 1.4_final=$(REL14_TIMING)/final --base-placed 1.3_placed --base-final 1.3_final \
	  --forecast-from 1.4_placed --forecast-from 1.4_global_route --tsv $(REL14_TIMING)/class_timing.tsv

.PHONY: rel14-clock-report rel14-checks rel14-handoff rel14-signoff-timing rel14-hold-causes rel14-pictures

rel14-clock-report: rel14-gds
	$(REL14_FLOW) clock-report

# The project's checks of the 1.4 layout: floorplan, scan shift through all
# 16 chains and the capture pulses on the final netlist at the grade's core
# period, the four-state reset run on the 1.4 RTL at that period
rel14-checks: rel14-gds
	$(PYTHON) scripts/check_floorplan.py --final $(REL14_DIR)/final.def
	$(MAKE) --no-print-directory scan-shift occ-pulse-netlist NETLIST=$(REL14_DIR)/final.v \
	  SCAN_CHAINS=$(REL14_DIR)/scan_chains.txt NETLIST_SIM_DIR=$(REL14_NETLIST_SIM) CORE_PERIOD_NS=$(REL14_PERIOD_NS)
	@mkdir -p $(REL14_DIR)/bench
	@printf '%s\n' $(REL14_RTL) $(REL14_SRC)/macros/*.sv $(REL14_SRC)/tb/kit_cells.sv $(REL14_SRC)/tb/reset_x_tb.sv \
	  > $(REL14_DIR)/bench/reset_x.f
	$(call four_state_sim,$(REL14_DIR)/bench/reset_x.f,reset_x_tb,$(REL14_DIR)/bench/reset_x.log,+period_ns=$(REL14_PERIOD_NS))

# Hand-off views of release 1.4, as those of release 1.3, and the map of
# its spare cells
rel14-handoff: rel14-gds
	$(REL14_FLOW) handoff-views spare-map
	cp $(REL14_DIR)/spare_map.csv $(REL14_DIR)/handoff/spare_map.csv

# Timing on the sign-off run's own parasitics, per mode, corner and clock,
# and the risk paths, copied into the hand-off
rel14-signoff-timing:
	$(REL14_FLOW) handoff-signoff-timing SIGNOFF_OUT=$(REL14_SIGNOFF_OUT)

# Causes of the grade's hold cells on its final layout, by class, with the
# margins of its own settings
rel14-hold-causes: rel14-gds
	$(MAKE) --no-print-directory hold-causes HOLD_CAUSES_DIR=$(REL14_DIR)/hold_causes HOLD_CAUSES_LAYOUT=$(REL14_DIR) \
	  HOLD_CAUSES_SIGNOFF=$(REL14_SIGNOFF_OUT) HOLD_CAUSES_SETTINGS="flow/settings.tcl flow/settings_1_4.tcl" \
	  CORE_PERIOD_PS=$(REL14_PERIOD_PS)

# Pictures of the 1.4 layout at release 1.0's scale
rel14-pictures: rel14-gds
	$(MAKE) --no-print-directory pictures PICTURE_DEF=$(REL14_DIR)/final.def PICTURE_DIR=$(REL14_REPORTS)/pictures

handoff: rel14-handoff
