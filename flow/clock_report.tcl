# Clock arrival at every sink of the fast domains, in one mode at one corner
set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/common.tcl
source $flow_dir/backend.tcl

set_thread_count $::env(THREADS)
set mode $::env(MODE)
set corner $::env(CORNER)
set out $::env(REPORT_DIR)
file mkdir $out

read_corner_libraries $corner
read_db $::env(STAGE_DB)
read_sdc $::env(MODE_SDC)
time_gated_registers $::env(MODE)
source $platform_dir/setRC.tcl
read_stage_parasitics

# The bad case of the report: every gate back on the RTL's ICGx1, as
# unsized, so that the registers behind the larger groups come late
if {[info exists ::env(UNSIZED_GATES)]} {
  foreach inst [scan_enabled_gates] {
    $inst setDoNotTouch 0
    $inst swapMaster [[ord::get_db] findMaster ICGx1_ASAP7_75t_R]
  }
}

# The port that feeds each controller in this mode
set feeds {
  func    {core clk_core tx clk_tx}
  capture {core clk_core tx clk_tx}
  shift   {core scan_clk tx scan_clk}
}
set controllers {core u_occ_core tx u_occ_tx}
set port_patterns {core in_* tx tx*}

set table [open $out/clock_sinks_${mode}_${corner}.tsv w]
puts $table [join {domain mode corner port sink kind port_register late_rise_ps early_rise_ps slew_ps} "\t"]
foreach {domain port} [dict get $feeds $mode] {
  set controller [dict get $controllers $domain]
  set root [clock_root_net $controller]
  set sinks [clock_sinks $root]
  set gated [dict create]
  foreach gate [tree_clock_gates $root] {
    foreach iterm [clock_sinks [[$gate findITerm GCLK] getNet]] {
      dict set gated [iterm_name $iterm] 1
    }
  }
  if {[llength $sinks] == 0} {
    error "no sinks behind $controller"
  }
  set port_registers [dict create]
  foreach iterm [port_register_sinks $root [dict get $port_patterns $domain]] {
    dict set port_registers [iterm_name $iterm] 1
  }
  set port_pin [get_ports $port]
  set port_late [get_property $port_pin arrival_max_rise]
  set port_early [get_property $port_pin arrival_min_rise]
  foreach iterm $sinks {
    set inst [$iterm getInst]
    set pin_name "[$inst getName]/[[$iterm getMTerm] getName]"
    set pin [get_pins $pin_name]
    set kind [expr {[[$inst getMaster] isBlock] ? "macro" : "register"}]
    if {[dict exists $gated $pin_name]} {
      set kind gated
    }
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    # A sink that this mode's clock does not reach reads as infinite; the
    # summary fails on it.
    if {abs($late) > 1e6 || abs($early) > 1e6} {
      set late unreached
      set early unreached
      set slew 0
    } else {
      set late [format %.1f [expr {$late - $port_late}]]
      set early [format %.1f [expr {$early - $port_early}]]
      set slew [format %.1f [get_property $pin slew_max_rise]]
    }
    set on_port [expr {[dict exists $port_registers $pin_name] ? "yes" : "no"}]
    puts $table [join [list $domain $mode $corner $port $pin_name $kind $on_port $late $early $slew] "\t"]
  }
}
close $table
