# Release 1.6 checked against release 1.3

REL16_CHECKS := $(REL16_DIR)/checks

.PHONY: rel16-rtl-equiv rel16-rtl-equiv-bad rel16-wrapper-check rel16-wrapper-check-bad rel16-wrapper-run \
        rel16-bench

# Top level, bank wrapper as a black box
rel16-rtl-equiv: $(REL13_SRC)/applied $(REL16_SRC)/applied
	@mkdir -p $(REL16_CHECKS)
	eco/bank_pairs_equiv.sh $(REL13_SRC) $(REL13_DESIGN) $(REL16_SRC) $(REL16_DESIGN) $(REL16_CHECKS)/rtl_equiv.log

# Bad copy with one crossbar select bit inverted
# The target fails when the proof leaves the copy unproven, and passes when
# the edit changed nothing or the proof went through, which means the check
# is broken.
REL16_EQUIV_BAD := $(REL16_CHECKS)/rtl_equiv_bad

rel16-rtl-equiv-bad: $(REL13_SRC)/applied $(REL16_SRC)/applied
	rm -rf $(REL16_EQUIV_BAD)
	mkdir -p $(REL16_EQUIV_BAD)
	cp -r $(REL16_SRC) $(REL16_EQUIV_BAD)/src
	sed -i 's/= bank_data\[select_q\[channel\]\];/= bank_data[select_q[channel] ^ 2'"'"'b01];/' $(REL16_EQUIV_BAD)/src/rtl/dqb_xbar.sv
	sed 's|$(REL16_SRC)/|$(REL16_EQUIV_BAD)/src/|' $(REL16_DESIGN) > $(REL16_EQUIV_BAD)/design.json
	@eco/bank_pairs_equiv.sh $(REL13_SRC) $(REL13_DESIGN) $(REL16_EQUIV_BAD)/src $(REL16_EQUIV_BAD)/design.json \
	  $(REL16_EQUIV_BAD)/rtl_equiv.log > $(REL16_EQUIV_BAD)/result.txt 2>&1; \
	cat $(REL16_EQUIV_BAD)/result.txt; \
	caught=0; \
	! cmp -s $(REL16_SRC)/rtl/dqb_xbar.sv $(REL16_EQUIV_BAD)/src/rtl/dqb_xbar.sv \
	  && grep -Eq 'Found [1-9][0-9]* unproven \$$equiv cells' $(REL16_EQUIV_BAD)/rtl_equiv.log && caught=1; \
	echo "rel16-rtl-equiv-bad: $$caught of 1 bad copy left unproven"; \
	test $$caught -ne 1

# Both wrappers in lockstep
# Both trees name the wrapper dqb_sram_cell, so each copy is renamed by its
# release before the two stand in one simulation.
BANK_PAIR_DIR  := $(REL16_CHECKS)/bank_pair
BANK_PAIR_OLD  := $(BANK_PAIR_DIR)/dqb_sram_cell_1_3.sv
BANK_PAIR_NEW  ?= $(BANK_PAIR_DIR)/dqb_sram_cell_1_6.sv
BANK_PAIR_NAME ?= bank_pair
BANK_PAIR_ARGS ?=

$(BANK_PAIR_OLD): $(REL13_SRC)/applied
	@mkdir -p $(@D)
	sed 's/^module dqb_sram_cell (/module dqb_sram_cell_1_3 (/' $(REL13_SRC)/rtl/dqb_sram_cell.sv > $@
	grep -q '^module dqb_sram_cell_1_3 (' $@

$(BANK_PAIR_DIR)/dqb_sram_cell_1_6.sv: $(REL16_SRC)/applied
	@mkdir -p $(@D)
	sed 's/^module dqb_sram_cell (/module dqb_sram_cell_1_6 (/' $(REL16_SRC)/rtl/dqb_sram_cell.sv > $@
	grep -q '^module dqb_sram_cell_1_6 (' $@

rel16-wrapper-run: $(BANK_PAIR_OLD) $(BANK_PAIR_NEW)
	@printf '%s\n' $(REL13_SRC)/macros/fakeram7_256x256.sv $(REL16_SRC)/macros/fakeram_256x128.sv \
	  $(BANK_PAIR_OLD) $(BANK_PAIR_NEW) tb/bank_pair_tb.sv > $(BANK_PAIR_DIR)/$(BANK_PAIR_NAME).f
	$(call four_state_sim,$(BANK_PAIR_DIR)/$(BANK_PAIR_NAME).f,bank_pair_tb,$(BANK_PAIR_DIR)/$(BANK_PAIR_NAME).log,$(BANK_PAIR_ARGS))
	@grep '^bank pair:' $(BANK_PAIR_DIR)/$(BANK_PAIR_NAME).log
	@grep -q '^BANK PAIR PASS' $(BANK_PAIR_DIR)/$(BANK_PAIR_NAME).log || { echo "$(BANK_PAIR_NAME): no pass line"; exit 1; }

rel16-wrapper-check: rel16-wrapper-run

# Bad wrapper copies
# Each copy is wrong on one side only (swapped_reads reads the halves crossed
# and writes them straight, high_unwritten ties the high half's write enable
# low), because a copy that crossed both would give 1.3's data. The target
# fails when each copy gives its own mismatch, as with the floorplan's bad
# copies, and passes when the check is broken.
BANK_PAIR_BAD := $(BANK_PAIR_DIR)/bad

rel16-wrapper-check-bad: $(BANK_PAIR_OLD) $(BANK_PAIR_DIR)/dqb_sram_cell_1_6.sv
	@mkdir -p $(BANK_PAIR_BAD)
	sed -e 's/^module dqb_sram_cell (/module dqb_sram_cell_1_6 (/' \
	    -e 's/(read_data\[127:0\])/(read_data[HIGH])/' -e 's/(read_data\[255:128\])/(read_data[127:0])/' \
	    -e 's/(read_data\[HIGH\])/(read_data[255:128])/' \
	  $(REL16_SRC)/rtl/dqb_sram_cell.sv > $(BANK_PAIR_BAD)/swapped_reads.sv
	sed -e 's/^module dqb_sram_cell (/module dqb_sram_cell_1_6 (/' \
	    -e '/u_macro_high (/,/);/s/\.we_in   (write)/.we_in   (1'"'"'b0)/' \
	  $(REL16_SRC)/rtl/dqb_sram_cell.sv > $(BANK_PAIR_BAD)/high_unwritten.sv
	@for copy in swapped_reads high_unwritten; do \
	  $(MAKE) --no-print-directory rel16-wrapper-run BANK_PAIR_NEW=$(BANK_PAIR_BAD)/$$copy.sv BANK_PAIR_NAME=bad/$$copy \
	    > $(BANK_PAIR_BAD)/$$copy.txt 2>&1; \
	done; \
	grep -H -m 3 -E 'read data differs|^bank pair:|^BANK PAIR' $(BANK_PAIR_BAD)/swapped_reads.log $(BANK_PAIR_BAD)/high_unwritten.log; \
	caught=0; \
	for copy in swapped_reads high_unwritten; do \
	  ! cmp -s $(BANK_PAIR_DIR)/dqb_sram_cell_1_6.sv $(BANK_PAIR_BAD)/$$copy.sv \
	    && grep -q 'read data differs' $(BANK_PAIR_BAD)/$$copy.log && ! grep -q '^BANK PAIR PASS' $(BANK_PAIR_BAD)/$$copy.log \
	    && caught=$$((caught + 1)); \
	done; \
	echo "rel16-wrapper-check-bad: $$caught of 2 bad copies give their own mismatch"; \
	test $$caught -ne 2

# Locked bench on the 1.6 RTL
# Every entry of the design description at its first clock's period. The
# gate-level runs are sign-off's own, on the synthesized and final netlists.
REL16_BENCH_DIR := $(REL16_DIR)/bench_runs
REL16_PERIOD_NS := $(shell $(PYTHON) -c 'import json; print(json.load(open("$(REL16_DESIGN)"))["clocks"][0]["period_ns"])' 2>/dev/null)
REL16_BENCH_SOURCES = $(REL16_RTL) $$(echo $(REL16_SRC)/macros/*.sv) $(REL16_SRC)/tb/kit_cells.sv \
                      $(REL16_SRC)/tb/cotinga_dqb_tb.sv

rel16-bench: $(REL16_SRC)/applied
	@test -n "$(REL16_PERIOD_NS)" || { echo "rel16-bench: no clock period in $(REL16_DESIGN)"; exit 1; }
	BENCH_OUT=$(REL16_BENCH_DIR) BENCH_SOURCES="$(REL16_BENCH_SOURCES)" BENCH_DESIGN=$(REL16_DESIGN) \
	  BENCH_PERIOD_NS=$(REL16_PERIOD_NS) nice tb/run_bench.sh
