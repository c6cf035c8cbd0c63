# Equivalence of the placed netlist with the RTL: gatesyn writes the RTL as
# the reference, and eqcheck proves the netlist against it

EQCHECK        := eqcheck
EQCHECK_REF    := gatesyn ref
EQCHECK_WALL_S ?= 600
EQCHECK_THREADS ?= 4

DESIGN_TOP        ?= cotinga_dqb
PLACED_NETLIST    ?= $(or $(BUILD_DIR),build/$(DESIGN_TOP))/place.v
SYNTH_DIR         ?= $(or $(BUILD_DIR),build/$(DESIGN_TOP))/synth
# EQUIVALENCE_RTL names the RTL of another release than design.json's
EQUIVALENCE_RTL   ?=
# EQUIVALENCE_PARAMS sets parameters of the reference's top (NAME=VALUE ...)
EQUIVALENCE_PARAMS    ?=
# EQUIVALENCE_DIR is the run's folder under build/
EQUIVALENCE_DIR       ?= eqcheck
EQCHECK_RTL       ?= $(or $(EQUIVALENCE_RTL),$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))
EQCHECK_PLATFORM  ?= $(or $(PLATFORM_DIR),$(FLOW_HOME)/platforms/asap7)
EQCHECK_LIBERTY   ?= $(foreach vt,LVT RVT SLVT,$(sort $(wildcard $(EQCHECK_PLATFORM)/lib/NLDM/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*))) \
                     $(foreach macro,fakeram7_256x256 fakeram7_256x32 fakeregfile_128x64,$(EQCHECK_PLATFORM)/lib/NLDM/$(macro).lib)
EQCHECK_CLOCKS    := clk_core clk_tx clk_cfg scan_clk
EQCHECK_SCAN_OUTS := scan_out

eqcheck_comma := ,
eqcheck_space := $(subst ,, )
eqcheck_list = [$(subst $(eqcheck_space),$(eqcheck_comma)$(eqcheck_space),$(strip $(foreach item,$(1),'$(item)')))]

# eqcheck refuses a path through a link, and inputs in its own folder, so it
# runs in the real build folder with its inputs one folder below. Only exit 0
# is a proof.
.PHONY: equivalence
equivalence: $(PLACED_NETLIST)
	@set -e; \
	test -n "$(strip $(EQCHECK_LIBERTY))" || { echo "eqcheck: no Liberty files given"; exit 1; }; \
	test -d $(SYNTH_DIR)/stages || { echo "eqcheck: no synthesis stages in $(SYNTH_DIR)"; exit 1; }; \
	mkdir -p build; \
	dir=$$(cd build && pwd -P)/$(EQUIVALENCE_DIR); \
	rm -rf "$$dir"; \
	mkdir -p "$$dir/in"; \
	$(EQCHECK_REF) --top $(DESIGN_TOP) $(foreach lib,$(EQCHECK_LIBERTY),--lib $(lib)) \
	  $(if $(PREFETCH_DEPTH),-G PREFETCH_DEPTH=$(PREFETCH_DEPTH)) \
	  $(foreach param,$(EQUIVALENCE_PARAMS),-G $(param)) \
	  $(foreach port,$(EQCHECK_SCAN_OUTS),--remove-port $(port)) \
	  --findings "$$dir/in/findings.txt" \
	  -o "$$dir/in/reference.v" $(EQCHECK_RTL) > "$$dir/reference.log" 2>&1 \
	  || { tail -20 "$$dir/reference.log"; exit 1; }; \
	python3 tools/remove_ports.py --top $(DESIGN_TOP) $(foreach port,$(EQCHECK_SCAN_OUTS),--port $(port)) \
	  $(PLACED_NETLIST) "$$dir/in/netlist.v"; \
	cp -r $(SYNTH_DIR)/stages "$$dir/in/stages"; \
	golden_x=free; \
	if grep -Eq '^(x|undriven|full_case|parallel_case) ' "$$dir/in/findings.txt"; then \
	  golden_x=dont_care; \
	  echo "eqcheck: the RTL leaves values open, so an x of the reference may take any value:"; \
	  grep -E '^(x|undriven|full_case|parallel_case) ' "$$dir/in/findings.txt"; \
	fi; \
	sed -e "s|@TOP@|$(DESIGN_TOP)|g" \
	    -e "s|@LIBERTY@|$(call eqcheck_list,$(abspath $(EQCHECK_LIBERTY)))|" \
	    -e "s|@CLOCKS@|$(call eqcheck_list,$(EQCHECK_CLOCKS))|" \
	    -e "s|@WALL_S@|$(EQCHECK_WALL_S)|" \
	    -e "s|@THREADS@|$(EQCHECK_THREADS)|" \
	    -e "s|@GOLDEN_X@|$$golden_x|" \
	    tools/eqcheck_job.yaml > "$$dir/job.yaml"; \
	cd "$$dir"; \
	status=0; \
	$(EQCHECK) --config job.yaml > eqcheck.log 2>&1 || status=$$?; \
	tail -5 eqcheck.log; \
	test $$status -eq 0 || { echo "eqcheck: exit $$status, no proof"; exit 1; }
