# Hold fixed at its cause on the built tree, ahead of repair: macros clocked
# ahead of the registers that drive them, scan chains stitched again in
# falling order of clock arrival, and one hold cell at each ingress port
# register. Sourced by the tree stage; arrivals are the slow corner's.

set block [ord::get_db_block]
set db [ord::get_db]

proc driving_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc mean_of {values} {
  if {[llength $values] == 0} {
    error "hold at cause: mean of nothing"
  }
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Domain of a register: its clock traced back to the controller or mux
proc clock_domain_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver [driving_inst $net]
    if {$driver eq "NULL"} {
      break
    }
    foreach {domain root} {cfg u_cfg_clock_mux tx u_occ_tx core u_occ_core} {
      if {[string match "${root}.*" [$driver getName]]} {
        return $domain
      }
    }
    set master [$driver getMaster]
    set net [[$driver findITerm [expr {[is_clock_gate $master] ? "CLK" : "A"}]] getNet]
  }
  error "hold at cause: no clock domain for [$inst getName]"
}

# Clock arrivals are read once, before any scan pin moves
set clock_arrivals [dict create]
proc clock_pin_arrival {inst} {
  set name [$inst getName]
  if {![dict exists $::clock_arrivals $name]} {
    dict set ::clock_arrivals $name [late_arrival "$name/CLK"]
  }
  return [dict get $::clock_arrivals $name]
}

# Macro clocks
# Each macro's clock buffer moves up its tree, one buffer at a time, to the
# net whose arrival leaves the macro closest to macro_clock_lead_ps ahead of
# the mean arrival at the registers that drive its inputs. A master named in
# macro_clock_master_leads takes the lead given there. Given pad cells in
# macro_clock_pad_masters, the buffer instead climbs until the macro leads
# by at least that much, and pads at its input take back what is too much,
# each passing the aim by macro_clock_pad_overshoot_ps at most.
estimate_parasitics -placement
set macro_report {}
foreach inst [macro_instances] {
  set name clkmacro_[regsub -all {[^A-Za-z0-9]+} [$inst getName] _]
  set buffer [$block findInst $name]
  if {$buffer eq "NULL"} {
    error "hold at cause: no clock buffer $name"
  }
  set drivers {}
  foreach pin [fanin_of -to [get_pins [$inst getName]/*_in*] -flat -startpoints_only] {
    if {![get_property $pin is_port]} {
      set arrival [late_arrival [get_full_name $pin]]
      if {$arrival > -1e6 && $arrival < 1e6} {
        lappend drivers $arrival
      }
    }
  }
  set driver_mean [mean_of $drivers]
  set lead $macro_clock_lead_ps
  if {[dict exists $macro_clock_master_leads [[$inst getMaster] getName]]} {
    set lead [dict get $macro_clock_master_leads [[$inst getMaster] getName]]
  }
  set clock_pin "[$inst getName]/[expr {[$inst findITerm clk] ne "NULL" ? "clk" : "wclk"}]"
  set start_gap [expr {$driver_mean - [late_arrival $clock_pin]}]
  set best_net [[$buffer findITerm A] getNet]
  set best_error [expr {abs($start_gap - $lead)}]
  set gap $start_gap
  set levels 0
  $buffer setDoNotTouch 0
  for {set level 1} {$level <= $macro_clock_max_levels && $gap < $lead} {incr level} {
    set upper [driving_inst [[$buffer findITerm A] getNet]]
    if {$upper eq "NULL" || ![is_repeater [$upper getMaster]]} {
      break
    }
    set parent [[$upper findITerm A] getNet]
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $parent
    estimate_parasitics -placement
    set gap [expr {$driver_mean - [late_arrival $clock_pin]}]
    if {abs($gap - $lead) < $best_error || [llength $macro_clock_pad_masters] > 0} {
      set best_net $parent
      set best_error [expr {abs($gap - $lead)}]
      set levels $level
    }
  }
  if {[[$buffer findITerm A] getNet] ne $best_net} {
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $best_net
    estimate_parasitics -placement
  }
  $buffer setDoNotTouch 1
  set pads {}
  if {[llength $macro_clock_pad_masters] > 0} {
    lassign [$buffer getLocation] bx by
    set pads [pad_until $best_net [list [$buffer findITerm A]] $macro_clock_pad_masters ${name}_pad \
      [microns $bx] [microns $by] [list late_arrival $clock_pin] [expr {$driver_mean - $lead}] \
      $macro_clock_pad_overshoot_ps]
    foreach pad $pads {
      $pad setDoNotTouch 1
    }
  }
  set end_gap [expr {$driver_mean - [late_arrival $clock_pin]}]
  lappend macro_report [format "%s: %d drivers, lead %.1f -> %.1f ps, %d levels up, %d pads" \
    [$inst getName] [llength $drivers] $start_gap $end_gap $levels [llength $pads]]
}
foreach line $macro_report {
  puts "macro clock: $line"
}

# Scan chains by clock arrival
# Each chain keeps its flops and its domain segments. Within a segment the
# flops are visited leaf by leaf, latest leaf first, so that no hop goes from
# an earlier clock to a later one; within a leaf, along the serpentine of
# the first stitch.
proc location_key {inst} {
  set box [$inst getBBox]
  set x [microns [$box xMin]]
  set y [microns [$box yMin]]
  set stripe [expr {int($x / $::scan_band_width)}]
  return [list $stripe [expr {$stripe % 2 ? -$y : $y}]]
}

# The next chain element on a net, through any buffers or inverter pairs
# that repair put on the way
proc is_scan_repeater {master} {
  return [expr {![$master isBlock] && [regexp {^(BUF|HB|INV|CKINV)} [$master getName]]}]
}

proc scan_next {net {inverted 0}} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    set master [$inst getMaster]
    if {($pin eq "SI" && [string match SDFH* [$master getName]]) ||
        ($pin eq "D" && [string match scan_lockup_* [$inst getName]]) ||
        ($pin eq "A" && [string match scan_out_gate_* [$inst getName]])} {
      if {$inverted} {
        error "hold at cause: an odd count of inverters ahead of [$inst getName]"
      }
      lappend found $inst
    } elseif {[is_scan_repeater $master]} {
      lappend ::scan_repeaters $inst
      set flip [regexp {^(INV|CKINV)} [$master getName]]
      set next [scan_next [[$inst findITerm Y] getNet] [expr {$inverted ^ $flip}]]
      if {$next ne "NULL"} {
        lappend found $next
      }
    }
  }
  if {[llength $found] > 1} {
    error "hold at cause: [llength $found] scan loads on [$net getName]"
  }
  return [expr {[llength $found] ? [lindex $found 0] : "NULL"}]
}

set scan_repeaters {}
set chain_report [open $::env(STAGE_DIR)/scan_chains.txt w]
puts $chain_report "# chain length lockups first last"
set chain_detail [open $::env(STAGE_DIR)/scan_chain_order.txt w]
puts $chain_detail "# chain position domain flop (each flop inverts: SI of the next is QN)"
set early_hops_before 0
set early_hops_after 0
set lengths {}
set lockup_total 0
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  # trace the chain as stitched
  set segments {}
  set segment {}
  set lockups {}
  set net [[$block findBTerm scan_in\[$chain\]] getNet]
  while {1} {
    set inst [scan_next $net]
    if {$inst eq "NULL"} {
      error "hold at cause: chain $chain ends at [$net getName]"
    }
    set name [$inst getName]
    if {[string match scan_out_gate_* $name]} {
      set out_gate $inst
      break
    }
    if {[string match scan_lockup_* $name]} {
      lappend segments $segment
      set segment {}
      lappend lockups $inst
      set net [[$inst findITerm Q] getNet]
      continue
    }
    lappend segment $inst
    set net [[$inst findITerm QN] getNet]
  }
  lappend segments $segment

  # order each segment by leaf arrival, latest first
  set ordered_segments {}
  foreach segment $segments {
    set previous ""
    foreach inst $segment {
      set arrival [clock_pin_arrival $inst]
      if {$previous ne "" && $arrival > $previous + $scan_hop_tolerance_ps} {
        incr early_hops_before
      }
      set previous $arrival
    }
    set leaves [dict create]
    foreach inst $segment {
      set leaf [[$inst findITerm CLK] getNet]
      dict lappend leaves [$leaf getName] $inst
    }
    set groups {}
    dict for {leaf members} $leaves {
      set arrivals {}
      foreach inst $members {
        lappend arrivals [clock_pin_arrival $inst]
      }
      set keyed {}
      foreach inst $members {
        lappend keyed [concat [location_key $inst] [list [$inst getName] $inst]]
      }
      set sorted {}
      foreach entry [lsort -integer -index 0 [lsort -real -index 1 [lsort -index 2 $keyed]]] {
        lappend sorted [lindex $entry 3]
      }
      lappend groups [list [mean_of $arrivals] $leaf $sorted]
    }
    set ordered {}
    foreach group [lsort -real -decreasing -index 0 [lsort -index 1 $groups]] {
      set ordered [concat $ordered [lindex $group 2]]
    }
    lappend ordered_segments $ordered
  }

  # no chain, and no domain segment ahead of a lockup latch, ends on a
  # synchronizer's first stage
  set fixed_segments {}
  foreach segment $ordered_segments {
    set last [expr {[llength $segment] - 1}]
    while {$last > 0 && [string match $sync_first_stage [[lindex $segment $last] getName]]} {
      incr last -1
    }
    if {$last != [llength $segment] - 1} {
      set moved [lindex $segment $last]
      set segment [concat [lreplace $segment $last $last] [list $moved]]
    }
    lappend fixed_segments $segment
  }
  set ordered_segments $fixed_segments

  # stitch again
  set previous_net [[$block findBTerm scan_in\[$chain\]] getNet]
  set position 0
  set count 0
  set domain_index 0
  foreach segment $ordered_segments {
    set previous ""
    set domain [clock_domain_of [lindex $segment 0]]
    foreach inst $segment {
      set si [$inst findITerm SI]
      $si disconnect
      $si connect $previous_net
      set previous_net [[$inst findITerm QN] getNet]
      set arrival [clock_pin_arrival $inst]
      if {$previous ne "" && $arrival > $previous + $scan_hop_tolerance_ps} {
        incr early_hops_after
      }
      set previous $arrival
      puts $chain_detail "$chain $position $domain [$inst getName]"
      incr position
      incr count
    }
    if {$domain_index < [llength $lockups]} {
      set latch [lindex $lockups $domain_index]
      set launch [lindex $segment end]
      foreach pin {D CLK} {
        [$latch findITerm $pin] disconnect
      }
      [$latch findITerm D] connect $previous_net
      [$latch findITerm CLK] connect [[$launch findITerm CLK] getNet]
      set box [$launch getBBox]
      $latch setLocation [$box xMin] [$box yMin]
      set previous_net [[$latch findITerm Q] getNet]
    }
    incr domain_index
  }
  [$out_gate findITerm A] disconnect
  [$out_gate findITerm A] connect $previous_net
  set box [[lindex $ordered_segments end end] getBBox]
  $out_gate setLocation [$box xMin] [$box yMin]
  puts $chain_report [format "%d %d %d %s %s" $chain $count [llength $lockups] \
    [[lindex $ordered_segments 0 0] getName] [[lindex $ordered_segments end end] getName]]
  lappend lengths $count
  incr lockup_total [llength $lockups]
}
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
puts $chain_report [format "# flops %d chains %d shortest %d longest %d spread %.2f%% lockups %d" \
  [tcl::mathop::+ {*}$lengths] $scan_chain_count $shortest $longest \
  [expr {100.0 * ($longest - $shortest) / $longest}] $lockup_total]
close $chain_report
close $chain_detail

# Repeaters that fed the old scan inputs and now drive nothing
set removed 0
set sweep 1
set candidates [lsort -unique $scan_repeaters]
while {$sweep} {
  set sweep 0
  set kept {}
  foreach inst $candidates {
    if {[$inst isDoNotTouch]} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL" || ([llength [$output getITerms]] == 1 && [llength [$output getBTerms]] == 0)} {
      set input [[$inst findITerm A] getNet]
      odb::dbInst_destroy $inst
      if {$output ne "NULL"} {
        odb::dbNet_destroy $output
      }
      incr removed
      set sweep 1
    } else {
      lappend kept $inst
    }
  }
  set candidates $kept
}
puts "scan restitch: $removed repeaters that drove nothing removed"
puts "scan restitch: hops to a later clock (over $scan_hop_tolerance_ps ps) $early_hops_before -> $early_hops_after"

# Ingress hold cells
# Each ingress port register takes the cells of one rung at its input, the
# first rung of the ladder that brings its hold slack at FF to the ladder's
# margin (the tree stage's, unless ingress_hold_margin gives one). The ladder
# rises by delay at FF, and at each step takes the cells with the least delay
# at SS for it, since that delay comes off the input's setup. A rung of two
# cells puts the second in front of the first.
proc fast_hold_slack {pin} {
  set paths [find_timing_paths -path_delay min -corner FF -to [get_pins $pin]]
  if {[llength $paths] == 0} {
    error "hold at cause: no hold path to $pin"
  }
  return [get_property [lindex $paths 0] slack]
}

estimate_parasitics -placement
set ingress_pins {}
foreach port [get_ports in_* -filter "direction == input"] {
  foreach pin [fanout_of -from $port -flat -endpoints_only] {
    if {[get_property $pin is_port] || ![string match */D [get_full_name $pin]]} {
      continue
    }
    lappend ingress_pins [get_full_name $pin]
  }
}
set ingress_pins [lsort -unique $ingress_pins]
set ladder_margin [expr {$ingress_hold_margin ne "" ? $ingress_hold_margin : $cts_hold_margin}]
set hold_cells [dict create]
set rung 0
set short $ingress_pins
while {[llength $short] > 0 && $rung < [llength $ingress_hold_ladder]} {
  set masters [lindex $ingress_hold_ladder $rung]
  set next {}
  foreach pin $short {
    if {[fast_hold_slack $pin] >= $ladder_margin} {
      continue
    }
    set cells [expr {[dict exists $hold_cells $pin] ? [dict get $hold_cells $pin] : {}}]
    while {[llength $cells] < [llength $masters]} {
      set load [get_pins $pin]
      if {[llength $cells] > 0} {
        [lindex $cells end] setDoNotTouch 0
        set load [get_pins [[lindex $cells end] getName]/A]
      }
      set cell [insert_buffer -buffer_cell [lindex $masters [llength $cells]] -load_pins $load \
        -buffer_name hold_ingress -net_name hold_ingress_net]
      if {[catch {$cell getName}]} {
        set cell [$block findInst [get_full_name $cell]]
      }
      lappend cells $cell
    }
    foreach cell $cells master $masters {
      $cell setDoNotTouch 0
      $cell swapMaster [$db findMaster $master]
      $cell setDoNotTouch 1
    }
    dict set hold_cells $pin $cells
    lappend next $pin
  }
  estimate_parasitics -placement
  set short $next
  incr rung
}
set still_short 0
set worst_fast 1e9
foreach pin $ingress_pins {
  set slack [fast_hold_slack $pin]
  set worst_fast [expr {min($worst_fast, $slack)}]
  if {$slack < $ladder_margin} {
    incr still_short
  }
}
set sizes [dict create]
set cell_count 0
dict for {pin cells} $hold_cells {
  foreach cell $cells {
    dict incr sizes [[$cell getMaster] getName]
    incr cell_count
  }
}
puts [format "ingress hold cells: %d on %d port register inputs, %s, worst hold at FF %.1f ps, %d under the margin" \
  $cell_count [llength $ingress_pins] [lsort -stride 2 [dict get $sizes]] $worst_fast $still_short]
detailed_placement
