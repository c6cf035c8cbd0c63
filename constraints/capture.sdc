# At-speed capture

# Mode
# Each controller passes two pulses of its PLL clock, and the register-port mux passes scan_clk.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# Clocks
set constraints_dir [file dirname [info script]]
source [file join $constraints_dir core_clock.tcl]
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_tx -period 1607.5 [get_ports clk_tx]
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup $core_setup_uncertainty [get_clocks clk_core]
set_clock_uncertainty -setup 48.3 [get_clocks clk_tx]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [all_clocks]

source [file join $constraints_dir environment.tcl]
source /opt/signoff/sdc.tcl

# Ingress and egress at full rate
source [file join $constraints_dir fast_ports.tcl]

# Register port against the tester
set scan_outside [at_mean_arrival scan_clk]
set tester_inputs [get_ports {cfg_* rst_cfg_n} -filter "direction == input"]
set tester_outputs [get_ports cfg_* -filter "direction == output"]
set_input_delay {*}$scan_outside -max 5000 $tester_inputs
set_input_delay {*}$scan_outside -min 0 $tester_inputs
set_output_delay {*}$scan_outside -max 5000 $tester_outputs
set_output_delay {*}$scan_outside -min 0 $tester_outputs

# Core and transmit crossings
source [file join $constraints_dir fast_crossings.tcl]

# Core and register-port domains
# The register port runs on scan_clk here, and its handshake and the chains' lockup latch cross as in
# functional mode, with the same bound of one core period and no hold check between the unrelated clocks.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks scan_clk] -to [get_clocks clk_core]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks scan_clk]
set_false_path -hold -from [get_clocks scan_clk] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks scan_clk]

# Static test inputs
# The tester holds rst_core_n, rst_tx_n and scan_domain still through the capture pulses, but they reach logic
# on the PLL clocks, so their 5 ns budget against scan_clk is given as a bound from the port, with no hold check.
set_max_delay 5000 -ignore_clock_latency -from [get_ports {rst_core_n rst_tx_n scan_domain*}]
set_false_path -hold -from [get_ports {rst_core_n rst_tx_n scan_domain*}]

# Chain ends
# scan_in and scan_out move only in shift, and here they meet chain ends on every domain's clock. We give them
# the same 5 ns as bounds from and to the ports, with no hold check.
set_max_delay 5000 -ignore_clock_latency -from [get_ports scan_in*]
set_false_path -hold -from [get_ports scan_in*]
set_max_delay 5000 -ignore_clock_latency -to [get_ports scan_out*]
set_false_path -hold -to [get_ports scan_out*]
