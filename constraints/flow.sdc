# Layout constraints, all modes at once

# Modes
# We hold neither scan_mode nor scan_en, so the PLL clocks and scan_clk both reach the registers through the
# controllers' muxes, and one tree and one round of repair serve every mode: setup at full rate for the
# functional and capture modes, hold on scan_clk for shift. Holding scan_mode at 0 would also tie the
# controllers' clock gates on, which the layout timer reads as passing no edge, and leave the core and
# transmit registers untimed. Sign-off times each mode from its own file.

# Clocks
set constraints_dir [file dirname [info script]]
source [file join $constraints_dir core_clock.tcl]
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_tx -period 1607.5 [get_ports clk_tx]
create_clock -name clk_cfg -period 8000 [get_ports clk_cfg]
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup $core_setup_uncertainty [get_clocks clk_core]
set_clock_uncertainty -setup 48.3 [get_clocks clk_tx]
set_clock_uncertainty -setup 240 [get_clocks clk_cfg]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [all_clocks]

# Clock muxes
# scan_clk shares the two controller muxes and the register-port mux with the PLL clocks and clk_cfg. A mux
# passes one of them at a time on a static select, so they never meet on a path there.
set_clock_groups -logically_exclusive -group scan_clk -group {clk_core clk_tx clk_cfg}

# Clock mux selects
# The selects are static in every mode, so we cut their arcs through the muxes. Otherwise the bounds on the
# test inputs below would run on through the mux outputs into the clock trees, to the macros' clock pins.
set clock_muxes [get_cells {u_occ_core.u_mux.u_mux u_occ_tx.u_mux.u_mux u_cfg_clock_mux.u_mux}]
set_disable_timing -from A2 -to Y $clock_muxes
set_disable_timing -from B2 -to Y $clock_muxes

source [file join $constraints_dir environment.tcl]
source /opt/signoff/sdc.tcl

# Ingress and egress
source [file join $constraints_dir fast_ports.tcl]

# Register port, south edge
set cfg_outside [at_mean_arrival clk_cfg]
set cfg_inputs [get_ports cfg_* -filter "direction == input"]
set cfg_outputs [get_ports cfg_* -filter "direction == output"]
set_input_delay {*}$cfg_outside -max 4000 $cfg_inputs
set_input_delay {*}$cfg_outside -min 0 $cfg_inputs
set_output_delay {*}$cfg_outside -max 4000 $cfg_outputs
set_output_delay {*}$cfg_outside -min 0 $cfg_outputs

# Resets and scan ports against the tester
# The resets meet the controllers' bypass in test modes and a synchronizer otherwise. Their delay against
# scan_clk gives the shift hold repair and covers the bounds of the other modes on these short port nets.
set scan_outside [at_mean_arrival scan_clk]
set tester_inputs [get_ports {rst_*_n scan_in*}]
set_input_delay {*}$scan_outside -max 5000 $tester_inputs
set_input_delay {*}$scan_outside -min 0 $tester_inputs
set_output_delay {*}$scan_outside -max 5000 [get_ports scan_out*]
set_output_delay {*}$scan_outside -min 0 [get_ports scan_out*]

# Core and transmit crossings
source [file join $constraints_dir fast_crossings.tcl]

# Core and register-port domains
# The four-phase handshake and the chains' lockup latch cross here, as in functional mode: one core period on
# every path, no hold check between the unrelated clocks.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_cfg] -to [get_clocks clk_core]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_cfg]
set_false_path -hold -from [get_clocks clk_cfg] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_cfg]

# Scan enable
# scan_en is held by case analysis in both test modes and is asynchronous in functional mode, where it meets
# the controllers' synchronizers and every scan enable. We bound it to one core period so that the scan
# enables settle before the controllers start the capture pulses, and drop hold. The zero delay against
# clk_core only gives the bound a clocked start, which the layout timer needs to count the synchronizers'
# first flops as constrained.
set_input_delay 0 -clock clk_core [get_ports scan_en]
set_max_delay $core_period -ignore_clock_latency -from [get_ports scan_en]
set_false_path -hold -from [get_ports scan_en]

# Static test inputs
# scan_mode and scan_domain change only between patterns. We give them the 5 ns budget of the other tester
# inputs as a bound from the port, with no hold check.
set_max_delay 5000 -ignore_clock_latency -from [get_ports {scan_mode scan_domain*}]
set_false_path -hold -from [get_ports {scan_mode scan_domain*}]

# scan_mode also reaches scan_out through the gate that holds each chain output low in the functional
# mode. The 5 ns bound above and the 5 ns output delay of scan_out would leave nothing for that gate, so
# this port-to-port path gets one scan_clk period, the time between two tester strobes.
set_max_delay 10000 -ignore_clock_latency -from [get_ports scan_mode] -to [get_ports scan_out*]
