# The testbench on the speed grade's sources, included by the Makefile after
# eco/speed_grade.mk. Every run of release 1.3's design description is built
# and run as tb/run_bench.sh builds and runs the release's own bench.

GRADE_BENCH_DIR     := $(GRADE_DIR)/bench
GRADE_BAD_BENCH_DIR := $(GRADE_DIR)/bench_bad
GRADE_CYCLES_PER_US := $(shell $(PYTHON) -c 'print($(GRADE_CYCLES_PER_US_X100) / 100)')

# The sources in sign-off's order, expanded when the recipe runs, since the
# grade's folder is written by grade-source
GRADE_BENCH_SOURCES  = $(GRADE_RTL) $$(echo $(GRADE_SRC)/macros/*.sv) $(GRADE_SRC)/tb/kit_cells.sv \
                       $(GRADE_SRC)/tb/cotinga_dqb_tb.sv

GRADE_BENCH = BENCH_SOURCES="$(GRADE_BENCH_SOURCES)" BENCH_DESIGN=$(REL13_DESIGN) \
              BENCH_RUN_OPTIONS=+core_cycles_per_us=$(GRADE_CYCLES_PER_US) BENCH_PERIOD_NS=$(GRADE_CORE_PERIOD_NS) \
              nice tb/run_bench.sh

.PHONY: grade-bench grade-bench-bad

grade-bench: $(GRADE_SRC)/applied
	BENCH_OUT=$(GRADE_BENCH_DIR) BENCH_BUILD_OPTIONS=+define+DQB_CORE_CYCLES_PER_US_X100=$(GRADE_CYCLES_PER_US_X100) \
	  $(GRADE_BENCH)

# The block left at its default tick of 933.12 cycles per us while the bench
# runs at the grade's clock: its 1 us ticks come every 857 ns. The target
# passes only when the workload and every migrate run fail on the tuning time.
grade-bench-bad: $(GRADE_SRC)/applied
	-BENCH_OUT=$(GRADE_BAD_BENCH_DIR) $(GRADE_BENCH)
	@test -s $(GRADE_BAD_BENCH_DIR)/summary.txt || { echo "grade-bench-bad: no bench summary"; exit 1; }
	@awk '$$1 ~ /^test=(workload|migrate)(,|$$)/ { print $$1 }' $(GRADE_BAD_BENCH_DIR)/summary.txt \
	  > $(GRADE_BAD_BENCH_DIR)/tuning_runs.txt
	@test "$$(wc -l < $(GRADE_BAD_BENCH_DIR)/tuning_runs.txt)" -eq \
	  "$$($(PYTHON) -c 'import json; print(sum(p.startswith(("+test=workload", "+test=migrate")) for p in json.load(open("$(REL13_DESIGN)"))["bench"]["plusargs"]))')" \
	  || { echo "grade-bench-bad: a workload or migrate run has no verdict"; exit 1; }
	@status=0; while read -r name; do \
	  line=$$(grep -m 1 -E '^BENCH FAIL at .*tuning time [0-9]+ us' $(GRADE_BAD_BENCH_DIR)/logs/$$name.log || true); \
	  if [ -n "$$line" ]; then echo "$$name: caught, $$(echo "$$line" | cut -c 1-120)"; \
	  else echo "$$name: MISSED"; status=1; fi; \
	done < $(GRADE_BAD_BENCH_DIR)/tuning_runs.txt; exit $$status
