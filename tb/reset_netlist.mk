# The four-state reset run on a layout's netlist, with the cell models and
# the netlist copy of tb/netlist.mk (NETLIST, NETLIST_SIM_DIR)

.PHONY: reset-x-netlist reset-x-netlist-bad

# No control output unknown after the resets, on the netlist as on the RTL
reset-x-netlist: $(NETLIST_COPY)
	$(call netlist_file_list,tb/reset_x_tb.sv,$(NETLIST_SIM_DIR)/reset_x.f)
	$(call four_state_netlist_sim,$(NETLIST_SIM_DIR)/reset_x.f,reset_x_tb,$(NETLIST_SIM_DIR)/reset_x.log,$(CORE_PERIOD_ARG))

# The same run on a copy in which channel 0's tvalid register takes an
# unknown input in place of its reset term: this target must fail
reset-x-netlist-bad: $(NETLIST_COPY)
	awk '/g_channel\[0\]\.u_egress\.tvalid_q/ { found = 1 } found && /\.D\(/ { sub(/\.D\([^)]*\)/, ".D(1'"'"'bx)"); found = 0; changed++ } { print } END { if (!changed) exit 1 }' \
	  $(NETLIST_COPY) > $(NETLIST_SIM_DIR)/netlist_bad.v
	@printf '%s\n' macros/*.sv $(NETLIST_SIM_DIR)/netlist_bad.v tb/reset_x_tb.sv > $(NETLIST_SIM_DIR)/reset_x_bad.f
	$(call four_state_netlist_sim,$(NETLIST_SIM_DIR)/reset_x_bad.f,reset_x_tb,$(NETLIST_SIM_DIR)/reset_x_bad.log,$(CORE_PERIOD_ARG))
