# Ingress hold cells at the threshold that their setup needs
# The tree stage sizes each ingress hold cell on placement estimates, which
# came out pessimistic at FF. On the routed design, a cell whose register
# misses setup at SS goes to a lower threshold of the same size, one step at
# a time, while hold at FF keeps the ECO's margin. A swap keeps the
# footprint and the pins.

# Worst slack at a pin at one corner, or "" where this mode times no such path
proc corner_slack {delay corner pin} {
  set paths [find_timing_paths -path_delay $delay -corner $corner -to [get_pins $pin]]
  if {[llength $paths] == 0} {
    return ""
  }
  return [get_property [lindex $paths 0] slack]
}

set ingress_swaps 0
set ingress_cells 0
set ingress_untimed 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![regexp {^hold_ingress[0-9]+$} [$inst getName]]} {
    continue
  }
  incr ingress_cells
  set endpoints {}
  foreach pin [fanout_of -from [get_pins [$inst getName]/Y] -flat -endpoints_only] {
    if {[string match */D [get_full_name $pin]]} {
      lappend endpoints [get_full_name $pin]
    }
  }
  if {[llength $endpoints] != 1} {
    error "ingress hold ECO: [$inst getName] reaches [llength $endpoints] register inputs"
  }
  set pin [lindex $endpoints 0]
  set setup [corner_slack max SS $pin]
  if {$setup eq ""} {
    incr ingress_untimed
    continue
  }
  while {$setup < $eco_setup_margin} {
    set master [[$inst getMaster] getName]
    if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $master -> stem vt]} {
      error "ingress hold ECO: [$inst getName] is a $master"
    }
    set lower [dict get {R L L SL SL {}} $vt]
    if {$lower eq ""} {
      break
    }
    $inst setDoNotTouch 0
    $inst swapMaster [[ord::get_db] findMaster $stem$lower]
    set hold [corner_slack min FF $pin]
    if {$hold eq "" || $hold < $eco_hold_margin} {
      $inst swapMaster [[ord::get_db] findMaster $master]
      $inst setDoNotTouch 1
      break
    }
    $inst setDoNotTouch 1
    incr ingress_swaps
    set setup [corner_slack max SS $pin]
  }
}
puts "ingress hold ECO: $ingress_swaps threshold steps on $ingress_cells cells,\
  $ingress_untimed with no setup path in this mode"
