# Ports of the patch logic (eco/xoff_force_eco.sv) and what drives or takes
# them in the spare base: the QN net of a register, the next-state net at a
# register's D pin, a net of the core reset's buffer tree of one polarity,
# or the clock and scan enable of the nearest register of the block
# port                   kind   instance and more
clk                      clock  u_regs.*
core_rst_n               tree   core_rst_n_q$_DFF_P_ QN inverted
access_q_n               qn     u_regs.access_q$_SDFF_PP0_
access_write_q_n         qn     u_regs.access_write_q$_DFFE_PP_
access_address_q_n[0]    qn     u_regs.access_address_q[0]$_DFFE_PP_
access_address_q_n[1]    qn     u_regs.access_address_q[1]$_DFFE_PP_
access_address_q_n[2]    qn     u_regs.access_address_q[2]$_DFFE_PP_
access_address_q_n[3]    qn     u_regs.access_address_q[3]$_DFFE_PP_
access_address_q_n[4]    qn     u_regs.access_address_q[4]$_DFFE_PP_
access_address_q_n[5]    qn     u_regs.access_address_q[5]$_DFFE_PP_
access_address_q_n[6]    qn     u_regs.access_address_q[6]$_DFFE_PP_
access_address_q_n[7]    qn     u_regs.access_address_q[7]$_DFFE_PP_
access_address_q_n[8]    qn     u_regs.access_address_q[8]$_DFFE_PP_
access_address_q_n[9]    qn     u_regs.access_address_q[9]$_DFFE_PP_
access_data_q_n[0]       qn     u_regs.access_data_q[0]$_DFFE_PP_
access_data_q_n[1]       qn     u_regs.access_data_q[1]$_DFFE_PP_
access_data_q_n[2]       qn     u_regs.access_data_q[2]$_DFFE_PP_
access_data_q_n[3]       qn     u_regs.access_data_q[3]$_DFFE_PP_
in_xoff_next[0]          d      u_regs.in_xoff_q[0]$_SDFF_PP0_
in_xoff_next[1]          d      u_regs.in_xoff_q[1]$_SDFF_PP0_
in_xoff_next[2]          d      u_regs.in_xoff_q[2]$_SDFF_PP0_
in_xoff_next[3]          d      u_regs.in_xoff_q[3]$_SDFF_PP0_
read_data_next[0]        d      u_regs.read_data_q[0]$_SDFFE_PP0P_
read_data_next[1]        d      u_regs.read_data_q[1]$_SDFFE_PP0P_
read_data_next[2]        d      u_regs.read_data_q[2]$_SDFFE_PP0P_
read_data_next[3]        d      u_regs.read_data_q[3]$_SDFFE_PP0P_
in_xoff_d[0]             to_d   u_regs.in_xoff_q[0]$_SDFF_PP0_
in_xoff_d[1]             to_d   u_regs.in_xoff_q[1]$_SDFF_PP0_
in_xoff_d[2]             to_d   u_regs.in_xoff_q[2]$_SDFF_PP0_
in_xoff_d[3]             to_d   u_regs.in_xoff_q[3]$_SDFF_PP0_
read_data_d[0]           to_d   u_regs.read_data_q[0]$_SDFFE_PP0P_
read_data_d[1]           to_d   u_regs.read_data_q[1]$_SDFFE_PP0P_
read_data_d[2]           to_d   u_regs.read_data_q[2]$_SDFFE_PP0P_
read_data_d[3]           to_d   u_regs.read_data_q[3]$_SDFFE_PP0P_
