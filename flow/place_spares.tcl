# Spare cells at placement: clusters of spare gates and scan flops with
# their inputs tied, legalized among the cells of the placed design
set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/common.tcl
source $flow_dir/checks.tcl
source $flow_dir/backend.tcl

set_thread_count $::env(THREADS)
set reports $::env(REPORT_DIR)
file mkdir $reports

read_libraries
read_db $::env(PLACE_DB)
source $::env(SPARE_CLUSTERS)

set db [ord::get_db]
set block [ord::get_db_block]

# Design area in um2 as the tool reports it, and its share of the core
proc design_area_line {} {
  with_output_to_variable text {report_design_area}
  if {![regexp {Design area (\S+) um\^2} $text -> area]} {
    error "place_spares: cannot read the design area from: $text"
  }
  set core [[ord::get_db_block] getCoreArea]
  set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
  return [list $area [format %.2f [expr {100.0 * $area / $core_area}]]]
}

# Start
set start_count [llength [$block getInsts]]
set start_area [cell_area]
lassign [design_area_line] start_design_area start_utilization
set start_places [dict create]
foreach inst [$block getInsts] {
  dict set start_places [$inst getName] [$inst getLocation]
}

# One tie cell drives at most this many spare inputs
set tie_master TIELOx1_ASAP7_75t_L
set tie_fanout 4
# Cells of a cluster start on a grid about as wide as it is tall, centred
# on its place, so the legalizer takes each to a free site near by. Around
# the placed design the free sites are scattered, and a narrow grid of a
# large cluster would reach far into full rows.
set cluster_pitch_x 1.6
set cluster_pitch_y [expr {2 * $row_height}]

proc grid_place {x y index count} {
  set columns [expr {max(4, int(ceil(sqrt($count * $::cluster_pitch_y / $::cluster_pitch_x))))}]
  set rows [expr {int(ceil(double($count) / $columns))}]
  set column [expr {$index % $columns}]
  set row [expr {$index / $columns}]
  return [snap_to_rows [expr {$x + ($column - ($columns - 1) / 2.0) * $::cluster_pitch_x}] \
    [expr {$y + ($row - ($rows - 1) / 2.0) * $::cluster_pitch_y}]]
}

# Spares and their ties
set spares {}
set ties {}
set tie_nets {}
set joined 0
set kind_counts [dict create]
set grid_places [dict create]
foreach cluster $spare_clusters {
  lassign $cluster cluster_name x y region kind cells
  dict incr kind_counts $kind
  set group NULL
  if {$region ne ""} {
    set group [region_group_at $x $y]
    if {$group eq "NULL"} {
      error "place_spares: cluster $cluster_name lies outside region $region"
    }
  }
  set masters {}
  set input_count 0
  foreach {suffix master_name} $cells {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "place_spares: no master $master_name"
    }
    lappend masters $suffix $master
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getIoType] eq "INPUT"} {
        incr input_count
      }
    }
  }
  set count [expr {[llength $masters] / 2 + ($input_count + $tie_fanout - 1) / $tie_fanout}]

  set inputs {}
  set index 0
  foreach {suffix master} $masters {
    set inst [odb::dbInst_create $block $master spare_${cluster_name}_$suffix]
    set place [grid_place $x $y $index $count]
    dict set grid_places [$inst getName] $place
    $inst setLocation [dbu [lindex $place 0]] [dbu [lindex $place 1]]
    $inst setPlacementStatus PLACED
    if {$group ne "NULL"} {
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

  set tie_index 0
  for {set first 0} {$first < [llength $inputs]} {incr first $tie_fanout} {
    set tie [odb::dbInst_create $block [$db findMaster $tie_master] spare_${cluster_name}_tie$tie_index]
    set place [grid_place $x $y $index $count]
    dict set grid_places [$tie getName] $place
    $tie setLocation [dbu [lindex $place 0]] [dbu [lindex $place 1]]
    $tie setPlacementStatus PLACED
    if {$group ne "NULL"} {
      $group addInst $tie
      incr joined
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

# Later repair steps resize and remove cells without loads, so the spares
# and ties are dont_touch. The spare flops stay free, because the tree
# builder stops on a dont_touch flop (ODB-0370). Their clock pins are tied,
# so no tree reaches them.
set spare_flop_pattern {^(SDF|DFF)}
set held_spares 0
foreach inst [concat $spares $ties] {
  if {![regexp $spare_flop_pattern [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 1
    incr held_spares
  }
}

# Only the spares and ties move
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $start_places [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Where the rows near a cluster are full, the legalizer takes its spares
# tens of microns away. Those spares go back to their grid places, and only
# the design's cells in a window around them may give way; every other cell
# stays locked, because the legalizer would else improve the whole die.
# SPARE_REACH, in um, sets how far a spare may land from its grid place
# before that; a large value holds every cell of the design.
set spare_reach [expr {[info exists ::env(SPARE_REACH)] ? $::env(SPARE_REACH) : 10.0}]
# Displacement limit of the cells that give way, in um
set design_reach 5
set far_spares {}
set windows [dict create]
dict for {name place} $grid_places {
  set inst [$block findInst $name]
  lassign [$inst getLocation] x y
  lassign $place grid_x grid_y
  if {abs([microns $x] - $grid_x) + abs([microns $y] - $grid_y) <= $spare_reach} {
    continue
  }
  $inst setLocation [dbu $grid_x] [dbu $grid_y]
  lappend far_spares $inst
  set cluster_name [lindex [split $name _] 1]
  set box [list [expr {$grid_x - $spare_reach}] [expr {$grid_y - $spare_reach}] \
    [expr {$grid_x + $spare_reach}] [expr {$grid_y + $spare_reach}]]
  if {[dict exists $windows $cluster_name]} {
    lassign [dict get $windows $cluster_name] x0 y0 x1 y1
    set box [list [expr {min($x0, [lindex $box 0])}] [expr {min($y0, [lindex $box 1])}] \
      [expr {max($x1, [lindex $box 2])}] [expr {max($y1, [lindex $box 3])}]]
  }
  dict set windows $cluster_name $box
}
puts "place_spares: [llength $far_spares] spare and tie cells placed again beside their clusters"
if {[llength $far_spares] > 0} {
  set locked {}
  set freed 0
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED" || [lsearch -exact $far_spares $inst] >= 0} {
      continue
    }
    set free 0
    if {[dict exists $start_places [$inst getName]]} {
      lassign [$inst getLocation] x y
      set x [microns $x]
      set y [microns $y]
      dict for {cluster_name box} $windows {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
          set free 1
          break
        }
      }
    }
    if {$free} {
      incr freed
    } else {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  puts "place_spares: $freed design cells free to give way"
  detailed_placement -max_displacement $design_reach
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose
check_supply_pins

# Every spare input on a tie net of its own cluster, and no spare on a net
# of the design
set tie_names [dict create]
foreach net $tie_nets {
  dict set tie_names [$net getName] 1
}
set faults 0
foreach inst [concat $spares $ties] {
  set cluster_name [lindex [split [$inst getName] _] 1]
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set net [$iterm getNet]
    if {[$mterm getIoType] eq "INPUT"} {
      if {$net eq "NULL" || ![string match spare_${cluster_name}_low* [$net getName]]} {
        puts "place_spares: [$inst getName]/[$mterm getName] is not on a tie net of its cluster"
        incr faults
      }
    } elseif {$net ne "NULL" && ![dict exists $tie_names [$net getName]]} {
      puts "place_spares: [$inst getName]/[$mterm getName] drives [$net getName]"
      incr faults
    }
  }
}
foreach net $tie_nets {
  set drivers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
    }
  }
  if {$drivers != 1} {
    puts "place_spares: tie net [$net getName] has $drivers drivers"
    incr faults
  }
}
if {$faults > 0} {
  error "place_spares: $faults faults in the spares' connections"
}

# Displacement of the design's own cells
set moved 0
set max_move 0.0
set total_move 0.0
set movable 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_places $name] || [$inst getPlacementStatus] in {FIXED FIRM COVER}} {
    continue
  }
  lassign [dict get $start_places $name] x0 y0
  lassign [$inst getLocation] x1 y1
  set move [microns [expr {abs($x1 - $x0) + abs($y1 - $y0)}]]
  incr movable
  if {$move > 0} {
    incr moved
  }
  set total_move [expr {$total_move + $move}]
  set max_move [expr {max($max_move, $move)}]
}

# Spare displacement from the grid place of each cell
set spare_max_move 0.0
set spare_total_move 0.0
foreach inst [concat $spares $ties] {
  lassign [dict get $grid_places [$inst getName]] x0 y0
  lassign [$inst getLocation] x1 y1
  set move [expr {abs([microns $x1] - $x0) + abs([microns $y1] - $y0)}]
  set spare_total_move [expr {$spare_total_move + $move}]
  set spare_max_move [expr {max($spare_max_move, $move)}]
}

# What the stage did
lassign [design_area_line] end_design_area end_utilization
set cell_kinds [dict create]
foreach inst [concat $spares $ties] {
  dict incr cell_kinds [[$inst getMaster] getName]
}
set handle [open $reports/spares.txt w]
puts $handle "# Generated by flow/place_spares.tcl"
puts $handle [format "clusters %d" [llength $spare_clusters]]
dict for {kind count} $kind_counts {
  puts $handle [format "  %-12s %d" $kind $count]
}
puts $handle [format "spare cells %d" [llength $spares]]
puts $handle [format "tie cells %d" [llength $ties]]
dict for {kind count} $cell_kinds {
  puts $handle [format "  %-20s %d" $kind $count]
}
puts $handle [format "spare and tie cells dont_touch %d, spare flops free %d" $held_spares \
  [expr {[llength $spares] + [llength $ties] - $held_spares}]]
puts $handle [format "cells in placement regions %d" $joined]
puts $handle [format "spare and tie cells placed again with the design's cells free %d" [llength $far_spares]]
puts $handle [format "cells %d -> %d, cell area %.1f -> %.1f um2" $start_count \
  [llength [$block getInsts]] $start_area [cell_area]]
puts $handle [format "design area %s -> %s um2, utilization %s%% -> %s%%" $start_design_area \
  $end_design_area $start_utilization $end_utilization]
puts $handle [format "design cells moved %d of %d, max %.3f um, mean %.4f um" $moved $movable \
  $max_move [expr {$movable ? $total_move / $movable : 0.0}]]
puts $handle "check_placement and supply pins: passed"
puts $handle [format "spare and tie cells from their grid places: max %.3f um, mean %.3f um" $spare_max_move \
  [expr {$spare_total_move / [llength [concat $spares $ties]]}]]
close $handle
set handle [open $reports/spares.txt]
puts [read $handle]
close $handle

write_db $::env(STAGE_DIR)/place_spares.odb
write_def $::env(STAGE_DIR)/place_spares.def
write_verilog $::env(STAGE_DIR)/place_spares.v
