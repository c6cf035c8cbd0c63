# Ingress hold cells at the threshold and size that their setup needs
# The tree stage sizes each ingress hold cell on placement estimates, which
# came out pessimistic at FF. On the routed design, a cell whose register
# misses setup at SS goes to a lower threshold of the same size, one step at
# a time, and then to the next smaller size, while hold at FF keeps the
# ECO's margin (or the ingress ECO's own); last, the register itself goes to a lower threshold, whose
# setup time is shorter. The ECO's placement and routing follow.

# Worst slack at a pin at one corner, or "" where this mode times no such path
proc corner_slack {delay corner pin} {
  set paths [find_timing_paths -path_delay $delay -corner $corner -to [get_pins $pin]]
  if {[llength $paths] == 0} {
    return ""
  }
  return [get_property [lindex $paths 0] slack]
}

set hold_margin [expr {$ingress_eco_hold_margin ne "" ? $ingress_eco_hold_margin : $eco_hold_margin}]
set ingress_swaps 0
set ingress_cells 0
set ingress_untimed 0
set short_registers [dict create]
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
    if {$lower ne ""} {
      set next $stem$lower
    } elseif {[regexp {^HB([2-4])(xp67_ASAP7_75t_.*)$} $master -> size rest]} {
      set next HB[expr {$size - 1}]$rest
    } else {
      break
    }
    $inst setDoNotTouch 0
    $inst swapMaster [[ord::get_db] findMaster $next]
    set hold [corner_slack min FF $pin]
    if {$hold eq "" || $hold < $hold_margin} {
      $inst swapMaster [[ord::get_db] findMaster $master]
      $inst setDoNotTouch 1
      break
    }
    $inst setDoNotTouch 1
    incr ingress_swaps
    set setup [corner_slack max SS $pin]
  }
  if {$setup < $eco_setup_margin} {
    dict set short_registers $pin 1
  }
}

# Registers still short of setup, to a lower threshold
set register_swaps 0
foreach pin [dict keys $short_registers] {
  # The database escapes the brackets that the timer's names carry plain
  set register [[ord::get_db_block] findInst [string map {\[ \\\[ \] \\\]} [string range $pin 0 end-2]]]
  set setup [corner_slack max SS $pin]
  while {$register ne "NULL" && $setup < $eco_setup_margin} {
    set master [[$register getMaster] getName]
    if {![regexp {^(.*_ASAP7_75t_)(R|L)$} $master -> stem vt]} {
      break
    }
    # Held, so that leakage recovery leaves it
    $register setDoNotTouch 0
    $register swapMaster [[ord::get_db] findMaster $stem[dict get {R L L SL} $vt]]
    $register setDoNotTouch 1
    set hold [corner_slack min FF $pin]
    if {$hold eq "" || $hold < $hold_margin} {
      $register setDoNotTouch 0
      $register swapMaster [[ord::get_db] findMaster $master]
      $register setDoNotTouch 1
      break
    }
    incr register_swaps
    set setup [corner_slack max SS $pin]
  }
}
puts "ingress hold ECO: $ingress_swaps threshold and size steps on $ingress_cells cells,\
  $ingress_untimed with no setup path in this mode, $register_swaps register threshold steps"
