# Measurements of release 1.2 for the clock-gating plan of 1.3: power by
# unit and of the clock network, load duty of the register groups on the
# sustained workload, and the hold buffers by class. They read the 1.2
# layout and its whole sign-off run (make signoff) and change neither.

POWER_PLAN_DIR     ?= build/power_plan
POWER_PLAN_LAYOUT  ?= $(REL12_DIR)
POWER_PLAN_SIGNOFF ?= $(REL12_SIGNOFF_OUT)
POWER_PLAN_SRC     ?= $(REL12_SRC)
POWER_PLAN_LOGS    := $(POWER_PLAN_DIR)/logs
CLOCK_POWER_DIR    := $(POWER_PLAN_DIR)/clock_power
SEQ_SS_LIBS        := $(foreach vt,RVT LVT SLVT,$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
# The sign-off power run's macro views, as it read them
POWER_MACRO_LIBS   ?= $(wildcard $(POWER_PLAN_SIGNOFF)/power/macro*.lib)
# Standard-cell power of 1.2 (power_mw less macro_power_mw) times the 25% that 1.3 must cut
GATING_TARGET_MW   ?= 3.763

.PHONY: clock-power power-breakdown load-duty gating-plan hold-classes power-plan

define power_plan_input
	@test -s $(1) || { echo "$(1) is missing: run make signoff first"; exit 1; }
endef

# Power per instance, with the workload's activity and with only the clocks toggling
$(CLOCK_POWER_DIR)/instances_clocks.tsv: flow/power_clocks.tcl
	$(call power_plan_input,$(POWER_PLAN_LAYOUT)/final.odb)
	$(call power_plan_input,$(POWER_PLAN_SIGNOFF)/parasitics/SS.spef)
	$(call power_plan_input,$(POWER_PLAN_SIGNOFF)/activity/activity.tcl)
	@test -n "$(POWER_MACRO_LIBS)" || { echo "no macro views in $(POWER_PLAN_SIGNOFF)/power"; exit 1; }
	@mkdir -p $(POWER_PLAN_LOGS)
	STAGE_DB=$(POWER_PLAN_LAYOUT)/final.odb PARASITICS=$(POWER_PLAN_SIGNOFF)/parasitics/SS.spef \
	  ACTIVITY=$(POWER_PLAN_SIGNOFF)/activity/activity.tcl POWER_MACRO_LIBS="$(POWER_MACRO_LIBS)" \
	  MODE_SDC=constraints/func.sdc REPORT_DIR=$(CLOCK_POWER_DIR) \
	  $(call run_pnr,flow/power_clocks.tcl,$(POWER_PLAN_LOGS)/power_clocks.log)

clock-power: $(CLOCK_POWER_DIR)/instances_clocks.tsv

power-breakdown: $(CLOCK_POWER_DIR)/instances_clocks.tsv scripts/power_breakdown.py
	$(call power_plan_input,$(POWER_PLAN_SIGNOFF)/report.json)
	$(PYTHON) scripts/power_breakdown.py --report $(POWER_PLAN_SIGNOFF)/report.json \
	  --instances $(POWER_PLAN_SIGNOFF)/power/instances.tsv --netlist $(POWER_PLAN_LAYOUT)/final.v \
	  --clock-run $(CLOCK_POWER_DIR) --activity $(POWER_PLAN_SIGNOFF)/activity/activity.tcl \
	  --liberty $(SEQ_SS_LIBS) --out $(POWER_PLAN_DIR)/power_breakdown.tsv --text $(POWER_PLAN_DIR)/power_breakdown.txt

# Load duty: the bench of 1.2 with the monitor bound into the RTL, on the
# sustained workload, built as sign-off builds the bench
LOAD_DUTY_DIR := $(POWER_PLAN_DIR)/duty
LOAD_DUTY_SOURCES = $(wildcard $(POWER_PLAN_SRC)/rtl/*.sv) $(wildcard $(POWER_PLAN_SRC)/macros/*.sv) \
                    $(POWER_PLAN_SRC)/tb/kit_cells.sv $(POWER_PLAN_SRC)/tb/cotinga_dqb_tb.sv \
                    scripts/duty/load_duty_monitor.sv

$(LOAD_DUTY_DIR)/workload.log: scripts/duty/load_duty_monitor.sv
	$(call power_plan_input,$(POWER_PLAN_SRC)/tb/cotinga_dqb_tb.sv)
	@mkdir -p $(LOAD_DUTY_DIR)
	verilator --binary --timing -Wno-fatal --timescale 1ns/1ps -j 4 --top-module cotinga_dqb_tb \
	  -Mdir $(LOAD_DUTY_DIR)/obj -o cotinga_dqb_tb $(LOAD_DUTY_SOURCES) > $(LOAD_DUTY_DIR)/build.log 2>&1 \
	  || { grep -E '%Error' $(LOAD_DUTY_DIR)/build.log | head -20; exit 1; }
	$(LOAD_DUTY_DIR)/obj/cotinga_dqb_tb +test=workload +period_ns=1.0717 > $@.new 2>&1 || { tail -20 $@.new; exit 1; }
	@grep -q '^BENCH PASS' $@.new || { tail -20 $@.new; exit 1; }
	@mv $@.new $@
	@grep -c '^LOAD_DUTY' $@

# The metal ECO put the XOFF_FORCE flops on spares, named here from its binding
load-duty gating-plan: $(LOAD_DUTY_DIR)/workload.log $(CLOCK_POWER_DIR)/instances_clocks.tsv scripts/gating_plan.py
	cd scripts && $(PYTHON) gating_plan.py --duty-log $(CURDIR)/$(LOAD_DUTY_DIR)/workload.log \
	  --clock-run $(CURDIR)/$(CLOCK_POWER_DIR) --activity $(abspath $(POWER_PLAN_SIGNOFF))/activity/activity.tcl \
	  --liberty $(SEQ_SS_LIBS) --target-mw $(GATING_TARGET_MW) \
	  --binding $(abspath $(POWER_PLAN_LAYOUT))/patch_binding.txt \
	  --duty $(CURDIR)/$(POWER_PLAN_DIR)/load_duty.tsv --plan $(CURDIR)/$(POWER_PLAN_DIR)/gating_plan.tsv

# Hold-repair buffers of the final netlist by the endpoints they serve
hold-classes: scripts/hold_buffers.py
	$(call power_plan_input,$(POWER_PLAN_LAYOUT)/final.v)
	@mkdir -p $(POWER_PLAN_DIR)
	$(PYTHON) scripts/hold_buffers.py $(POWER_PLAN_LAYOUT)/final.v \
	  --out $(POWER_PLAN_DIR)/hold_buffers.tsv --summary $(POWER_PLAN_DIR)/hold_classes.tsv

power-plan: power-breakdown gating-plan hold-classes
