# Faults of the release 1.2 change, one bad copy each, for make
# rel12-bench-bad: name | bench runs that must fail, separated by ";" | sed
# script applied to rtl/dqb_regs.sv of the copy
pin_after_flop      | +test=regs;+test=review | s/assign in_xoff = in_xoff_q;/assign in_xoff = in_xoff_q | xoff_force_q;/
force_out_of_state  | +test=regs;+test=review | s/in_xoff_q\[channel\] <= xoff_force_q\[channel\]/in_xoff_q[channel] <= 1'b0/;s/assign in_xoff = in_xoff_q;/assign in_xoff = in_xoff_q | xoff_force_q;/
no_core_reset       | +test=resets_core +seed=3 | s/xoff_force_q <= 4'd0;/xoff_force_q <= xoff_force_q;/
alias_hysteresis    | +test=regs;+test=review | s/register_write && access_address_q == ADDRESS_XOFF_FORCE)/register_write \&\& (access_address_q == ADDRESS_XOFF_FORCE || access_address_q == ADDRESS_XOFF_HYSTERESIS))/
decode_without_bit3 | +test=regs | s/register_write && access_address_q == ADDRESS_XOFF_FORCE)/register_write \&\& {access_address_q[9:4], 1'b0, access_address_q[2:0]} == ADDRESS_XOFF_FORCE)/
cleared_by_h_write  | +test=regs;+test=review | s/    end else if (register_write && access_address_q == ADDRESS_XOFF_FORCE) begin/    end else if (register_write \&\& access_address_q == ADDRESS_XOFF_HYSTERESIS) begin\n      xoff_force_q <= 4'd0;\n&/
written_by_migrate  | +test=review | s/register_write && access_address_q == ADDRESS_XOFF_FORCE)/register_write \&\& (access_address_q == ADDRESS_XOFF_FORCE || access_address_q == ADDRESS_MIGRATE))/
id_of_1_1           | +test=regs;+test=resets_tx_cfg +seed=2 +verilator+rand+reset+2 +verilator+seed+2 | s/32'h0DB0_0102/32'h0DB0_0101/
read_without_bit3   | +test=regs | s/{28'd0, xoff_force_q}/{29'd0, xoff_force_q[2:0]}/
write_a_cycle_late  | +test=regs;+test=review | s/^  logic \[3:0\]        xoff_force_q;/&\n  logic              force_write_q;/;s/^  assign register_write .*/&\n  always_ff @(posedge clk) force_write_q <= register_write \&\& access_address_q == ADDRESS_XOFF_FORCE;/;s/end else if (register_write && access_address_q == ADDRESS_XOFF_FORCE) begin/end else if (force_write_q) begin/
channels_reversed   | +test=regs;+test=review | s/xoff_force_q\[channel\]/xoff_force_q[3 - channel]/
any_bit_forces_all  | +test=regs | s/xoff_force_q\[channel\]/(|xoff_force_q)/
