# Functional mode

# Mode
# scan_mode low selects the PLL clocks in both controllers and clk_cfg at the register-port mux.
set_case_analysis 0 [get_ports scan_mode]

# Clocks
set constraints_dir [file dirname [info script]]
source [file join $constraints_dir core_clock.tcl]
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_tx -period 1607.5 [get_ports clk_tx]
create_clock -name clk_cfg -period 8000 [get_ports clk_cfg]
set_clock_uncertainty -setup $core_setup_uncertainty [get_clocks clk_core]
set_clock_uncertainty -setup 48.3 [get_clocks clk_tx]
set_clock_uncertainty -setup 240 [get_clocks clk_cfg]
set_clock_uncertainty -hold 8 [all_clocks]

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

# Core and transmit crossings
source [file join $constraints_dir fast_crossings.tcl]

# Core and register-port domains
# The four-phase handshake crosses here: request, acknowledge and restart levels through synchronizers, with
# address, data and read data held still while they are in flight, and so do the scan chains through their
# lockup latch from core to register-port flops. We bound each path to one core period so the held words
# settle well before the synchronized level that qualifies them, and drop hold between the unrelated clocks.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_cfg] -to [get_clocks clk_core]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_cfg]
set_false_path -hold -from [get_clocks clk_cfg] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_cfg]

# Resets and scan enable
# These are asynchronous here. The resets meet only their two-flop synchronizers, and scan_en meets the clock
# controllers' synchronizers and, once the chains are stitched, every scan enable. We bound them to one core
# period and drop hold. For scan_en the bound also makes every scan enable settle before the controllers
# start the capture pulses, two PLL cycles after their synchronizers see it fall.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_core_n rst_tx_n rst_cfg_n scan_en}]
set_false_path -hold -from [get_ports {rst_core_n rst_tx_n rst_cfg_n scan_en}]

# Chain heads
# scan_in moves only in shift. Here it meets the first flop of each chain, on any domain's clock, so we give
# it the 5 ns of the test modes as a bound from the port, with no hold check.
set_max_delay 5000 -ignore_clock_latency -from [get_ports scan_in*]
set_false_path -hold -from [get_ports scan_in*]
