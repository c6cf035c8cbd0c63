# Spare cells on the released database: clusters of spare gates and scan
# flops with their inputs tied, placed around the fixed cells, and only the
# tie nets routed
set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/common.tcl
source $flow_dir/checks.tcl
source $flow_dir/backend.tcl

set_thread_count $::env(THREADS)
set reports $::env(REPORT_DIR)
file mkdir $reports

read_repair_libraries
read_db $::env(SPARE_START_DB)
source $::env(SPARE_CLUSTERS)

set db [ord::get_db]
set block [ord::get_db_block]
set start_count [llength [$block getInsts]]
set start_area [cell_area]

# One tie cell drives at most this many spare inputs
set tie_master TIELOx1_ASAP7_75t_L
set tie_fanout 4
# Cells of a cluster start on a small grid around its place, so the
# legalizer takes each to the nearest free site
set cluster_columns 4
set cluster_pitch_x 1.6
set cluster_pitch_y [expr {2 * $row_height}]

set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] 1
}
remove_fillers
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $min_clock_layer-$max_routing_layer
set_route_layer_adjustments
global_route -start_incremental

# Spares and their ties
set spares {}
set ties {}
set tie_nets {}
set joined 0
foreach cluster $spare_clusters {
  lassign $cluster cluster_name x y region kind cells
  set inputs {}
  set index 0
  foreach {suffix master_name} $cells {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "spares: no master $master_name"
    }
    set inst [odb::dbInst_create $block $master spare_${cluster_name}_$suffix]
    set column [expr {$index % $cluster_columns}]
    set row [expr {$index / $cluster_columns}]
    lassign [snap_to_rows [expr {$x + ($column - $cluster_columns / 2.0) * $cluster_pitch_x}] \
      [expr {$y + $row * $cluster_pitch_y}]] cell_x cell_y
    $inst setLocation [dbu $cell_x] [dbu $cell_y]
    $inst setPlacementStatus PLACED
    if {$region ne ""} {
      set group [region_group_at $x $y]
      if {$group eq "NULL"} {
        error "spares: cluster $cluster_name lies outside region $region"
      }
      $group addInst $inst
      incr joined
    }
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getIoType] eq "INPUT"} {
        lappend inputs [list $inst [$mterm getName]]
      }
    }
    lappend spares $inst
    incr index
  }

  # Tie cells after the spares, each on a net of its own
  set tie_index 0
  for {set first 0} {$first < [llength $inputs]} {incr first $tie_fanout} {
    set name spare_${cluster_name}_tie$tie_index
    set tie [odb::dbInst_create $block [$db findMaster $tie_master] $name]
    set column [expr {$index % $cluster_columns}]
    set row [expr {$index / $cluster_columns}]
    lassign [snap_to_rows [expr {$x + ($column - $cluster_columns / 2.0) * $cluster_pitch_x}] \
      [expr {$y + $row * $cluster_pitch_y}]] cell_x cell_y
    $tie setLocation [dbu $cell_x] [dbu $cell_y]
    $tie setPlacementStatus PLACED
    if {$region ne ""} {
      $group addInst $tie
    }
    set net [odb::dbNet_create $block spare_${cluster_name}_low$tie_index]
    [$tie findITerm L] connect $net
    foreach input [lrange $inputs $first [expr {$first + $tie_fanout - 1}]] {
      lassign $input inst pin
      [$inst findITerm $pin] connect $net
    }
    lappend ties $tie
    lappend tie_nets $net
    incr tie_index
    incr index
  }
}
global_connect

# Only the spares and ties move
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]] && [$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose

# Routes of the tie nets only, every other wire held
set tie_names {}
foreach net $tie_nets {
  lappend tie_names [$net getName]
}
set route_rounds 6
set held [hold_wires $tie_names]
puts "spares: [llength $held] routed nets held"
global_route -end_incremental

# Where the held wires shut in a spare's pin, the router stops and names
# it. That spare moves a few sites along its row and the route starts again.
set shut_in {}
for {set round 0} {1} {incr round} {
  utl::teeStringBegin
  set failed [catch {detailed_route -droute_end_iter $route_rounds {*}[held_route_options] \
    -output_drc $reports/spare_drc.rpt -verbose 1} message]
  set output [utl::teeStringEnd]
  if {!$failed} {
    break
  }
  set names [lsearch -all -inline -glob [shut_in_instances $output] spare_*]
  if {[llength $names] == 0 || $round >= 10} {
    puts "spares: the route stopped ([string length $output] characters told): [string range $output end-400 end]"
    error "spares: $message"
  }
  global_route -start_incremental
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $names [$inst getName]] < 0} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  foreach name $names {
    lappend shut_in $name
    set inst [$block findInst $name]
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + ($round % 2 ? -8 : 8) * ($round + 1) * [dbu $site_width]}] $y
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  global_route -end_incremental
}
puts "spares: [llength $shut_in] moves off shut-in pins: $shut_in"

# A new cell's own shapes can stand too close to a held wire, which only
# that wire's net can mend. Once the tie nets are in, the wires are
# released and the router clears the markers left, moving only the wires
# at them.
release_wires $held
detailed_route -output_drc $reports/spare_drc.rpt -verbose 1
filler_placement $fill_cells
check_supply_pins
check_placement -verbose
set violations [router_violations $reports/spare_drc_check.rpt]
puts "router violations: $violations"
set antenna_count [check_antennas]

# What the stage did
set handle [open $reports/spares.txt w]
puts $handle [format "clusters %d" [llength $spare_clusters]]
puts $handle [format "spare cells %d" [llength $spares]]
puts $handle [format "tie cells %d" [llength $ties]]
puts $handle [format "cells in placement regions %d" $joined]
puts $handle [format "nets routed %d" [llength $tie_nets]]
puts $handle [format "spares moved off shut-in pins %d" [llength $shut_in]]
puts $handle [format "cells %d -> %d, cell area %.1f -> %.1f um2" $start_count \
  [llength [$block getInsts]] $start_area [cell_area]]
close $handle
set handle [open $reports/spare_nets.txt w]
foreach net $tie_nets {
  puts $handle [$net getName]
}
close $handle
puts [read [open $reports/spares.txt]]

write_db $::env(SPARE_OUTPUT_DB)
write_def [file rootname $::env(SPARE_OUTPUT_DB)].def

if {$violations > 0 || $antenna_count > 0} {
  error "spare base left $violations router violations and $antenna_count antenna violations"
}
