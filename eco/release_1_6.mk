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
