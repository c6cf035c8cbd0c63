# The release 1.4 egress FIFO never writes over an unread beat and never reads an entry
# twice, and the same properties on a copy whose room flag misses the write of its own
# cycle (task bad, must fail)
[tasks]
proof
bad

[options]
multiclock on
proof: mode prove
proof: depth 4
bad: mode bmc
bad: depth 80
timeout 600

[engines]
proof: smtbmc yices
bad: abc bmc3

[script]
# the bad task checks the properties alone, so that its counterexample is an overwrite
proof: read_slang --top dqb_egress_room kit_cells.sv dqb_sync.sv dqb_clock_gate.sv dqb_gray_counter.sv dqb_egress_fifo.sv dqb_egress_room.sv
bad: read_slang -G INVARIANTS=0 --top dqb_egress_room kit_cells.sv dqb_sync.sv dqb_clock_gate.sv dqb_gray_counter.sv dqb_egress_fifo.sv dqb_egress_room.sv
prep -top dqb_egress_room

[files]
${FORMAL_SRC}/tb/kit_cells.sv
${FORMAL_SRC}/rtl/dqb_sync.sv
${FORMAL_SRC}/rtl/dqb_clock_gate.sv
${FORMAL_SRC}/rtl/dqb_gray_counter.sv
proof: ${FORMAL_SRC}/rtl/dqb_egress_fifo.sv
bad: ${FORMAL_BAD}/dqb_egress_fifo.sv
formal/dqb_egress_room.sv
