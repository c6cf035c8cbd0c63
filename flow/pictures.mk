# Pictures of a layout at one scale and frame: the floorplan by unit, the
# routed signal wires and, when names or prefixes are given, highlighted cells

PICTURE_DEF    ?= $(BUILD_DIR)/final.def
PICTURE_DIR    ?= $(REPORTS)/pictures
PICTURE_WIDTH  ?= 1200
PICTURE_LEFS   ?= $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
                  $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                  $(foreach master,$(MACRO_MASTERS),$(PLATFORM_DIR)/lef/$(master).lef)
# A file of instance names, one a line, and name prefixes to highlight
PICTURE_NAMES  ?=
PICTURE_PREFIX ?=

PICTURE_COMMAND = $(PYTHON) scripts/layout_pictures.py --def $(PICTURE_DEF) --lef $(PICTURE_LEFS) \
                  --out-dir $(PICTURE_DIR) --width $(PICTURE_WIDTH) \
                  $(if $(PICTURE_NAMES),--highlight-names $(PICTURE_NAMES)) \
                  $(if $(PICTURE_PREFIX),--highlight-prefix $(PICTURE_PREFIX))

.PHONY: pictures picture-highlight

# No rule builds the DEF here, so a missing layout stops the target
pictures:
	$(PICTURE_COMMAND) --pictures floorplan layout $(if $(PICTURE_NAMES)$(PICTURE_PREFIX),highlight)

picture-highlight:
	$(PICTURE_COMMAND) --pictures highlight
