# Release 1.2: XOFF_FORCE as a metal-only ECO on spare cells, included by the
# Makefile. The sources of releases 1.0 and 1.1 stay as they are: the 1.1
# patch and then the 1.2 patch change a copy, which synthesis reads for the
# equivalence reference. The layout side is in eco/spares.mk (the spare
# base on the 1.1 database) and eco/metal_eco.mk (the change in metal).

REL12_DIR      := build/$(DESIGN)_1_2
REL12_SRC      := $(REL12_DIR)/src
REL12_PATCHES  := eco/xoff_hysteresis.patch eco/xoff_force.patch
REL12_DESIGN   := eco/design_1_2.json
REL12_RTL      := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(REL12_DESIGN)"))["files"]))')
REL12_STAMPS   := $(REL12_DIR)/stamps
REL12_LOGS     := $(REL12_DIR)/logs
REL12_REPORTS  := $(REL12_DIR)/reports
REL12_SYNTH    := $(REL12_DIR)/synth.v

.PHONY: rel12-source rel12-synth rel12-model-check rel12-cases-check

# Sources of release 1.2: a copy with both patches applied in order
$(REL12_STAMPS)/source: FORCE
	$(call stamp,$(ECO_COPIED) $(REL12_PATCHES),$(REL12_SRC))

$(REL12_SRC)/applied: $(REL12_STAMPS)/source
	rm -rf $(REL12_SRC)
	mkdir -p $(REL12_SRC)
	cp --parents $(ECO_COPIED) $(REL12_SRC)/
	for patch in $(REL12_PATCHES); do patch -p1 -s -d $(REL12_SRC) < $$patch || exit 1; done
	touch $@

rel12-source: $(REL12_SRC)/applied

# Synthesis of release 1.2, as that of release 1.0: the reference of the
# equivalence check, never placed
$(REL12_STAMPS)/synth: FORCE | $(REL12_SRC)/applied
	$(call stamp,$(REL12_SRC)/applied $(REL12_RTL) $(SYNTH_SCRIPT) $(FLOW_COMMON) tools/flow.mk $(FLOW_SDC) $(CONSTRAINTS),$(PREFETCH_DEPTH) $(SYNTH_EFFORT) $(STAGE_WORDS))

$(REL12_SYNTH): $(REL12_STAMPS)/synth
	@mkdir -p $(REL12_LOGS)
	SYNTH_DIR=$(REL12_DIR)/synth SYNTH_NETLIST=$@ SYNTH_RTL="$(REL12_RTL)" \
	  $(call run_synth,$(REL12_LOGS)/synth.log)
	@cat $(REL12_DIR)/synth/counts.txt

rel12-synth: $(REL12_SYNTH)

# The release 1.2 reference model's own cases, and its case files: the
# register table goes to tests/cases/registers_1_2.hex, the rest must equal
# release 1.0's
rel12-model-check: $(REL12_SRC)/applied
	$(PYTHON) $(REL12_SRC)/model/dqb_model.py

rel12-cases-check: $(REL12_SRC)/applied
	rm -rf $(REL12_DIR)/cases
	mkdir -p $(REL12_DIR)/cases
	$(PYTHON) $(REL12_SRC)/model/make_cases.py --out $(REL12_DIR)/cases
	@for file in $(REL12_DIR)/cases/*; do \
	  name=$$(basename $$file); \
	  committed=tests/cases/$$name; \
	  test $$name = registers.hex && committed=tests/cases/registers_1_2.hex; \
	  cmp $$file $$committed || exit 1; \
	done

# Bad copies of the release 1.2 register block, each a plausible fault of the
# change, and the bench runs that must catch it (eco/xoff_force.faults)
REL12_BAD_DIR := $(REL12_DIR)/bad
REL12_FAULTS  := eco/xoff_force.faults

.PHONY: rel12-bench-bad

rel12-bench-bad: $(REL12_SRC)/applied
	rm -rf $(REL12_BAD_DIR)
	mkdir -p $(REL12_BAD_DIR)
	eco/bench_bad.sh $(REL12_SRC) $(REL12_FAULTS) $(REL12_BAD_DIR)
