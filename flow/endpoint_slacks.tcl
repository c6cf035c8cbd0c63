# Worst setup path to every endpoint of one mode on a saved stage, as a table
set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/common.tcl
source $flow_dir/backend.tcl

set_thread_count $::env(THREADS)
set mode $::env(MODE)

read_libraries
read_db $::env(STAGE_DB)

# A stage with its clock trees comes with extracted parasitics, which are
# read ahead of the constraints so that the port budgets take their
# reference from the propagated arrivals
# A stage with its trees but no routing can be timed on global routes
# instead (PARASITICS=global_route)
set parasitics [expr {[info exists ::env(PARASITICS)] ? $::env(PARASITICS) : "placement"}]
set extracted [expr {$parasitics ni {placement global_route}}]
if {$extracted} {
  set ::clock_tree_built 1
  read_spef $parasitics
} elseif {$parasitics eq "global_route"} {
  set ::clock_tree_built 1
}
read_sdc $::env(MODE_SDC)
time_gated_registers $mode
source $platform_dir/setRC.tcl
if {$extracted} {
  set_propagated_clock [all_clocks]
} elseif {$parasitics eq "global_route"} {
  set_propagated_clock [all_clocks]
  set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
  set_route_layer_adjustments
  global_route -allow_congestion
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

set paths [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack]
if {[llength $paths] == 0} {
  error "no constrained paths in mode $mode"
}

proc clock_name {clock} {
  return [expr {$clock eq "" ? "none" : [get_name $clock]}]
}

# Levels count every cell between launch and capture; logic levels leave
# out buffers and inverters. The launch is the first point's arrival (clock
# to output, or the input delay); the rest is split into cell arcs and wires.
set table [open $::env(ENDPOINT_TABLE) w]
puts $table [join {mode startpoint endpoint start_clock end_clock slack_ps arrival_ps required_ps
  levels logic_levels launch_ps cell_ps wire_ps cells} "\t"]
foreach path $paths {
  set points [get_property $path points]
  set levels 0
  set logic 0
  set cell_delay 0.0
  set wire_delay 0.0
  set masters {}
  set previous ""
  foreach point $points {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    set output [expr {[get_property $pin direction] eq "output"}]
    if {$previous eq ""} {
      set launch $arrival
    } else {
      set step [expr {$arrival - [lindex $previous 1]}]
      if {$output && ![lindex $previous 0]} {
        set cell_delay [expr {$cell_delay + $step}]
      } else {
        set wire_delay [expr {$wire_delay + $step}]
      }
    }
    set port [expr {[string first / [get_full_name $pin]] < 0}]
    if {$output && !$port && $previous ne ""} {
      set cells [get_cells -of_objects $pin]
      set master [get_property $cells ref_name]
      lappend masters [regsub {_ASAP7_75t_} $master _]
      incr levels
      if {![regexp {^(BUF|INV|CKINV|HB)} $master]} {
        incr logic
      }
    }
    set previous [list $output $arrival]
  }
  puts $table [join [list $mode \
    [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]] \
    [clock_name [get_property $path startpoint_clock]] \
    [clock_name [get_property $path endpoint_clock]] \
    [format %.1f [get_property $path slack]] \
    [format %.1f [get_property $path arrival]] \
    [format %.1f [get_property $path required]] \
    $levels $logic [format %.1f $launch] [format %.1f $cell_delay] [format %.1f $wire_delay] [join $masters " "]] "\t"]
}
close $table
puts "endpoints [llength $paths] worst [format %.1f [get_property [lindex $paths 0] slack]]"
