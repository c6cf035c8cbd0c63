# Spare cells placed with the design, after placement and before the clock
# trees, for a layout built from the start with its spares. The stage reads
# place.odb and place.def of BUILD_DIR and writes place_spares.odb, .def and
# .v there.

PLACE_SPARES_DB       := $(BUILD_DIR)/place_spares.odb
PLACE_SPARES_CLUSTERS := $(BUILD_DIR)/clusters.tcl
PLACE_SPARES_REPORTS  := $(REPORTS)/place_spares
PLACE_SPARES_MAP      := $(BUILD_DIR)/spare_map.csv
PLACE_SPARES_LEFS     := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
                         $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                         $(foreach master,$(MACRO_MASTERS),$(PLATFORM_DIR)/lef/$(master).lef)
# Spares farther than this from their grid places (um) are placed again
# with the design's cells near by free to give way
SPARE_REACH           ?= 10.0
export SPARE_REACH

# The clock-tree stage that starts from this database lets the spare flops'
# tied clock pins pass its check of unclocked registers
ifeq ($(CTS_INPUT_DB),$(PLACE_SPARES_DB))
export ALLOW_TIED_CLOCKS := 1
endif

.PHONY: place-spares spare-map

$(STAMPS)/place_spares: FORCE | $(PLACE_DB)
	$(call stamp,$(PLACE_DB) $(BUILD_DIR)/place.def $(BACKEND_COMMON) flow/place_spares.tcl \
	  scripts/spare_clusters.py scripts/layout_pictures.py,$(SPARE_REACH) $(STAGE_WORDS))

# Cluster places from the placed design
$(PLACE_SPARES_CLUSTERS): $(STAMPS)/place_spares
	$(PYTHON) scripts/spare_clusters.py --def $(BUILD_DIR)/place.def --lef $(PLACE_SPARES_LEFS) --out $@

$(PLACE_SPARES_DB): $(STAMPS)/place_spares $(PLACE_SPARES_CLUSTERS)
	@mkdir -p $(LOGS)
	STAGE_DIR=$(BUILD_DIR) PLACE_DB=$(PLACE_DB) SPARE_CLUSTERS=$(PLACE_SPARES_CLUSTERS) \
	  REPORT_DIR=$(PLACE_SPARES_REPORTS) \
	  $(call run_pnr,flow/place_spares.tcl,$(LOGS)/place_spares.log)

place-spares: $(PLACE_SPARES_DB)

# Map of the spare and tie cells of the final layout
spare-map: $(FINAL_DB) $(PLACE_SPARES_CLUSTERS) scripts/spare_map.py
	$(PYTHON) scripts/spare_map.py --def $(BUILD_DIR)/final.def --clusters $(PLACE_SPARES_CLUSTERS) \
	  --out $(PLACE_SPARES_MAP)
