# Bad copies of the release 1.3 clock gates and the 1.3 bench, included by
# the Makefile after eco/release_1_3.mk

REL13_BAD_DIR   := $(REL13_DIR)/bad
REL13_FAULTS    := eco/clock_gating.faults
REL13_BENCH_DIR := $(REL13_DIR)/bench_runs

.PHONY: rel13-bench-bad rel13-bench

# Every copy caught, and the control of the scan-shift faults passing
rel13-bench-bad: $(REL13_SRC)/applied
	rm -rf $(REL13_BAD_DIR)
	mkdir -p $(REL13_BAD_DIR)
	PNR=$(PNR) nice eco/gating_bad.sh $(REL13_SRC) $(REL13_DESIGN) $(REL13_FAULTS) $(REL13_BAD_DIR)

# The locked bench on the 1.3 RTL, every entry of its design description
rel13-bench: $(REL13_SRC)/applied
	nice eco/gating_bad.sh --good $(REL13_SRC) $(REL13_DESIGN) $(REL13_BENCH_DIR)
