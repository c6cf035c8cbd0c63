# Registers of release 1.0 whose next state changes in release 1.1; the
# new registers are found by name
u_regs.in_xoff_q[*
u_regs.read_data_q[0]$*
u_regs.read_data_q[1]$*
u_regs.read_data_q[2]$*
u_regs.read_data_q[3]$*
u_regs.read_data_q[4]$*
u_regs.read_data_q[5]$*
u_regs.read_data_q[6]$*
u_regs.read_data_q[7]$*
u_regs.read_data_q[8]$*
u_regs.read_data_q[9]$*
u_regs.read_data_q[10]$*
