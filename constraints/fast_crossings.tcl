# Core and transmit domains
# The egress FIFOs cross here: Gray write and read pointers, the Gray count of accepted beats, the clear
# handshake, and FIFO words that the transmit side reads under its synchronized write pointer. So do the scan
# chains, through the lockup latch where a chain passes from transmit to core flops. We bound each
# path to one core period, the shorter of the two, so that no two steps of a Gray count can reach a
# synchronizer out of order and a word has settled before its pointer arrives. Hold has no meaning between
# these unrelated clocks.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_tx]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_tx] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_tx]
set_false_path -hold -from [get_clocks clk_tx] -to [get_clocks clk_core]
