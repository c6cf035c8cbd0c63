# Clock trees from the clock controllers, macro clock pins on the register
# trees, and timing repair at the slow and fast corners
set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/common.tcl
source $flow_dir/checks.tcl
source $flow_dir/backend.tcl

set_thread_count $::env(THREADS)

read_repair_libraries
read_db $::env(PLACE_DB)
read_sdc $::env(FLOW_SDC)
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $min_clock_layer-$max_routing_layer

set block [ord::get_db_block]
set start_area [cell_area]
set start_count [llength [$block getInsts]]

# Controller cells in LVT
# The RTL instantiates the clock gates and muxes in RVT. The insertion budget
# counts them in LVT, and the swap keeps function and footprint.
foreach name {u_occ_core.u_gate.u_icg u_occ_tx.u_gate.u_icg
              u_occ_core.u_mux.u_mux u_occ_tx.u_mux.u_mux u_cfg_clock_mux.u_mux} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "no clock cell $name"
  }
  $inst setDoNotTouch 0
  set_tree_vt [list $inst] L
  $inst setDoNotTouch 1
}

# Port buffers
# Every switching port gets a buffer of its own; the placement left the
# input ports on their first gates.
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}
buffer_ports
set port_buffers {}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    lappend port_buffers $inst
  }
}
puts "[llength $port_buffers] port buffers"

# Macro clock pins off the trees
# The tree builder puts macros on a tree of their own, clocked apart from the
# registers. We take their clock pins off and hang them on the register tree
# once it stands.
set macro_clocks [macro_clock_iterms]
if {[llength $macro_clocks] != $macro_clock_pins} {
  error "expected $macro_clock_pins macro clock pins, found [llength $macro_clocks]"
}
foreach iterm $macro_clocks {
  $iterm disconnect
}

# Trees
set core_root [clock_root_net u_occ_core]
set tx_root [clock_root_net u_occ_tx]
set cfg_root [clock_root_net u_cfg_clock_mux]

# Clock gates
# The RTL splits a wide register behind several gates of one enable by bit
# range, and the placer spreads those bits over the die. So the registers of
# each enable are regrouped by place, at most gate_max_registers within
# gate_max_span um (half perimeter) to a gate, with gates copied as needed.
# The builder passes through the gates and balances the registers behind
# them with the rest, so each gate is sized for its registers first, in LVT,
# a size above what the slew alone asks: each picosecond of a gate's delay
# delays every other register of the domain too. The double-height DC sizes
# split their clock pin, and the router closes rings through it, so ICGx5
# is the largest; that is why a gate takes at most 24 registers.
set gate_max_registers 24
set gate_max_span 40.0
set gate_sizes {4 ICGx2 8 ICGx3 12 ICGx4 1000000 ICGx5}
set gates {}
foreach root [list $core_root $tx_root $cfg_root] {
  set gates [concat $gates [tree_clock_gates $root]]
}
set gate_count [llength $gates]
set gates [regroup_clock_gates $gates $gate_max_registers $gate_max_span]
foreach gate $gates {
  set registers [expr {[llength [[[$gate findITerm GCLK] getNet] getITerms]] - 1}]
  foreach {limit size} $gate_sizes {
    if {$registers <= $limit} {
      break
    }
  }
  $gate swapMaster [[ord::get_db] findMaster ${size}_ASAP7_75t_L]
}
puts "clock gates regrouped by place: $gate_count -> [llength $gates]"

set clock_buffers {}
foreach size {2 3 4 4f 5 6f 8 10 12 12f 16f 24} {
  lappend clock_buffers BUFx${size}_ASAP7_75t_L
}
set saved_regions [lift_regions]
clock_tree_synthesis -clk_nets [list [$core_root getName] [$tx_root getName] [$cfg_root getName]] \
  -buf_list $clock_buffers -sink_clustering_size 30
report_cts

# The builder sizes cells across thresholds; the tree stays in LVT
set tree_cells {}
foreach root [list $core_root $tx_root $cfg_root] {
  set tree_cells [concat $tree_cells [clock_tree_cells $root]]
}
set_tree_vt $tree_cells L

# Trunk in SLVT where the tree has gates
# A gate puts one more stage in front of its registers, and the builder
# delays the rest of the domain to match, some 30 ps over the ungated tree.
# The buffers above the leaves go to SLVT to win that back; they are about
# a hundred cells, so leakage rises by some 20 uW.
set gated_tree [expr {[llength $gates] > 0}]
if {$gated_tree} {
  set leaves [leaf_cells $core_root]
  set trunk {}
  foreach inst [clock_tree_cells $core_root] {
    if {[is_repeater [$inst getMaster]] && [lsearch -exact $leaves $inst] < 0} {
      lappend trunk $inst
    }
  }
  set_tree_vt $trunk SL
  puts "clk_core trunk in SLVT: [llength $trunk] cells"
}

# Gates sized up where the slew at their registers is over the aim, now
# that their clock pins see the tree's slew
set gate_slew_aim 35.0
set gate_order {ICGx1 ICGx2 ICGx3 ICGx4 ICGx5}
for {set pass 0} {$pass < 6} {incr pass} {
  estimate_parasitics -placement
  set resized 0
  foreach gate $gates {
    set slew [get_property [get_pins [$gate getName]/GCLK] slew_max_rise]
    regexp {^(ICG[^_]+)_} [[$gate getMaster] getName] -> size
    set next [expr {[lsearch -exact $gate_order $size] + 1}]
    if {$slew > $gate_slew_aim && $next < [llength $gate_order]} {
      $gate swapMaster [[ord::get_db] findMaster [lindex $gate_order $next]_ASAP7_75t_L]
      incr resized
    }
  }
  if {$resized == 0} {
    break
  }
}
set gate_masters [dict create]
foreach gate $gates {
  regexp {^(ICG[^_]+)_} [[$gate getMaster] getName] -> size
  dict incr gate_masters $size
}
puts "clock gates: [llength $gates], sizes [lsort -stride 2 [dict get $gate_masters]]"


# Macro clock pins on the register tree
# Each macro gets a buffer beside its clock pin, driven by the input of the
# nearest leaf, so that it sees about the latency of that leaf's registers.
# A macro clock pin loads its buffer like a whole cluster of registers, hence
# the strong cell.
set leaves [leaf_cells $core_root]
set macro_clock_buffer BUFx16f_ASAP7_75t_L
foreach inst [macro_instances] {
  set pins {}
  foreach iterm $macro_clocks {
    if {[$iterm getInst] eq $inst} {
      lappend pins $iterm
    }
  }
  lassign [[lindex $pins 0] getAvgXY] - x y
  set leaf [nearest_cell $leaves $x $y]
  set parent [[$leaf findITerm A] getNet]
  set name clkmacro_[regsub -all {[^A-Za-z0-9]+} [$inst getName] _]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $macro_clock_buffer] $name]
  set net [odb::dbNet_create $block ${name}_out]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  foreach iterm $pins {
    $iterm connect $net
  }
  lassign [snap_to_rows [microns $x] [microns $y]] bx by
  $buffer setLocation [dbu $bx] [dbu $by]
  $buffer setPlacementStatus PLACED
  lappend tree_cells $buffer
}

# Controller registers behind a buffer
# Each controller's own registers run on the raw PLL clock beside its clock
# gate. A clock that reaches registers with no buffer counts as having no
# tree, so they get one, which also takes their load off the gate's feed.
foreach {controller port} {u_occ_core clk_core u_occ_tx clk_tx} {
  set net [[$block findBTerm $port] getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getInst] getName] ne "$controller.u_gate.u_icg"} {
      lappend loads $iterm
    }
  }
  set centroid_x 0.0
  set centroid_y 0.0
  foreach iterm $loads {
    lassign [$iterm getAvgXY] - x y
    set centroid_x [expr {$centroid_x + [microns $x] / [llength $loads]}]
    set centroid_y [expr {$centroid_y + [microns $y] / [llength $loads]}]
  }
  set output [add_clock_buffer BUFx4_ASAP7_75t_L clkbuf_${controller}_registers $centroid_x $centroid_y $net $loads]
  lappend tree_cells [[$output getFirstOutput] getInst]
}

# Shift feeds
# In shift each controller's mux takes scan_clk from its pin, while the PLL
# clock passes the clock gate first. A mux far from the scan_clk pin gets a
# buffer of its own at the pin, so that the long feed does not load the
# others. Then the earlier of each mux's two inputs is padded until the tree sees
# the same insertion from both, as measured at its sinks.
estimate_parasitics -placement
set pad_master BUFx4_ASAP7_75t_L
set feed_master BUFx12f_ASAP7_75t_L
set scan_pin [lindex [[$block findBTerm scan_clk] getBPins] 0]
set scan_box [$scan_pin getBBox]
set scan_x [microns [expr {([$scan_box xMin] + [$scan_box xMax]) / 2}]]
set scan_y [microns [$scan_box yMax]]
foreach controller {u_occ_core u_occ_tx} {
  set scan_input [[$block findInst $controller.u_mux.u_mux] findITerm B1]
  lassign [$scan_input getAvgXY] - x y
  if {abs([microns $x] - $scan_x) + abs([microns $y] - $scan_y) > 40.0} {
    set feed [add_clock_buffer $feed_master clkfeed_${controller}_scan $scan_x $scan_y \
      [$scan_input getNet] [list $scan_input]]
    lappend tree_cells [[$feed getFirstOutput] getInst]
  }
}
estimate_parasitics -placement
# With gates, the placement's estimate of a feed pad fell 20 ps short of the
# routed delay, and a pad that passes the other feed makes its mode the
# later one; there a pad may not pass it at all.
set feed_overshoot [expr {$gated_tree ? 0.0 : 1e9}]
if {$feed_pad_overshoot_ps ne ""} {
  set feed_overshoot $feed_pad_overshoot_ps
}
set feed_masters [expr {[llength $feed_pad_masters] > 0 ? $feed_pad_masters : [list $pad_master]}]
foreach {controller root} [list u_occ_core $core_root u_occ_tx $tx_root] {
  set mux_name $controller.u_mux.u_mux
  set mux [$block findInst $mux_name]
  set scan_input [$mux findITerm B1]
  lassign [$scan_input getAvgXY] - x y
  set x [microns $x]
  set y [microns $y]
  set func_mean [mux_mean_arrival $root $mux_name A]
  set shift_mean [mux_mean_arrival $root $mux_name B]
  set excess [dict get $feed_shift_excess_ps $controller]
  if {$shift_mean < $func_mean + $excess} {
    set early_side B
    set input $scan_input
    set name clkpad_${controller}_scan
    set target [expr {$func_mean + $excess}]
  } else {
    set early_side A
    set input [$mux findITerm A1]
    set name clkpad_${controller}_pll
    set target [expr {$shift_mean - $excess}]
  }
  set pads [pad_until [$input getNet] [list $input] $feed_masters $name $x $y \
    [list mux_mean_arrival $root $mux_name $early_side] $target $feed_overshoot]
  set tree_cells [concat $tree_cells $pads]
  puts [format "%s: %d pads, mean sink arrival %.1f ps from the PLL clock, %.1f ps from scan_clk" \
    $controller [llength $pads] [mux_mean_arrival $root $mux_name A] [mux_mean_arrival $root $mux_name B]]
}

# Both fast trees to the spine
# The chip's spine clocks its other blocks 350 ps after this block's clock
# pins, and the port budgets count from there. A chain right after each
# controller brings the mean arrival at the domain's port registers to it.
# The chain comes after the mux, so it serves every mode alike. It aims
# above the spine by what the estimate here overstates the routed tree, and
# the layout's last stage trims it on the extracted wires.
foreach {domain root mux_name ports port} [list \
    core $core_root u_occ_core.u_mux.u_mux in_* clk_core \
    tx $tx_root u_occ_tx.u_mux.u_mux tx* clk_tx] {
  set sinks [port_register_sinks $root $ports]
  set target [expr {$clock_spine_ps + [dict get $clock_spine_estimate_excess_ps $domain]}]
  lassign [[[$block findInst $mux_name] findITerm Y] getAvgXY] - x y
  set arrival [list port_sink_arrival $mux_name A $port $sinks]
  set pads [pad_until $root {} $clock_spine_pad_masters clkpad_${domain}_spine [microns $x] [microns $y] \
    $arrival $target]
  trim_pads $pads $clock_spine_trim_masters $arrival $target
  set tree_cells [concat $tree_cells $pads]
  puts [format "%s: %d pads after the controller, %d port registers at %.1f ps from %s and %.1f ps from scan_clk, aim %.1f ps" \
    $domain [llength $pads] [llength $sinks] [port_sink_arrival $mux_name A $port $sinks] $port \
    [port_sink_arrival $mux_name B scan_clk $sinks] $target]
}

# Register-port tree matched to the core tree in shift
# The shift paths between the two then need no hold padding.
set core_shift_mean [mux_mean_arrival $core_root u_occ_core.u_mux.u_mux B]
lassign [[[$block findInst u_cfg_clock_mux.u_mux] findITerm Y] getAvgXY] - x y
set pads [pad_until $cfg_root {} $pad_master clkpad_cfg_root [microns $x] [microns $y] \
  [list mux_mean_arrival $cfg_root u_cfg_clock_mux.u_mux B] $core_shift_mean]
set tree_cells [concat $tree_cells $pads]
puts [format "cfg: %d pads after the controller, mean sink arrival %.1f ps against %.1f ps in the core" \
  [llength $pads] [mux_mean_arrival $cfg_root u_cfg_clock_mux.u_mux B] $core_shift_mean]

puts "regions: [restore_regions $saved_regions [concat $tree_cells $port_buffers]] new cells joined a region"
detailed_placement

# Tree held as built, so that repair sizes data cells only
foreach inst $tree_cells {
  $inst setDoNotTouch 1
}
estimate_parasitics -placement
report_clock_latency -digits 1

# Constraints again, now that port budgets can follow the tree
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
check_constrained_with_tree
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# A release's own steps on the built tree
foreach script $cts_before_repair_scripts {
  source $script
}

# Repair at both corners
# The macros' inputs need 50 ps of hold at every corner. Routing and
# extraction move hold by a few picoseconds either way, so it gets a margin.
repair_design
repair_timing -setup -setup_margin $cts_setup_margin
repair_timing -hold -hold_margin $cts_hold_margin
detailed_placement
check_placement -verbose
check_supply_pins

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_clock_latency -digits 1
report_checks -path_delay max -group_path_count 5 -digits 1
report_checks -path_delay min -group_path_count 5 -digits 1
puts [format "cells %d -> %d, cell area %.1f -> %.1f um2" $start_count [llength [$block getInsts]] \
  $start_area [cell_area]]
report_design_area

write_db $::env(STAGE_DIR)/cts.odb
write_def $::env(STAGE_DIR)/cts.def
write_verilog $::env(STAGE_DIR)/cts.v
