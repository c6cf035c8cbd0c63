# ECO round on the routed design for one mode: repair with that mode's own
# constraints at both corners, then place and route only what changed
set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/common.tcl
source $flow_dir/checks.tcl
source $flow_dir/backend.tcl

set_thread_count $::env(THREADS)
set mode $::env(MODE)
set reports $::env(REPORT_DIR)
file mkdir $reports

read_repair_libraries
read_db $::env(ECO_INPUT_DB)
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
time_gated_registers $::env(MODE)
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $min_clock_layer-$max_routing_layer
set_route_layer_adjustments
set_propagated_clock [all_clocks]
foreach corner {SS FF} {
  read_spef -corner $corner $::env(ECO_INPUT_SPEF)
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

set block [ord::get_db_block]
set start_area [cell_area]
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# Repair
remove_fillers
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $eco_hold_margin
foreach script $eco_after_repair_scripts {
  source $script
}

# Only new and resized cells move
set held {}
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
    incr changed
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
puts "ECO $mode: $changed cells new or resized"

# Routes of the touched nets
global_route -end_incremental
detailed_route -output_drc $reports/eco_${mode}_drc.rpt -verbose 1
filler_placement $fill_cells
check_supply_pins
check_placement -verbose
set violations [router_violations $reports/eco_${mode}_drc_check.rpt]
puts "router violations: $violations"
set antenna_count [check_antennas]
puts [format "cell area %.1f -> %.1f um2" $start_area [cell_area]]

write_db $::env(ECO_OUTPUT_DB)
write_def [file rootname $::env(ECO_OUTPUT_DB)].def
write_verilog [file rootname $::env(ECO_OUTPUT_DB)].v

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef [file rootname $::env(ECO_OUTPUT_DB)].spef
foreach corner {SS FF} {
  read_spef -corner $corner [file rootname $::env(ECO_OUTPUT_DB)].spef
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

if {$violations > 0 || $antenna_count > 0} {
  error "ECO $mode left $violations router violations and $antenna_count antenna violations"
}
