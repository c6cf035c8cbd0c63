# Worst setup and hold paths through the cells that the ECO added, in one
# mode at one corner on the final layout
set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/common.tcl
source $flow_dir/backend.tcl

set_thread_count $::env(THREADS)
set out $::env(REPORT_DIR)
file mkdir $out

read_corner_libraries $::env(CORNER)
read_db $::env(STAGE_DB)
set ::clock_tree_built 1
read_spef $::env(PARASITICS)
read_sdc $::env(MODE_SDC)
source $platform_dir/setRC.tcl
set_propagated_clock [all_clocks]

# The new registers and every cell that the patch and its repair added
set names {}
set handle [open $::env(ECO_CELLS)]
while {[gets $handle name] >= 0} {
  lappend names [string map {\\ ""} $name]
}
close $handle
set cells [get_cells $names]
set register_names {u_regs.xoff_hysteresis_q*}
if {[info exists ::env(ECO_REGISTERS)] && $::env(ECO_REGISTERS) ne ""} {
  set register_names $::env(ECO_REGISTERS)
}
set registers [get_cells -quiet $register_names]
if {[llength $cells] == 0 || [llength $registers] == 0} {
  error "ECO paths: no cell of the ECO found"
}
set pins [get_pins -of_objects $cells -filter "direction == output"]

set base $out/eco_paths_$::env(MODE)_$::env(CORNER)
set report [open $base.txt w]
foreach {delay label} {max setup min hold} {
  foreach {kind arguments} [list through [list -through $pins] from [list -from $registers] to [list -to $registers]] {
    set paths [find_timing_paths -path_delay $delay {*}$arguments -group_path_count 1]
    if {[llength $paths] == 0} {
      error "ECO paths: no $label path $kind the ECO's cells"
    }
    set path [lindex $paths 0]
    puts $report [format "%-8s %-3s %-6s %-8s %8.1f  %s -> %s" $::env(MODE) $::env(CORNER) $label $kind \
      [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}
# Output ports that the ECO's registers drive, given by name
if {[info exists ::env(ECO_PORTS)] && $::env(ECO_PORTS) ne ""} {
  set ports [get_ports $::env(ECO_PORTS)]
  foreach {delay label} {max setup min hold} {
    set path [lindex [find_timing_paths -path_delay $delay -to $ports -group_path_count 1] 0]
    if {$path eq ""} {
      error "ECO paths: no $label path to $::env(ECO_PORTS)"
    }
    puts $report [format "%-8s %-3s %-6s %-8s %8.1f  %s -> %s" $::env(MODE) $::env(CORNER) $label port \
      [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}
close $report
report_checks -path_delay max -through $pins -format full_clock_expanded -digits 1 > $base.setup.rpt
report_checks -path_delay min -through $pins -format full_clock_expanded -digits 1 > $base.hold.rpt
puts [read [open $base.txt]]
