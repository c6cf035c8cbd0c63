# Scan shift

# Mode
# Both controllers and the register-port mux pass scan_clk, so one clock shifts every chain.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# Clocks
set constraints_dir [file dirname [info script]]
source [file join $constraints_dir core_clock.tcl]
# The controllers' own flops stay on the PLL clocks through shift, so both PLL clocks are kept for them.
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_tx -period 1607.5 [get_ports clk_tx]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -setup $core_setup_uncertainty [get_clocks clk_core]
set_clock_uncertainty -setup 48.3 [get_clocks clk_tx]
set_clock_uncertainty -hold 8 [all_clocks]

source [file join $constraints_dir environment.tcl]
source /opt/signoff/sdc.tcl

# Ports against the tester
set scan_outside [at_mean_arrival scan_clk]
set tester_inputs [get_ports {in_* tx* cfg_* rst_*_n scan_in*} -filter "direction == input"]
set_input_delay {*}$scan_outside -max 5000 $tester_inputs
set_input_delay {*}$scan_outside -min 0 $tester_inputs
set_output_delay {*}$scan_outside -max 5000 [all_outputs]
set_output_delay {*}$scan_outside -min 0 [all_outputs]

# Capture domain select
# The tester sets scan_domain between patterns, and it reaches only the controllers' counters on the PLL clocks.
# We give its 5 ns budget against scan_clk as a bound from the port, with no hold check.
set_max_delay 5000 -ignore_clock_latency -from [get_ports scan_domain*]
set_false_path -hold -from [get_ports scan_domain*]
