# Causes of the hold buffers of release 1.3's final layout, per class of
# endpoint, at the fast corner. It reads the layout and changes nothing.

HOLD_CAUSES_DIR     ?= build/hold_causes
HOLD_CAUSES_LAYOUT  ?= $(REL13_DIR)
HOLD_CAUSES_SIGNOFF ?= $(REL13_SIGNOFF_OUT)
HOLD_CAUSES_CORNER  := FF
HOLD_CAUSES_SETS    := flow $(MODES)
HOLD_CAUSES_LOGS    := $(HOLD_CAUSES_DIR)/logs
# The sign-off run's extraction where there is one, else the final stage's own
HOLD_CAUSES_SPEF     = $(firstword $(wildcard $(HOLD_CAUSES_SIGNOFF)/parasitics/$(HOLD_CAUSES_CORNER).spef) \
                         $(HOLD_CAUSES_LAYOUT)/final.spef)
HOLD_CAUSES_TABLES  := $(foreach set,$(HOLD_CAUSES_SETS),$(HOLD_CAUSES_DIR)/hold_endpoints_$(set)_$(HOLD_CAUSES_CORNER).tsv)
# Netlists of the stages that repair hold, in flow order
HOLD_CAUSES_STAGES   = cts=$(HOLD_CAUSES_LAYOUT)/cts.v route=$(HOLD_CAUSES_LAYOUT)/route.v \
                       eco_func=$(HOLD_CAUSES_LAYOUT)/eco_func.v eco_shift=$(HOLD_CAUSES_LAYOUT)/eco_shift.v \
                       eco_capture=$(HOLD_CAUSES_LAYOUT)/eco.v

.PHONY: hold-causes hold-causes-bad

hold_causes_sdc = $(if $(filter flow,$(1)),$(FLOW_SDC),constraints/$(1).sdc)

define hold_causes_input
	@test -s $(1) || { echo "$(1) is missing: build release 1.3's layout first"; exit 1; }
endef

$(HOLD_CAUSES_DIR)/hold_endpoints_%_$(HOLD_CAUSES_CORNER).tsv: flow/hold_causes.tcl $(CONSTRAINTS) FORCE
	$(call hold_causes_input,$(HOLD_CAUSES_LAYOUT)/final.odb)
	$(call hold_causes_input,$(HOLD_CAUSES_SPEF))
	@mkdir -p $(HOLD_CAUSES_LOGS)
	STAGE_DB=$(HOLD_CAUSES_LAYOUT)/final.odb PARASITICS=$(HOLD_CAUSES_SPEF) HOLD_SDC=$(call hold_causes_sdc,$*) \
	  HOLD_LABEL=$* CORNER=$(HOLD_CAUSES_CORNER) REPORT_DIR=$(HOLD_CAUSES_DIR) \
	  $(call run_pnr,flow/hold_causes.tcl,$(HOLD_CAUSES_LOGS)/hold_causes_$*.log)

# The tree stage's database on placement estimates, as its repair saw it,
# which added most of the buffers
HOLD_CAUSES_CTS_DIR    := $(HOLD_CAUSES_DIR)/cts
HOLD_CAUSES_CTS_TABLE  := $(HOLD_CAUSES_CTS_DIR)/hold_endpoints_flow_$(HOLD_CAUSES_CORNER).tsv
# The margins of the tree stage and the ECO rounds, as the layout's settings
# give them, the last setting winning
HOLD_CAUSES_SETTINGS   ?= flow/settings.tcl
HOLD_CAUSES_CTS_MARGIN  = $(shell sed -n 's/^set cts_hold_margin //p' $(HOLD_CAUSES_SETTINGS) | tail -1)
HOLD_CAUSES_ECO_MARGIN  = $(shell sed -n 's/^set eco_hold_margin //p' $(HOLD_CAUSES_SETTINGS) | tail -1)

$(HOLD_CAUSES_CTS_TABLE): flow/hold_causes.tcl $(CONSTRAINTS) FORCE
	$(call hold_causes_input,$(HOLD_CAUSES_LAYOUT)/cts.odb)
	@mkdir -p $(HOLD_CAUSES_LOGS)
	STAGE_DB=$(HOLD_CAUSES_LAYOUT)/cts.odb PARASITICS=placement HOLD_SDC=$(FLOW_SDC) HOLD_LABEL=flow \
	  CORNER=$(HOLD_CAUSES_CORNER) REPORT_DIR=$(HOLD_CAUSES_CTS_DIR) \
	  $(call run_pnr,flow/hold_causes.tcl,$(HOLD_CAUSES_LOGS)/hold_causes_cts.log)

# $(call hold_causes_run,netlist,classes TSV,output folder)
define hold_causes_run
	$(PYTHON) scripts/hold_buffers.py $(1) --out $(2) --summary $(3)/hold_classes.tsv > /dev/null
	$(PYTHON) scripts/hold_causes.py $(1) --classes $(2) --timing $(HOLD_CAUSES_DIR) \
	  --corner $(HOLD_CAUSES_CORNER) --modes $(MODES) --chains $(HOLD_CAUSES_LAYOUT)/scan_chain_order.txt \
	  $(foreach stage,$(HOLD_CAUSES_STAGES),--stage $(stage)) \
	  --stage-timing cts=$(HOLD_CAUSES_CTS_DIR)=$(HOLD_CAUSES_CTS_MARGIN) --margin $(HOLD_CAUSES_ECO_MARGIN) \
	  --out-dir $(3)
endef

hold-causes: $(HOLD_CAUSES_TABLES) $(HOLD_CAUSES_CTS_TABLE) scripts/hold_causes.py scripts/hold_buffers.py
	@test -n "$(HOLD_CAUSES_CTS_MARGIN)" -a -n "$(HOLD_CAUSES_ECO_MARGIN)" || { echo "no hold margins in $(HOLD_CAUSES_SETTINGS)"; exit 1; }
	$(call hold_causes_input,$(HOLD_CAUSES_LAYOUT)/final.v)
	$(call hold_causes_input,$(HOLD_CAUSES_LAYOUT)/scan_chain_order.txt)
	$(call hold_causes_run,$(HOLD_CAUSES_LAYOUT)/final.v,$(HOLD_CAUSES_DIR)/hold_buffers.tsv,$(HOLD_CAUSES_DIR))

# The final netlist with one more buffer under the repair's name, on a net
# that reaches no timed endpoint: this target must fail
HOLD_CAUSES_BAD_DIR := $(HOLD_CAUSES_DIR)/bad

hold-causes-bad: $(HOLD_CAUSES_TABLES) $(HOLD_CAUSES_CTS_TABLE)
	@mkdir -p $(HOLD_CAUSES_BAD_DIR)
	sed '$$s/^endmodule$$/ BUFx2_ASAP7_75t_R hold99999 (.A(scan_en), .Y(hold99999_open));\nendmodule/' \
	  $(HOLD_CAUSES_LAYOUT)/final.v > $(HOLD_CAUSES_BAD_DIR)/final.v
	$(call hold_causes_run,$(HOLD_CAUSES_BAD_DIR)/final.v,$(HOLD_CAUSES_BAD_DIR)/hold_buffers.tsv,$(HOLD_CAUSES_BAD_DIR))
