# Port registers of both fast domains trimmed to the spine on the routed,
# extracted layout. The pads that the tree stage put after each controller,
# and on its mux's feeds, change threshold only, which keeps their
# footprint and wires.
set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/common.tcl
source $flow_dir/backend.tcl

set_thread_count $::env(THREADS)

read_corner_libraries SS
read_db $::env(SPINE_INPUT_DB)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $platform_dir/setRC.tcl
set_propagated_clock [all_clocks]
read_spef $::env(SPINE_INPUT_SPEF)

set db [ord::get_db]
set block [ord::get_db_block]

# Port registers' mean arrival with the mux on the PLL clock and on scan_clk
proc spine_arrivals {mux port sinks} {
  return [list [port_sink_arrival $mux A $port $sinks] [port_sink_arrival $mux B scan_clk $sinks]]
}

# What a trim step minimizes: the gap between the two modes, or their
# middle's distance from the spine
proc spine_cost {what mux port sinks} {
  lassign [spine_arrivals $mux $port $sinks] func shift
  if {$what eq "gap"} {
    return [expr {abs($func - $shift)}]
  }
  return [expr {abs(($func + $shift) / 2.0 - $::clock_spine_ps)}]
}

# Each pad in turn on the threshold that leaves the smallest cost, twice
proc trim_thresholds {pads what mux port sinks} {
  set cost [spine_cost $what $mux $port $sinks]
  for {set pass 0} {$pass < 2} {incr pass} {
    foreach pad $pads {
      set best [$pad getMaster]
      set held [$pad isDoNotTouch]
      $pad setDoNotTouch 0
      foreach twin [threshold_twins $best] {
        $pad swapMaster $twin
        set trial [spine_cost $what $mux $port $sinks]
        if {$trial < $cost - 0.05} {
          set best $twin
          set cost $trial
        }
      }
      $pad swapMaster $best
      $pad setDoNotTouch $held
    }
  }
}

proc threshold_twins {master} {
  if {![regexp {^(.+_ASAP7_75t_)(SL|L|R)$} [$master getName] -> stem]} {
    return {}
  }
  set twins {}
  foreach suffix {SL L R} {
    set twin [[ord::get_db] findMaster $stem$suffix]
    if {$twin ne "NULL"} {
      lappend twins $twin
    }
  }
  return $twins
}

# The feed pads, which serve one mode, close the gap between the modes
# first, and the spine pads, which serve both, then centre them on the spine
foreach {domain controller port ports} {core u_occ_core clk_core in_* tx u_occ_tx clk_tx tx*} {
  set root [clock_root_net $controller]
  set mux $controller.u_mux.u_mux
  set sinks [port_register_sinks $root $ports]
  set feed_pads {}
  set spine_pads {}
  foreach inst [$block getInsts] {
    if {[regexp "^clkpad_${controller}_(scan|pll)_\[0-9\]+\$" [$inst getName]]} {
      lappend feed_pads $inst
    } elseif {[regexp "^clkpad_${domain}_spine_\[0-9\]+\$" [$inst getName]]} {
      lappend spine_pads $inst
    }
  }
  # The controller's clock gate, which only the PLL clock passes, and the
  # scan_clk feed buffer, where there is one, serve one mode too
  foreach name [list $controller.u_gate.u_icg clkfeed_${controller}_scan] {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
      lappend feed_pads $inst
    }
  }
  lassign [spine_arrivals $mux $port $sinks] func shift
  puts [format "%s before: %.1f ps from %s, %.1f ps from scan_clk, %d feed cells and %d spine pads" \
    $domain $func $port $shift [llength $feed_pads] [llength $spine_pads]]
  trim_thresholds $feed_pads gap $mux $port $sinks
  trim_thresholds $spine_pads middle $mux $port $sinks
  lassign [spine_arrivals $mux $port $sinks] func shift
  puts [format "%s after: %.1f ps from %s, %.1f ps from scan_clk" $domain $func $port $shift]
  foreach pad [concat $feed_pads $spine_pads] {
    puts "  [$pad getName] [[$pad getMaster] getName]"
  }
}

write_db $::env(SPINE_OUTPUT_DB)
