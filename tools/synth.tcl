# Synthesis of cotinga_dqb (gatesyn); libraries and barred cells are those
# of the layout settings
source flow/settings.tcl
set out $::env(SYNTH_DIR)
file mkdir $out

set_thread_count $::env(THREADS)

# Slow corner, three thresholds, macros last
foreach lib [concat $slow_libs $macro_libs] {
  read_liberty $lib
}
read_lef [concat $tech_lef $cell_lefs $macro_lefs]

# Scan flops come from the layout's scan swap, so synthesis maps to plain
# flops that have a scan twin
set_dont_use [concat $dont_use_cells SDF*]

# Registers as written, so that equivalence and the sign-off RTL check can
# pair them by name, and never their complement
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# SYNTH_PARAMETERS holds further NAME=VALUE settings of the top's parameters
set parameters [list -parameter PREFETCH_DEPTH=$::env(PREFETCH_DEPTH)]
if {[info exists ::env(SYNTH_PARAMETERS)]} {
  foreach setting $::env(SYNTH_PARAMETERS) {
    lappend parameters -parameter $setting
  }
}
read_rtl -top $design_top {*}$parameters {*}$::env(SYNTH_RTL)
link_design

# Kit cells of the clock gate, clock mux and reset bypass wrappers
set kit_cells [get_cells -hierarchical {*.u_icg *.u_select_inv *.u_mux *.u_bypass}]
if {[llength $kit_cells] == 0} {
  puts stderr "synth: no kit cells found in the RTL"
  exit 1
}
set_dont_touch $kit_cells

read_sdc -read_dir $::env(SDC_HELPER_DIR) $::env(FLOW_SDC)

synthesize -effort $::env(SYNTH_EFFORT) -stages $out/stages

report_results > $out/results.txt
report_cell_usage > $out/cell_usage.txt
report_checks -path_count 20 > $out/paths.txt
report_estimate > $out/estimate.txt
write_netlist $::env(SYNTH_NETLIST)
write_register_record $out/registers.tsv
write_hints $out/hints

# Threshold mix, flops and the share of SLVT
set total 0
set flops 0
set area 0.0
array set by_vt {L 0 R 0 SL 0}
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if {![regexp {_ASAP7_75t_(SL|L|R)$} $master -> vt]} {
    continue
  }
  incr total
  incr by_vt($vt)
  set area [expr {$area + [get_property $cell area]}]
  if {[regexp {^(DFF|SDF)} $master]} {
    incr flops
  }
}
set macros [llength [get_cells -filter "is_memory == 1 || is_macro == 1" *]]
set slvt_pct [expr {$total ? 100.0 * $by_vt(SL) / $total : 0.0}]
set report [open $out/counts.txt w]
puts $report [format "cells %d" $total]
puts $report [format "flops %d" $flops]
puts $report [format "macros %d" $macros]
puts $report [format "lvt %d" $by_vt(L)]
puts $report [format "rvt %d" $by_vt(R)]
puts $report [format "slvt %d" $by_vt(SL)]
puts $report [format "slvt_pct %.1f" $slvt_pct]
puts $report [format "cell_area_um2 %.1f" $area]
close $report

if {$slvt_pct > $slvt_limit_pct} {
  puts stderr [format "synth: SLVT is %.1f%% of cells, over %s%%" $slvt_pct $slvt_limit_pct]
  exit 1
}
