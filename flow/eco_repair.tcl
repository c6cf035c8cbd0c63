# Repair round of the functional ECO for one mode: as an ECO round of the
# released flow, but every start cell is held, so that repair only sizes the
# ECO's own cells and adds buffers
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

# Start cells are neither sized nor moved
set held_start {}
set handle [open $::env(ECO_START_CELLS)]
while {[gets $handle name] >= 0} {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held_start $inst
  }
}
close $handle
if {[llength $held_start] == 0} {
  error "ECO: no start cell of $::env(ECO_START_CELLS) is in the database"
}

# Only the ECO's nets take buffers: the nets of release 1.0 that it did not
# touch keep their wiring and their slack as released
set eco_nets [dict create]
set handle [open $::env(ECO_NETS)]
while {[gets $handle name] >= 0} {
  dict set eco_nets $name 1
}
close $handle
set start_nets [dict create]
set held_nets {}
foreach net [$block getNets] {
  dict set start_nets [$net getName] 1
  if {[$net getSigType] eq "SIGNAL" && ![dict exists $eco_nets [$net getName]] && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN_PS)
repair_timing -hold -hold_margin 3.0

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

foreach inst $held_start {
  $inst setDoNotTouch 0
}
foreach net $held_nets {
  $net setDoNotTouch 0
}
set handle [open $::env(ECO_NETS_OUT) w]
foreach net [$block getNets] {
  set name [$net getName]
  if {[dict exists $eco_nets $name] || ![dict exists $start_nets $name]} {
    puts $handle $name
  }
}
close $handle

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
