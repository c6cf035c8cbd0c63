# Global route, repair on global routes, antennas, detailed route and fill
set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/common.tcl
source $flow_dir/checks.tcl
source $flow_dir/backend.tcl

set_thread_count $::env(THREADS)
set reports $::env(REPORT_DIR)
file mkdir $reports

read_repair_libraries
read_db $::env(CTS_DB)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set start_area [cell_area]
set start_count [llength [$block getInsts]]

# Layers
# Every cell pin of the kit is on M1, so signals start on M2.
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $min_clock_layer-$max_routing_layer
set_route_layer_adjustments

# Global route
# The router writes its congestion report only when some edge is over.
file delete $reports/route_congestion.rpt
global_route -allow_congestion -verbose \
  -congestion_report_file $reports/route_congestion.rpt
set overflow 0
if {[file exists $reports/route_congestion.rpt]} {
  set handle [open $reports/route_congestion.rpt]
  set overflow [regexp -all -line {^violation type} [read $handle]]
  close $handle
}
puts "global route: $overflow gcell edges over capacity"
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Repair on global routes
global_route -start_incremental
repair_design
# Setup repair on global routes sizes every cell together and pads hold as
# it goes, at no margin; a layout whose global routes misjudge hold leaves
# both to the ECO rounds
if {$route_setup_repair} {
  repair_timing -setup -setup_margin $route_setup_margin
}
repair_timing -hold -hold_margin $route_hold_margin
detailed_placement
check_placement -verbose
global_route -end_incremental
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
write_guides $reports/route.guide

# Antennas
# The kit's technology LEF states no antenna rules, so this finds nothing
# unless the LEF changes.
set antenna_count [check_antennas]
puts "antenna violations before detailed routing: $antenna_count"

# Detailed route
detailed_route -output_drc $reports/route_drc.rpt -verbose 1
set router_violations [router_violations $reports/route_drc_check.rpt]
puts "router violations: $router_violations"

# Fill
# The half-density bands beside the macro pin edges are partial placement
# blockages, which fill leaves empty; a row cut by an empty band loses its
# n-well's tap. They have served once the cells stand, so they go first.
foreach blockage [$block getBlockages] {
  if {[$blockage getInstance] eq "NULL"} {
    odb::dbBlockage_destroy $blockage
  }
}
filler_placement $fill_cells
check_supply_pins
check_placement -verbose
set filled_violations [router_violations $reports/route_drc_filled.rpt]
puts "router violations after fill: $filled_violations"
set antenna_count [check_antennas]
puts "antenna violations: $antenna_count"

puts [format "cells %d -> %d, cell area %.1f -> %.1f um2" $start_count [llength [$block getInsts]] \
  $start_area [cell_area]]

# Database and DEF before extraction, which drops the router's patches
write_db $::env(STAGE_DIR)/route.odb
write_def $::env(STAGE_DIR)/route.def
write_verilog $::env(STAGE_DIR)/route.v

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(STAGE_DIR)/route.spef
read_spef $::env(STAGE_DIR)/route.spef
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# An edge over the adjusted capacity still has free tracks, since the adjustments hold back a share of
# every layer, so detailed routing decides: the stage fails on its markers, not on such an edge.
if {$overflow > 0} {
  puts "global route: $overflow edges over the adjusted capacity, see $reports/route_congestion.rpt"
}
if {$router_violations > 0 || $filled_violations > 0 || $antenna_count > 0} {
  error "routing left $router_violations router violations, $filled_violations after fill\
    and $antenna_count antenna violations ($overflow edges over the adjusted capacity)"
}
