# Release 1.3: release 1.2's design with clock gates on its low-duty
# register groups and the migration drain held through a FIFO clear, in a
# layout of its own, included by the Makefile. The sources are 1.2's with
# eco/clock_gating.patch and eco/drain_clear.patch applied after the two
# released patches; the layout is built by the same flow as release 1.0,
# with spare cells placed after placement and leakage recovery after the
# repair rounds.

REL13_DIR      := build/$(DESIGN)_1_3
REL13_SRC      := $(REL13_DIR)/src
REL13_PATCHES  := $(REL12_PATCHES) eco/clock_gating.patch eco/drain_clear.patch
REL13_DESIGN   := eco/design_1_3.json
REL13_RTL      := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(REL13_DESIGN)"))["files"]))' 2>/dev/null)
REL13_STAMPS   := $(REL13_DIR)/stamps
REL13_REPORTS  := $(REL13_DIR)/reports
REL13_CONFIG   := signoff/$(DESIGN)_1_3.toml
REL13_SIGNOFF_OUT ?= build/signoff/$(DESIGN)_1_3
REL13_NETLIST_SIM := build/netlist_sim_1_3
# The signal pins of release 1.2's final layout, which 1.3 keeps (generated)
REL13_PINS     := eco/pins_1_2.def

# The flow's own targets, run on the 1.3 build folder
REL13_FLOW = $(MAKE) --no-print-directory BUILD_DIR=$(REL13_DIR) RTL_FILES="$(REL13_RTL)" \
             CTS_INPUT_DB=$(REL13_DIR)/place_spares.odb FINAL_INPUT_DB=$(REL13_DIR)/leakage.odb \
             PIN_SOURCE_DEF=$(REL13_PINS) LAYOUT_SETTINGS=flow/settings_1_3.tcl

.PHONY: rel13-source rel13-synth rel13-place rel13-gds rel13-pin-table rel13-pin-check rel13-pin-check-bad rel13-pictures rel13-gating rel13-clock-report rel13-clock-report-bad \
        rel13-checks rel13-handoff rel13-signoff-timing

# Sources of release 1.3: a copy with the three patches applied in order
$(REL13_STAMPS)/source: FORCE
	$(call stamp,$(ECO_COPIED) $(REL13_PATCHES),$(REL13_SRC))

$(REL13_SRC)/applied: $(REL13_STAMPS)/source
	rm -rf $(REL13_SRC)
	mkdir -p $(REL13_SRC)
	cp --parents $(ECO_COPIED) $(REL13_SRC)/
	for patch in $(REL13_PATCHES); do patch -p1 -s -d $(REL13_SRC) < $$patch || exit 1; done
	touch $@

rel13-source: $(REL13_SRC)/applied

rel13-synth: rel13-source
	$(REL13_FLOW) synth

rel13-place: rel13-source
	$(REL13_FLOW) place place-spares

rel13-gds: rel13-source
	$(REL13_FLOW) gds final-reports

# The pin table that the 1.3 floorplan reads, written from release 1.2's
# final layout (built as released at the commit that the README names)
rel13-pin-table: rel12-gds
	$(PYTHON) scripts/pin_table.py --def $(REL12_DIR)/final.def --out $(REL13_PINS)

# The final layout's pins must be the table's
rel13-pin-check: rel13-gds
	$(PYTHON) scripts/pin_table.py --def $(REL13_DIR)/final.def --check $(REL13_PINS)

# The same check on a copy of the final layout with one ingress pin moved a
# track down: this target must fail
REL13_PIN_BAD := $(REL13_DIR)/pins_bad.def

rel13-pin-check-bad: rel13-gds
	awk '/^    - in_tdata\[0\] / { moving = 1 } moving && /PLACED|FIXED/ { $$5 = $$5 - 288; moving = 0 } { print }' \
	  $(REL13_DIR)/final.def > $(REL13_PIN_BAD)
	$(PYTHON) scripts/pin_table.py --def $(REL13_PIN_BAD) --check $(REL13_PINS)

rel13-clock-report: rel13-gds
	$(REL13_FLOW) clock-report

# A gated group's registers behind gates one size too small must break the
# 80 ps skew: this target must fail
rel13-clock-report-bad: rel13-gds
	$(REL13_FLOW) clock-report-gates-bad

# The project's checks of the 1.3 layout: floorplan, scan shift through all
# 16 chains and the capture pulses on the final netlist, the four-state
# reset run on the 1.3 RTL
rel13-checks: rel13-gds
	$(PYTHON) scripts/check_floorplan.py --final $(REL13_DIR)/final.def
	$(MAKE) --no-print-directory scan-shift occ-pulse-netlist NETLIST=$(REL13_DIR)/final.v \
	  SCAN_CHAINS=$(REL13_DIR)/scan_chains.txt NETLIST_SIM_DIR=$(REL13_NETLIST_SIM)
	@mkdir -p $(REL13_DIR)/bench
	@printf '%s\n' $(REL13_RTL) $(REL13_SRC)/macros/*.sv $(REL13_SRC)/tb/kit_cells.sv $(REL13_SRC)/tb/reset_x_tb.sv \
	  > $(REL13_DIR)/bench/reset_x.f
	$(call four_state_sim,$(REL13_DIR)/bench/reset_x.f,reset_x_tb,$(REL13_DIR)/bench/reset_x.log)

# Hand-off views of release 1.3, as those of release 1.0, and the map of
# its spare cells
rel13-handoff: rel13-gds
	$(REL13_FLOW) handoff-views spare-map
	cp $(REL13_DIR)/spare_map.csv $(REL13_DIR)/handoff/spare_map.csv

# Timing on the sign-off run's own parasitics, per mode, corner and clock,
# and the risk paths, copied into the hand-off
rel13-signoff-timing:
	$(REL13_FLOW) handoff-signoff-timing SIGNOFF_OUT=$(REL13_SIGNOFF_OUT)

handoff: rel13-handoff

# Pictures of the 1.3 layout at release 1.0's scale, and one with every
# register behind a clock gate marked and a ring on each gate
REL13_PICTURES := $(REL13_REPORTS)/pictures

rel13-pictures: rel13-clock-report
	awk -F'\t' '$$6 == "gated" { sub(/\/CLK$$/, "", $$5); print $$5 }' \
	  $(REL13_REPORTS)/final/clock_sinks_func_SS.tsv > $(REL13_DIR)/gated_registers.txt
	awk '/^COMPONENTS/,/^END COMPONENTS/' $(REL13_DIR)/final.def \
	  | awk '$$1 == "-" && $$3 ~ /^ICG/ && $$2 !~ /^(u_occ_|spare_)/ { print $$2 }' > $(REL13_DIR)/gates.txt
	cat $(REL13_DIR)/gated_registers.txt $(REL13_DIR)/gates.txt > $(REL13_DIR)/gated_cells.txt
	$(MAKE) --no-print-directory pictures PICTURE_DEF=$(REL13_DIR)/final.def PICTURE_DIR=$(REL13_PICTURES)
	$(PYTHON) scripts/layout_pictures.py --def $(REL13_DIR)/final.def --lef $(PICTURE_LEFS) \
	  --out-dir $(REL13_PICTURES)/gates --width $(PICTURE_WIDTH) --pictures highlight \
	  --highlight-names $(REL13_DIR)/gated_cells.txt --ring-names $(REL13_DIR)/gates.txt \
	  --ring-label "clock gates"

# Worst setup and hold at the gates' enables per mode and corner, on the
# sign-off run's parasitics
REL13_GATING := $(REL13_REPORTS)/gating

$(REL13_GATING)/gating_%.txt: flow/gating_report.tcl FORCE
	@test -s $(REL13_SIGNOFF_OUT)/parasitics/$(call corner_of,$*).spef || \
	  { echo "$(REL13_SIGNOFF_OUT)/parasitics/$(call corner_of,$*).spef is missing: run make signoff first"; exit 1; }
	@mkdir -p $(@D)
	STAGE_DB=$(REL13_DIR)/final.odb PARASITICS=$(REL13_SIGNOFF_OUT)/parasitics/$(call corner_of,$*).spef \
	  REPORT_DIR=$(@D) MODE=$(call mode_of,$*) CORNER=$(call corner_of,$*) MODE_SDC=constraints/$(call mode_of,$*).sdc \
	  $(call run_pnr,flow/gating_report.tcl,$(REL13_DIR)/logs/gating_$*.log)

rel13-gating: $(foreach item,$(MODE_CORNERS),$(REL13_GATING)/gating_$(item).txt)
	@cat $^ | grep -v '^mode'
