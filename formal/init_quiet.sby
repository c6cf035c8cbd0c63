# No queue operation enters the pipeline out of reset while the table is initialized,
# and the same with the register port let through during initialization (task bad, must fail)
[tasks]
proof
bad

[options]
mode prove

[engines]
abc pdr

[script]
read_slang --ignore-assertions --keep-hierarchy --top cotinga_dqb --blackboxed-module fakeram7_256x256 --blackboxed-module fakeram7_256x32 --blackboxed-module fakeregfile_128x64 --blackboxed-module AO22x2_ASAP7_75t_R --blackboxed-module INVx2_ASAP7_75t_R fakeram7_256x256.sv fakeram7_256x32.sv fakeregfile_128x64.sv kit_cells.sv dqb_sync.sv dqb_reset_sync.sv dqb_clock_gate.sv dqb_clock_mux.sv dqb_occ.sv dqb_gray_counter.sv dqb_sram_cell.sv dqb_sram_link.sv dqb_sram_table.sv dqb_ingress.sv dqb_alloc.sv dqb_queue_pipe.sv dqb_sched.sv dqb_arbiter.sv dqb_xbar.sv dqb_prefetch.sv dqb_egress_fifo.sv dqb_egress.sv dqb_migrate.sv dqb_cfg_port.sv dqb_regs.sv cotinga_dqb.sv
expose cotinga_dqb/core_clk cotinga_dqb/core_rst_n cotinga_dqb/init_active cotinga_dqb/table_read_enable
read_verilog -sv -formal dqb_init_quiet.sv
hierarchy -top dqb_init_quiet
proc
# the clock controllers, the transmit and register clock domains, the crossbar and
# the prefetch buffers are left free, and the counts catch a renamed instance
select -assert-count 18 cotinga_dqb/u_occ_core cotinga_dqb/u_occ_tx cotinga_dqb/u_cfg_clock_mux cotinga_dqb/u_tx_reset_sync cotinga_dqb/u_cfg_reset_sync cotinga_dqb/u_xbar cotinga_dqb/g_channel*u_prefetch cotinga_dqb/g_channel*u_egress_fifo cotinga_dqb/g_channel*u_egress
cutpoint cotinga_dqb/u_occ_core cotinga_dqb/u_occ_tx cotinga_dqb/u_cfg_clock_mux cotinga_dqb/u_tx_reset_sync cotinga_dqb/u_cfg_reset_sync cotinga_dqb/u_xbar cotinga_dqb/g_channel*u_prefetch cotinga_dqb/g_channel*u_egress_fifo cotinga_dqb/g_channel*u_egress
select -assert-count 7 dqb_cfg_port$*/w:cfg_request_q dqb_cfg_port$*/w:cfg_ack_q dqb_cfg_port$*/w:held_write_q dqb_cfg_port$*/w:held_address_q dqb_cfg_port$*/w:held_write_data_q dqb_cfg_port$*/w:cfg_read_data_q dqb_cfg_port$*/w:core_ack_sync
cutpoint dqb_cfg_port$*/w:cfg_request_q dqb_cfg_port$*/w:cfg_ack_q dqb_cfg_port$*/w:held_write_q dqb_cfg_port$*/w:held_address_q dqb_cfg_port$*/w:held_write_data_q dqb_cfg_port$*/w:cfg_read_data_q dqb_cfg_port$*/w:core_ack_sync
flatten
cutpoint -blackbox
opt_clean
# registers behind a clock gate load on the core clock with the gate's enable
formalff -declockgate
select -assert-none t:$*dff* w:core_clk %co:+[CLK] %d
# the core flops step on the solver's clock, and the other kit cells and macros are free
formalff -clk2ff
# and the cut core clock is low between edges, as sby takes every clock it replaces
formalff -assume
setattr -unset replaced_by_gclk w:*
prep -top dqb_init_quiet

[files]
${FORMAL_SRC}/macros/fakeram7_256x256.sv
${FORMAL_SRC}/macros/fakeram7_256x32.sv
${FORMAL_SRC}/macros/fakeregfile_128x64.sv
${FORMAL_SRC}/tb/kit_cells.sv
${FORMAL_SRC}/rtl/dqb_sync.sv
${FORMAL_SRC}/rtl/dqb_reset_sync.sv
${FORMAL_SRC}/rtl/dqb_clock_gate.sv
${FORMAL_SRC}/rtl/dqb_clock_mux.sv
${FORMAL_SRC}/rtl/dqb_occ.sv
${FORMAL_SRC}/rtl/dqb_gray_counter.sv
${FORMAL_SRC}/rtl/dqb_sram_cell.sv
${FORMAL_SRC}/rtl/dqb_sram_link.sv
${FORMAL_SRC}/rtl/dqb_sram_table.sv
${FORMAL_SRC}/rtl/dqb_ingress.sv
${FORMAL_SRC}/rtl/dqb_alloc.sv
${FORMAL_SRC}/rtl/dqb_queue_pipe.sv
${FORMAL_SRC}/rtl/dqb_sched.sv
${FORMAL_SRC}/rtl/dqb_arbiter.sv
${FORMAL_SRC}/rtl/dqb_xbar.sv
${FORMAL_SRC}/rtl/dqb_prefetch.sv
${FORMAL_SRC}/rtl/dqb_egress_fifo.sv
${FORMAL_SRC}/rtl/dqb_egress.sv
${FORMAL_SRC}/rtl/dqb_migrate.sv
proof: ${FORMAL_SRC}/rtl/dqb_cfg_port.sv
bad: ${FORMAL_BAD}/dqb_cfg_port.sv
${FORMAL_SRC}/rtl/dqb_regs.sv
${FORMAL_SRC}/rtl/cotinga_dqb.sv
formal/dqb_init_quiet.sv
