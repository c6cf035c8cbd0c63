# Metal-only ECO on the spare base: free spares take the patch's cells by
# wiring alone, the changed registers' D pins take the patch's outputs, the
# spare flops join a scan chain and the nearest clock leaves, and only the
# touched nets are routed. No cell is added, removed, moved or resized.
set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/common.tcl
source $flow_dir/checks.tcl
source $flow_dir/backend.tcl

set_thread_count $::env(THREADS)
set reports $::env(REPORT_DIR)
file mkdir $reports

read_corner_libraries SS
read_db $::env(ECO_START_DB)
source $::env(ECO_PATCH)

set block [ord::get_db_block]
set start_count [llength [$block getInsts]]
set start_places [dict create]
foreach inst [$block getInsts] {
  dict set start_places [$inst getName] [list [$inst getMaster] {*}[$inst getLocation] [$inst getOrient]]
}

proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc find_inst {name} {
  set inst [$::block findInst [db_name $name]]
  if {$inst eq "NULL"} {
    error "ECO: no instance $name in the spare base"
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

# Moves a pin to a net; the net it leaves, a tie net or an old next state,
# is routed again too
proc rewire {iterm net} {
  touch [$iterm getNet]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
  touch $net
}

set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $min_clock_layer-$max_routing_layer
set_route_layer_adjustments
global_route -start_incremental

# Nets of the patch, the spares' pins and the changed registers' D pins
foreach name $eco_nets {
  if {[$block findNet $name] ne "NULL"} {
    error "ECO: net $name is in the spare base already"
  }
  odb::dbNet_create $block $name
}
set used {}
foreach entry $eco_connections {
  lassign $entry spare pin kind net_name
  set net [$block findNet [db_name $net_name]]
  if {$net eq "NULL"} {
    error "ECO: no net $net_name for $spare/$pin"
  }
  set inst [find_inst $spare]
  if {![string match spare_* [$inst getName]]} {
    error "ECO: $spare is no spare"
  }
  rewire [find_iterm $inst $pin] $net
  lappend used $inst
}
foreach entry $eco_rewires {
  lassign $entry register net_name
  rewire [find_iterm [find_inst $register] D] [$block findNet $net_name]
}
set used [lsort -unique $used]

# Scan: the new registers go into the chain after the core-domain flop of
# the register block nearest to them, in order of a walk from it
set new_registers {}
foreach entry $eco_registers {
  lappend new_registers [find_inst [lindex $entry 0]]
}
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
  if {$domain ne "core" || $next_chain ne $chain || $next_domain ne "core" || ![string match $eco_clock_pattern $name]} {
    continue
  }
  # only a direct link, with no hold buffer on it
  set inst [$block findInst $name]
  set next [$block findInst $next_name]
  if {[[find_iterm $next SI] getNet] ne [[find_iterm $inst QN] getNet]} {
    continue
  }
  lassign [$inst getLocation] x y
  set distance [expr {abs($x - $center_x) + abs($y - $center_y)}]
  if {$distance < $best} {
    set best $distance
    set anchor [list $index [$block findInst $name] [$block findInst $next_name]]
  }
}
if {$anchor eq {}} {
  error "ECO: no chain link between two core flops of $eco_clock_pattern"
}
lassign $anchor anchor_index anchor_inst successor
set successor_si [find_iterm $successor SI]
if {[$successor_si getNet] ne [[find_iterm $anchor_inst QN] getNet]} {
  error "ECO: the chain order does not match the database at [$anchor_inst getName]"
}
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
  rewire [find_iterm $inst SI] [[find_iterm $previous QN] getNet]
  set previous $inst
}
rewire $successor_si [[find_iterm $previous QN] getNet]

# Clock and scan enable from the nearest flop of the block, so each new
# register is a new sink of an existing clk_core leaf
set block_flops {}
foreach inst [$block getInsts] {
  if {[string match $eco_clock_pattern [$inst getName]] && [[$inst getMaster] isSequential]} {
    lappend block_flops $inst
  }
}
set sinks {}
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
    rewire [find_iterm $inst $pin] [[find_iterm $nearest $pin] getNet]
  }
  lappend sinks [list [$inst getName] [[[find_iterm $nearest CLK] getNet] getName]]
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

# Timing estimate of the new paths before routing
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $platform_dir/setRC.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set handle [open $reports/eco_estimate.txt w]
foreach inst $used {
  set pins [get_pins -quiet -of_objects [get_cells [$inst getName]] -filter "direction == output"]
  foreach pin $pins {
    set slacks {}
    foreach delay {max min} {
      set path [lindex [find_timing_paths -path_delay $delay -through $pin] 0]
      lappend slacks [expr {$path eq "" ? "none" : [format %.1f [get_property $path slack]]}]
    }
    puts $handle [format "%-24s setup %8s  hold %8s" [get_full_name $pin] {*}$slacks]
  }
}
close $handle

# Routes of the touched nets only, every other wire held. Where that leaves
# markers, the wires are released and the router clears them.
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
set held [hold_wires [dict keys $touched]]
global_route -end_incremental
detailed_route -droute_end_iter 6 {*}[held_route_options] -output_drc $reports/eco_drc.rpt -verbose 1
release_wires $held
detailed_route -output_drc $reports/eco_drc.rpt -verbose 1
check_supply_pins
check_placement -verbose
set violations [router_violations $reports/eco_drc_check.rpt]
set antenna_count [check_antennas]

# No cell added, removed, moved or resized
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_places $name] ||
      [dict get $start_places $name] ne [list [$inst getMaster] {*}[$inst getLocation] [$inst getOrient]]} {
    lappend changed $name
  }
}
if {[llength $changed] > 0 || [llength [$block getInsts]] != $start_count} {
  error "ECO: cells changed in a metal-only ECO: [lrange $changed 0 20]"
}

# What the patch did
set handle [open $reports/eco_patch.txt w]
puts $handle [format "spares used %d" [llength $used]]
puts $handle [format "registers on spare flops %d" [llength $new_registers]]
puts $handle [format "nets touched %d" [dict size $touched]]
puts $handle [format "chain %d anchor %s" $chain [$anchor_inst getName]]
foreach sink $sinks {
  puts $handle [format "clock sink %s on %s" {*}$sink]
}
close $handle
set handle [open $reports/eco_used.txt w]
foreach inst $used {
  puts $handle [$inst getName]
}
close $handle
set handle [open $reports/eco_nets.txt w]
foreach name [lsort [dict keys $touched]] {
  puts $handle $name
}
close $handle
puts [read [open $reports/eco_patch.txt]]

write_db $::env(ECO_OUTPUT_DB)
write_def [file rootname $::env(ECO_OUTPUT_DB)].def

if {$violations > 0 || $antenna_count > 0} {
  error "ECO left $violations router violations and $antenna_count antenna violations"
}
