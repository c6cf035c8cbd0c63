# Procedures shared by the clock tree, routing, ECO and final stages

set clock_wire_layer M5

# Global-route capacity held back per layer. M6 is the only east-west layer
# over the macros and carries the buses that cross the bank columns, so it
# and M7 keep nearly all their tracks; at a flat 0.25 the global route ended
# with 48 edges over, 28 of them on M6 at the west bank column's pin edge.
set route_layer_adjustments {M2-M3 0.25 M4-M5 0.20 M6-M7 0.05}

proc set_route_layer_adjustments {} {
  foreach {layers share} $::route_layer_adjustments {
    set_global_routing_layer_adjustment $layers $share
  }
}

# Fillers and decaps of the kit, largest first, in each threshold voltage
# since a gap takes the implant of its neighbours
set fill_cells {}
foreach vt {R L SL} {
  foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${name}_ASAP7_75t_$vt
  }
}

# Liberty of one corner (SS, FF or TT); the macros have a typical view only
proc corner_libraries {corner} {
  set libs {}
  foreach lib $::slow_libs {
    lappend libs [string map [list _SS_ _${corner}_] $lib]
  }
  return [concat $libs $::macro_libs]
}

proc read_corner_libraries {corner} {
  foreach lib [corner_libraries $corner] {
    read_liberty $lib
  }
}

# Slow and fast corners in one session, for repair of setup and hold
proc read_repair_libraries {} {
  define_corners SS FF
  foreach corner {SS FF} {
    foreach lib [corner_libraries $corner] {
      read_liberty -corner $corner $lib
    }
  }
}

# Parasitics of a saved stage: the extracted SPEF where there is one,
# else estimates from the global routes or the placement
proc read_stage_parasitics {} {
  set source [expr {[info exists ::env(PARASITICS)] ? $::env(PARASITICS) : "placement"}]
  switch -- $source {
    placement {
      set_wire_rc -clock -layer $::clock_wire_layer
      set_propagated_clock [all_clocks]
      estimate_parasitics -placement
    }
    global_route {
      set_propagated_clock [all_clocks]
      estimate_parasitics -global_routing
    }
    default {
      if {![file exists $source]} {
        error "parasitics file $source is missing"
      }
      set_propagated_clock [all_clocks]
      read_spef $source
    }
  }
}

proc macro_instances {} {
  set found {}
  foreach master $::macro_masters {
    set found [concat $found [instances_of $master]]
  }
  return $found
}

# Clock pins of the macros, as {iterm ...}
proc macro_clock_iterms {} {
  set found {}
  foreach inst [macro_instances] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} || [[$iterm getMTerm] getIoType] ne "INPUT"} {
        continue
      }
      set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
      if {[get_property $pin is_register_clock] || [get_property $pin is_clock]} {
        lappend found $iterm
      }
    }
  }
  return $found
}

# Output net of a clock controller's mux, the root of its tree
proc clock_root_net {controller} {
  set block [ord::get_db_block]
  foreach name [list $controller.u_mux.u_mux $controller.u_mux] {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
      set net [[$inst findITerm Y] getNet]
      if {$net ne "NULL"} {
        return $net
      }
    }
  }
  error "no clock mux output in $controller"
}

proc is_repeater {master} {
  set name [$master getName]
  return [expr {![$master isBlock] && [regexp {^(BUF|INV|HB)} $name]}]
}

proc is_clock_gate {master} {
  return [expr {![$master isBlock] && [regexp {^ICG} [$master getName]]}]
}

# Output net that a tree cell passes the clock to from the given input pin,
# or NULL where the pin ends the tree: a buffer or inverter passes its
# input, a clock gate only its clock pin
proc tree_output_net {iterm} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  if {[is_repeater $master]} {
    return [[$inst findITerm Y] getNet]
  }
  if {[is_clock_gate $master] && [[$iterm getMTerm] getName] eq "CLK"} {
    return [[$inst findITerm GCLK] getNet]
  }
  return NULL
}

# Sinks behind a clock net, through the buffers, inverters and clock gates
# of its tree
proc clock_sinks {net} {
  set sinks {}
  set nets [list $net]
  set seen [dict create]
  while {[llength $nets] > 0} {
    set next {}
    foreach current $nets {
      if {[dict exists $seen [$current getName]]} {
        continue
      }
      dict set seen [$current getName] 1
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[is_repeater [$inst getMaster]] || [is_clock_gate [$inst getMaster]]} {
          set output [tree_output_net $iterm]
          if {$output ne "NULL"} {
            lappend next $output
          }
        } else {
          lappend sinks $iterm
        }
      }
    }
    set nets $next
  }
  return $sinks
}

# Cells of a clock tree: the buffers, inverters and clock gates behind its
# root net
proc clock_tree_cells {net} {
  set cells {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set next {}
    foreach current $nets {
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set output [tree_output_net $iterm]
        if {$output eq "NULL"} {
          continue
        }
        lappend cells [$iterm getInst]
        lappend next $output
      }
    }
    set nets $next
  }
  return $cells
}

# Clock gates of a tree
proc tree_clock_gates {net} {
  set gates {}
  foreach inst [clock_tree_cells $net] {
    if {[is_clock_gate [$inst getMaster]]} {
      lappend gates $inst
    }
  }
  return $gates
}

# Puts a buffer of the given master at x y (um) in front of the loads of a
# net, all of them unless some are given, and returns its output net. The
# clock wrappers are dont_touch, which insert_buffer refuses as drivers.
proc add_clock_buffer {master_name name x y net {loads {}}} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "no master $master_name"
  }
  if {[llength $loads] == 0} {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
  }
  set inst [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block ${name}_out]
  $output setSigType CLOCK
  foreach load $loads {
    set held [[$load getInst] isDoNotTouch]
    [$load getInst] setDoNotTouch 0
    $load disconnect
    $load connect $output
    [$load getInst] setDoNotTouch $held
  }
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $output
  lassign [snap_to_rows $x $y] x y
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus PLACED
  return $output
}

# Group of the placement region that holds the point x y (um), or NULL
proc region_group_at {x y} {
  set block [ord::get_db_block]
  set x [dbu $x]
  set y [dbu $y]
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
        return [lindex [$region getGroups] 0]
      }
    }
  }
  return NULL
}

# The legalizer keeps cells of no group out of the placement regions, so the
# tree builder would leave the buffers of the east strip's registers outside
# it, tens of microns away. We lift the regions for the tree and put them
# back after it, with the tree cells that stand inside them.
proc lift_regions {} {
  set block [ord::get_db_block]
  set saved {}
  foreach region [$block getRegions] {
    set boxes {}
    foreach box [$region getBoundaries] {
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set groups {}
    foreach group [$region getGroups] {
      set members {}
      foreach inst [$group getInsts] {
        lappend members [$inst getName]
      }
      lappend groups [list [$group getName] $members]
      odb::dbGroup_destroy $group
    }
    lappend saved [list [$region getName] [$region getRegionType] $boxes $groups]
    odb::dbRegion_destroy $region
  }
  return $saved
}

proc restore_regions {saved extra_cells} {
  set block [ord::get_db_block]
  set joined 0
  foreach entry $saved {
    lassign $entry name type boxes groups
    set region [odb::dbRegion_create $block $name]
    $region setRegionType $type
    foreach box $boxes {
      odb::dbBox_create $region {*}$box
    }
    foreach pair $groups {
      lassign $pair group_name members
      set group [odb::dbGroup_create $region $group_name]
      foreach member $members {
        $group addInst [$block findInst $member]
      }
    }
  }
  foreach inst $extra_cells {
    lassign [$inst getLocation] x y
    set group [region_group_at [microns $x] [microns $y]]
    if {$group ne "NULL" && [$inst getGroup] eq "NULL"} {
      $group addInst $inst
      incr joined
    }
  }
  return $joined
}

# Tree cells of one threshold voltage
proc set_tree_vt {cells suffix} {
  set db [ord::get_db]
  foreach inst $cells {
    set name [[$inst getMaster] getName]
    regsub {_ASAP7_75t_(SL|L|R)$} $name "_ASAP7_75t_$suffix" wanted
    if {$wanted ne $name} {
      $inst swapMaster [$db findMaster $wanted]
    }
  }
}

# Buffers and inverters of a tree that drive at least one register or macro
# pin. A clock gate is a leaf stage of its own, and a buffer that feeds only
# gates is not a leaf.
proc leaf_cells {root} {
  set leaves {}
  foreach inst [clock_tree_cells $root] {
    if {![is_repeater [$inst getMaster]]} {
      continue
    }
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      if {[$iterm isInputSignal] && [tree_output_net $iterm] eq "NULL"} {
        lappend leaves $inst
        break
      }
    }
  }
  return $leaves
}

proc nearest_cell {cells x y} {
  set best {}
  set best_distance 1e18
  foreach inst $cells {
    lassign [[$inst findITerm Y] getAvgXY] - cx cy
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  return $best
}

# Standard-cell area in um2, taps and fill aside
proc cell_area {} {
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
      continue
    }
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  return $area
}

proc late_arrival {pin_name} {
  return [get_property [get_pins $pin_name] arrival_max_rise]
}

proc iterm_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Mean late arrival at the sinks of a tree, in ps
proc mean_sink_arrival {root} {
  set sum 0.0
  set count 0
  foreach iterm [clock_sinks $root] {
    set sum [expr {$sum + [late_arrival [iterm_name $iterm]]}]
    incr count
  }
  return [expr {$sum / $count}]
}

# Mean sink arrival of a tree with its controller's mux held on one input:
# A for the PLL clock (functional and capture), B for scan_clk (shift)
proc mux_mean_arrival {root mux side} {
  set pins [get_pins [list $mux/A2 $mux/B2]]
  if {$side eq "A"} {
    set_case_analysis 1 [get_pins $mux/A2]
    set_case_analysis 0 [get_pins $mux/B2]
  } else {
    set_case_analysis 0 [get_pins $mux/A2]
    set_case_analysis 1 [get_pins $mux/B2]
  }
  set mean [mean_sink_arrival $root]
  unset_case_analysis $pins
  return $mean
}

# Takes out a buffer that add_clock_buffer put in, its loads back on its input
proc remove_clock_buffer {inst} {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  foreach load [$output getITerms] {
    if {[$load getInst] eq $inst} {
      continue
    }
    set held [[$load getInst] isDoNotTouch]
    [$load getInst] setDoNotTouch 0
    $load disconnect
    $load connect $input
    [$load getInst] setDoNotTouch $held
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

# Puts buffers in front of the given loads of a net, one after the other,
# while the measured arrival is short of the target, and takes the last one
# out again where it leaves a larger gap than before, or passes the target
# by more than the overshoot given. Given several masters, each step tries
# them all and keeps the one that leaves the smallest gap. Returns the
# buffers.
proc pad_until {net loads masters name_stem x y arrival_script target {overshoot 1e9}} {
  set pads {}
  for {set count 0} {$count < 12} {incr count} {
    set gap [expr {$target - [uplevel #0 $arrival_script]}]
    if {$gap <= 0} {
      break
    }
    set master [lindex $masters 0]
    if {[llength $masters] > 1} {
      set master ""
      foreach candidate $masters {
        set trial [[add_clock_buffer $candidate ${name_stem}_$count $x $y $net $loads] getFirstOutput]
        estimate_parasitics -placement
        set after [expr {$target - [uplevel #0 $arrival_script]}]
        remove_clock_buffer [$trial getInst]
        estimate_parasitics -placement
        if {abs($after) <= $gap && -$after <= $overshoot && ($master eq "" || abs($after) < abs($best_after))} {
          set master $candidate
          set best_after $after
        }
      }
      if {$master eq ""} {
        break
      }
    }
    set net [add_clock_buffer $master ${name_stem}_$count $x $y $net $loads]
    set pad [[$net getFirstOutput] getInst]
    set loads {}
    estimate_parasitics -placement
    set after [expr {$target - [uplevel #0 $arrival_script]}]
    if {abs($after) > $gap || -$after > $overshoot} {
      remove_clock_buffer $pad
      estimate_parasitics -placement
      break
    }
    lappend pads $pad
  }
  return $pads
}

# Tries each of the given masters on each of the pads in turn, and keeps
# the one that brings the measured arrival nearest the target. Returns the
# gap that is left.
proc trim_pads {pads masters arrival_script target} {
  set gap [expr {$target - [uplevel #0 $arrival_script]}]
  foreach pad $pads {
    set best [[$pad getMaster] getName]
    foreach candidate $masters {
      $pad swapMaster [[ord::get_db] findMaster $candidate]
      estimate_parasitics -placement
      set after [expr {$target - [uplevel #0 $arrival_script]}]
      if {abs($after) < abs($gap)} {
        set best $candidate
        set gap $after
      }
    }
    $pad swapMaster [[ord::get_db] findMaster $best]
  }
  estimate_parasitics -placement
  return $gap
}

# check_constrained for a built tree. Once port delays take a reference pin,
# the timer lists input ports that drive nothing (unused bits of a bus) as
# unconstrained endpoints; those start no path and are only reported here.
proc check_constrained_with_tree {} {
  with_output_to_variable text {check_setup -verbose -unconstrained_endpoints -no_clock}
  set block [ord::get_db_block]
  set unconstrained {}
  set unloaded {}
  set listing 0
  set count 0
  foreach line [split $text "\n"] {
    if {[regexp {There are (\d+) unconstrained endpoints} $line -> count]} {
      set listing 1
      continue
    }
    if {$listing && [regexp {^\s+(\S+)$} $line -> name]} {
      set port [$block findBTerm $name]
      if {$port ne "NULL" && [$port getIoType] eq "INPUT" && [llength [[$port getNet] getITerms]] == 0} {
        lappend unloaded $name
      } else {
        lappend unconstrained $name
      }
      continue
    }
    set listing 0
  }
  if {[llength $unloaded] + [llength $unconstrained] != $count} {
    error "check_setup reported $count unconstrained endpoints, and only\
      [expr {[llength $unloaded] + [llength $unconstrained]}] could be read"
  }
  if {[llength $unloaded] > 0} {
    puts "unloaded input ports, no endpoints: [join $unloaded { }]"
  }
  if {[llength $unconstrained] > 0} {
    error "[llength $unconstrained] endpoints are unconstrained: [lrange $unconstrained 0 9]"
  }
  if {[regexp {There are (\d+) unclocked} $text -> unclocked] && $unclocked > 0} {
    if {[info exists ::env(ALLOW_TIED_CLOCKS)] && $::env(ALLOW_TIED_CLOCKS)} {
      set unclocked [untied_clock_pins $text $unclocked]
    }
    if {$unclocked > 0} {
      error "$unclocked register clock pins without a clock"
    }
  }
}

# Spare flops placed with the design have their clock pins on a tie cell.
# With ALLOW_TIED_CLOCKS set, such pins pass the check above; it is unset
# in the flows of releases 1.0 to 1.2, which keep the check as it was.
proc untied_clock_pins {text count} {
  set block [ord::get_db_block]
  set tied {}
  set untied {}
  set listing 0
  foreach line [split $text "\n"] {
    if {[regexp {There are \d+ unclocked} $line]} {
      set listing 1
      continue
    }
    if {!$listing} {
      continue
    }
    if {![regexp {^\s+(\S+)/([^/\s]+)$} $line -> inst_name pin_name]} {
      break
    }
    set inst [$block findInst $inst_name]
    set net [expr {$inst eq "NULL" ? "NULL" : [[$inst findITerm $pin_name] getNet]}]
    set tie_driven 0
    if {$net ne "NULL"} {
      set drivers {}
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          lappend drivers [[[$iterm getInst] getMaster] getName]
        }
      }
      set tie_driven [expr {[llength $drivers] == 1 && [string match TIE* [lindex $drivers 0]]}]
    }
    if {$tie_driven} {
      lappend tied $inst_name/$pin_name
    } else {
      lappend untied $inst_name/$pin_name
    }
  }
  if {[llength $tied] + [llength $untied] != $count} {
    error "check_setup reported $count unclocked register clock pins, and only\
      [expr {[llength $tied] + [llength $untied]}] could be read"
  }
  puts "[llength $tied] register clock pins tied off: [lrange $tied 0 9]"
  if {[llength $untied] > 0} {
    puts "register clock pins without a clock: [lrange $untied 0 9]"
  }
  return [llength $untied]
}

# Markers that the router's checker finds on the routed design now
proc router_violations {report} {
  drt::check_drc -output_file $report
  set handle [open $report]
  set text [read $handle]
  close $handle
  set count [regexp -all -line {^\s*violation type} $text]
  if {$count == 0 && [string trim $text] ne ""} {
    error "$report lists markers in a form this count does not know"
  }
  return $count
}

# The detailed router moves the wires of other nets to make way for the
# ones that it routes, even under dont_touch. To route some nets and leave
# every other wire exactly as it is, each other routed net gets a copy of
# its shapes as special wiring, which the router only avoids, and is marked
# special for the route; the copies go again after it.
proc hold_wires {routed_names} {
  set routed [dict create]
  foreach name $routed_names {
    dict set routed $name 1
  }
  set itr [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  set held {}
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [$net isSpecial] || [dict exists $routed [$net getName]]} {
      continue
    }
    set swire [odb::dbSWire_create $net ROUTED]
    $itr begin $wire
    while {[$itr next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set bbox [$via getBBox]
        odb::dbSBox_create $swire $via [expr {[$shape xMin] - [$bbox xMin]}] \
          [expr {[$shape yMin] - [$bbox yMin]}] NONE
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] \
          [$shape xMax] [$shape yMax] NONE
      }
    }
    $net setSpecial
    lappend held $net
  }
  return $held
}

proc release_wires {held} {
  foreach net $held {
    $net destroySWires
    $net clearSpecial
  }
}

# The layout tool's options and messages for a route with the other wires
# held come from its hook. Without one the route takes no extra options
# and a pin that held wires shut in stops it.
proc held_route_options {} {
  return {}
}

proc shut_in_instances {output} {
  return {}
}

set held_route_hook [file join [file dirname [file normalize [info script]]] .. tools hooks held_route.tcl]
if {[file exists $held_route_hook]} {
  source $held_route_hook
}

# Instances of the registers on the paths of the given ports, as a dict of
# names
proc port_register_names {pattern} {
  set names [dict create]
  set inputs [get_ports $pattern -filter "direction == input"]
  set outputs [get_ports $pattern -filter "direction == output"]
  set pins {}
  if {[llength $inputs] > 0} {
    set pins [concat $pins [fanout_of -from $inputs -endpoints_only -flat]]
  }
  if {[llength $outputs] > 0} {
    set pins [concat $pins [fanin_of -to $outputs -startpoints_only -flat]]
  }
  foreach pin $pins {
    if {[$pin is_top_level_port]} {
      continue
    }
    dict set names [get_full_name [$pin instance]] 1
  }
  return $names
}

# The timer's fan-out and fan-in, with OpenSTA's options; the hook below
# gives the router's own form
proc fanout_of {args} {
  return [all_fanout {*}$args]
}

proc fanin_of {args} {
  return [all_fanin {*}$args]
}

set port_registers_hook [file join [file dirname [file normalize [info script]]] .. tools hooks port_registers.tcl]
if {[file exists $port_registers_hook]} {
  source $port_registers_hook
}

# Clock pins of a tree's sinks that are registers on the given ports' paths
proc port_register_sinks {root pattern} {
  set names [port_register_names $pattern]
  set sinks {}
  foreach iterm [clock_sinks $root] {
    set inst [$iterm getInst]
    # The database escapes the brackets in a name, and the timer does not
    set name [string map {\\ {}} [$inst getName]]
    if {![[$inst getMaster] isBlock] && [dict exists $names $name]} {
      lappend sinks $iterm
    }
  }
  if {[llength $sinks] == 0} {
    error "no register of $pattern behind [$root getName]"
  }
  return $sinks
}

# Mean late arrival at the given sinks of a tree, from the clock port that
# feeds its controller's mux on one side (A clk_core or clk_tx, B scan_clk)
proc port_sink_arrival {mux side port sinks} {
  set pins [get_pins [list $mux/A2 $mux/B2]]
  set_case_analysis [expr {$side eq "A"}] [get_pins $mux/A2]
  set_case_analysis [expr {$side ne "A"}] [get_pins $mux/B2]
  set sum 0.0
  foreach iterm $sinks {
    set sum [expr {$sum + [late_arrival [iterm_name $iterm]]}]
  }
  set mean [expr {$sum / [llength $sinks] - [get_property [get_ports $port] arrival_max_rise]}]
  unset_case_analysis $pins
  return $mean
}

# Clock gates whose test enable is the scan_en port, through buffers
proc scan_enabled_gates {} {
  set block [ord::get_db_block]
  set gates {}
  foreach inst [$block getInsts] {
    if {![is_clock_gate [$inst getMaster]]} {
      continue
    }
    set net [[$inst findITerm SE] getNet]
    while {$net ne "NULL"} {
      if {[llength [$net getBTerms]] > 0} {
        if {[[lindex [$net getBTerms] 0] getName] eq "scan_en"} {
          lappend gates $inst
        }
        break
      }
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || ![is_repeater [[$driver getInst] getMaster]]} {
        break
      }
      set net [[[$driver getInst] findITerm A] getNet]
    }
  }
  return $gates
}

# The timer passes no clock edge through a clock gate whose test enable is
# held at 1, so in shift mode every register behind a gate would go
# untimed. In the layout tool's own sessions we hold those test enables at 0
# instead: the gate's clock arcs are the same either way, and its enable
# check is added. Sign-off times the gates from the mode's own constraints.
proc time_gated_registers {mode} {
  if {$mode ne "shift"} {
    return 0
  }
  set gates [scan_enabled_gates]
  if {[llength $gates] == 0} {
    return 0
  }
  suppress_message STA 1521
  set pins {}
  foreach inst $gates {
    lappend pins [get_pins [$inst getName]/SE]
  }
  set_case_analysis 0 $pins
  return [llength $gates]
}

# Splits a list of {iterm x y} by halves across its longer side until each
# part holds at most max_loads pins within a box of max_span (half
# perimeter, um)
proc split_by_place {loads max_loads max_span} {
  set xs {}
  set ys {}
  foreach load $loads {
    lappend xs [lindex $load 1]
    lappend ys [lindex $load 2]
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $loads] <= 1 || ([llength $loads] <= $max_loads && $width + $height <= $max_span)} {
    return [list $loads]
  }
  set index [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -real -index $index $loads]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_by_place [lrange $sorted 0 [expr {$half - 1}]] $max_loads $max_span] \
    [split_by_place [lrange $sorted $half end] $max_loads $max_span]]
}

# Regroups the registers behind the clock gates by place. The RTL splits a
# wide register behind several gates of one enable by bit range, and the
# placer spreads those bits over the die; here the registers of all gates
# with one enable are split into compact groups, one gate each, and a gate
# more is made where the groups outnumber the gates. Each gate is placed
# at its group's centre. Returns the gates.
proc regroup_clock_gates {gates max_loads max_span} {
  set block [ord::get_db_block]
  set by_enable [dict create]
  foreach gate $gates {
    $gate setDoNotTouch 0
    dict lappend by_enable [[[$gate findITerm ENA] getNet] getName] $gate
  }
  set result {}
  dict for {enable members} $by_enable {
    set loads {}
    foreach gate $members {
      foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        # A scan lockup latch behind a gate stands where its chain changes
        # domain, often far from the gate's registers. It is clocked only in
        # shift, where every gate is open, so it goes on the gate's input.
        if {[regexp {^(DLL|DHL)} [[[$iterm getInst] getMaster] getName]]} {
          $iterm disconnect
          $iterm connect [[$gate findITerm CLK] getNet]
          continue
        }
        lassign [$iterm getAvgXY] - x y
        lappend loads [list $iterm [microns $x] [microns $y]]
      }
    }
    set groups [split_by_place $loads $max_loads $max_span]
    set groups [lsort -decreasing -command {apply {{a b} {expr {[llength $a] - [llength $b]}}}} $groups]
    set first [lindex $members 0]
    set count 0
    foreach group $groups {
      if {$count < [llength $members]} {
        set gate [lindex $members $count]
        set output [[$gate findITerm GCLK] getNet]
      } else {
        set name "[$first getName]_$count"
        set gate [odb::dbInst_create $block [$first getMaster] $name]
        foreach pin {CLK ENA SE} {
          [$gate findITerm $pin] connect [[$first findITerm $pin] getNet]
        }
        set output [odb::dbNet_create $block "${name}_gclk"]
        [$gate findITerm GCLK] connect $output
        set group_of_first [$first getGroup]
        if {$group_of_first ne "NULL"} {
          $group_of_first addInst $gate
        }
      }
      $output setSigType CLOCK
      set sum_x 0.0
      set sum_y 0.0
      foreach load $group {
        lassign $load iterm x y
        if {[$iterm getNet] ne $output} {
          $iterm disconnect
          $iterm connect $output
        }
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
      }
      lassign [snap_to_rows [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]] gx gy
      $gate setLocation [dbu $gx] [dbu $gy]
      $gate setPlacementStatus PLACED
      lappend result $gate
      incr count
    }
    # Gates left without registers, where an enable had more gates than
    # groups
    for {} {$count < [llength $members]} {incr count} {
      set gate [lindex $members $count]
      set output [[$gate findITerm GCLK] getNet]
      odb::dbInst_destroy $gate
      odb::dbNet_destroy $output
    }
  }
  return $result
}
