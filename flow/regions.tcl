# Regions that hold logic where the data flow puts it: each clock controller
# above its pin at the south edge, the ingress port registers at the west
# edge, and each channel's egress FIFO and registers in its slice of the east
# strip, so that the clk_tx tree stays there

proc pin_x {port_name} {
  set box [[lindex [[[ord::get_db_block] findBTerm $port_name] getBPins] 0] getBBox]
  return [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
}

proc instances_named {patterns} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        lappend found $inst
        break
      }
    }
  }
  return $found
}

# Registers at a port: those on the port's net, and those one gate away
# (an output's last gate, such as the reset gate of in_tready, comes along)
proc port_registers {patterns} {
  set block [ord::get_db_block]
  set found {}
  foreach port [get_ports $patterns] {
    set net [$block findNet [get_name $port]]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] isSequential]} {
        lappend found $inst
        continue
      }
      lappend found $inst
      foreach other [$inst getITerms] {
        if {[$other getNet] eq "NULL" || [$other getNet] eq $net || [[$other getMTerm] getSigType] ne "SIGNAL"} {
          continue
        }
        foreach neighbour [[$other getNet] getITerms] {
          if {[[[$neighbour getInst] getMaster] isSequential]} {
            lappend found [$neighbour getInst]
          }
        }
      }
    }
  }
  return [lsort -unique $found]
}

# Adds the logic that serves only the given registers: going back from the
# set, a combinational cell whose every load is already in it joins it, so
# that the registers' own input muxes and read trees are placed with them
proc only_loads_held {inst held} {
  set loads 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    if {[llength [$net getBTerms]] > 0} {
      return 0
    }
    foreach load [$net getITerms] {
      if {[$load isInputSignal]} {
        incr loads
        if {![dict exists $held [[$load getInst] getName]]} {
          return 0
        }
      }
    }
  }
  return [expr {$loads > 0}]
}

proc with_own_logic {members} {
  set held [dict create]
  foreach inst $members {
    dict set held [$inst getName] 1
  }
  set frontier $members
  while {[llength $frontier] > 0} {
    set next {}
    foreach inst $frontier {
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
          continue
        }
        foreach driver_term [[$iterm getNet] getITerms] {
          if {![$driver_term isOutputSignal]} {
            continue
          }
          set driver [$driver_term getInst]
          set master [$driver getMaster]
          if {[dict exists $held [$driver getName]] || [$master isSequential] || [$master isBlock]} {
            continue
          }
          if {[only_loads_held $driver $held]} {
            dict set held [$driver getName] 1
            lappend members $driver
            lappend next $driver
          }
        }
      }
    }
    set frontier $next
  }
  return $members
}

proc matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc hold_in_region {name members x0 y0 x1 y1} {
  if {[llength $members] == 0} {
    error "regions: no cells for $name"
  }
  set block [ord::get_db_block]
  lassign [snap_to_rows $x0 $y0] x0 y0
  lassign [snap_to_rows $x1 $y1] x1 y1
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]
  set group [odb::dbGroup_create $region $name]
  foreach inst $members {
    $group addInst $inst
  }
  puts "regions: $name holds [llength $members] cells in ($x0 $y0) ($x1 $y1)"
}

# Clock controllers above their pins
foreach {prefix port} {u_occ_core clk_core u_occ_tx clk_tx u_cfg_clock_mux clk_cfg} {
  set x [pin_x $port]
  hold_in_region ${prefix}_root [instances_named [list $prefix.*]] \
    [expr {$x - $root_width / 2.0}] $core_y0 [expr {$x + $root_width / 2.0}] [expr {$core_y0 + $root_height}]
}

# Ingress port registers along the west edge, over the ingress pins
hold_in_region ingress_ports [port_registers {in_*}] \
  $core_x0 [expr {$feedback_span_y0 - $port_region_margin}] \
  [expr {$core_x0 + $port_region_width}] [expr {[lindex $ingress_span 1] + $port_region_margin}]

# Egress FIFOs and registers in the east strip, one slice of it for each
# framer, from channel 0 at the top down to the clk_tx controller
# The slices fill the strip above the tx controller, or the span that the
# macro arrangement gives them
if {[info exists egress_y0]} {
  set slice_height [expr {($core_y1 - $egress_y0) / 4.0}]
} else {
  set slice_height [expr {($core_y1 - $core_y0 - $root_height) / 4.0}]
}
foreach channel {0 1 2 3} {
  set pattern [format $egress_cells_pattern $channel]
  set registers {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[string match $pattern $name] && ![matches_any $name $egress_cells_excluded]} {
      lappend registers $inst
    }
  }
  set registers [lsort -unique [concat $registers [port_registers tx${channel}_*]]]
  set top [expr {$core_y1 - $channel * $slice_height}]
  hold_in_region egress_$channel [with_own_logic $registers] \
    [expr {$core_x1 - $east_strip}] [expr {$top - $slice_height}] $core_x1 $top
}

# Prefetch registers and the crossbar in the channel that the macro
# arrangement gives them, next to the egress FIFOs
if {[info exists prefetch_box]} {
  hold_in_region prefetch [instances_named $prefetch_cells] {*}$prefetch_box
}

