# Formal checks, used from the project root (make -f formal/formal.mk mutant-proof) or
# included by the Makefile. FORMAL_SRC is the source tree that the proofs read, rtl/
# and macros/ of the project by default. The release 1.3 targets need the Makefile.

FORMAL_SRC ?= .
FORMAL_DIR ?= build/formal
FORMAL_BAD = $(FORMAL_DIR)/bad

.PHONY: mutant-proof mutant-proof-bad macro-proof macro-proof-bad \
        rel13-mutant-proof rel13-mutant-proof-bad fifo-cleared-proof fifo-cleared-proof-bad \
        fifo-cleared-run fifo-cleared-run-bad

# $(call formal_run,sby file,task,job directory): passes only on PASS
define formal_run
	FORMAL_SRC=$(FORMAL_SRC) sby -f -d $(3) $(1) $(2) > $(3).log 2>&1; status=$$?; \
	  grep -E 'summary: +(Elapsed clock|engine_|successful)|DONE' $(3).log; \
	  test $$status -eq 0 && grep -q '^PASS' $(3)/status
endef

# $(call formal_fail,sby file,task,job directory): passes only on a counterexample
define formal_fail
	FORMAL_SRC=$(FORMAL_SRC) FORMAL_BAD=$(FORMAL_BAD) sby -f -d $(3) $(1) $(2) > $(3).log 2>&1; status=$$?; \
	  grep -E 'summary: +(Elapsed clock|engine_|failed assertion)|DONE' $(3).log; \
	  test $$status -eq 2
endef

# The queue table's inverted write clock is invisible at the block's ports
mutant-proof: macro-proof
	@mkdir -p $(FORMAL_DIR)
	$(call formal_run,formal/table_mutant.sby,proof,$(FORMAL_DIR)/table_mutant)
	$(call formal_run,formal/init_quiet.sby,proof,$(FORMAL_DIR)/init_quiet)

# Each proof fails on a copy with its safeguard taken out: the pipeline without the
# written-entry forwarding, and the register port without the wait for initialization
mutant-proof-bad: macro-proof-bad
	@mkdir -p $(FORMAL_BAD)
	sed 's/end else if (t1_from_written_q) begin/end else if (1'"'"'b0) begin/' \
	  $(FORMAL_SRC)/rtl/dqb_queue_pipe.sv > $(FORMAL_BAD)/dqb_queue_pipe.sv
	! cmp -s $(FORMAL_SRC)/rtl/dqb_queue_pipe.sv $(FORMAL_BAD)/dqb_queue_pipe.sv
	sed 's/ && core_ready;/;/' $(FORMAL_SRC)/rtl/dqb_cfg_port.sv > $(FORMAL_BAD)/dqb_cfg_port.sv
	! cmp -s $(FORMAL_SRC)/rtl/dqb_cfg_port.sv $(FORMAL_BAD)/dqb_cfg_port.sv
	$(call formal_fail,formal/table_mutant.sby,bad,$(FORMAL_DIR)/table_mutant_bad)
	$(call formal_fail,formal/init_quiet.sby,bad,$(FORMAL_DIR)/init_quiet_bad)

# The table macro with its write clock inverted differs from the real one only on a read
# of the entry written at the same edge
macro-proof:
	@mkdir -p $(FORMAL_DIR)
	$(call formal_run,formal/macro_wclk.sby,proof,$(FORMAL_DIR)/macro_wclk)

# The macro proof fails with the write pins changing at the falling edge, and without
# the exception for the read of the entry being written
macro-proof-bad:
	@mkdir -p $(FORMAL_DIR)
	$(call formal_fail,formal/macro_wclk.sby,bad_pins,$(FORMAL_DIR)/macro_wclk_bad_pins)
	$(call formal_fail,formal/macro_wclk.sby,bad_exception,$(FORMAL_DIR)/macro_wclk_bad_exception)

# The same proofs on release 1.3's sources
REL13_FORMAL = $(MAKE) --no-print-directory FORMAL_SRC=$(REL13_SRC) FORMAL_DIR=$(REL13_DIR)/formal

rel13-mutant-proof: rel13-source
	$(REL13_FORMAL) mutant-proof

rel13-mutant-proof-bad: rel13-source
	$(REL13_FORMAL) mutant-proof-bad

# The four channels' egress FIFOs of release 1.3 pulse cleared in the same cycles, so
# the migration slots may read any channel's bit
fifo-cleared-proof: rel13-source
	$(REL13_FORMAL) fifo-cleared-run

# The proof fails on a copy whose channel 3 FIFO is left out of the tx reset
fifo-cleared-proof-bad: rel13-source
	$(REL13_FORMAL) fifo-cleared-run-bad

fifo-cleared-run:
	@mkdir -p $(FORMAL_DIR)
	$(call formal_run,formal/fifo_cleared.sby,proof,$(FORMAL_DIR)/fifo_cleared)

fifo-cleared-run-bad:
	@mkdir -p $(FORMAL_BAD)
	sed 's/\.tx_rst_n       (tx_rst_n),/.tx_rst_n       (tx_rst_n || channel == 3),/' \
	  $(FORMAL_SRC)/rtl/cotinga_dqb.sv > $(FORMAL_BAD)/cotinga_dqb.sv
	! cmp -s $(FORMAL_SRC)/rtl/cotinga_dqb.sv $(FORMAL_BAD)/cotinga_dqb.sv
	$(call formal_fail,formal/fifo_cleared.sby,bad,$(FORMAL_DIR)/fifo_cleared_bad)
