# Setup and hold of one mode at one corner on a stage with its clock trees
set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/common.tcl
source $flow_dir/backend.tcl

set_thread_count $::env(THREADS)
set mode $::env(MODE)
set corner $::env(CORNER)
set out $::env(REPORT_DIR)
file mkdir $out

read_corner_libraries $corner
read_db $::env(STAGE_DB)
set ::clock_tree_built 1

# An extracted SPEF is read ahead of the constraints, as sign-off reads it,
# so that the port budgets take their reference from the routed arrivals
set extracted [file isfile $::env(PARASITICS)]
if {$extracted} {
  read_spef $::env(PARASITICS)
}
read_sdc $::env(MODE_SDC)
time_gated_registers $::env(MODE)
source $platform_dir/setRC.tcl
if {$extracted} {
  set_propagated_clock [all_clocks]
} else {
  read_stage_parasitics
}

# Worst and total slack and endpoint count per capturing clock, over every
# path group. An endpoint counts once per clock, at its worst path.
proc slack_table {delay} {
  set worst [dict create]
  foreach group [sta::path_group_names] {
    set paths [find_timing_paths -path_delay $delay -path_group $group \
      -group_path_count 100000000 -endpoint_path_count 1]
    foreach path $paths {
      set clock [get_property $path endpoint_clock]
      set name [expr {$clock eq "" ? "none" : [get_name $clock]}]
      set pin [get_full_name [get_property $path endpoint]]
      set slack [get_property $path slack]
      if {![dict exists $worst $name $pin] || $slack < [dict get $worst $name $pin]} {
        dict set worst $name $pin $slack
      }
    }
  }
  set table [dict create]
  dict for {name ends} $worst {
    set wns ""
    set tns 0.0
    set failing 0
    dict for {pin slack} $ends {
      if {$wns eq "" || $slack < $wns} {
        set wns $slack
      }
      if {$slack < 0} {
        set tns [expr {$tns + $slack}]
        incr failing
      }
    }
    dict set table $name [list $wns $tns $failing [dict size $ends]]
  }
  return $table
}

set table [open $out/timing_${mode}_${corner}.txt w]
puts $table [format "%-10s %-8s %-6s %-6s %10s %12s %8s %9s" \
  clock mode corner check wns_ps tns_ps failing endpoints]
foreach {delay check} {max setup min hold} {
  set rows [slack_table $delay]
  foreach clock [lsort [dict keys $rows]] {
    lassign [dict get $rows $clock] wns tns failing endpoints
    puts $table [format "%-10s %-8s %-6s %-6s %10.1f %12.1f %8d %9d" \
      $clock $mode $corner $check $wns $tns $failing $endpoints]
  }
}
close $table

report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {capacitance slew fanout} -digits 1 > $out/setup_${mode}_${corner}.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
  -fields {capacitance slew fanout} -digits 1 > $out/hold_${mode}_${corner}.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical_${mode}_${corner}.txt
