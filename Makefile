# Cotinga-DQB: synthesis, floorplan and placement, with the checks around them.
# A stage runs again only when the content of its inputs changes: each stage
# depends on a stamp that holds a hash of its inputs and is rewritten only
# when that hash differs.

DESIGN          := cotinga_dqb
PREFETCH_DEPTH  ?= 3
BUILD_DIR       ?= build/$(DESIGN)
THREADS         ?= 8
PYTHON          ?= python3
PLATFORM_DIR    ?= $(FLOW_HOME)/platforms/asap7

RTL_FILES       ?= $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
FLOW_SDC        ?= constraints/flow.sdc
MODES           := func shift capture
CONSTRAINTS     := $(wildcard constraints/*.sdc constraints/*.tcl)
# The memory macros whose views the layout's make steps read (a release
# with other memories gives its own list)
MACRO_MASTERS   ?= fakeram7_256x256 fakeram7_256x32 fakeregfile_128x64

include tools/flow.mk

# The core period in ps where a speed grade gives it (the constraint files
# default to the base grade's). It goes to every layout step, and into every
# stage's stamp, so that a stage runs again when it changes.
CORE_PERIOD_PS  ?=
ifneq ($(CORE_PERIOD_PS),)
export CORE_PERIOD_PS
STAGE_WORDS     := $(TOOL_VERSIONS) core period $(CORE_PERIOD_PS)
else
STAGE_WORDS     := $(TOOL_VERSIONS)
endif

export PLATFORM_DIR THREADS PREFETCH_DEPTH SDC_HELPER_DIR FLOW_SDC

STAMPS          := $(BUILD_DIR)/stamps
LOGS            := $(BUILD_DIR)/logs
REPORTS         := $(BUILD_DIR)/reports
SYNTH_NETLIST   := $(BUILD_DIR)/synth.v
FLOORPLAN_DB    := $(BUILD_DIR)/floorplan.odb
SCAN_DB         := $(BUILD_DIR)/scan.odb
PLACE_DB        := $(BUILD_DIR)/place.odb

# LAYOUT_SETTINGS, where given, is a file of a release's own settings that
# the common ones read last
LAYOUT_SETTINGS ?=
ifneq ($(LAYOUT_SETTINGS),)
export LAYOUT_SETTINGS
endif
# LAYOUT_SCRIPTS lists the scripts that those settings add to the stages
# from the clock trees on
LAYOUT_SCRIPTS  ?=
FLOW_COMMON     := flow/settings.tcl flow/common.tcl $(LAYOUT_SETTINGS)
FLOORPLAN_TCL   := flow/floorplan.tcl flow/macros.tcl flow/macros_row.tcl flow/macros_pairs.tcl flow/pins.tcl flow/pin_order.tcl flow/pdn.tcl \
                   flow/regions.tcl flow/scan_swap.tcl
SCAN_TCL        := flow/scan_place.tcl flow/scan_stitch.tcl
PLACE_TCL       := flow/place.tcl
REPORT_TCL      := flow/report.tcl flow/summary.tcl flow/congestion.tcl

.PHONY: all synth floorplan scan place reports image congestion check-floorplan signoff signoff-1.6 signoff-1.5 signoff-1.4 signoff-1.3 signoff-1.2 signoff-1.1 signoff-1.0 check-floorplan-final \
        check-floorplan-bad model bench clean FORCE
.DELETE_ON_ERROR:

all: place

# $(call stamp,files,words): rewrites the target only if the hash of the
# files' content and the words changes
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1) | cut -d' ' -f1; echo '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "inputs of $(@F) changed"; fi
endef

# Synthesis
$(STAMPS)/synth: FORCE
	@test -f $(FLOW_SDC) || { echo "missing $(FLOW_SDC)"; exit 1; }
	$(call stamp,$(RTL_FILES) $(SYNTH_SCRIPT) $(FLOW_COMMON) tools/flow.mk $(FLOW_SDC) $(CONSTRAINTS),$(PREFETCH_DEPTH) $(SYNTH_EFFORT) $(STAGE_WORDS)$(if $(SYNTH_PARAMETERS), $(SYNTH_PARAMETERS)))

$(SYNTH_NETLIST): $(STAMPS)/synth
	@mkdir -p $(LOGS)
	SYNTH_DIR=$(BUILD_DIR)/synth SYNTH_NETLIST=$@ SYNTH_RTL="$(RTL_FILES)" \
	  $(call run_synth,$(LOGS)/synth.log)
	@cat $(BUILD_DIR)/synth/counts.txt

synth: $(SYNTH_NETLIST)

# Floorplan: die, macros, taps, pins, power grid, scan swap
# PIN_SOURCE_DEF, where given, is an earlier layout whose pins this one keeps
PIN_SOURCE_DEF  ?=
export PIN_SOURCE_DEF
# PIN_ORDER_DEF, where given, is an earlier layout whose order along every
# edge this one keeps on a new outline
PIN_ORDER_DEF   ?=
export PIN_ORDER_DEF

$(STAMPS)/floorplan: FORCE | $(SYNTH_NETLIST) $(PIN_SOURCE_DEF) $(PIN_ORDER_DEF)
	$(call stamp,$(SYNTH_NETLIST) $(PIN_SOURCE_DEF) $(PIN_ORDER_DEF) $(FLOW_COMMON) $(FLOORPLAN_TCL) $(FLOW_SDC) $(CONSTRAINTS),$(STAGE_WORDS))

$(FLOORPLAN_DB): $(STAMPS)/floorplan
	STAGE_DIR=$(BUILD_DIR) SYNTH_NETLIST=$(SYNTH_NETLIST) \
	  $(call run_pnr,flow/floorplan.tcl,$(LOGS)/floorplan.log)

floorplan: $(FLOORPLAN_DB)

# Scan: first placement by wire length, chains stitched by location
$(STAMPS)/scan: FORCE | $(FLOORPLAN_DB)
	$(call stamp,$(FLOORPLAN_DB) $(FLOW_COMMON) $(SCAN_TCL) $(FLOW_SDC) $(CONSTRAINTS),$(STAGE_WORDS))

$(SCAN_DB): $(STAMPS)/scan
	STAGE_DIR=$(BUILD_DIR) FLOORPLAN_DB=$(FLOORPLAN_DB) \
	  $(call run_pnr,flow/scan_place.tcl,$(LOGS)/scan.log)
	@tail -1 $(BUILD_DIR)/scan_chains.txt

scan: $(SCAN_DB)

# Placement: timing-driven placement, repair, detailed placement
$(STAMPS)/place: FORCE | $(SCAN_DB)
	$(call stamp,$(SCAN_DB) $(FLOW_COMMON) $(PLACE_TCL) $(FLOW_SDC) $(CONSTRAINTS),$(STAGE_WORDS))

$(PLACE_DB): $(STAMPS)/place
	STAGE_DIR=$(BUILD_DIR) SCAN_DB=$(SCAN_DB) \
	  $(call run_pnr,flow/place.tcl,$(LOGS)/place.log)

# Reports of the placed design: timing in each mode, size, picture
$(STAMPS)/reports: FORCE | $(PLACE_DB)
	$(call stamp,$(PLACE_DB) $(FLOW_COMMON) $(REPORT_TCL) flow/image.tcl $(CONSTRAINTS),$(STAGE_WORDS))

$(REPORTS)/timing_%.txt: $(STAMPS)/reports
	STAGE_DB=$(PLACE_DB) REPORT_DIR=$(REPORTS) MODE=$* MODE_SDC=constraints/$*.sdc \
	  $(call run_pnr,flow/report.tcl,$(LOGS)/report_$*.log)

$(REPORTS)/summary.txt: $(STAMPS)/reports
	STAGE_DB=$(PLACE_DB) REPORT_DIR=$(REPORTS) \
	  $(call run_pnr,flow/summary.tcl,$(LOGS)/summary.log)
	@cat $@

$(REPORTS)/place.png: $(STAMPS)/reports
	IMAGE_DEF=$(BUILD_DIR)/place.def IMAGE_FILE=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -exit flow/image.tcl > $(LOGS)/image.log 2>&1 \
	  || { tail -20 $(LOGS)/image.log; exit 1; }

$(REPORTS)/congestion.txt: $(STAMPS)/reports
	STAGE_DB=$(PLACE_DB) REPORT_DIR=$(REPORTS) \
	  $(call run_pnr,flow/congestion.tcl,$(LOGS)/congestion.log)
	@sed -n '/Final congestion report/,/^Total/p' $(LOGS)/congestion.log > $@
	@grep -E 'Tightest area|Total wirelength|Overflow' $(LOGS)/congestion.log | tail -4 >> $@
	@cat $@

$(REPORTS)/congestion.png: $(REPORTS)/congestion.txt scripts/congestion_map.py
	$(PYTHON) scripts/congestion_map.py --guides $(REPORTS)/route.guide --def $(BUILD_DIR)/place.def \
	  --lef $(foreach master,$(MACRO_MASTERS),$(PLATFORM_DIR)/lef/$(master).lef) \
	  --out $@

reports: $(foreach mode,$(MODES),$(REPORTS)/timing_$(mode).txt) $(REPORTS)/summary.txt \
         $(REPORTS)/congestion.png
	@cat $(foreach mode,$(MODES),$(REPORTS)/timing_$(mode).txt)

image: $(REPORTS)/place.png

congestion: $(REPORTS)/congestion.png

place: $(PLACE_DB) reports image

# Floorplan and scan targets held against the placed design
check-floorplan: $(PLACE_DB)
	$(PYTHON) scripts/check_floorplan.py $(BUILD_DIR)/place.def

# The check on a bad floorplan: the west bank column not mirrored, an ingress
# pin on the east edge, a strap across the bus band, a cell in a macro halo,
# chains of unequal length and one that ends on a synchronizer. The check
# must report each, so this target fails.
check-floorplan-bad:
	$(PYTHON) scripts/check_floorplan.py tests/cases/floorplan_bad.def \
	  --chains tests/cases/floorplan_bad_chains.txt

# The SLVT check of synthesis on a limit below the share that synthesis
# reaches: this target must fail
check-slvt-bad:
	rm -rf build/slvt_bad
	! SLVT_LIMIT_PCT=0.1 $(MAKE) --no-print-directory synth BUILD_DIR=build/slvt_bad THREADS=4

model:
	$(MAKE) -C model/murphi

include flow/backend.mk
include flow/timing.mk
include eco/eco.mk
include eco/release_1_2.mk
include eco/spares.mk
include eco/metal_eco.mk
include eco/release_1_3.mk
include eco/gating_bad.mk
include eco/speed_grade.mk
include eco/release_1_4.mk
include eco/release_1_5.mk
include eco/release_1_6.mk
include eco/bank_pairs_checks.mk
include flow/floorplan_check_1_5.mk
include flow/floorplan_check_1_6.mk
include tests/grade/grade_tests.mk
-include eco/grade_measure.mk
include tb/grade.mk
include flow/place_spares.mk
include flow/power_plan.mk
include flow/hold_causes.mk
include flow/pictures.mk
include flow/macro_margin.mk
include formal/formal.mk
include formal/egress_room.mk
-include tools/equivalence.mk
-include ci.mk
-include tb/netlist.mk
-include tb/reset_netlist.mk
include tb/drain_reset.mk
include tb/ingress_rate.mk

ifneq ($(wildcard tb/bench.mk),)
include tb/bench.mk
else
bench:
	@echo "tb/bench.mk is missing"; exit 1
endif

# Whole sign-off of the current releases, 1.3 for the base grade, 1.4 for
# the speed grade, 1.5 on the tall outline and 1.6 with the 256x128 bank
# memories: each layout to GDS with its hand-off views, the project's own
# checks of the targets that the command does not measure, the sign-off
# command, and last the timing reports on the sign-off run's parasitics.
# signoff-1.2, signoff-1.1 and signoff-1.0 repeat the earlier releases' own,
# and build them as released only at the commit that the README names.
SIGNOFF_OUT   ?= build/signoff/$(DESIGN)
SIGNOFF_JOBS  ?= 4
# --record writes the run's figures to runs/signoff.csv; --release applies
# the release bars
SIGNOFF_FLAGS ?=

signoff: signoff-1.3 signoff-1.4 signoff-1.5 signoff-1.6

signoff-1.3: rel13-gds rel13-pin-check rel13-handoff rel13-clock-report rel13-checks occ-pulse drain-reset-check \
             ingress-rate-check
	signoff run $(REL13_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(REL13_SIGNOFF_OUT)
	$(MAKE) --no-print-directory rel13-signoff-timing REL13_SIGNOFF_OUT=$(REL13_SIGNOFF_OUT)

# Release 1.4 after 1.3, whose final layout its [frozen] check reads
signoff-1.4: signoff-1.3 rel14-gds rel14-handoff rel14-clock-report rel14-checks rel14-drain-reset \
             rel14-ingress-rate
	signoff run $(REL14_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(REL14_SIGNOFF_OUT)
	$(MAKE) --no-print-directory rel14-signoff-timing REL14_SIGNOFF_OUT=$(REL14_SIGNOFF_OUT)

# Release 1.5 reads 1.3's final layout and netlist for its [frozen] and
# equivalence checks
signoff-1.5: rel13-gds rel15-gds rel15-handoff rel15-clock-report rel15-checks drain-reset-check \
             ingress-rate-check
	signoff run $(REL15_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(REL15_SIGNOFF_OUT)
	$(MAKE) --no-print-directory rel15-signoff-timing REL15_SIGNOFF_OUT=$(REL15_SIGNOFF_OUT)

# Release 1.6 reads 1.3's final layout for its [frozen] check, and its own
# netlist and RTL for the rest
signoff-1.6: rel13-gds rel16-gds rel16-handoff rel16-clock-report rel16-checks rel16-rtl-equiv rel16-wrapper-check \
             rel16-drain-reset rel16-ingress-rate
	signoff run $(REL16_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(REL16_SIGNOFF_OUT)
	$(MAKE) --no-print-directory rel16-signoff-timing REL16_SIGNOFF_OUT=$(REL16_SIGNOFF_OUT)

signoff-1.2: gds eco-gds spare-gds rel12-gds rel12-synth spare-frozen-check rel12-frozen-check \
             rel12-handoff rel12-clock-report rel12-checks occ-pulse
	signoff run $(SPARE_CONFIG) -j $(SIGNOFF_JOBS) $(filter-out --record,$(SIGNOFF_FLAGS)) --out $(SPARE_SIGNOFF_OUT)
	signoff run $(REL12_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(REL12_SIGNOFF_OUT)
	$(MAKE) --no-print-directory rel12-signoff-timing REL12_SIGNOFF_OUT=$(REL12_SIGNOFF_OUT)

signoff-1.1: gds eco-gds eco-frozen-check eco-handoff eco-clock-report eco-checks occ-pulse
	signoff run $(ECO_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(ECO_SIGNOFF_OUT)
	$(MAKE) --no-print-directory eco-signoff-timing ECO_SIGNOFF_OUT=$(ECO_SIGNOFF_OUT)

signoff-1.0: gds handoff clock-report check-floorplan-final reset-x occ-pulse scan-shift occ-pulse-netlist
	signoff run signoff/$(DESIGN).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)
	$(MAKE) --no-print-directory handoff-signoff-timing SIGNOFF_OUT=$(SIGNOFF_OUT)

check-floorplan-final: $(FINAL_DB)
	$(PYTHON) scripts/check_floorplan.py --final $(BUILD_DIR)/final.def

clean:
	rm -rf $(BUILD_DIR)

FORCE:
