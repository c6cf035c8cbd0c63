# The constraints of one mode as the timer holds them, written out in full,
# so that two sets of constraint files can be compared by what they give
# rather than by their text
set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/common.tcl

read_libraries
read_db $::env(STAGE_DB)
read_sdc $::env(MODE_SDC)
write_sdc -no_timestamp -digits 4 $::env(WRITTEN_SDC)
