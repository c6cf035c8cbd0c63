# Slack of every path class through the SRAM macros, with the macros' delays
# and checks scaled by MACRO_LATE at the slow corner (setup) or MACRO_EARLY
# at the fast corner (hold), in one mode on the final layout
set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/common.tcl
source $flow_dir/backend.tcl

set_thread_count $::env(THREADS)
set mode $::env(MODE)
set corner $::env(CORNER)
set out $::env(REPORT_DIR)
file mkdir $out

switch -- $corner {
  SS { lassign {max setup late MACRO_LATE} delay check side scale_name }
  FF { lassign {min hold early MACRO_EARLY} delay check side scale_name }
  default { error "macro margins are timed at SS or FF, not $corner" }
}
set scale $::env($scale_name)
if {![string is double -strict $scale] || $scale < 0.5 || $scale > 3.0} {
  error "$scale_name is '$scale', not a scale factor"
}

read_corner_libraries $corner
read_db $::env(STAGE_DB)
set ::clock_tree_built 1

# The extracted SPEF goes ahead of the constraints, as in the timing reports
if {![file isfile $::env(PARASITICS)]} {
  error "parasitics file $::env(PARASITICS) is missing"
}
read_spef $::env(PARASITICS)
read_sdc $::env(MODE_SDC)
source $platform_dir/setRC.tcl
set_propagated_clock [all_clocks]

# Macro scaling
# These replace the macros' derate from the constraints and, unlike it, also
# scale their setup and hold checks. The cells keep their 5% OCV.
foreach master $macro_masters {
  set_timing_derate -$side $scale -cell_delay [get_lib_cells */$master]
  set_timing_derate -$side $scale -cell_check [get_lib_cells */$master]
}

proc macro_pins {patterns} {
  set pins [get_pins -quiet $patterns]
  if {[llength $pins] == 0} {
    error "no macro pins match $patterns"
  }
  return $pins
}

set cell_bank g_bank*.u_cell_bank.u_macro
set link_bank g_bank*.u_link_bank.u_macro
set table g_table*.u_table.u_macro

# Path classes: name, then -through or -to, then the macro pins
set classes [list \
  cell_bank_write       -to      [macro_pins "$cell_bank/wd_in* $cell_bank/we_in $cell_bank/ce_in"] \
  cell_bank_address     -to      [macro_pins "$cell_bank/addr_in*"] \
  cell_bank_crossbar    -through [macro_pins "$cell_bank/rd_out*"] \
  link_write            -to      [macro_pins "$link_bank/wd_in* $link_bank/we_in $link_bank/ce_in"] \
  link_address          -to      [macro_pins "$link_bank/addr_in*"] \
  link_read             -through [macro_pins "$link_bank/rd_out*"] \
  table_read_to_update  -through [macro_pins "$table/rdata_out*"] \
  table_update_to_write -to      [macro_pins "$table/wdata_in* $table/waddr_in* $table/wen_in $table/wmask_in*"] \
  table_read_address    -to      [macro_pins "$table/raddr_in* $table/ren_in"]]

# Arrival of the clock at the register or macro that launches a path
proc launch_clock_arrival {start_pin delay} {
  set inst [get_property $start_pin instance]
  if {$inst eq ""} {
    return ""
  }
  foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
    if {[get_property $pin is_register_clock]} {
      return [get_property $pin arrival_${delay}_rise]
    }
  }
  return ""
}

# Delay of the macro arcs on a path, and its check if it ends on a macro
proc macro_share {end delay} {
  set macro_delay 0.0
  foreach point [$end points] {
    set pin [$point pin]
    if {[get_property $pin direction] ne "output" || [get_property $pin is_port]} continue
    set master [[sta::sta_to_db_inst [get_property $pin instance]] getMaster]
    if {![$master isBlock]} continue
    set clock_arrival [launch_clock_arrival $pin $delay]
    set macro_delay [expr {$macro_delay + [sta::time_sta_ui [$point arrival]] - $clock_arrival}]
  }
  set end_pin [$end pin]
  set macro_check 0.0
  if {![get_property $end_pin is_port] && [[[sta::sta_to_db_inst [get_property $end_pin instance]] getMaster] isBlock]} {
    set macro_check [sta::time_sta_ui [$end margin]]
  }
  return [list $macro_delay $macro_check]
}

# Data path delay from the launching clock pin to the endpoint
proc data_path_delay {end delay} {
  set first [lindex [$end points] 0]
  set launch [launch_clock_arrival [$first pin] $delay]
  if {$launch eq ""} {
    set launch [sta::time_sta_ui [$first arrival]]
  }
  return [expr {[sta::time_sta_ui [$end data_arrival_time]] - $launch}]
}

set margins [open $out/margin_${mode}_${corner}.txt w]
puts $margins "# database $::env(STAGE_DB)"
puts $margins "# parasitics $::env(PARASITICS)"
set paths $out/paths_${mode}_${corner}.txt
close [open $paths w]
puts $margins [format "%-22s %-8s %-6s %-6s %6s %10s %9s %9s %9s %9s  %-50s %s" \
  class mode corner check scale slack_ps endpoints macro_ps check_ps path_ps start end]
foreach {name direction pins} $classes {
  set ends [find_timing_paths -path_delay $delay $direction $pins \
    -group_path_count 100000000 -endpoint_path_count 1 -sort_by_slack]
  if {[llength $ends] == 0} {
    puts $margins [format "%-22s %-8s %-6s %-6s %6.2f %10s %9d" $name $mode $corner $check $scale untimed 0]
    continue
  }
  set worst [lindex $ends 0]
  foreach end $ends {
    if {[get_property $end slack] < [get_property $worst slack]} {
      set worst $end
    }
  }
  lassign [macro_share $worst $delay] macro_delay macro_check
  puts $margins [format "%-22s %-8s %-6s %-6s %6.2f %10.1f %9d %9.1f %9.1f %9.1f  %-50s %s" \
    $name $mode $corner $check $scale [get_property $worst slack] [llength $ends] \
    $macro_delay $macro_check [data_path_delay $worst $delay] \
    [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
  set handle [open $paths a]
  puts $handle "# $name, $check, macros scaled by $scale"
  close $handle
  report_checks -path_delay $delay $direction $pins -group_path_count 1 \
    -format full_clock_expanded -fields {capacitance slew fanout} -digits 1 >> $paths
}
close $margins
