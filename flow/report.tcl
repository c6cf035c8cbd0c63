# Timing of one mode on a saved stage
set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/common.tcl
source $flow_dir/backend.tcl

set_thread_count $::env(THREADS)
set mode $::env(MODE)
set out $::env(REPORT_DIR)
file mkdir $out

read_libraries
read_db $::env(STAGE_DB)
read_sdc $::env(MODE_SDC)
time_gated_registers $::env(MODE)
source $platform_dir/setRC.tcl
estimate_parasitics -placement

# Slack per capturing clock, over all path groups (max-delay paths too)
set wns [dict create]
set tns [dict create]
set failing [dict create]
proc value_or_zero {table key} {
  return [expr {[dict exists $table $key] ? [dict get $table $key] : 0}]
}

proc add_path {path} {
  set clock [get_property $path endpoint_clock]
  set clock_name [expr {$clock eq "" ? "none" : [get_name $clock]}]
  set slack [get_property $path slack]
  if {![dict exists $::wns $clock_name] || $slack < [dict get $::wns $clock_name]} {
    dict set ::wns $clock_name $slack
  }
  if {$slack < 0} {
    dict set ::tns $clock_name [expr {[value_or_zero $::tns $clock_name] + $slack}]
    dict incr ::failing $clock_name
  }
}
foreach group [sta::path_group_names] {
  set worst [find_timing_paths -path_group $group -group_path_count 1 -sort_by_slack]
  set late [find_timing_paths -path_group $group -group_path_count 1000000 \
              -endpoint_path_count 1 -slack_max 0]
  foreach path [concat $worst $late] {
    add_path $path
  }
}
set table [open $out/timing_$mode.txt w]
puts $table [format "%-10s %-8s %10s %12s %8s" clock mode wns_ps tns_ps failing]
foreach clock [lsort [dict keys $wns]] {
  puts $table [format "%-10s %-8s %10.1f %12.1f %8d" $clock $mode [dict get $wns $clock] \
    [value_or_zero $tns $clock] [value_or_zero $failing $clock]]
}
close $table

report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
  -fields {capacitance slew fanout} -digits 1 > $out/paths_$mode.txt
report_failing_paths -format tsv -max_count 200 -file $out/failing_$mode.tsv
report_logic_depth_histogram -num_bins 12 -exclude_buffers > $out/depth_$mode.txt
check_setup -verbose > $out/check_setup_$mode.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical_$mode.txt
