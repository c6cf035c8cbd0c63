# Clock trees, routing, ECO and the final views, included by the Makefile.
# Each stage runs again when the content of its inputs changes, as the
# stages before it do.

CTS_DB          := $(BUILD_DIR)/cts.odb
ROUTE_DB        := $(BUILD_DIR)/route.odb
ECO_DB          := $(BUILD_DIR)/eco.odb
FINAL_DB        := $(BUILD_DIR)/final.odb
FINAL_GDS       := $(BUILD_DIR)/final.gds
BACKEND_COMMON  := $(FLOW_COMMON) flow/checks.tcl flow/backend.tcl $(wildcard tools/hooks/*.tcl) $(LAYOUT_SCRIPTS)
CORNERS         := SS FF
MODE_CORNERS    := $(foreach mode,$(MODES),$(foreach corner,$(CORNERS),$(mode)_$(corner)))
CLOCK_SPINE_PS  ?= 350
CLOCK_SPINE_TOLERANCE_PS ?= 5
CLOCK_SKEW_PS   ?= 80

GDS_LEFS        := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
                   $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                   $(foreach master,$(MACRO_MASTERS),$(PLATFORM_DIR)/lef/$(master).lef)
GDS_CELLS       := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
# The fakeram views have no layout
GDS_ALLOW_EMPTY := fake.*

.PHONY: cts route eco spine leakage final gds clock-report clock-report-bad clock-report-gates-bad final-reports handoff handoff-views

# $(call mode_of,MODE_CORNER) and $(call corner_of,MODE_CORNER)
mode_of   = $(word 1,$(subst _, ,$(1)))
corner_of = $(word 2,$(subst _, ,$(1)))

# Clock trees and repair at both corners. A layout with spare cells placed
# after placement starts from that stage's database instead.
CTS_INPUT_DB    ?= $(PLACE_DB)

$(STAMPS)/cts: FORCE | $(CTS_INPUT_DB)
	$(call stamp,$(CTS_INPUT_DB) $(BACKEND_COMMON) flow/cts.tcl $(FLOW_SDC) $(CONSTRAINTS),$(STAGE_WORDS))

$(CTS_DB): $(STAMPS)/cts
	STAGE_DIR=$(BUILD_DIR) PLACE_DB=$(CTS_INPUT_DB) \
	  $(call run_pnr,flow/cts.tcl,$(LOGS)/cts.log)

cts: $(CTS_DB) $(foreach item,$(MODE_CORNERS),$(REPORTS)/cts/timing_$(item).txt)

# Global and detailed routing, fill; the stage writes route.spef too
$(STAMPS)/route: FORCE | $(CTS_DB)
	$(call stamp,$(CTS_DB) $(BACKEND_COMMON) flow/route.tcl $(FLOW_SDC) $(CONSTRAINTS),$(STAGE_WORDS))

$(ROUTE_DB): $(STAMPS)/route
	STAGE_DIR=$(BUILD_DIR) CTS_DB=$(CTS_DB) REPORT_DIR=$(REPORTS)/route \
	  $(call run_pnr,flow/route.tcl,$(LOGS)/route.log)

route: $(ROUTE_DB) $(foreach item,$(MODE_CORNERS),$(REPORTS)/route/timing_$(item).txt)

# ECO rounds on the routed design, one mode after the other
$(STAMPS)/eco: FORCE | $(ROUTE_DB)
	$(call stamp,$(ROUTE_DB) $(BUILD_DIR)/route.spef $(BACKEND_COMMON) flow/eco.tcl $(CONSTRAINTS),$(STAGE_WORDS))

$(BUILD_DIR)/eco_func.odb: $(STAMPS)/eco
	MODE=func MODE_SDC=constraints/func.sdc REPORT_DIR=$(REPORTS)/eco \
	  ECO_INPUT_DB=$(ROUTE_DB) ECO_INPUT_SPEF=$(BUILD_DIR)/route.spef ECO_OUTPUT_DB=$@ \
	  $(call run_pnr,flow/eco.tcl,$(LOGS)/eco_func.log)

$(BUILD_DIR)/eco_shift.odb: $(BUILD_DIR)/eco_func.odb
	MODE=shift MODE_SDC=constraints/shift.sdc REPORT_DIR=$(REPORTS)/eco \
	  ECO_INPUT_DB=$< ECO_INPUT_SPEF=$(<:.odb=.spef) ECO_OUTPUT_DB=$@ \
	  $(call run_pnr,flow/eco.tcl,$(LOGS)/eco_shift.log)

$(ECO_DB): $(BUILD_DIR)/eco_shift.odb
	MODE=capture MODE_SDC=constraints/capture.sdc REPORT_DIR=$(REPORTS)/eco \
	  ECO_INPUT_DB=$< ECO_INPUT_SPEF=$(<:.odb=.spef) ECO_OUTPUT_DB=$@ \
	  $(call run_pnr,flow/eco.tcl,$(LOGS)/eco_capture.log)

eco: $(ECO_DB)

# Both fast domains' port registers trimmed to the spine on the repaired
# layout, by the threshold of the tree's pads alone, so the ECO rounds'
# parasitics still hold
SPINE_DB        := $(BUILD_DIR)/spine.odb

$(STAMPS)/spine: FORCE | $(ECO_DB)
	$(call stamp,$(ECO_DB) $(BUILD_DIR)/eco.spef $(BACKEND_COMMON) flow/spine_trim.tcl $(FLOW_SDC) $(CONSTRAINTS),$(STAGE_WORDS))

$(SPINE_DB): $(STAMPS)/spine
	SPINE_INPUT_DB=$(ECO_DB) SPINE_INPUT_SPEF=$(BUILD_DIR)/eco.spef SPINE_OUTPUT_DB=$@ \
	  $(call run_pnr,flow/spine_trim.tcl,$(LOGS)/spine_trim.log)
	@grep -E '^(core|tx) (before|after)' $(LOGS)/spine_trim.log

spine: $(SPINE_DB)

# Leakage recovery on the repaired layout, for a layout whose final stage
# starts from it: swaps in functional mode, then the capture and shift
# checks of those swaps, each taking back what its mode can't spare
LEAKAGE_DB          := $(BUILD_DIR)/leakage.odb
LEAKAGE_THRESHOLDS  ?= 300 200 150 100 70 50 40

$(STAMPS)/leakage: FORCE | $(SPINE_DB)
	$(call stamp,$(SPINE_DB) $(BUILD_DIR)/eco.spef $(BACKEND_COMMON) flow/leakage_recovery.tcl $(CONSTRAINTS),$(LEAKAGE_THRESHOLDS) $(STAGE_WORDS))

$(BUILD_DIR)/leakage_func.odb: $(STAMPS)/leakage
	MODE=func MODE_SDC=constraints/func.sdc REPORT_DIR=$(REPORTS)/leakage LEAKAGE_THRESHOLDS="$(LEAKAGE_THRESHOLDS)" \
	  LEAKAGE_INPUT_DB=$(SPINE_DB) LEAKAGE_INPUT_SPEF=$(BUILD_DIR)/eco.spef LEAKAGE_OUTPUT_DB=$@ \
	  $(call run_pnr,flow/leakage_recovery.tcl,$(LOGS)/leakage_func.log)

$(BUILD_DIR)/leakage_capture.odb: $(BUILD_DIR)/leakage_func.odb
	MODE=capture MODE_SDC=constraints/capture.sdc REPORT_DIR=$(REPORTS)/leakage LEAKAGE_THRESHOLDS="" \
	  LEAKAGE_SWAPPED=$(REPORTS)/leakage/leakage_swapped_func.txt \
	  LEAKAGE_INPUT_DB=$< LEAKAGE_INPUT_SPEF=$(<:.odb=.spef) LEAKAGE_OUTPUT_DB=$@ \
	  $(call run_pnr,flow/leakage_recovery.tcl,$(LOGS)/leakage_capture.log)

$(LEAKAGE_DB): $(BUILD_DIR)/leakage_capture.odb
	MODE=shift MODE_SDC=constraints/shift.sdc REPORT_DIR=$(REPORTS)/leakage LEAKAGE_THRESHOLDS="" \
	  LEAKAGE_SWAPPED=$(REPORTS)/leakage/leakage_swapped_capture.txt \
	  LEAKAGE_INPUT_DB=$< LEAKAGE_INPUT_SPEF=$(<:.odb=.spef) LEAKAGE_OUTPUT_DB=$@ \
	  $(call run_pnr,flow/leakage_recovery.tcl,$(LOGS)/leakage_shift.log)

leakage: $(LEAKAGE_DB)

# Final database, DEF, netlist and parasitics. A layout with leakage
# recovery after the repair rounds starts from that stage's database.
FINAL_INPUT_DB  ?= $(ECO_DB)

$(STAMPS)/final: FORCE | $(FINAL_INPUT_DB)
	$(call stamp,$(FINAL_INPUT_DB) $(BACKEND_COMMON) flow/finish.tcl $(FLOW_SDC) $(CONSTRAINTS),$(STAGE_WORDS))

$(FINAL_DB): $(STAMPS)/final
	STAGE_DIR=$(BUILD_DIR) ECO_DB=$(FINAL_INPUT_DB) REPORT_DIR=$(REPORTS)/final \
	  $(call run_pnr,flow/finish.tcl,$(LOGS)/final.log)

final: $(FINAL_DB) final-reports

final-reports: $(foreach item,$(MODE_CORNERS),$(REPORTS)/final/timing_$(item).txt) \
               $(REPORTS)/final.png $(REPORTS)/final_clock.png $(REPORTS)/final_supply.png
	@cat $(REPORTS)/final/size.txt $(foreach item,$(MODE_CORNERS),$(REPORTS)/final/timing_$(item).txt)

$(REPORTS)/final.png: $(FINAL_DB)
	IMAGE_DEF=$(BUILD_DIR)/final.def IMAGE_FILE=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -exit flow/image.tcl > $(LOGS)/final_image.log 2>&1 \
	  || { tail -20 $(LOGS)/final_image.log; exit 1; }

# The supply straps that the chip joins, over the cells and macros
$(REPORTS)/final_supply.png: $(FINAL_DB) flow/image.tcl
	IMAGE_DEF=$(BUILD_DIR)/final.def IMAGE_FILE=$@ IMAGE_LAYERS=M7 QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -exit flow/image.tcl > $(LOGS)/final_supply_image.log 2>&1 \
	  || { tail -20 $(LOGS)/final_supply_image.log; exit 1; }

# GDS from the final DEF and the kit's cell layouts
$(FINAL_GDS): $(FINAL_DB) scripts/def_to_gds.py
	$(PYTHON) scripts/def_to_gds.py --def $(BUILD_DIR)/final.def \
	  --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --lef $(GDS_LEFS) --gds $(GDS_CELLS) \
	  --allow-empty '$(GDS_ALLOW_EMPTY)' --top $(DESIGN) --out $@ > $(LOGS)/gds.log 2>&1 \
	  || { tail -20 $(LOGS)/gds.log; exit 1; }
	@tail -1 $(LOGS)/gds.log

gds: $(FINAL_GDS)

# Timing of a stage in one mode at one corner, on the parasitics it left:
# placement estimates after the tree, extraction after routing
$(REPORTS)/cts/timing_%.txt: $(CTS_DB) flow/timing_report.tcl
	STAGE_DB=$(CTS_DB) PARASITICS=placement REPORT_DIR=$(@D) \
	  MODE=$(call mode_of,$*) CORNER=$(call corner_of,$*) MODE_SDC=constraints/$(call mode_of,$*).sdc \
	  $(call run_pnr,flow/timing_report.tcl,$(LOGS)/cts_timing_$*.log)

$(REPORTS)/route/timing_%.txt: $(ROUTE_DB) flow/timing_report.tcl
	STAGE_DB=$(ROUTE_DB) PARASITICS=$(BUILD_DIR)/route.spef REPORT_DIR=$(@D) \
	  MODE=$(call mode_of,$*) CORNER=$(call corner_of,$*) MODE_SDC=constraints/$(call mode_of,$*).sdc \
	  $(call run_pnr,flow/timing_report.tcl,$(LOGS)/route_timing_$*.log)

$(REPORTS)/final/timing_%.txt: $(FINAL_DB) flow/timing_report.tcl
	STAGE_DB=$(FINAL_DB) PARASITICS=$(BUILD_DIR)/final.spef REPORT_DIR=$(@D) \
	  MODE=$(call mode_of,$*) CORNER=$(call corner_of,$*) MODE_SDC=constraints/$(call mode_of,$*).sdc \
	  $(call run_pnr,flow/timing_report.tcl,$(LOGS)/final_timing_$*.log)

# Arrival at the port registers and skew of each fast domain through its
# controller, in every mode at both corners, on the final layout
$(REPORTS)/final/clock_sinks_%.tsv: $(FINAL_DB) flow/clock_report.tcl
	STAGE_DB=$(FINAL_DB) PARASITICS=$(BUILD_DIR)/final.spef REPORT_DIR=$(@D) \
	  MODE=$(call mode_of,$*) CORNER=$(call corner_of,$*) MODE_SDC=constraints/$(call mode_of,$*).sdc \
	  $(call run_pnr,flow/clock_report.tcl,$(LOGS)/clock_report_$*.log)

CLOCK_SINKS := $(foreach item,$(MODE_CORNERS),$(REPORTS)/final/clock_sinks_$(item).tsv)

CLOCK_REPORT_LIMITS = --spine-ps $(CLOCK_SPINE_PS) --tolerance-ps $(CLOCK_SPINE_TOLERANCE_PS) --skew-ps $(CLOCK_SKEW_PS)

clock-report: $(CLOCK_SINKS) scripts/clock_report.py
	$(PYTHON) scripts/clock_report.py $(REPORTS)/final $(CLOCK_REPORT_LIMITS) --out $(REPORTS)/final/clock_report.txt

# The same measurement against a spine 50 ps later and one 50 ps earlier,
# each of which finds every domain off in every mode: both must fail, so
# this target fails only when both do
clock-report-bad: $(CLOCK_SINKS) scripts/clock_report.py
	@late=$$($(PYTHON) scripts/clock_report.py $(REPORTS)/final $(CLOCK_REPORT_LIMITS) \
	  --spine-ps $$(($(CLOCK_SPINE_PS) + 50)) | grep -c 'port registers early'); \
	early=$$($(PYTHON) scripts/clock_report.py $(REPORTS)/final $(CLOCK_REPORT_LIMITS) \
	  --spine-ps $$(($(CLOCK_SPINE_PS) - 50)) | grep -c 'port registers late'); \
	echo "clock-report-bad: $$late domains and modes early against a later spine, $$early late against an earlier one"; \
	test $$late -ne 6 -o $$early -ne 6

# With every clock gate back on the unsized ICGx1 of the RTL, the registers
# behind the larger gated groups come late enough to take clk_core's skew
# past 80 ps: this target must fail
$(REPORTS)/final_unsized/clock_sinks_%.tsv: $(FINAL_DB) flow/clock_report.tcl
	STAGE_DB=$(FINAL_DB) PARASITICS=$(BUILD_DIR)/final.spef REPORT_DIR=$(@D) UNSIZED_GATES=1 \
	  MODE=$(call mode_of,$*) CORNER=$(call corner_of,$*) MODE_SDC=constraints/$(call mode_of,$*).sdc \
	  $(call run_pnr,flow/clock_report.tcl,$(LOGS)/clock_report_unsized_$*.log)

clock-report-gates-bad: $(REPORTS)/final_unsized/clock_sinks_func_SS.tsv scripts/clock_report.py
	$(PYTHON) scripts/clock_report.py $(REPORTS)/final_unsized $(CLOCK_REPORT_LIMITS) --modes func --corners SS

$(REPORTS)/final_clock.png: $(FINAL_DB) flow/clock_image.tcl
	IMAGE_DEF=$(BUILD_DIR)/final.def IMAGE_FILE=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -exit flow/clock_image.tcl > $(LOGS)/final_clock_image.log 2>&1 \
	  || { tail -20 $(LOGS)/final_clock_image.log; exit 1; }

# Hand-off views of the final layout: GDS, netlist, abstract, the mode
# constraints, per corner the parasitics, per mode and corner a Liberty model
# and the timing on those parasitics, and the log of the capture-pulse run on
# the final netlist. Every layout session loads one corner, and a model
# session one mode.
HANDOFF_DIR     := $(BUILD_DIR)/handoff
HANDOFF_CORNERS := SS TT FF
HANDOFF_ITEMS   := $(foreach mode,$(MODES),$(foreach corner,$(HANDOFF_CORNERS),$(mode)_$(corner)))
HANDOFF_SDCS    := $(foreach mode,$(MODES),constraints/$(mode).sdc) \
                   $(foreach file,core_clock environment fast_ports fast_crossings,constraints/$(file).tcl)
HANDOFF_SPEFS   := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(DESIGN)_$(corner).spef)
HANDOFF_LIBS    := $(foreach item,$(HANDOFF_ITEMS),$(HANDOFF_DIR)/$(DESIGN)_$(item).lib)
HANDOFF_TIMING  := $(foreach item,$(HANDOFF_ITEMS),$(HANDOFF_DIR)/timing/timing_$(item).txt)
HANDOFF_WRITTEN := $(foreach mode,$(MODES),$(HANDOFF_DIR)/$(DESIGN)_$(mode).sdc)
HANDOFF_VIEWS   := $(HANDOFF_DIR)/$(DESIGN).gds $(HANDOFF_DIR)/$(DESIGN).v $(HANDOFF_DIR)/$(DESIGN).lef \
                   $(HANDOFF_SPEFS) $(HANDOFF_LIBS) $(HANDOFF_TIMING) $(HANDOFF_WRITTEN) \
                   $(foreach file,$(HANDOFF_SDCS),$(HANDOFF_DIR)/sdc/$(notdir $(file))) \
                   $(HANDOFF_DIR)/occ_netlist.log
HANDOFF_CHECK_ARGS := --design $(DESIGN) --modes $(MODES) --corners $(HANDOFF_CORNERS)

.PHONY: check-handoff-bad liberty-compare

$(STAMPS)/handoff: FORCE | $(FINAL_DB)
	$(call stamp,$(FINAL_DB) $(BACKEND_COMMON) flow/handoff.tcl $(CONSTRAINTS),$(STAGE_WORDS))

$(HANDOFF_DIR)/$(DESIGN).lef: $(STAMPS)/handoff
	STAGE_DB=$(FINAL_DB) HANDOFF_VIEW=abstract HANDOFF_FILE=$@ \
	  $(call run_pnr,flow/handoff.tcl,$(LOGS)/handoff_lef.log)

# One extraction a corner
$(HANDOFF_DIR)/$(DESIGN)_%.spef: $(STAMPS)/handoff
	STAGE_DB=$(FINAL_DB) HANDOFF_VIEW=parasitics HANDOFF_FILE=$@ \
	  $(call run_pnr,flow/handoff.tcl,$(LOGS)/handoff_spef_$*.log)

# Each Liberty and timing report reads the parasitics of its corner
$(foreach item,$(HANDOFF_ITEMS),$(eval \
  $(HANDOFF_DIR)/$(DESIGN)_$(item).lib $(HANDOFF_DIR)/timing/timing_$(item).txt: \
    $(HANDOFF_DIR)/$(DESIGN)_$(call corner_of,$(item)).spef))

# Liberty of one mode at one corner; the stem is MODE_CORNER
$(HANDOFF_DIR)/$(DESIGN)_%.lib: $(STAMPS)/handoff
	STAGE_DB=$(FINAL_DB) HANDOFF_VIEW=liberty HANDOFF_FILE=$@ \
	  MODE=$(call mode_of,$*) CORNER=$(call corner_of,$*) MODE_SDC=constraints/$(call mode_of,$*).sdc \
	  SDC_COPY_DIR=$(BUILD_DIR)/handoff_sdc/$* PARASITICS=$(HANDOFF_DIR)/$(DESIGN)_$(call corner_of,$*).spef \
	  $(call run_pnr,flow/handoff.tcl,$(LOGS)/handoff_$*.log)

# Constraints of one mode as the timer holds them at SS; the stem is the mode
$(HANDOFF_DIR)/$(DESIGN)_%.sdc: $(STAMPS)/handoff $(HANDOFF_DIR)/$(DESIGN)_SS.spef
	STAGE_DB=$(FINAL_DB) HANDOFF_VIEW=constraints HANDOFF_FILE=$@ MODE_SDC=constraints/$*.sdc \
	  PARASITICS=$(HANDOFF_DIR)/$(DESIGN)_SS.spef \
	  $(call run_pnr,flow/handoff.tcl,$(LOGS)/handoff_sdc_$*.log)

# Timing of each mode at each corner on the hand-off parasitics, with the
# mode's full constraints
$(HANDOFF_DIR)/timing/timing_%.txt: $(FINAL_DB) flow/timing_report.tcl
	STAGE_DB=$(FINAL_DB) PARASITICS=$(HANDOFF_DIR)/$(DESIGN)_$(call corner_of,$*).spef REPORT_DIR=$(@D) \
	  MODE=$(call mode_of,$*) CORNER=$(call corner_of,$*) MODE_SDC=constraints/$(call mode_of,$*).sdc \
	  $(call run_pnr,flow/timing_report.tcl,$(LOGS)/handoff_timing_$*.log)

$(HANDOFF_DIR)/$(DESIGN).gds: $(FINAL_GDS)
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/$(DESIGN).v: $(STAMPS)/handoff
	@mkdir -p $(@D)
	cp $(BUILD_DIR)/final.v $@

$(HANDOFF_DIR)/sdc/%: constraints/%
	@mkdir -p $(@D)
	cp $< $@

# The capture-pulse run on the final netlist goes along as evidence, so the
# log is copied only after that run has passed
# Each layout runs it in a folder of its own, so that layouts built side by
# side never copy each other's log
NETLIST_SIM_DIR ?= $(BUILD_DIR)/netlist_sim
$(HANDOFF_DIR)/occ_netlist.log: occ-pulse-netlist
	@mkdir -p $(@D)
	cp $(NETLIST_SIM_DIR)/occ_netlist.log $@

handoff-views: $(HANDOFF_VIEWS)
	$(PYTHON) scripts/check_handoff.py $(HANDOFF_DIR) $(HANDOFF_CHECK_ARGS)

handoff: handoff-views

# The check on a copy of the views with one Liberty emptied, another naming
# the wrong cell, the fast-corner parasitics missing and the ground pin taken
# out of the abstract: this target must fail
HANDOFF_BAD_DIR := build/handoff_bad

check-handoff-bad:
	rm -rf $(HANDOFF_BAD_DIR)
	cp -rs $(abspath $(HANDOFF_DIR)) $(HANDOFF_BAD_DIR)
	cd $(HANDOFF_BAD_DIR) && rm $(DESIGN)_func_TT.lib $(DESIGN)_shift_SS.lib $(DESIGN)_FF.spef $(DESIGN).lef
	touch $(HANDOFF_BAD_DIR)/$(DESIGN)_func_TT.lib
	sed 's/cell ("$(DESIGN)")/cell ("$(DESIGN)_top")/' $(HANDOFF_DIR)/$(DESIGN)_shift_SS.lib \
	  > $(HANDOFF_BAD_DIR)/$(DESIGN)_shift_SS.lib
	sed '/^  PIN VSS$$/,/^  END VSS$$/d' $(HANDOFF_DIR)/$(DESIGN).lef > $(HANDOFF_BAD_DIR)/$(DESIGN).lef
	$(PYTHON) scripts/check_handoff.py $(HANDOFF_BAD_DIR) $(HANDOFF_CHECK_ARGS)

# Port arcs of a hand-off Liberty against the block's own timing, and the
# exceptions that the model leaves out
COMPARE_MODE   ?= func
COMPARE_CORNER ?= SS
COMPARE_PORTS  ?= in_tdata[0] in_tready tx0_tdata[0]
COMPARE_DIR    := $(REPORTS)/liberty_compare
COMPARE_ITEM   := $(COMPARE_MODE)_$(COMPARE_CORNER)

liberty-compare: $(HANDOFF_DIR)/$(DESIGN)_$(COMPARE_ITEM).lib
	STAGE_DB=$(FINAL_DB) COMPARE_STEP=block MODE=$(COMPARE_MODE) CORNER=$(COMPARE_CORNER) \
	  MODE_SDC=$(BUILD_DIR)/handoff_sdc/$(COMPARE_ITEM)/$(COMPARE_MODE).sdc \
	  PARASITICS=$(HANDOFF_DIR)/$(DESIGN)_$(COMPARE_CORNER).spef COMPARE_PORTS='$(COMPARE_PORTS)' \
	  COMPARE_DIR=$(COMPARE_DIR) \
	  $(call run_pnr,flow/liberty_compare.tcl,$(LOGS)/liberty_compare_block_$(COMPARE_ITEM).log)
	COMPARE_STEP=model MODE=$(COMPARE_MODE) CORNER=$(COMPARE_CORNER) HANDOFF_LIB=$< COMPARE_DIR=$(COMPARE_DIR) \
	  $(call run_pnr,flow/liberty_compare.tcl,$(LOGS)/liberty_compare_model_$(COMPARE_ITEM).log)
	@cat $(COMPARE_DIR)/compare_$(COMPARE_ITEM).txt
