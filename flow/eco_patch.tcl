# Functional ECO on the released database: the changed registers' cones of
# the resynthesized netlist replace their old cones, the new registers join
# a scan chain and the nearest clock leaves, and only the new cells are
# placed and only the touched nets routed again
set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/common.tcl
source $flow_dir/checks.tcl
source $flow_dir/backend.tcl

set_thread_count $::env(THREADS)
set reports $::env(REPORT_DIR)
file mkdir $reports

read_repair_libraries
read_db $::env(ECO_START_DB)
source $::env(ECO_PATCH)

set db [ord::get_db]
set block [ord::get_db_block]
set start_count [llength [$block getInsts]]
set start_area [cell_area]

proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc find_inst {name} {
  set inst [$::block findInst [db_name $name]]
  if {$inst eq "NULL"} {
    error "ECO: no instance $name in the released database"
  }
  return $inst
}

proc find_iterm {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "ECO: [$inst getName] has no pin $pin"
  }
  return $iterm
}

set touched [dict create]
proc touch {net} {
  if {$net ne "NULL"} {
    dict set ::touched [$net getName] $net
  }
}

# Start cells, held in place from here on
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] 1
}
remove_fillers
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $min_clock_layer-$max_routing_layer
set_route_layer_adjustments
global_route -start_incremental

# Old cones: the changed registers let go of their next-state nets
set old_nets {}
foreach name $eco_changed_registers {
  set iterm [find_iterm [find_inst $name] D]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    error "ECO: $name has no next-state net"
  }
  lappend old_nets [$net getName]
  touch $net
  $iterm disconnect
}

# New registers, on the scan twin of their synthesized flop
set new_registers {}
foreach entry $eco_new_registers {
  lassign $entry name master_name
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(SL|L|R)$} $master_name -> size vt]} {
    error "ECO: no scan twin for $master_name"
  }
  set master [$db findMaster [string map [list x1 x$size] $scan_flop_master]_$vt]
  set inst [odb::dbInst_create $block $master [db_name $name]]
  set net [odb::dbNet_create $block "[$inst getName]_qn"]
  [find_iterm $inst QN] connect $net
  touch $net
  lappend new_registers $inst
}

# Cone cells and nets
set new_cells {}
foreach entry $eco_cells {
  lassign $entry name master_name
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "ECO: no master $master_name"
  }
  lappend new_cells [odb::dbInst_create $block $master $name]
}
foreach name $eco_nets {
  touch [odb::dbNet_create $block $name]
}
global_connect

foreach entry $eco_connections {
  lassign $entry inst_name pin kind object object_pin
  set inst [$block findInst [db_name $inst_name]]
  if {$inst eq "NULL"} {
    error "ECO: no instance $inst_name"
  }
  switch -- $kind {
    net {
      set net [$block findNet $object]
    }
    base {
      set net [$block findNet $object]
    }
    pin {
      set net [[find_iterm [find_inst $object] $object_pin] getNet]
    }
    default {
      error "ECO: $inst_name/$pin: leaf kind $kind is not handled"
    }
  }
  if {$net eq "NULL"} {
    error "ECO: $inst_name/$pin: no net for $kind $object $object_pin"
  }
  [find_iterm $inst $pin] connect $net
  touch $net
}

# Sweep: cells of the old cones that nothing reads any more
set removed {}
set work $old_nets
while {[llength $work] > 0} {
  set net [$block findNet [lindex $work 0]]
  set work [lrange $work 1 end]
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    continue
  }
  set driver NULL
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads > 0 || $driver eq "NULL"} {
    continue
  }
  set master [$driver getMaster]
  if {[$master isBlock] || [$master isSequential] || [$driver isDoNotTouch]} {
    continue
  }
  set inputs {}
  foreach iterm [$driver getITerms] {
    set input_net [$iterm getNet]
    if {$input_net ne "NULL" && [$iterm isInputSignal]} {
      lappend inputs [$input_net getName]
    }
  }
  lappend removed [$driver getName]
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  foreach input_net $inputs {
    touch [$block findNet $input_net]
    lappend work $input_net
  }
}
dict for {name net} $touched {
  if {[$block findNet $name] eq "NULL"} {
    dict unset touched $name
  }
}

# Places of the new cells: each moves to the mean of the pins it shares a
# net with, the start cells fixed, until the places settle
set new_instances [concat $new_registers $new_cells]
set places [dict create]
proc neighbours {inst} {
  set points {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 40} {
      continue
    }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst ne $inst} {
        lappend points $other_inst
      }
    }
  }
  return $points
}
foreach inst $new_instances {
  dict set places $inst {}
}
for {set round 0} {$round < 30} {incr round} {
  foreach inst $new_instances {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach other [neighbours $inst] {
      if {[dict exists $places $other]} {
        set point [dict get $places $other]
        if {$point eq {}} {
          continue
        }
        lassign $point x y
      } else {
        lassign [$other getLocation] x y
      }
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
    if {$count > 0} {
      dict set places $inst [list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]]
    }
  }
}
foreach inst $new_instances {
  set point [dict get $places $inst]
  if {$point eq {}} {
    error "ECO: [$inst getName] shares no net with a placed cell"
  }
  $inst setLocation {*}$point
  $inst setPlacementStatus PLACED
}

# Scan: the new registers go into the chain after the core-domain flop of
# the register block nearest to them, in order of a walk from it
set chain_order {}
set chain_lines {}
set handle [open $::env(ECO_START_CHAIN_ORDER)]
while {[gets $handle line] >= 0} {
  if {[string match "#*" $line]} {
    continue
  }
  lappend chain_order [split $line]
  lappend chain_lines $line
}
close $handle
set sum_x 0
set sum_y 0
foreach inst $new_registers {
  lassign [$inst getLocation] x y
  incr sum_x $x
  incr sum_y $y
}
set center_x [expr {$sum_x / [llength $new_registers]}]
set center_y [expr {$sum_y / [llength $new_registers]}]
set anchor {}
set best 1e30
for {set index 0} {$index < [llength $chain_order] - 1} {incr index} {
  lassign [lindex $chain_order $index] chain position domain name
  lassign [lindex $chain_order [expr {$index + 1}]] next_chain next_position next_domain next_name
  if {$domain ne "core" || $next_chain ne $chain || $next_domain ne "core" || ![string match {u_regs.*} $name]} {
    continue
  }
  set inst [$block findInst $name]
  lassign [$inst getLocation] x y
  set distance [expr {abs($x - $center_x) + abs($y - $center_y)}]
  if {$distance < $best} {
    set best $distance
    set anchor [list $index $inst [$block findInst $next_name]]
  }
}
if {$anchor eq {}} {
  error "ECO: no chain link between two core flops of the register block"
}
lassign $anchor anchor_index anchor_inst successor
set successor_si [find_iterm $successor SI]
if {[$successor_si getNet] ne [[find_iterm $anchor_inst QN] getNet]} {
  error "ECO: the chain order does not match the database at [$anchor_inst getName]"
}
touch [$successor_si getNet]
$successor_si disconnect

set ordered {}
set remaining $new_registers
lassign [$anchor_inst getLocation] x y
while {[llength $remaining] > 0} {
  set best 1e30
  foreach inst $remaining {
    lassign [$inst getLocation] other_x other_y
    set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
    if {$distance < $best} {
      set best $distance
      set nearest $inst
    }
  }
  lappend ordered $nearest
  set remaining [lsearch -all -inline -not -exact $remaining $nearest]
  lassign [$nearest getLocation] x y
}
set previous $anchor_inst
foreach inst $ordered {
  [find_iterm $inst SI] connect [[find_iterm $previous QN] getNet]
  set previous $inst
}
$successor_si connect [[find_iterm $previous QN] getNet]

# Clock and scan enable from the nearest start flop of the register block
set block_flops {}
foreach inst [$block getInsts] {
  if {[string match {u_regs.*} [$inst getName]] && [[$inst getMaster] isSequential]
      && [dict exists $start_cells [$inst getName]]} {
    lappend block_flops $inst
  }
}
set leaf_nets {}
foreach inst $ordered {
  lassign [$inst getLocation] x y
  set best 1e30
  foreach flop $block_flops {
    lassign [$flop getLocation] flop_x flop_y
    set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
    if {$distance < $best} {
      set best $distance
      set nearest $flop
    }
  }
  foreach pin {CLK SE} {
    set net [[find_iterm $nearest $pin] getNet]
    [find_iterm $inst $pin] connect $net
    touch $net
  }
  set clock_net [[find_iterm $nearest CLK] getNet]
  lappend leaf_nets [$clock_net getName]
}

# Chain reports with the new registers
set chain [lindex [lindex $chain_order $anchor_index] 0]
set handle [open $::env(ECO_CHAIN_ORDER) w]
puts $handle "# chain position domain flop (each flop inverts: SI of the next is QN)"
set position 0
for {set index 0} {$index < [llength $chain_order]} {incr index} {
  lassign [lindex $chain_order $index] entry_chain entry_position domain name
  if {$entry_chain != $chain} {
    puts $handle [lindex $chain_lines $index]
    continue
  }
  puts $handle [join [list $entry_chain $position $domain $name]]
  incr position
  if {$index == $anchor_index} {
    foreach inst $ordered {
      puts $handle [join [list $chain $position core [$inst getName]]]
      incr position
    }
  }
}
close $handle
set handle [open $::env(ECO_START_CHAINS)]
set chains [split [string trimright [read $handle] "\n"] "\n"]
close $handle
set handle [open $::env(ECO_CHAINS) w]
set lengths {}
foreach line $chains {
  if {[string match "# flops*" $line]} {
    continue
  }
  if {![string match "#*" $line]} {
    set line [split $line]
    if {[lindex $line 0] == $chain} {
      lset line 1 [expr {[lindex $line 1] + [llength $ordered]}]
    }
    lappend lengths [lindex $line 1]
    set line [join $line]
  }
  puts $handle $line
}
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
puts $handle [format "# flops %d chains %d shortest %d longest %d spread %.2f%% lockups %s" \
  [tcl::mathop::+ {*}$lengths] [llength $lengths] $shortest $longest \
  [expr {100.0 * ($longest - $shortest) / $longest}] [lindex [lindex $chains end] end]]
close $handle

# Only the new cells move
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

# Routes of the touched nets only
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
detailed_route -output_drc $reports/eco_patch_drc.rpt -verbose 1
filler_placement $fill_cells
check_supply_pins
check_placement -verbose
set violations [router_violations $reports/eco_patch_drc_check.rpt]
puts "router violations: $violations"
set antenna_count [check_antennas]

# What the patch did
set handle [open $reports/eco_patch.txt w]
puts $handle [format "cells added %d" [llength $new_instances]]
puts $handle [format "registers added %d" [llength $new_registers]]
puts $handle [format "cells removed %d" [llength $removed]]
puts $handle [format "nets rerouted %d" [dict size $touched]]
puts $handle [format "chain %d anchor %s" $chain [$anchor_inst getName]]
puts $handle [format "clock leaf nets %s" [lsort -unique $leaf_nets]]
puts $handle [format "cells %d -> %d, cell area %.1f -> %.1f um2" $start_count \
  [llength [$block getInsts]] $start_area [cell_area]]
close $handle
set handle [open $reports/eco_removed_cells.txt w]
foreach name [lsort $removed] {
  puts $handle $name
}
close $handle
set handle [open $reports/eco_new_cells.txt w]
foreach inst $new_instances {
  puts $handle [$inst getName]
}
close $handle
set handle [open $reports/eco_nets.txt w]
foreach name [lsort [dict keys $touched]] {
  puts $handle $name
}
close $handle
set handle [open $reports/eco_start_cells.txt w]
foreach name [lsort [dict keys $start_cells]] {
  puts $handle $name
}
close $handle
puts [read [open $reports/eco_patch.txt]]

write_db $::env(ECO_OUTPUT_DB)
write_def [file rootname $::env(ECO_OUTPUT_DB)].def
write_verilog [file rootname $::env(ECO_OUTPUT_DB)].v
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef [file rootname $::env(ECO_OUTPUT_DB)].spef

if {$violations > 0 || $antenna_count > 0} {
  error "ECO patch left $violations router violations and $antenna_count antenna violations"
}
