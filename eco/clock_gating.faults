# Faults of the release 1.3 clock gates, one bad copy each, for make
# rel13-bench-bad: name | file under rtl/ | checks that must fail, bench runs
# separated by ";" or scan-shift | sed script applied to that file of the copy

# reset term missing from a gate of registers with a reset value
flags_without_reset      | dqb_queue_pipe.sv  | +test=resets_core +seed=1 +verilator+rand+reset+2 +verilator+seed+1;+test=resets_core +seed=3 | s/\.enable      (!rst_n || range_update),/.enable      (range_update),/
held_limit_without_reset | dqb_regs.sv        | +test=resets_core +seed=1 +verilator+rand+reset+2 +verilator+seed+1;+test=resets_core +seed=3 | s/\.enable      (!rst_n || held_limit_write),/.enable      (held_limit_write),/
# A stop flag left set by a core reset keeps its ONU off its channel once
# cells come for it again, as they do in the stop_reset test, which
# test=release_1_3 runs first. The resets_core runs send none to the ONUs
# that were stopped, so there only the random start catches it (seed 3
# leaves seven of them set and passes).
stop_without_reset       | dqb_migrate.sv     | +test=resets_core +seed=1 +verilator+rand+reset+2 +verilator+seed+1;+test=release_1_3 | s/\.enable      (!rst_n || range_write),/.enable      (range_write),/

# reset term added where the registers have none
fifo_entry_in_reset      | dqb_egress_fifo.sv | +test=resets_core +seed=1 +verilator+rand+reset+2 +verilator+seed+1;+test=resets_core +seed=3 | s/\.enable      (entry_write),/.enable      (!core_rst_n || entry_write),/

# wrong strobe or wrong member of a group
enqueue_count_on_write   | dqb_regs.sv        | +test=regs;+test=review | s/\.enable      (!rst_n || enqueue_accepted),/.enable      (!rst_n || register_write),/
dequeue_count_on_write   | dqb_regs.sv        | +test=regs;+test=review | s/\.enable      (!rst_n || dequeue_done\[channel\]),/.enable      (!rst_n || register_write),/
fifo_entry_next_index    | dqb_egress_fifo.sv | +test=workload;+test=latency | s/(write_count_q\[3:0\] == 4'(entry))/(write_count_q[3:0] == 4'(entry + 1))/
prefetch_slot_swapped    | dqb_prefetch.sv    | +test=workload;+test=latency | s/(write_slot_q == POINTER_WIDTH'(slot))/(read_slot_q == POINTER_WIDTH'(slot))/
flags_range_low_bits     | dqb_queue_pipe.sv  | +test=workload;+test=full | s/(t2_onu_q\[7:3\] == 5'(range))/(t2_onu_q[4:0] == 5'(range))/
ticks_on_start_only      | dqb_migrate.sv     | +test=migrate;+test=migrate +seed=2 | s/\.enable      (start\[slot\] || tick_step),/.enable      (start[slot]),/
threshold_channel_zero   | dqb_regs.sv        | +test=regs | s/&& (access_address_q\[1:0\] == 2'(channel));/\&\& (access_address_q[1:0] == 2'd0);/

# test enable tied off, so shift does not clock the registers behind the gate
force_gate_no_test       | dqb_regs.sv        | scan-shift | /u_gate_force (/,/);/s/\.test_enable (scan_en)/.test_enable (1'b0)/
fifo_gates_no_test       | dqb_egress_fifo.sv | scan-shift | s/\.test_enable (scan_en)/.test_enable (1'b0)/
