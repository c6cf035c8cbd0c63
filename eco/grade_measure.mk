# The speed grade taken through release 1.3's synthesis and flow to
# placement, with clk_core at the grade's period, and its setup timing by
# path class beside release 1.3's own placement. Nothing here is released.

GRADE_CORE_PERIOD_PS   := $(shell $(PYTHON) -c 'print(round($(GRADE_CORE_PERIOD_NS) * 1000, 1))')
GRADE_TIMING           := $(GRADE_DIR)/timing

.PHONY: grade-synth grade-place grade-timing

# The flow's own targets on the grade's sources, build folder and constraints
GRADE_FLOW = SYNTH_PARAMETERS=CORE_CYCLES_PER_US_X100=$(GRADE_CYCLES_PER_US_X100) \
             $(MAKE) --no-print-directory BUILD_DIR=$(GRADE_DIR) RTL_FILES="$(GRADE_RTL)" \
             PIN_SOURCE_DEF=$(REL13_PINS) CORE_PERIOD_PS=$(GRADE_CORE_PERIOD_PS)

grade-synth: grade-source
	$(GRADE_FLOW) synth

grade-place: grade-source
	$(GRADE_FLOW) $(GRADE_DIR)/place.odb $(GRADE_DIR)/reports/summary.txt

# Setup at SS on both placements, each at its own core period, one table of
# endpoints per mode, then the classes. Release 1.3's placement is read as
# it stands and never rebuilt here.
GRADE_BASE_DB ?= $(REL13_DIR)/place.odb
GRADE_BASE_PERIOD_PS := $(shell sed -n 's/^    set core_period \([0-9.]*\)$$/\1/p' constraints/core_clock.tcl)

$(GRADE_TIMING)/grade/%.tsv: $(GRADE_DIR)/place.odb $(CONSTRAINTS) flow/endpoint_slacks.tcl
	@mkdir -p $(@D)
	STAGE_DB=$(GRADE_DIR)/place.odb MODE=$* MODE_SDC=constraints/$*.sdc ENDPOINT_TABLE=$@.new CORE_PERIOD_PS=$(GRADE_CORE_PERIOD_PS) \
	  $(call run_pnr,flow/endpoint_slacks.tcl,$(@D)/$*.log)
	mv $@.new $@

$(GRADE_TIMING)/1.3/%.tsv: $(wildcard $(GRADE_BASE_DB)) $(CONSTRAINTS) flow/endpoint_slacks.tcl
	@test -f $(GRADE_BASE_DB) || { echo "$(GRADE_BASE_DB) is missing: place release 1.3 first"; exit 1; }
	@mkdir -p $(@D)
	STAGE_DB=$(GRADE_BASE_DB) MODE=$* MODE_SDC=constraints/$*.sdc ENDPOINT_TABLE=$@.new \
	  $(call run_pnr,flow/endpoint_slacks.tcl,$(@D)/$*.log)
	mv $@.new $@

# Release 1.3's final layout on its sign-off parasitics, to show what each
# class lost from placement to sign-off
GRADE_BASE_FINAL_DB    ?= $(REL13_DIR)/final.odb
GRADE_BASE_PARASITICS  ?= $(REL13_SIGNOFF_OUT)/parasitics/SS.spef

$(GRADE_TIMING)/1.3_final/%.tsv: $(wildcard $(GRADE_BASE_FINAL_DB) $(GRADE_BASE_PARASITICS)) \
                                 $(CONSTRAINTS) flow/endpoint_slacks.tcl
	@test -f $(GRADE_BASE_FINAL_DB) || { echo "$(GRADE_BASE_FINAL_DB) is missing: run make rel13-gds first"; exit 1; }
	@test -s $(GRADE_BASE_PARASITICS) || { echo "$(GRADE_BASE_PARASITICS) is missing: run make signoff first"; exit 1; }
	@mkdir -p $(@D)
	STAGE_DB=$(GRADE_BASE_FINAL_DB) PARASITICS=$(GRADE_BASE_PARASITICS) MODE=$* MODE_SDC=constraints/$*.sdc \
	  ENDPOINT_TABLE=$@.new $(call run_pnr,flow/endpoint_slacks.tcl,$(@D)/$*.log)
	mv $@.new $@

GRADE_TABLES := $(foreach stage,grade 1.3 1.3_final,$(foreach mode,$(MODES),$(GRADE_TIMING)/$(stage)/$(mode).tsv))

$(GRADE_TIMING)/grade_timing.tsv: $(GRADE_TABLES) scripts/grade_timing_table.py
	$(PYTHON) scripts/grade_timing_table.py --base $(GRADE_TIMING)/1.3 --grade $(GRADE_TIMING)/grade \
	  --base-final $(GRADE_TIMING)/1.3_final \
	  --base-period $(GRADE_BASE_PERIOD_PS) --grade-period $(GRADE_CORE_PERIOD_PS) \
	  --tsv $@ --summary $(GRADE_TIMING)/grade_timing.txt

grade-timing: grade-place
	$(MAKE) --no-print-directory $(GRADE_TIMING)/grade_timing.tsv

# The grade's placed netlist against the grade's RTL at the grade's tick
# rate. Against the same RTL at its default rate the run gives no answer
# within its budget (the first differing tick comes some 930 cycles after
# reset), so no bad target rests on it.
GRADE_PLACED_EQUIVALENCE = $(GRADE_FLOW) equivalence PLACED_NETLIST=$(GRADE_DIR)/place.v EQUIVALENCE_RTL="$(GRADE_RTL)"

.PHONY: grade-equivalence

grade-equivalence: grade-place
	$(GRADE_PLACED_EQUIVALENCE) EQUIVALENCE_DIR=$(notdir $(GRADE_DIR))/equivalence \
	  EQUIVALENCE_PARAMS=CORE_CYCLES_PER_US_X100=$(GRADE_CYCLES_PER_US_X100)
