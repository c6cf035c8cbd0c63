# Release 1.1: the XOFF hysteresis as a functional ECO on the release 1.0
# database, included by the Makefile. The sources of release 1.0 stay as they
# are. The patch below changes a copy of them, which synthesis reads; the
# changed registers' cones of that netlist then go into the 1.0 database, and
# only the new cells are placed and only the touched nets routed again.

ECO_DIR         := build/$(DESIGN)_1_1
ECO_SRC         := $(ECO_DIR)/src
ECO_PATCHES     := eco/xoff_hysteresis.patch
ECO_REGISTERS   := eco/xoff_hysteresis.registers
ECO_DESIGN      := eco/design.json
ECO_COPIED      := $(sort $(wildcard rtl/*.sv tb/*.sv tb/*.sh model/*.py tests/cases/*.hex macros/*.sv))
ECO_RTL         := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(ECO_DESIGN)"))["files"]))')
ECO_STAMPS      := $(ECO_DIR)/stamps
ECO_LOGS        := $(ECO_DIR)/logs
ECO_REPORTS     := $(ECO_DIR)/reports
ECO_SYNTH       := $(ECO_DIR)/synth.v
ECO_FINAL_DB    := $(ECO_DIR)/final.odb
ECO_FINAL_GDS   := $(ECO_DIR)/final.gds
ECO_CONFIG      := signoff/$(DESIGN)_1_1.toml
ECO_FROZEN      := signoff/$(DESIGN)_1_1_frozen.toml
ECO_CELL_LEFS   := $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                   $(foreach master,fakeram7_256x256 fakeram7_256x32 fakeregfile_128x64,$(PLATFORM_DIR)/lef/$(master).lef)
# The repair rounds hold the new paths to the worst setup slack of release
# 1.0 (+101 ps at SS), so that the ECO costs no margin
ECO_SETUP_MARGIN_PS ?= 100

.PHONY: eco-source eco-synth eco-patch eco-final eco-gds eco-reports eco-clock-report eco-checks \
        eco-handoff eco-frozen-table eco-frozen-check eco-pictures eco-signoff-timing \
        eco-macro-margin eco-model-check eco-cases-check eco-paths

# Sources of release 1.1: a copy with the patch applied
$(ECO_STAMPS)/source: FORCE
	$(call stamp,$(ECO_COPIED) $(ECO_PATCHES),$(ECO_SRC))

$(ECO_SRC)/applied: $(ECO_STAMPS)/source
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp --parents $(ECO_COPIED) $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -p1 -s -d $(ECO_SRC) < $$patch || exit 1; done
	touch $@

eco-source: $(ECO_SRC)/applied

# Synthesis of release 1.1, as that of release 1.0
$(ECO_STAMPS)/synth: FORCE | $(ECO_SRC)/applied
	$(call stamp,$(ECO_SRC)/applied $(ECO_RTL) $(SYNTH_SCRIPT) $(FLOW_COMMON) tools/flow.mk $(FLOW_SDC) $(CONSTRAINTS),$(PREFETCH_DEPTH) $(SYNTH_EFFORT) $(STAGE_WORDS))

$(ECO_SYNTH): $(ECO_STAMPS)/synth
	@mkdir -p $(ECO_LOGS)
	SYNTH_DIR=$(ECO_DIR)/synth SYNTH_NETLIST=$@ SYNTH_RTL="$(ECO_RTL)" \
	  $(call run_synth,$(ECO_LOGS)/synth.log)
	@cat $(ECO_DIR)/synth/counts.txt

eco-synth: $(ECO_SYNTH)

# The patch: the changed cones of the new netlist, stopped at registers,
# macros, ports and nets of the 1.0 database that compute the same
$(ECO_DIR)/patch.tcl: $(ECO_SYNTH) $(FINAL_DB) $(ECO_REGISTERS) scripts/eco_cones.py
	$(PYTHON) scripts/eco_cones.py --netlist $(ECO_SYNTH) --base $(BUILD_DIR)/final.v \
	  --registers $(ECO_REGISTERS) --lef $(ECO_CELL_LEFS) --prefix eco11_ --out $@

# Patch, placement of the new cells and routing of the touched nets
ECO_BACKEND := $(BACKEND_COMMON) $(FLOW_SDC) $(CONSTRAINTS)

$(ECO_DIR)/patch.odb: $(ECO_DIR)/patch.tcl $(FINAL_DB) flow/eco_patch.tcl $(ECO_BACKEND)
	ECO_START_DB=$(FINAL_DB) ECO_PATCH=$(ECO_DIR)/patch.tcl \
	  ECO_START_CHAIN_ORDER=$(BUILD_DIR)/scan_chain_order.txt ECO_START_CHAINS=$(BUILD_DIR)/scan_chains.txt \
	  ECO_CHAIN_ORDER=$(ECO_DIR)/scan_chain_order.txt ECO_CHAINS=$(ECO_DIR)/scan_chains.txt \
	  ECO_OUTPUT_DB=$@ REPORT_DIR=$(ECO_REPORTS)/eco \
	  $(call run_pnr,flow/eco_patch.tcl,$(ECO_LOGS)/eco_patch.log)
	@cat $(ECO_REPORTS)/eco/eco_patch.txt

eco-patch: $(ECO_DIR)/patch.odb

# Repair rounds, one mode after the other, with every start cell held
ECO_REPAIR = ECO_START_CELLS=$(ECO_REPORTS)/eco/eco_start_cells.txt ECO_SETUP_MARGIN_PS=$(ECO_SETUP_MARGIN_PS) \
	  REPORT_DIR=$(ECO_REPORTS)/eco

$(ECO_DIR)/eco_func.odb: $(ECO_DIR)/patch.odb flow/eco_repair.tcl
	$(ECO_REPAIR) MODE=func MODE_SDC=constraints/func.sdc \
	  ECO_NETS=$(ECO_REPORTS)/eco/eco_nets.txt ECO_NETS_OUT=$(ECO_REPORTS)/eco/eco_nets_func.txt \
	  ECO_INPUT_DB=$< ECO_INPUT_SPEF=$(<:.odb=.spef) ECO_OUTPUT_DB=$@ \
	  $(call run_pnr,flow/eco_repair.tcl,$(ECO_LOGS)/eco_func.log)

$(ECO_DIR)/eco_shift.odb: $(ECO_DIR)/eco_func.odb
	$(ECO_REPAIR) MODE=shift MODE_SDC=constraints/shift.sdc \
	  ECO_NETS=$(ECO_REPORTS)/eco/eco_nets_func.txt ECO_NETS_OUT=$(ECO_REPORTS)/eco/eco_nets_shift.txt \
	  ECO_INPUT_DB=$< ECO_INPUT_SPEF=$(<:.odb=.spef) ECO_OUTPUT_DB=$@ \
	  $(call run_pnr,flow/eco_repair.tcl,$(ECO_LOGS)/eco_shift.log)

$(ECO_DIR)/eco.odb: $(ECO_DIR)/eco_shift.odb
	$(ECO_REPAIR) MODE=capture MODE_SDC=constraints/capture.sdc \
	  ECO_NETS=$(ECO_REPORTS)/eco/eco_nets_shift.txt ECO_NETS_OUT=$(ECO_REPORTS)/eco/eco_nets_capture.txt \
	  ECO_INPUT_DB=$< ECO_INPUT_SPEF=$(<:.odb=.spef) ECO_OUTPUT_DB=$@ \
	  $(call run_pnr,flow/eco_repair.tcl,$(ECO_LOGS)/eco_capture.log)

# Final database, DEF, netlist and parasitics, by the released flow's script
$(ECO_FINAL_DB): $(ECO_DIR)/eco.odb flow/finish.tcl
	STAGE_DIR=$(ECO_DIR) ECO_DB=$< REPORT_DIR=$(ECO_REPORTS)/final \
	  $(call run_pnr,flow/finish.tcl,$(ECO_LOGS)/final.log)

eco-final: $(ECO_FINAL_DB)

$(ECO_FINAL_GDS): $(ECO_FINAL_DB) scripts/def_to_gds.py
	$(PYTHON) scripts/def_to_gds.py --def $(ECO_DIR)/final.def \
	  --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --lef $(GDS_LEFS) --gds $(GDS_CELLS) \
	  --allow-empty '$(GDS_ALLOW_EMPTY)' --top $(DESIGN) --out $@ > $(ECO_LOGS)/gds.log 2>&1 \
	  || { tail -20 $(ECO_LOGS)/gds.log; exit 1; }
	@tail -1 $(ECO_LOGS)/gds.log

eco-gds: $(ECO_FINAL_GDS)

# Timing of the ECO layout per mode and corner on its own extraction, and the
# clock trees of the fast domains
$(ECO_REPORTS)/final/timing_%.txt: $(ECO_FINAL_DB) flow/timing_report.tcl
	STAGE_DB=$(ECO_FINAL_DB) PARASITICS=$(ECO_DIR)/final.spef REPORT_DIR=$(@D) \
	  MODE=$(call mode_of,$*) CORNER=$(call corner_of,$*) MODE_SDC=constraints/$(call mode_of,$*).sdc \
	  $(call run_pnr,flow/timing_report.tcl,$(ECO_LOGS)/final_timing_$*.log)

$(ECO_REPORTS)/final/clock_sinks_%.tsv: $(ECO_FINAL_DB) flow/clock_report.tcl
	STAGE_DB=$(ECO_FINAL_DB) PARASITICS=$(ECO_DIR)/final.spef REPORT_DIR=$(@D) \
	  MODE=$(call mode_of,$*) CORNER=$(call corner_of,$*) MODE_SDC=constraints/$(call mode_of,$*).sdc \
	  $(call run_pnr,flow/clock_report.tcl,$(ECO_LOGS)/clock_report_$*.log)

eco-reports: $(foreach item,$(MODE_CORNERS),$(ECO_REPORTS)/final/timing_$(item).txt)
	@cat $(ECO_REPORTS)/final/size.txt $^

eco-clock-report: $(foreach item,$(MODE_CORNERS),$(ECO_REPORTS)/final/clock_sinks_$(item).tsv) scripts/clock_report.py
	$(PYTHON) scripts/clock_report.py $(ECO_REPORTS)/final --latency-ps $(CLOCK_LATENCY_PS) \
	  --skew-ps $(CLOCK_SKEW_PS) --out $(ECO_REPORTS)/final/clock_report.txt

# The [frozen] table of the release 1.1 sign-off, written from what the patch
# removed and added; the committed table must be what the generator writes now
ECO_FROZEN_ARGS = --start $(BUILD_DIR)/final.def --removed $(ECO_REPORTS)/eco/eco_removed_cells.txt \
	  --registers $(ECO_DIR)/patch.tcl

eco-frozen-table: $(ECO_DIR)/patch.odb scripts/frozen_table.py
	$(PYTHON) scripts/frozen_table.py $(ECO_FROZEN_ARGS) --out $(ECO_FROZEN)

eco-frozen-check: $(ECO_DIR)/patch.odb scripts/frozen_table.py
	$(PYTHON) scripts/frozen_table.py $(ECO_FROZEN_ARGS) --out $(ECO_DIR)/frozen.toml
	cmp $(ECO_DIR)/frozen.toml $(ECO_FROZEN) || { echo "$(ECO_FROZEN) is not what the ECO removed and added"; exit 1; }

# Checks of the ECO layout and of the release 1.1 sources that the sign-off
# command does not make
ECO_NETLIST_SIM := build/netlist_sim_1_1

eco-checks: $(ECO_FINAL_DB) $(ECO_SRC)/applied eco-cases-check
	$(PYTHON) scripts/check_floorplan.py --final $(ECO_DIR)/final.def
	$(MAKE) --no-print-directory scan-shift occ-pulse-netlist NETLIST=$(ECO_DIR)/final.v \
	  SCAN_CHAINS=$(ECO_DIR)/scan_chains.txt NETLIST_SIM_DIR=$(ECO_NETLIST_SIM)
	@mkdir -p $(ECO_DIR)/bench
	@printf '%s\n' $(ECO_RTL) $(ECO_SRC)/macros/*.sv $(ECO_SRC)/tb/kit_cells.sv $(ECO_SRC)/tb/reset_x_tb.sv \
	  > $(ECO_DIR)/bench/reset_x.f
	$(call four_state_sim,$(ECO_DIR)/bench/reset_x.f,reset_x_tb,$(ECO_DIR)/bench/reset_x.log)

# Hand-off views of release 1.1, as those of release 1.0
ECO_HANDOFF       := $(ECO_DIR)/handoff
ECO_HANDOFF_SPEFS := $(foreach corner,$(HANDOFF_CORNERS),$(ECO_HANDOFF)/$(DESIGN)_$(corner).spef)
ECO_HANDOFF_VIEWS := $(ECO_HANDOFF)/$(DESIGN).gds $(ECO_HANDOFF)/$(DESIGN).v $(ECO_HANDOFF)/$(DESIGN).lef \
                     $(ECO_HANDOFF_SPEFS) \
                     $(foreach item,$(HANDOFF_ITEMS),$(ECO_HANDOFF)/$(DESIGN)_$(item).lib $(ECO_HANDOFF)/timing/timing_$(item).txt) \
                     $(foreach mode,$(MODES),$(ECO_HANDOFF)/$(DESIGN)_$(mode).sdc) \
                     $(foreach file,$(HANDOFF_SDCS),$(ECO_HANDOFF)/sdc/$(notdir $(file))) \
                     $(ECO_HANDOFF)/occ_netlist.log

$(ECO_HANDOFF)/$(DESIGN).lef: $(ECO_FINAL_DB) flow/handoff.tcl
	STAGE_DB=$(ECO_FINAL_DB) HANDOFF_VIEW=abstract HANDOFF_FILE=$@ \
	  $(call run_pnr,flow/handoff.tcl,$(ECO_LOGS)/handoff_lef.log)

$(ECO_HANDOFF)/$(DESIGN)_%.spef: $(ECO_FINAL_DB) flow/handoff.tcl
	STAGE_DB=$(ECO_FINAL_DB) HANDOFF_VIEW=parasitics HANDOFF_FILE=$@ \
	  $(call run_pnr,flow/handoff.tcl,$(ECO_LOGS)/handoff_spef_$*.log)

$(foreach item,$(HANDOFF_ITEMS),$(eval \
  $(ECO_HANDOFF)/$(DESIGN)_$(item).lib $(ECO_HANDOFF)/timing/timing_$(item).txt: \
    $(ECO_HANDOFF)/$(DESIGN)_$(call corner_of,$(item)).spef))

$(ECO_HANDOFF)/$(DESIGN)_%.lib: $(ECO_FINAL_DB) flow/handoff.tcl
	STAGE_DB=$(ECO_FINAL_DB) HANDOFF_VIEW=liberty HANDOFF_FILE=$@ \
	  MODE=$(call mode_of,$*) CORNER=$(call corner_of,$*) MODE_SDC=constraints/$(call mode_of,$*).sdc \
	  SDC_COPY_DIR=$(ECO_DIR)/handoff_sdc/$* PARASITICS=$(ECO_HANDOFF)/$(DESIGN)_$(call corner_of,$*).spef \
	  $(call run_pnr,flow/handoff.tcl,$(ECO_LOGS)/handoff_$*.log)

$(ECO_HANDOFF)/$(DESIGN)_%.sdc: $(ECO_FINAL_DB) flow/handoff.tcl $(ECO_HANDOFF)/$(DESIGN)_SS.spef
	STAGE_DB=$(ECO_FINAL_DB) HANDOFF_VIEW=constraints HANDOFF_FILE=$@ MODE_SDC=constraints/$*.sdc \
	  PARASITICS=$(ECO_HANDOFF)/$(DESIGN)_SS.spef \
	  $(call run_pnr,flow/handoff.tcl,$(ECO_LOGS)/handoff_sdc_$*.log)

$(ECO_HANDOFF)/timing/timing_%.txt: $(ECO_FINAL_DB) flow/timing_report.tcl
	STAGE_DB=$(ECO_FINAL_DB) PARASITICS=$(ECO_HANDOFF)/$(DESIGN)_$(call corner_of,$*).spef REPORT_DIR=$(@D) \
	  MODE=$(call mode_of,$*) CORNER=$(call corner_of,$*) MODE_SDC=constraints/$(call mode_of,$*).sdc \
	  $(call run_pnr,flow/timing_report.tcl,$(ECO_LOGS)/handoff_timing_$*.log)

$(ECO_HANDOFF)/$(DESIGN).gds: $(ECO_FINAL_GDS)
	@mkdir -p $(@D)
	cp $< $@

$(ECO_HANDOFF)/$(DESIGN).v: $(ECO_FINAL_DB)
	@mkdir -p $(@D)
	cp $(ECO_DIR)/final.v $@

$(ECO_HANDOFF)/sdc/%: constraints/%
	@mkdir -p $(@D)
	cp $< $@

$(ECO_HANDOFF)/occ_netlist.log: $(ECO_FINAL_DB)
	$(MAKE) --no-print-directory occ-pulse-netlist NETLIST=$(ECO_DIR)/final.v NETLIST_SIM_DIR=$(ECO_NETLIST_SIM)
	@mkdir -p $(@D)
	cp $(ECO_NETLIST_SIM)/occ_netlist.log $@

eco-handoff: $(ECO_HANDOFF_VIEWS)
	$(PYTHON) scripts/check_handoff.py $(ECO_HANDOFF) $(HANDOFF_CHECK_ARGS)

# Timing on the sign-off run's own parasitics of the ECO layout, per mode,
# corner and clock, and the risk paths, copied into the hand-off
ECO_SIGNOFF_OUT    ?= build/signoff/$(DESIGN)_1_1
ECO_SIGNOFF_TIMING := $(ECO_REPORTS)/signoff_timing

$(ECO_SIGNOFF_TIMING)/timing_%.txt: $(ECO_FINAL_DB) flow/timing_report.tcl FORCE
	@test -s $(ECO_SIGNOFF_OUT)/parasitics/$(call corner_of,$*).spef || \
	  { echo "$(ECO_SIGNOFF_OUT)/parasitics/$(call corner_of,$*).spef is missing: run make signoff first"; exit 1; }
	@mkdir -p $(@D)
	STAGE_DB=$(ECO_FINAL_DB) PARASITICS=$(ECO_SIGNOFF_OUT)/parasitics/$(call corner_of,$*).spef REPORT_DIR=$(@D) \
	  MODE=$(call mode_of,$*) CORNER=$(call corner_of,$*) MODE_SDC=constraints/$(call mode_of,$*).sdc \
	  $(call run_pnr,flow/timing_report.tcl,$(ECO_LOGS)/signoff_timing_$*.log)

$(ECO_SIGNOFF_TIMING)/risk_%.txt: $(ECO_FINAL_DB) flow/risk_paths.tcl FORCE
	@test -s $(ECO_SIGNOFF_OUT)/parasitics/$(call corner_of,$*).spef || \
	  { echo "$(ECO_SIGNOFF_OUT)/parasitics/$(call corner_of,$*).spef is missing: run make signoff first"; exit 1; }
	@mkdir -p $(@D)
	STAGE_DB=$(ECO_FINAL_DB) PARASITICS=$(ECO_SIGNOFF_OUT)/parasitics/$(call corner_of,$*).spef REPORT_DIR=$(@D) \
	  MODE=$(call mode_of,$*) CORNER=$(call corner_of,$*) MODE_SDC=constraints/$(call mode_of,$*).sdc \
	  $(call run_pnr,flow/risk_paths.tcl,$(ECO_LOGS)/signoff_risk_$*.log)

eco-signoff-timing: $(foreach item,$(TABLE_ITEMS),$(ECO_SIGNOFF_TIMING)/timing_$(item).txt) \
                    $(foreach item,$(RISK_ITEMS),$(ECO_SIGNOFF_TIMING)/risk_$(item).txt) scripts/timing_table.py
	$(PYTHON) scripts/timing_table.py --modes $(MODES) --corners $(TABLE_CORNERS) \
	  --out $(ECO_SIGNOFF_TIMING)/timing_table.rst $(ECO_SIGNOFF_TIMING)
	rm -rf $(ECO_HANDOFF)/signoff_timing
	mkdir -p $(ECO_HANDOFF)/signoff_timing
	cp $(ECO_SIGNOFF_TIMING)/*.txt $(ECO_SIGNOFF_TIMING)/timing_table.rst $(ECO_HANDOFF)/signoff_timing/

# Pictures of the ECO layout at release 1.0's scale, and where the cells
# that the ECO added went
ECO_PICTURES := $(ECO_REPORTS)/pictures

$(ECO_DIR)/eco_cells.txt: $(ECO_FINAL_DB)
	awk '/^COMPONENTS/,/^END COMPONENTS/' $(BUILD_DIR)/final.def | awk '$$1 == "-" { print $$2 }' | sort > $@.start
	awk '/^COMPONENTS/,/^END COMPONENTS/' $(ECO_DIR)/final.def | awk '$$1 == "-" { print $$2 }' | sort \
	  | comm -13 $@.start - | grep -Ev '^(FILLER|TAP|DECAP)' > $@
	@rm -f $@.start
	@test -s $@ || { echo "no cell of the ECO found in $(ECO_DIR)/final.def"; exit 1; }
	@wc -l < $@

eco-pictures: $(ECO_DIR)/eco_cells.txt
	$(MAKE) --no-print-directory pictures PICTURE_DEF=$(BUILD_DIR)/final.def PICTURE_DIR=$(ECO_PICTURES)/release_1_0
	$(MAKE) --no-print-directory pictures PICTURE_DEF=$(ECO_DIR)/final.def PICTURE_DIR=$(ECO_PICTURES) \
	  PICTURE_NAMES=$(ECO_DIR)/eco_cells.txt

# Slack of the paths through the macros on the ECO layout, at the sign-off
# bar and at the kit's corner ratio
eco-macro-margin: $(ECO_FINAL_DB)
	$(MAKE) --no-print-directory macro-margin MACRO_MARGIN_DB=$(ECO_FINAL_DB) SIGNOFF_OUT=$(ECO_SIGNOFF_OUT) \
	  MACRO_MARGIN_DIR=$(ECO_REPORTS)/macro_margin

# The release 1.1 reference model's own cases, and its case files: the
# register table goes to tests/cases/registers_1_1.hex, the rest must equal
# release 1.0's
eco-model-check: $(ECO_SRC)/applied
	$(PYTHON) $(ECO_SRC)/model/dqb_model.py

eco-cases-check: $(ECO_SRC)/applied
	rm -rf $(ECO_DIR)/cases
	mkdir -p $(ECO_DIR)/cases
	$(PYTHON) $(ECO_SRC)/model/make_cases.py --out $(ECO_DIR)/cases
	@for file in $(ECO_DIR)/cases/*; do \
	  name=$$(basename $$file); \
	  committed=tests/cases/$$name; \
	  test $$name = registers.hex && committed=tests/cases/registers_1_1.hex; \
	  cmp $$file $$committed || exit 1; \
	done

# Worst setup and hold paths through the ECO's cells, on the sign-off run's
# parasitics
ECO_PATH_ITEMS := $(foreach mode,$(MODES),$(mode)_SS $(mode)_FF)

$(ECO_REPORTS)/eco_paths/eco_paths_%.txt: $(ECO_DIR)/eco_cells.txt flow/eco_paths.tcl FORCE
	@test -s $(ECO_SIGNOFF_OUT)/parasitics/$(call corner_of,$*).spef || \
	  { echo "$(ECO_SIGNOFF_OUT)/parasitics/$(call corner_of,$*).spef is missing: run make signoff first"; exit 1; }
	STAGE_DB=$(ECO_FINAL_DB) PARASITICS=$(ECO_SIGNOFF_OUT)/parasitics/$(call corner_of,$*).spef \
	  ECO_CELLS=$(ECO_DIR)/eco_cells.txt REPORT_DIR=$(@D) MODE=$(call mode_of,$*) CORNER=$(call corner_of,$*) \
	  MODE_SDC=constraints/$(call mode_of,$*).sdc \
	  $(call run_pnr,flow/eco_paths.tcl,$(ECO_LOGS)/eco_paths_$*.log)

eco-paths: $(foreach item,$(ECO_PATH_ITEMS),$(ECO_REPORTS)/eco_paths/eco_paths_$(item).txt)
	@cat $^

# make handoff builds the views of both releases
handoff: eco-handoff
