# Worst hold path of every endpoint at one corner, split into its terms, and the clock arrivals at the sinks
set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/common.tcl
source $flow_dir/backend.tcl

set_thread_count $::env(THREADS)
set corner $::env(CORNER)
set label $::env(HOLD_LABEL)
set out $::env(REPORT_DIR)
file mkdir $out

read_corner_libraries $corner
read_db $::env(STAGE_DB)
set ::clock_tree_built 1

# An extracted SPEF goes ahead of the constraints, as in the timing reports.
# A stage before routing is timed on the estimates that its repair saw.
set extracted [file isfile $::env(PARASITICS)]
if {$extracted} {
  read_spef $::env(PARASITICS)
} elseif {$::env(PARASITICS) ni {placement global_route}} {
  error "parasitics file $::env(PARASITICS) is missing"
}
read_sdc $::env(HOLD_SDC)
time_gated_registers $label
source $platform_dir/setRC.tcl
if {$extracted} {
  set_propagated_clock [all_clocks]
} else {
  read_stage_parasitics
}
report_worst_slack -min -digits 1

proc ps {seconds} {
  return [format %.2f [sta::time_sta_ui $seconds]]
}

# Early arrival of each clock's rising edge at a pin, as {clock ps ...}. A
# pin's arrival property takes the earliest over all clocks, so the clock is
# read from each path's tag instead.
proc clock_arrivals {pin} {
  set found [dict create]
  foreach vertex [$pin vertices] {
    set iterator [$vertex path_iterator rise min]
    while {[$iterator has_next]} {
      set path [$iterator next]
      if {[regexp {^\S+ \S+ \^min (\S+) \^} [$path tag] -> clock]} {
        set arrival [sta::time_sta_ui [$path arrival]]
        if {![dict exists $found $clock] || $arrival < [dict get $found $clock]} {
          dict set found $clock $arrival
        }
      }
    }
    $iterator finish
  }
  return $found
}

proc register_clock_pin {inst} {
  foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
    if {[get_property $pin is_register_clock]} {
      return $pin
    }
  }
  return ""
}

# Clock arrivals at the sinks
set sinks [open $out/clock_arrivals_${label}_${corner}.tsv w]
puts $sinks [join {pin clock early_ps} "\t"]
set sink_count 0
foreach pin [sta::all_registers -clock_pins] {
  dict for {clock arrival} [clock_arrivals $pin] {
    puts $sinks [join [list [get_full_name $pin] $clock [format %.2f $arrival]] "\t"]
    incr sink_count
  }
}
close $sinks
if {$sink_count == 0} {
  error "no clock arrival read at any register"
}

# Reference pins of the port budgets, chosen again as the constraints chose
# them, now that the tree stands
set references [open $out/port_references_${label}_${corner}.tsv w]
puts $references [join {clock pin early_ps} "\t"]
foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
  set options [at_mean_arrival $clock]
  if {![dict exists $options -reference_pin]} {
    continue
  }
  set pin [dict get $options -reference_pin]
  set arrivals [clock_arrivals $pin]
  set early [expr {[dict exists $arrivals $clock] ? [format %.2f [dict get $arrivals $clock]] : "none"}]
  puts $references [join [list $clock [get_full_name $pin] $early] "\t"]
}
close $references

# Worst hold path per endpoint
# An endpoint can be timed under several clocks here (the PLL clock and
# scan_clk reach every register), and the repair fixed the worst of them.
# Path objects go stale with the next query, so each is written out at once.
proc endpoint_row {end} {
  set points [$end points]
  set first [lindex $points 0]
  set start_pin [$first pin]
  set start_clock [get_property $end startpoint_clock]
  set start_clock [expr {$start_clock eq "" ? "none" : [get_name $start_clock]}]
  set start_arrival [sta::time_sta_ui [$first arrival]]
  set launch ""
  if {[get_property $start_pin is_port]} {
    set kind port
  } else {
    set inst [get_property $start_pin instance]
    set kind [expr {[[[sta::sta_to_db_inst $inst] getMaster] isBlock] ? "macro" : "register"}]
    set clock_pin [register_clock_pin $inst]
    if {$clock_pin ne ""} {
      set arrivals [clock_arrivals $clock_pin]
      if {[dict exists $arrivals $start_clock]} {
        set launch [format %.2f [dict get $arrivals $start_clock]]
      }
    }
  }

  # Hold buffers on the path and the delay through each
  set buffers {}
  set buffer_delay 0.0
  set input_arrival ""
  foreach point $points {
    set pin [$point pin]
    if {[get_property $pin is_port]} {
      continue
    }
    set inst_name [get_name [get_property $pin instance]]
    if {![regexp {^hold(_ingress)?\d+$} $inst_name]} {
      continue
    }
    set arrival [sta::time_sta_ui [$point arrival]]
    if {[get_property $pin direction] eq "input"} {
      set input_arrival $arrival
    } elseif {$input_arrival ne ""} {
      lappend buffers $inst_name
      set buffer_delay [expr {$buffer_delay + $arrival - $input_arrival}]
      set input_arrival ""
    }
  }

  set end_clock [get_name [get_property $end endpoint_clock]]
  set capture_early ""
  set clock_path [$end target_clk_path]
  if {$clock_path ne "NULL" && $clock_path ne ""} {
    set arrivals [clock_arrivals [$clock_path pin]]
    if {[dict exists $arrivals $end_clock]} {
      set capture_early [format %.2f [dict get $arrivals $end_clock]]
    }
  }
  set capture [sta::time_sta_ui [$end target_clk_arrival]]
  set crpr [sta::time_sta_ui [$end check_crpr]]
  set library [sta::time_sta_ui [$end margin]]
  set required [sta::time_sta_ui [$end data_required_time]]
  set uncertainty [expr {$required - $capture - $crpr - $library}]
  return [list $end_clock [get_full_name $start_pin] $start_clock $kind $launch \
    [format %.2f $start_arrival] $capture_early [format %.2f $capture] [format %.2f $crpr] \
    [format %.2f $library] [format %.2f $uncertainty] [ps [$end data_arrival_time]] [ps [$end slack]] \
    [expr {[llength $buffers] ? [join $buffers ,] : "-"}] [format %.2f $buffer_delay]]
}

set worst [dict create]
foreach end [find_timing_paths -path_delay min -group_path_count 100000000 -endpoint_path_count 1] {
  if {![$end is_check] && ![$end is_output_delay]} {
    continue
  }
  set name [get_full_name [get_property $end endpoint]]
  set slack [sta::time_sta_ui [$end slack]]
  if {![dict exists $worst $name] || $slack < [lindex [dict get $worst $name] 12]} {
    dict set worst $name [endpoint_row $end]
  }
}

set table [open $out/hold_endpoints_${label}_${corner}.tsv w]
puts $table [join {endpoint end_clock startpoint start_clock start_kind launch_ps start_arrival_ps
  capture_early_ps capture_ps crpr_ps library_hold_ps uncertainty_ps arrival_ps slack_ps hold_buffers buffer_delay_ps} "\t"]
dict for {name row} $worst {
  puts $table [join [concat [list $name] $row] "\t"]
}
close $table
puts "hold endpoints: [dict size $worst]"
