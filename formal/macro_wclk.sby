# The queue table macro with its write clock inverted against the real one, and the same
# with the write pins changing at the falling edge (bad_pins) or without the exception
# for a read of the entry being written (bad_exception), both of which must fail
[tasks]
proof
bad_pins
bad_exception

[options]
multiclock on
proof: mode prove
proof: depth 2
bad_pins: mode bmc
bad_pins: depth 8
bad_exception: mode bmc
bad_exception: depth 8

[engines]
smtbmc yices

[script]
read_slang --top macro_wclk_pair fakeregfile_128x64.sv macro_wclk_pair.sv
proof: read_verilog -sv -formal macro_wclk_miter.sv
bad_pins: read_verilog -sv -formal -DBAD_PINS macro_wclk_miter.sv
bad_exception: read_verilog -sv -formal -DBAD_EXCEPTION macro_wclk_miter.sv
prep -top macro_wclk_miter

[files]
${FORMAL_SRC}/macros/fakeregfile_128x64.sv
formal/macro_wclk_pair.sv
formal/macro_wclk_miter.sv
