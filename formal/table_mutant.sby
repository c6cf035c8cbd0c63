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
read_slang --ignore-assertions dqb_arbiter.sv dqb_queue_pipe.sv
expose dqb_queue_pipe/t1_valid_q dqb_queue_pipe/t1_from_t2_q dqb_queue_pipe/t1_from_written_q dqb_queue_pipe/t2_valid_q dqb_queue_pipe/t2_entry_q dqb_queue_pipe/written_entry_q
read_verilog -sv -formal dqb_table_miter.sv
prep -top dqb_table_miter

[files]
rtl/dqb_arbiter.sv
proof: rtl/dqb_queue_pipe.sv
bad: ${FORMAL_BAD}/dqb_queue_pipe.sv
formal/dqb_table_miter.sv
