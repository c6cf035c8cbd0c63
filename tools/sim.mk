# Four-state simulation with Poppy, for the checks that tb/bench.mk and
# tb/netlist.mk run

FOUR_STATE_SIM := poppy

# $(call four_state_sim,file_list,top,log,plusargs) fails on an $error or a
# failed assertion; the plusargs may be left out
define four_state_sim
	$(FOUR_STATE_SIM) sim --timescale 1ns/1ps -f $(1) --top $(2) $(4) > $(3) 2>&1 || { grep -v '^ *Time:' $(3) | head -20; exit 1; }
	@tail -n 1 $(3)
endef

# The kit's cell models, read where the platform keeps them. They hold the
# RVT cells only
KIT_CELL_DIR    ?= $(or $(PLATFORM_DIR),$(FLOW_HOME)/platforms/asap7)/verilog/stdcell
KIT_CELL_MODELS := $(addprefix $(KIT_CELL_DIR)/,asap7sc7p5t_AO_RVT_TT_201020.v \
                   asap7sc7p5t_INVBUF_RVT_TT_201020.v asap7sc7p5t_OA_RVT_TT_201020.v \
                   asap7sc7p5t_SEQ_RVT_TT_220101.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v empty.v)

NETLIST_SIM_SECONDS ?= 120

# $(call four_state_netlist_sim,file_list,top,log,plusargs): a netlist from X
# with the kit's cell models and no timing; fails as four_state_sim does, and
# on a run longer than NETLIST_SIM_SECONDS
define four_state_netlist_sim
	@for model in $(KIT_CELL_MODELS); do test -f $$model || { echo "missing cell model $$model"; exit 1; }; done
	timeout $(NETLIST_SIM_SECONDS) $(FOUR_STATE_SIM) sim --timescale 1ns/1ps -nospecify $(KIT_CELL_MODELS) -f $(1) --top $(2) $(4) > $(3) 2>&1 \
	  || { grep -v '^ *Time:' $(3) | head -20; exit 1; }
	@tail -n 1 $(3)
endef
