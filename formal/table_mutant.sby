# Read-first against write-first table under the queue pipeline, and the same with
# the written-entry forwarding taken out of the pipeline (task bad, must fail)
[tasks]
proof
bad

[options]
proof: mode prove
proof: depth 4
bad: mode bmc
bad: depth 12

[engines]
smtbmc yices

[script]
read_slang --ignore-assertions kit_cells.sv dqb_clock_gate.sv dqb_arbiter.sv dqb_queue_pipe.sv
expose dqb_queue_pipe/t1_valid_q dqb_queue_pipe/t1_from_t2_q dqb_queue_pipe/t1_from_written_q dqb_queue_pipe/t2_valid_q dqb_queue_pipe/t2_entry_q dqb_queue_pipe/written_entry_q
read_verilog -sv -formal dqb_table_miter.sv
hierarchy -top dqb_table_miter
proc
flatten
opt_clean
# registers behind a clock gate load on clk with the gate's enable
formalff -declockgate
select -assert-none t:$*dff* w:clk %co:+[CLK] %d
prep -top dqb_table_miter

[files]
${FORMAL_SRC}/tb/kit_cells.sv
${FORMAL_SRC}/rtl/dqb_clock_gate.sv
${FORMAL_SRC}/rtl/dqb_arbiter.sv
proof: ${FORMAL_SRC}/rtl/dqb_queue_pipe.sv
bad: ${FORMAL_BAD}/dqb_queue_pipe.sv
formal/dqb_table_miter.sv
