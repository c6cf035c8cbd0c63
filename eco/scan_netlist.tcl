# Netlist of a scan stage's database, for the shift check on a bad copy
read_db $::env(STAGE_DB)
write_verilog $::env(STAGE_NETLIST)
