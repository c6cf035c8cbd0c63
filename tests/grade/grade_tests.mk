# Grade testbench on release 1.4's sources, included by the Makefile after eco/release_1_4.mk

GRADE_TESTS         := stalled_framer count_strobes
GRADE_TESTS_DIR     := $(REL14_DIR)/grade_tests
GRADE_TESTS_BAD_DIR := $(REL14_DIR)/grade_tests_bad

# $(call grade_test_sources,rtl folder): sign-off's order, with the macro
# models expanded when the recipe runs, since rel14-source writes them
grade_test_sources = $(subst $(REL14_SRC)/rtl/,$(1)/,$(REL14_RTL)) $$(echo $(REL14_SRC)/macros/*.sv) \
                     $(REL14_SRC)/tb/kit_cells.sv

GRADE_TESTS_RUN = GRADE_TEST_PERIOD_NS=$(REL14_PERIOD_NS) GRADE_TEST_CYCLES_PER_US=$(REL14_CYCLES_PER_US) \
                  nice tests/grade/run_grade_tests.sh

# $(call grade_bad_copy,name,file,changed lines,sed expressions): a copy of
# the 1.4 RTL with the sed applied, which must change exactly that many lines
define grade_bad_copy
	rm -rf $(GRADE_TESTS_BAD_DIR)/$(1)
	mkdir -p $(GRADE_TESTS_BAD_DIR)/$(1)
	cp -r $(REL14_SRC)/rtl $(GRADE_TESTS_BAD_DIR)/$(1)/rtl
	sed -i $(4) $(GRADE_TESTS_BAD_DIR)/$(1)/rtl/$(2)
	@changed=$$(diff $(REL14_SRC)/rtl/$(2) $(GRADE_TESTS_BAD_DIR)/$(1)/rtl/$(2) | grep -c '^>' || true); \
	  test "$$changed" -eq $(3) || { echo "$(1): the sed changed $$changed lines of $(2), not $(3)"; exit 1; }

endef

.PHONY: grade-tests grade-tests-bad

grade-tests: rel14-source
	GRADE_TEST_SOURCES="$(call grade_test_sources,$(REL14_SRC)/rtl)" \
	  $(GRADE_TESTS_RUN) $(GRADE_TESTS_DIR) pass $(GRADE_TESTS)

# Two bad copies, each of which its test must fail with BENCH FAIL: the FIFO
# room flag taken from the write count before the cycle's write, and the
# count strobes holding their value through a core reset. Simply leaving out
# the strobes' reset is not one of them, because the strobes then follow the
# pipeline's events, which stay low in reset, and the ports show no change.
grade-tests-bad: rel14-source
	$(call grade_bad_copy,fifo_room,dqb_egress_fifo.sv,1,\
	  -e "s/entries_next = write_count_next - read_count_sync;/entries_next = write_count_q - read_count_sync;/")
	GRADE_TEST_SOURCES="$(call grade_test_sources,$(GRADE_TESTS_BAD_DIR)/fifo_room/rtl)" \
	  $(GRADE_TESTS_RUN) $(GRADE_TESTS_BAD_DIR)/fifo_room fail stalled_framer
	$(call grade_bad_copy,strobe_hold,dqb_regs.sv,2,\
	  -e "s/enqueue_strobe_q <= 1'b0;/enqueue_strobe_q <= enqueue_strobe_q;/" \
	  -e "s/dequeue_strobe_q <= 4'd0;/dequeue_strobe_q <= dequeue_strobe_q;/")
	GRADE_TEST_SOURCES="$(call grade_test_sources,$(GRADE_TESTS_BAD_DIR)/strobe_hold/rtl)" \
	  $(GRADE_TESTS_RUN) $(GRADE_TESTS_BAD_DIR)/strobe_hold fail count_strobes
