# The long paths of the tall outline on one stage of the layout: slack at
# SS, the distance from start to end, and the length of the path's legs
set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/common.tcl
source $flow_dir/backend.tcl

set_thread_count $::env(THREADS)
read_libraries
read_db $::env(STAGE_DB)

# Parasitics as flow/endpoint_slacks.tcl takes them: placement estimates,
# global routes after the tree, or an extracted SPEF
set parasitics [expr {[info exists ::env(PARASITICS)] ? $::env(PARASITICS) : "placement"}]
set extracted [expr {$parasitics ni {placement global_route}}]
if {$parasitics ne "placement"} {
  set ::clock_tree_built 1
}
if {$extracted} {
  read_spef $parasitics
}
read_sdc $::env(MODE_SDC)
time_gated_registers func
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

proc pin_xy {pin} {
  set name [get_full_name $pin]
  if {[string first / $name] < 0} {
    set box [[sta::sta_to_db_port [get_ports $name]] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] - x y
  return [list $x $y]
}

# Paths: name, then find_timing_paths arguments. in_tready is decided by
# the allocator's free state of all four banks; the ONU ID goes from its port
# register to both table halves' read address.
set tready_pin [get_pins u_ingress.in_tready_q*/D]
set onu_registers [get_cells u_ingress.in_tuser_q*]
set table_read_pins [get_pins g_table*.u_table.u_macro/rdata_out*]
set long_paths [list \
  in_tready [list -to $tready_pin] \
  in_tready_allocator [list -from [get_cells u_alloc.*] -to $tready_pin] \
  onu_id_table_0 [list -from $onu_registers -to [get_pins {g_table[0].u_table.u_macro/raddr_in*}]] \
  onu_id_table_1 [list -from $onu_registers -to [get_pins {g_table[1].u_table.u_macro/raddr_in*}]] \
  table_read_bank_1 [list -through $table_read_pins -to [get_pins {g_bank[1].u_cell_bank.u_macro/addr_in*}]] \
  table_read_bank_3 [list -through $table_read_pins -to [get_pins {g_bank[3].u_cell_bank.u_macro/addr_in*}]]]

set table [open $::env(LONG_PATHS_TABLE) w]
puts $table [join {path slack_ps startpoint endpoint span_um legs_um levels} "\t"]
foreach {name arguments} $long_paths {
  set paths [find_timing_paths -path_delay max {*}$arguments -group_path_count 1]
  if {[llength $paths] == 0} {
    error "long paths: no path for $name"
  }
  set path [lindex $paths 0]
  set points [get_property $path points]
  set legs 0
  set levels 0
  set previous {}
  foreach point $points {
    set pin [get_property $point pin]
    set xy [pin_xy $pin]
    if {$previous ne {}} {
      set legs [expr {$legs + abs([lindex $xy 0] - [lindex $previous 0]) + abs([lindex $xy 1] - [lindex $previous 1])}]
    }
    if {[get_property $pin direction] eq "output" && [string first / [get_full_name $pin]] >= 0} {
      incr levels
    }
    set previous $xy
  }
  set start [pin_xy [get_property [lindex $points 0] pin]]
  set end [pin_xy [get_property [lindex $points end] pin]]
  set span [expr {abs([lindex $end 0] - [lindex $start 0]) + abs([lindex $end 1] - [lindex $start 1])}]
  puts $table [join [list $name [format %.1f [get_property $path slack]] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] \
    [format %.1f [microns $span]] [format %.1f [microns $legs]] [expr {$levels - 1}]] "\t"]
}
close $table
