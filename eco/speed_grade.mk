# The faster speed grade (clk_core at 1,088.64 MHz): release 1.3's sources with
# the core clock's rate as a parameter of the design. Nothing here is released;
# release 1.3 keeps its own sources and layout.

GRADE_DIR      := build/$(DESIGN)_grade
GRADE_SRC      := $(GRADE_DIR)/src
GRADE_PATCHES  := $(REL13_PATCHES) eco/core_tick.patch
GRADE_RTL      := $(subst $(REL13_SRC)/,$(GRADE_SRC)/,$(REL13_RTL))
GRADE_STAMPS   := $(GRADE_DIR)/stamps
# Core cycles in 1 us, times 100, at the grade's clock (7 x 155.52 MHz)
GRADE_CYCLES_PER_US_X100 := 108864
GRADE_CORE_PERIOD_NS     := 0.9186

.PHONY: grade-source core-tick-proof core-tick-proof-bad

$(GRADE_STAMPS)/source: FORCE
	$(call stamp,$(ECO_COPIED) $(GRADE_PATCHES),$(GRADE_SRC))

$(GRADE_SRC)/applied: $(GRADE_STAMPS)/source
	rm -rf $(GRADE_SRC)
	mkdir -p $(GRADE_SRC)
	cp --parents $(ECO_COPIED) $(GRADE_SRC)/
	for patch in $(GRADE_PATCHES); do patch -p1 -s -d $(GRADE_SRC) < $$patch || exit 1; done
	touch $@

grade-source: $(GRADE_SRC)/applied

# At its default the parameterized tick leaves the design equal to release
# 1.3: the migration controller's RTL against 1.3's, and 1.3's synthesized
# netlist against the whole grade RTL
GRADE_EQUIVALENCE = $(MAKE) --no-print-directory equivalence BUILD_DIR=$(REL13_DIR) RTL_FILES="$(REL13_RTL)" \
                    PLACED_NETLIST=$(REL13_DIR)/synth.v EQUIVALENCE_RTL="$(GRADE_RTL)"

core-tick-proof: rel13-synth grade-source
	@mkdir -p $(GRADE_DIR)/proof
	formal/core_tick_equiv.sh $(REL13_SRC) $(GRADE_SRC) $(GRADE_DIR)/proof/core_tick.log
	$(GRADE_EQUIVALENCE) EQUIVALENCE_DIR=equivalence_core_tick

# At the grade's rate the controller's proof must fail. The equivalence run
# gives no answer there within its budget, since the first differing tick
# comes some 930 cycles after reset, so it is not part of this target.
core-tick-proof-bad: rel13-source grade-source
	@mkdir -p $(GRADE_DIR)/proof
	! formal/core_tick_equiv.sh $(REL13_SRC) $(GRADE_SRC) $(GRADE_DIR)/proof/core_tick_bad.log \
	  -G CORE_CYCLES_PER_US_X100=$(GRADE_CYCLES_PER_US_X100)
