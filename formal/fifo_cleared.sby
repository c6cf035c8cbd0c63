# The four channels' egress FIFOs pulse cleared in the same cycles, and the same with
# channel 3's FIFO left out of the tx reset (task bad, must fail)
[tasks]
proof
bad

[options]
multiclock on
mode prove

[engines]
abc pdr

[script]
read_slang --ignore-assertions --keep-hierarchy --top cotinga_dqb --blackboxed-module fakeram7_256x256 --blackboxed-module fakeram7_256x32 --blackboxed-module fakeregfile_128x64 --blackboxed-module ICGx1_ASAP7_75t_R --blackboxed-module AO22x2_ASAP7_75t_R --blackboxed-module INVx2_ASAP7_75t_R fakeram7_256x256.sv fakeram7_256x32.sv fakeregfile_128x64.sv kit_cells.sv dqb_sync.sv dqb_reset_sync.sv dqb_clock_gate.sv dqb_clock_mux.sv dqb_occ.sv dqb_gray_counter.sv dqb_sram_cell.sv dqb_sram_link.sv dqb_sram_table.sv dqb_ingress.sv dqb_alloc.sv dqb_queue_pipe.sv dqb_sched.sv dqb_arbiter.sv dqb_xbar.sv dqb_prefetch.sv dqb_egress_fifo.sv dqb_egress.sv dqb_migrate.sv dqb_cfg_port.sv dqb_regs.sv cotinga_dqb.sv
expose cotinga_dqb/core_clk cotinga_dqb/tx_clk cotinga_dqb/core_rst_n cotinga_dqb/fifo_cleared
read_verilog -sv -formal dqb_fifo_cleared.sv
hierarchy -top dqb_fifo_cleared
proc
# clocks and reset synchronizers are free, and the count catches a renamed instance
select -assert-count 4 cotinga_dqb/u_occ_core cotinga_dqb/u_occ_tx cotinga_dqb/u_core_reset_sync cotinga_dqb/u_tx_reset_sync
cutpoint cotinga_dqb/u_occ_core cotinga_dqb/u_occ_tx cotinga_dqb/u_core_reset_sync cotinga_dqb/u_tx_reset_sync
select -assert-count 4 cotinga_dqb/g_channel*u_egress_fifo
flatten
cutpoint -blackbox
prep -top dqb_fifo_cleared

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
${FORMAL_SRC}/rtl/dqb_cfg_port.sv
${FORMAL_SRC}/rtl/dqb_regs.sv
proof: ${FORMAL_SRC}/rtl/cotinga_dqb.sv
bad: ${FORMAL_BAD}/cotinga_dqb.sv
formal/dqb_fifo_cleared.sv
