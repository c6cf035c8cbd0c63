# Ingress and traffic-manager feedback, west edge
set core_outside [at_mean_arrival clk_core]
set ingress_inputs [get_ports in_* -filter "direction == input"]
set ingress_outputs [get_ports in_* -filter "direction == output"]
set_input_delay {*}$core_outside -max $ingress_outside $ingress_inputs
set_input_delay {*}$core_outside -min 0 $ingress_inputs
set_output_delay {*}$core_outside -max $ingress_outside $ingress_outputs
set_output_delay {*}$core_outside -min 0 $ingress_outputs

# Egress to the four framers, east edge
set tx_outside [at_mean_arrival clk_tx]
set egress_inputs [get_ports tx* -filter "direction == input"]
set egress_outputs [get_ports tx* -filter "direction == output"]
set_input_delay {*}$tx_outside -max 640 $egress_inputs
set_input_delay {*}$tx_outside -min 0 $egress_inputs
set_output_delay {*}$tx_outside -max 640 $egress_outputs
set_output_delay {*}$tx_outside -min 0 $egress_outputs
