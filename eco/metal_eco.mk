# Release 1.2 in metal: the XOFF_FORCE patch logic on free spares of the
# spare base, included by the Makefile. Only wires and vias change.

REL12_PATCH_RTL   := eco/xoff_force_eco.sv
REL12_PATCH_PORTS := eco/xoff_force_eco.ports
REL12_PATCH_NET   := $(REL12_DIR)/patch/patch.v
REL12_PATCH       := $(REL12_DIR)/patch.tcl
REL12_ECO_DB      := $(REL12_DIR)/eco.odb
REL12_FINAL_DB    := $(REL12_DIR)/final.odb
REL12_FINAL_GDS   := $(REL12_DIR)/final.gds
REL12_CONFIG      := signoff/$(DESIGN)_1_2.toml
REL12_SIGNOFF_OUT ?= build/signoff/$(DESIGN)_1_2

.PHONY: rel12-patch rel12-eco rel12-final rel12-gds rel12-reports rel12-clock-report rel12-frozen-table \
        rel12-frozen-check rel12-spare-map rel12-spare-map-check rel12-checks rel12-handoff \
        rel12-signoff-timing rel12-paths

# The patch logic on the spares' kinds
$(REL12_STAMPS)/patch_synth: FORCE
	$(call stamp,$(REL12_PATCH_RTL) $(SPARE_CLUSTERS) $(SPARE_SYNTH_SCRIPT) flow/settings.tcl,$(STAGE_WORDS))

$(REL12_PATCH_NET): $(REL12_STAMPS)/patch_synth
	@mkdir -p $(@D) $(REL12_LOGS)
	SPARE_CLUSTERS=$(SPARE_CLUSTERS) PATCH_NETLIST=$@ PATCH_TOP=xoff_force_eco PATCH_RTL=$(REL12_PATCH_RTL) \
	  $(call run_spare_synth,$(REL12_LOGS)/patch_synth.log)

# Each patch cell bound to the nearest free spare of its kind
$(REL12_PATCH): $(REL12_PATCH_NET) $(REL12_PATCH_PORTS) $(SPARE_FINAL_DB) scripts/spare_eco.py
	$(PYTHON) scripts/spare_eco.py --patch $(REL12_PATCH_NET) --ports $(REL12_PATCH_PORTS) \
	  --netlist $(SPARE_DIR)/final.v --def $(SPARE_DIR)/final.def --out $@ \
	  --report $(REL12_DIR)/patch_binding.txt

rel12-patch: $(REL12_PATCH)

$(REL12_ECO_DB): $(REL12_PATCH) $(SPARE_FINAL_DB) flow/metal_eco.tcl $(BACKEND_COMMON) $(FLOW_SDC)
	@mkdir -p $(REL12_LOGS)
	ECO_START_DB=$(SPARE_FINAL_DB) ECO_PATCH=$(REL12_PATCH) \
	  ECO_START_CHAIN_ORDER=$(SPARE_DIR)/scan_chain_order.txt ECO_START_CHAINS=$(SPARE_DIR)/scan_chains.txt \
	  ECO_CHAIN_ORDER=$(REL12_DIR)/scan_chain_order.txt ECO_CHAINS=$(REL12_DIR)/scan_chains.txt \
	  ECO_OUTPUT_DB=$@ REPORT_DIR=$(REL12_REPORTS)/eco \
	  $(call run_pnr,flow/metal_eco.tcl,$(REL12_LOGS)/metal_eco.log)
	@cat $(REL12_REPORTS)/eco/eco_patch.txt

rel12-eco: $(REL12_ECO_DB)

$(REL12_FINAL_DB): $(REL12_ECO_DB) flow/finish.tcl
	STAGE_DIR=$(REL12_DIR) ECO_DB=$< REPORT_DIR=$(REL12_REPORTS)/final \
	  $(call run_pnr,flow/finish.tcl,$(REL12_LOGS)/final.log)

rel12-final: $(REL12_FINAL_DB)

$(REL12_FINAL_GDS): $(REL12_FINAL_DB) scripts/def_to_gds.py
	$(PYTHON) scripts/def_to_gds.py --def $(REL12_DIR)/final.def \
	  --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --lef $(GDS_LEFS) --gds $(GDS_CELLS) \
	  --allow-empty '$(GDS_ALLOW_EMPTY)' --top $(DESIGN) --out $@ > $(REL12_LOGS)/gds.log 2>&1 \
	  || { tail -20 $(REL12_LOGS)/gds.log; exit 1; }
	@tail -1 $(REL12_LOGS)/gds.log

rel12-gds: $(REL12_FINAL_GDS)

# Timing of the ECO layout per mode and corner on its own extraction, and the
# clock trees of the fast domains
$(REL12_REPORTS)/final/timing_%.txt: $(REL12_FINAL_DB) flow/timing_report.tcl
	STAGE_DB=$(REL12_FINAL_DB) PARASITICS=$(REL12_DIR)/final.spef REPORT_DIR=$(@D) \
	  MODE=$(call mode_of,$*) CORNER=$(call corner_of,$*) MODE_SDC=constraints/$(call mode_of,$*).sdc \
	  $(call run_pnr,flow/timing_report.tcl,$(REL12_LOGS)/final_timing_$*.log)

$(REL12_REPORTS)/final/clock_sinks_%.tsv: $(REL12_FINAL_DB) flow/clock_report.tcl
	STAGE_DB=$(REL12_FINAL_DB) PARASITICS=$(REL12_DIR)/final.spef REPORT_DIR=$(@D) \
	  MODE=$(call mode_of,$*) CORNER=$(call corner_of,$*) MODE_SDC=constraints/$(call mode_of,$*).sdc \
	  $(call run_pnr,flow/clock_report.tcl,$(REL12_LOGS)/clock_report_$*.log)

rel12-reports: $(foreach item,$(MODE_CORNERS),$(REL12_REPORTS)/final/timing_$(item).txt)
	@cat $(REL12_REPORTS)/final/size.txt $^

rel12-clock-report: $(foreach item,$(MODE_CORNERS),$(REL12_REPORTS)/final/clock_sinks_$(item).tsv) scripts/clock_report.py
	$(PYTHON) scripts/clock_report.py $(REL12_REPORTS)/final --latency-ps $(CLOCK_LATENCY_PS) \
	  --skew-ps $(CLOCK_SKEW_PS) --out $(REL12_REPORTS)/final/clock_report.txt

# The [frozen] table of the release 1.2 sign-off, written from the ECO
# stage's list of new clock sinks; the committed table must be what the
# generator writes now
REL12_FROZEN      := signoff/$(DESIGN)_1_2_frozen.toml
REL12_FROZEN_ARGS  = --start $(SPARE_DIR)/final.def --patch $(REL12_REPORTS)/eco/eco_patch.txt

rel12-frozen-table: $(REL12_ECO_DB) scripts/metal_frozen_table.py
	$(PYTHON) scripts/metal_frozen_table.py $(REL12_FROZEN_ARGS) --out $(REL12_FROZEN)

rel12-frozen-check: $(REL12_ECO_DB) scripts/metal_frozen_table.py
	$(PYTHON) scripts/metal_frozen_table.py $(REL12_FROZEN_ARGS) --out $(REL12_DIR)/frozen.toml
	cmp $(REL12_DIR)/frozen.toml $(REL12_FROZEN) || { echo "$(REL12_FROZEN) is not what the ECO changed"; exit 1; }

# The spare map of release 1.2, a generated hand-off view that is committed;
# the committed map must be what the generator writes now
SPARE_MAP_VIEW := eco/spare_map_1_2.csv

rel12-spare-map: $(REL12_FINAL_DB) scripts/spare_map.py
	$(PYTHON) scripts/spare_map.py --def $(REL12_DIR)/final.def --clusters $(SPARE_CLUSTERS) --out $(SPARE_MAP_VIEW)

rel12-spare-map-check: $(REL12_FINAL_DB) scripts/spare_map.py
	$(PYTHON) scripts/spare_map.py --def $(REL12_DIR)/final.def --clusters $(SPARE_CLUSTERS) --out $(REL12_DIR)/spare_map.csv
	cmp $(REL12_DIR)/spare_map.csv $(SPARE_MAP_VIEW) || { echo "$(SPARE_MAP_VIEW) is not the map of the layout"; exit 1; }

# Checks of the ECO layout and of the release 1.2 sources that the sign-off
# command does not make
REL12_NETLIST_SIM := build/netlist_sim_1_2

rel12-checks: $(REL12_FINAL_DB) $(REL12_SRC)/applied rel12-cases-check
	$(PYTHON) scripts/check_floorplan.py --final $(REL12_DIR)/final.def
	$(MAKE) --no-print-directory scan-shift occ-pulse-netlist NETLIST=$(REL12_DIR)/final.v \
	  SCAN_CHAINS=$(REL12_DIR)/scan_chains.txt NETLIST_SIM_DIR=$(REL12_NETLIST_SIM)
	@mkdir -p $(REL12_DIR)/bench
	@printf '%s\n' $(REL12_RTL) $(REL12_SRC)/macros/*.sv $(REL12_SRC)/tb/kit_cells.sv $(REL12_SRC)/tb/reset_x_tb.sv \
	  > $(REL12_DIR)/bench/reset_x.f
	$(call four_state_sim,$(REL12_DIR)/bench/reset_x.f,reset_x_tb,$(REL12_DIR)/bench/reset_x.log)

# Hand-off views of release 1.2, as those of release 1.0
REL12_HANDOFF       := $(REL12_DIR)/handoff
REL12_HANDOFF_SPEFS := $(foreach corner,$(HANDOFF_CORNERS),$(REL12_HANDOFF)/$(DESIGN)_$(corner).spef)
REL12_HANDOFF_VIEWS := $(REL12_HANDOFF)/$(DESIGN).gds $(REL12_HANDOFF)/$(DESIGN).v $(REL12_HANDOFF)/$(DESIGN).lef \
                     $(REL12_HANDOFF_SPEFS) \
                     $(foreach item,$(HANDOFF_ITEMS),$(REL12_HANDOFF)/$(DESIGN)_$(item).lib $(REL12_HANDOFF)/timing/timing_$(item).txt) \
                     $(foreach mode,$(MODES),$(REL12_HANDOFF)/$(DESIGN)_$(mode).sdc) \
                     $(foreach file,$(HANDOFF_SDCS),$(REL12_HANDOFF)/sdc/$(notdir $(file))) \
                     $(REL12_HANDOFF)/occ_netlist.log $(REL12_HANDOFF)/spare_map.csv

$(REL12_HANDOFF)/$(DESIGN).lef: $(REL12_FINAL_DB) flow/handoff.tcl
	STAGE_DB=$(REL12_FINAL_DB) HANDOFF_VIEW=abstract HANDOFF_FILE=$@ \
	  $(call run_pnr,flow/handoff.tcl,$(REL12_LOGS)/handoff_lef.log)

$(REL12_HANDOFF)/$(DESIGN)_%.spef: $(REL12_FINAL_DB) flow/handoff.tcl
	STAGE_DB=$(REL12_FINAL_DB) HANDOFF_VIEW=parasitics HANDOFF_FILE=$@ \
	  $(call run_pnr,flow/handoff.tcl,$(REL12_LOGS)/handoff_spef_$*.log)

$(foreach item,$(HANDOFF_ITEMS),$(eval \
  $(REL12_HANDOFF)/$(DESIGN)_$(item).lib $(REL12_HANDOFF)/timing/timing_$(item).txt: \
    $(REL12_HANDOFF)/$(DESIGN)_$(call corner_of,$(item)).spef))

$(REL12_HANDOFF)/$(DESIGN)_%.lib: $(REL12_FINAL_DB) flow/handoff.tcl
	STAGE_DB=$(REL12_FINAL_DB) HANDOFF_VIEW=liberty HANDOFF_FILE=$@ \
	  MODE=$(call mode_of,$*) CORNER=$(call corner_of,$*) MODE_SDC=constraints/$(call mode_of,$*).sdc \
	  SDC_COPY_DIR=$(REL12_DIR)/handoff_sdc/$* PARASITICS=$(REL12_HANDOFF)/$(DESIGN)_$(call corner_of,$*).spef \
	  $(call run_pnr,flow/handoff.tcl,$(REL12_LOGS)/handoff_$*.log)

$(REL12_HANDOFF)/$(DESIGN)_%.sdc: $(REL12_FINAL_DB) flow/handoff.tcl $(REL12_HANDOFF)/$(DESIGN)_SS.spef
	STAGE_DB=$(REL12_FINAL_DB) HANDOFF_VIEW=constraints HANDOFF_FILE=$@ MODE_SDC=constraints/$*.sdc \
	  PARASITICS=$(REL12_HANDOFF)/$(DESIGN)_SS.spef \
	  $(call run_pnr,flow/handoff.tcl,$(REL12_LOGS)/handoff_sdc_$*.log)

$(REL12_HANDOFF)/timing/timing_%.txt: $(REL12_FINAL_DB) flow/timing_report.tcl
	STAGE_DB=$(REL12_FINAL_DB) PARASITICS=$(REL12_HANDOFF)/$(DESIGN)_$(call corner_of,$*).spef REPORT_DIR=$(@D) \
	  MODE=$(call mode_of,$*) CORNER=$(call corner_of,$*) MODE_SDC=constraints/$(call mode_of,$*).sdc \
	  $(call run_pnr,flow/timing_report.tcl,$(REL12_LOGS)/handoff_timing_$*.log)

$(REL12_HANDOFF)/$(DESIGN).gds: $(REL12_FINAL_GDS)
	@mkdir -p $(@D)
	cp $< $@

$(REL12_HANDOFF)/$(DESIGN).v: $(REL12_FINAL_DB)
	@mkdir -p $(@D)
	cp $(REL12_DIR)/final.v $@

$(REL12_HANDOFF)/sdc/%: constraints/%
	@mkdir -p $(@D)
	cp $< $@

$(REL12_HANDOFF)/spare_map.csv: $(REL12_FINAL_DB) rel12-spare-map-check
	@mkdir -p $(@D)
	cp $(SPARE_MAP_VIEW) $@

$(REL12_HANDOFF)/occ_netlist.log: $(REL12_FINAL_DB)
	$(MAKE) --no-print-directory occ-pulse-netlist NETLIST=$(REL12_DIR)/final.v NETLIST_SIM_DIR=$(REL12_NETLIST_SIM)
	@mkdir -p $(@D)
	cp $(REL12_NETLIST_SIM)/occ_netlist.log $@

rel12-handoff: $(REL12_HANDOFF_VIEWS)
	$(PYTHON) scripts/check_handoff.py $(REL12_HANDOFF) $(HANDOFF_CHECK_ARGS)

# Timing on the sign-off run's own parasitics of the ECO layout, per mode,
# corner and clock, and the risk paths, copied into the hand-off
REL12_SIGNOFF_OUT    ?= build/signoff/$(DESIGN)_1_2
REL12_SIGNOFF_TIMING := $(REL12_REPORTS)/signoff_timing

$(REL12_SIGNOFF_TIMING)/timing_%.txt: $(REL12_FINAL_DB) flow/timing_report.tcl FORCE
	@test -s $(REL12_SIGNOFF_OUT)/parasitics/$(call corner_of,$*).spef || \
	  { echo "$(REL12_SIGNOFF_OUT)/parasitics/$(call corner_of,$*).spef is missing: run make signoff first"; exit 1; }
	@mkdir -p $(@D)
	STAGE_DB=$(REL12_FINAL_DB) PARASITICS=$(REL12_SIGNOFF_OUT)/parasitics/$(call corner_of,$*).spef REPORT_DIR=$(@D) \
	  MODE=$(call mode_of,$*) CORNER=$(call corner_of,$*) MODE_SDC=constraints/$(call mode_of,$*).sdc \
	  $(call run_pnr,flow/timing_report.tcl,$(REL12_LOGS)/signoff_timing_$*.log)

$(REL12_SIGNOFF_TIMING)/risk_%.txt: $(REL12_FINAL_DB) flow/risk_paths.tcl FORCE
	@test -s $(REL12_SIGNOFF_OUT)/parasitics/$(call corner_of,$*).spef || \
	  { echo "$(REL12_SIGNOFF_OUT)/parasitics/$(call corner_of,$*).spef is missing: run make signoff first"; exit 1; }
	@mkdir -p $(@D)
	STAGE_DB=$(REL12_FINAL_DB) PARASITICS=$(REL12_SIGNOFF_OUT)/parasitics/$(call corner_of,$*).spef REPORT_DIR=$(@D) \
	  MODE=$(call mode_of,$*) CORNER=$(call corner_of,$*) MODE_SDC=constraints/$(call mode_of,$*).sdc \
	  $(call run_pnr,flow/risk_paths.tcl,$(REL12_LOGS)/signoff_risk_$*.log)

rel12-signoff-timing: $(foreach item,$(TABLE_ITEMS),$(REL12_SIGNOFF_TIMING)/timing_$(item).txt) \
                    $(foreach item,$(RISK_ITEMS),$(REL12_SIGNOFF_TIMING)/risk_$(item).txt) scripts/timing_table.py
	$(PYTHON) scripts/timing_table.py --modes $(MODES) --corners $(TABLE_CORNERS) \
	  --out $(REL12_SIGNOFF_TIMING)/timing_table.rst $(REL12_SIGNOFF_TIMING)
	rm -rf $(REL12_HANDOFF)/signoff_timing
	mkdir -p $(REL12_HANDOFF)/signoff_timing
	cp $(REL12_SIGNOFF_TIMING)/*.txt $(REL12_SIGNOFF_TIMING)/timing_table.rst $(REL12_HANDOFF)/signoff_timing/


# Worst setup and hold paths through the ECO's cells, on the sign-off run's
# parasitics
REL12_PATH_ITEMS := $(foreach mode,$(MODES),$(mode)_SS $(mode)_FF)

$(REL12_REPORTS)/eco_paths/eco_paths_%.txt: $(REL12_FINAL_DB) flow/eco_paths.tcl FORCE
	@test -s $(REL12_SIGNOFF_OUT)/parasitics/$(call corner_of,$*).spef || \
	  { echo "$(REL12_SIGNOFF_OUT)/parasitics/$(call corner_of,$*).spef is missing: run make signoff first"; exit 1; }
	STAGE_DB=$(REL12_FINAL_DB) PARASITICS=$(REL12_SIGNOFF_OUT)/parasitics/$(call corner_of,$*).spef \
	  ECO_CELLS=$(REL12_REPORTS)/eco/eco_used.txt ECO_PORTS="in_xoff*" ECO_REGISTERS="$$(sed -n 's/^clock sink \([^ ]*\) on .*/\1/p' $(REL12_REPORTS)/eco/eco_patch.txt)" REPORT_DIR=$(@D) MODE=$(call mode_of,$*) CORNER=$(call corner_of,$*) \
	  MODE_SDC=constraints/$(call mode_of,$*).sdc \
	  $(call run_pnr,flow/eco_paths.tcl,$(REL12_LOGS)/eco_paths_$*.log)

rel12-paths: $(foreach item,$(REL12_PATH_ITEMS),$(REL12_REPORTS)/eco_paths/eco_paths_$(item).txt)
	@cat $^


# Pictures of the 1.2 layout at release 1.0's scale: every spare and tie
# cell, with rings on the spares that the ECO used
REL12_PICTURES := $(REL12_REPORTS)/pictures

rel12-pictures: $(REL12_FINAL_DB) rel12-spare-map-check
	awk -F, '$$3 ~ /^spare_/ { print $$3 }' $(SPARE_MAP_VIEW) > $(REL12_DIR)/spare_cells.txt
	$(MAKE) --no-print-directory pictures PICTURE_DEF=$(REL12_DIR)/final.def PICTURE_DIR=$(REL12_PICTURES) \
	  PICTURE_NAMES=$(REL12_DIR)/spare_cells.txt
	$(PYTHON) scripts/layout_pictures.py --def $(REL12_DIR)/final.def --lef $(PICTURE_LEFS) \
	  --out-dir $(REL12_PICTURES)/used --width $(PICTURE_WIDTH) --pictures highlight \
	  --highlight-names $(REL12_DIR)/spare_cells.txt --ring-names $(REL12_REPORTS)/eco/eco_used.txt \
	  --ring-label "spares used by the ECO"

# make handoff builds the views of every release
handoff: rel12-handoff
