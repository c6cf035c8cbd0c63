# Worst setup and hold at the enables of the clock gates, in one mode at one
# corner, on a stage's parasitics
set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/common.tcl
source $flow_dir/backend.tcl

set_thread_count $::env(THREADS)
set mode $::env(MODE)
set corner $::env(CORNER)
file mkdir $::env(REPORT_DIR)

read_corner_libraries $corner
read_db $::env(STAGE_DB)
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
time_gated_registers $mode
source $platform_dir/setRC.tcl
read_stage_parasitics

# Every gate in the trees, the controllers' own gates aside
set enables {}
foreach controller {u_occ_core u_occ_tx u_cfg_clock_mux} {
  foreach gate [tree_clock_gates [clock_root_net $controller]] {
    lappend enables [get_pins [$gate getName]/ENA]
  }
}
if {[llength $enables] == 0} {
  error "no clock gate in the trees"
}

set report [open $::env(REPORT_DIR)/gating_${mode}_${corner}.txt w]
puts $report [format "%-8s %-6s %-6s %10s  %s" mode corner check slack_ps "worst enable path"]
foreach {check delay} {setup max hold min} {
  set ends [find_timing_paths -path_delay $delay -to $enables -group_path_count 1 -endpoint_path_count 1]
  if {[llength $ends] == 0} {
    error "no $check path reaches a gate's enable in $mode at $corner"
  }
  set path_end [lindex $ends 0]
  set start [get_full_name [get_property $path_end startpoint]]
  set end [get_full_name [get_property $path_end endpoint]]
  puts $report [format "%-8s %-6s %-6s %10.1f  %s to %s" $mode $corner $check [get_property $path_end slack] $start $end]
}
puts $report "gates: [llength $enables]"
close $report
