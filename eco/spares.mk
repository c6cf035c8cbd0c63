# The spare base of release 1.2: spare cells on the release 1.1 database,
# included by the Makefile. Only spare and tie cells are placed, every 1.1
# cell held, and only the tie nets routed. Its logic is release 1.1's.

SPARE_DIR      := build/$(DESIGN)_1_1_spares
SPARE_LOGS     := $(SPARE_DIR)/logs
SPARE_REPORTS  := $(SPARE_DIR)/reports
SPARE_CLUSTERS := $(SPARE_DIR)/clusters.tcl
SPARE_DB       := $(SPARE_DIR)/spares.odb
SPARE_FINAL_DB := $(SPARE_DIR)/final.odb
SPARE_FINAL_GDS := $(SPARE_DIR)/final.gds
SPARE_CONFIG   := signoff/$(DESIGN)_1_1_spares.toml
SPARE_MAP      := $(SPARE_DIR)/spare_map.csv
SPARE_LEFS     := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(ECO_CELL_LEFS)
SPARE_SIGNOFF_OUT ?= build/signoff/$(DESIGN)_1_1_spares

.PHONY: spare-clusters spare-base spare-final spare-gds spare-map spare-signoff

# Cluster places from the 1.1 layout
$(SPARE_CLUSTERS): $(ECO_FINAL_DB) scripts/spare_clusters.py scripts/layout_pictures.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/spare_clusters.py --def $(ECO_DIR)/final.def --lef $(SPARE_LEFS) --out $@

spare-clusters: $(SPARE_CLUSTERS)

$(SPARE_DB): $(SPARE_CLUSTERS) $(ECO_FINAL_DB) flow/spare_base.tcl $(BACKEND_COMMON)
	@mkdir -p $(SPARE_LOGS)
	SPARE_START_DB=$(ECO_FINAL_DB) SPARE_CLUSTERS=$(SPARE_CLUSTERS) SPARE_OUTPUT_DB=$@ \
	  REPORT_DIR=$(SPARE_REPORTS)/spares \
	  $(call run_pnr,flow/spare_base.tcl,$(SPARE_LOGS)/spares.log)

spare-base: $(SPARE_DB)

# Final database, DEF, netlist and parasitics, by the released flow's script
$(SPARE_FINAL_DB): $(SPARE_DB) flow/finish.tcl
	STAGE_DIR=$(SPARE_DIR) ECO_DB=$< REPORT_DIR=$(SPARE_REPORTS)/final \
	  $(call run_pnr,flow/finish.tcl,$(SPARE_LOGS)/final.log)
	cp $(ECO_DIR)/scan_chains.txt $(ECO_DIR)/scan_chain_order.txt $(SPARE_DIR)/

spare-final: $(SPARE_FINAL_DB)

$(SPARE_FINAL_GDS): $(SPARE_FINAL_DB) scripts/def_to_gds.py
	$(PYTHON) scripts/def_to_gds.py --def $(SPARE_DIR)/final.def \
	  --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --lef $(GDS_LEFS) --gds $(GDS_CELLS) \
	  --allow-empty '$(GDS_ALLOW_EMPTY)' --top $(DESIGN) --out $@ > $(SPARE_LOGS)/gds.log 2>&1 \
	  || { tail -20 $(SPARE_LOGS)/gds.log; exit 1; }
	@tail -1 $(SPARE_LOGS)/gds.log

spare-gds: $(SPARE_FINAL_GDS)

# The [frozen] table of the spare base, written from its DEF; the committed
# table must be what the generator writes now
SPARE_FROZEN       := signoff/$(DESIGN)_1_1_spares_frozen.toml
SPARE_FROZEN_ARGS   = --start $(ECO_DIR)/final.def --def $(SPARE_DIR)/final.def

.PHONY: spare-frozen-table spare-frozen-check spare-cost

spare-frozen-table: $(SPARE_FINAL_DB) scripts/spare_frozen_table.py
	$(PYTHON) scripts/spare_frozen_table.py $(SPARE_FROZEN_ARGS) --out $(SPARE_FROZEN)

spare-frozen-check: $(SPARE_FINAL_DB) scripts/spare_frozen_table.py
	$(PYTHON) scripts/spare_frozen_table.py $(SPARE_FROZEN_ARGS) --out $(SPARE_DIR)/frozen.toml
	cmp $(SPARE_DIR)/frozen.toml $(SPARE_FROZEN) || { echo "$(SPARE_FROZEN) is not what the spare base added"; exit 1; }

# Whole sign-off of the spare base, with its own configuration
spare-signoff: $(SPARE_FINAL_GDS) spare-frozen-check
	signoff run $(SPARE_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SPARE_SIGNOFF_OUT)

# What the spares cost in leakage at the slow corner, against release 1.1
SPARE_POWER := $(SPARE_REPORTS)/power

$(SPARE_POWER)/release_1_1_SS.json: $(ECO_FINAL_DB) flow/leakage_report.tcl
	STAGE_DB=$(ECO_FINAL_DB) PARASITICS=$(ECO_DIR)/final.spef MODE_SDC=constraints/func.sdc CORNER=SS \
	  POWER_REPORT=$@ $(call run_pnr,flow/leakage_report.tcl,$(SPARE_LOGS)/power_release_1_1.log)

$(SPARE_POWER)/base_SS.json: $(SPARE_FINAL_DB) flow/leakage_report.tcl
	STAGE_DB=$(SPARE_FINAL_DB) PARASITICS=$(SPARE_DIR)/final.spef MODE_SDC=constraints/func.sdc CORNER=SS \
	  POWER_REPORT=$@ $(call run_pnr,flow/leakage_report.tcl,$(SPARE_LOGS)/power_base.log)

spare-cost: $(SPARE_POWER)/release_1_1_SS.json $(SPARE_POWER)/base_SS.json scripts/spare_cost.py
	$(PYTHON) scripts/spare_cost.py --start $(SPARE_POWER)/release_1_1_SS.json --spares $(SPARE_POWER)/base_SS.json
