# Power by cell group, and of the spare and tie cells, of a saved stage at
# one corner (ps, fF)
set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/common.tcl
source $flow_dir/backend.tcl

set_thread_count $::env(THREADS)
file mkdir [file dirname $::env(POWER_REPORT)]
read_corner_libraries $::env(CORNER)
read_db $::env(STAGE_DB)
set ::clock_tree_built 1
read_spef $::env(PARASITICS)
read_sdc $::env(MODE_SDC)
source $platform_dir/setRC.tcl
set_propagated_clock [all_clocks]

report_power -digits 6 -format json > $::env(POWER_REPORT)
set spares [get_cells -quiet spare_*]
if {[llength $spares] > 0} {
  report_power -instances $spares -digits 6 -format json > [file rootname $::env(POWER_REPORT)]_spares.json
}
