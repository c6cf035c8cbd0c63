# Pins in an earlier layout's order
# A layout on a new outline keeps the order of PIN_ORDER_DEF along every
# edge. Each pin's place along its edge is mapped from that layout: the
# west edge moves with the bus band, each framer's group is centred on its
# slice, and the south edge is stretched between the clock pins, which stay
# where the rules above put them. Neighbours are then pushed apart to the
# pins' minimum distance on their tracks.

set handle [open $::env(PIN_ORDER_DEF)]
set text [read $handle]
close $handle
regexp {UNITS DISTANCE MICRONS (\d+)} $text -> order_units
if {![regexp {DIEAREA \( 0 0 \) \( (\d+) (\d+) \)} $text -> order_width order_height]} {
  error "pin order: no die area in $::env(PIN_ORDER_DEF)"
}
set order_width [expr {double($order_width) / $order_units}]
set order_height [expr {double($order_height) / $order_units}]

# Each pin: edge, place along the edge, layer and size in the earlier layout
set order_pins [dict create]
set section [string range $text [string first "\nPINS " $text] [string first "\nEND PINS" $text]]
foreach entry [split $section ";"] {
  if {![regexp {^\s*- (\S+) } $entry -> name]} {
    continue
  }
  if {![regexp {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $entry -> layer x0 y0 x1 y1]
      || ![regexp {\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)} $entry -> - x y]} {
    error "pin order: pin $name of $::env(PIN_ORDER_DEF) has no layer or place"
  }
  set name [string map {\\ {}} $name]
  set x [expr {double($x + ($x0 + $x1) / 2.0) / $order_units}]
  set y [expr {double($y + ($y0 + $y1) / 2.0) / $order_units}]
  set size [list [expr {double($x1 - $x0) / $order_units}] [expr {double($y1 - $y0) / $order_units}]]
  if {$x < 1.0} {
    set edge west
    set along $y
  } elseif {$x > $order_width - 1.0} {
    set edge east
    set along $y
  } elseif {$y < 1.0} {
    set edge south
    set along $x
  } else {
    error "pin order: pin $name of $::env(PIN_ORDER_DEF) is on no west, east or south edge"
  }
  dict set order_pins $name [list $edge $along $layer $size]
}

proc order_along {name} {
  return [lindex [dict get $::order_pins $name] 1]
}

proc pin_place {name} {
  set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# West edge: the ingress pins' middle goes to the middle of the bus band
set ingress_along {}
foreach name [dict keys $order_pins] {
  if {[lindex [dict get $order_pins $name] 0] eq "west" && [regexp {^in_t(data|keep|user|last|valid)} $name]} {
    lappend ingress_along [order_along $name]
  }
}
set west_shift [expr {$band_middle - ([tcl::mathfunc::min {*}$ingress_along] + [tcl::mathfunc::max {*}$ingress_along]) / 2.0}]

# East edge: each framer's group centred on its slice
foreach channel {0 1 2 3} {
  set along {}
  foreach name [dict keys $order_pins] {
    if {[string match tx${channel}_* $name]} {
      lappend along [order_along $name]
    }
  }
  dict set east_shift $channel [expr {$core_y1 - ($channel + 0.5) * $slice_height
    - ([tcl::mathfunc::min {*}$along] + [tcl::mathfunc::max {*}$along]) / 2.0}]
}

# South edge: stretched between the clock pins, the die's corners included
set south_anchors [list [list 0.0 0.0]]
foreach name {clk_cfg clk_core scan_clk clk_tx} {
  lappend south_anchors [list [order_along $name] [lindex [pin_place $name] 0]]
}
lappend south_anchors [list $order_width $die_width]
set fixed_pins {clk_cfg clk_core scan_clk clk_tx}

proc south_place {along} {
  foreach low [lrange $::south_anchors 0 end-1] high [lrange $::south_anchors 1 end] {
    lassign $low old0 new0
    lassign $high old1 new1
    if {$along >= $old0 && $along <= $old1} {
      return [expr {$new0 + ($along - $old0) * ($new1 - $new0) / ($old1 - $old0)}]
    }
  }
  error "pin order: $along lies outside the south edge"
}

# Places along each edge, in the earlier order, on the pins' tracks
set track_pitch 0.048
set track_offset 0.012
set min_gap [expr {$pin_min_tracks * $track_pitch}]
set placed 0
foreach edge {west east south} {
  set names {}
  foreach name [dict keys $order_pins] {
    if {[lindex [dict get $order_pins $name] 0] eq $edge} {
      lappend names [list $name [order_along $name]]
    }
  }
  set names [lmap pair [lsort -real -index 1 $names] {lindex $pair 0}]
  set places {}
  foreach name $names {
    set along [order_along $name]
    if {$name in $fixed_pins} {
      set place [lindex [pin_place $name] 0]
    } elseif {$edge eq "west"} {
      set place [expr {$along + $west_shift}]
    } elseif {$edge eq "east"} {
      regexp {^tx(\d)_} $name -> channel
      set place [expr {$along + [dict get $east_shift $channel]}]
    } else {
      set place [south_place $along]
    }
    if {$name ni $fixed_pins} {
      set place [expr {$track_offset + round(($place - $track_offset) / $track_pitch) * $track_pitch}]
    }
    lappend places $place
  }

  # Pushed apart forwards, then backwards from the fixed pins and the edge's end
  for {set index 1} {$index < [llength $names]} {incr index} {
    set floor [expr {[lindex $places [expr {$index - 1}]] + $min_gap}]
    if {[lindex $places $index] < $floor - 1e-6 && [lindex $names $index] ni $fixed_pins} {
      lset places $index $floor
    }
  }
  for {set index [expr {[llength $names] - 2}]} {$index >= 0} {incr index -1} {
    set ceiling [expr {[lindex $places [expr {$index + 1}]] - $min_gap}]
    if {[lindex $places $index] > $ceiling + 1e-6 && [lindex $names $index] ni $fixed_pins} {
      lset places $index $ceiling
    }
  }
  for {set index 1} {$index < [llength $names]} {incr index} {
    if {[lindex $places $index] - [lindex $places [expr {$index - 1}]] < $min_gap - 1e-6} {
      error "pin order: [lindex $names $index] is too close to [lindex $names [expr {$index - 1}]] on the $edge edge"
    }
  }

  foreach name $names place $places {
    if {$name in $fixed_pins} {
      continue
    }
    if {[$block findBTerm $name] eq "NULL"} {
      error "pin order: pin $name of $::env(PIN_ORDER_DEF) is not a port"
    }
    lassign [dict get $order_pins $name] - - layer size
    switch -- $edge {
      west {set location [list [expr {[lindex $size 0] / 2.0}] $place]}
      east {set location [list [expr {$die_width - [lindex $size 0] / 2.0}] $place]}
      south {set location [list $place [expr {[lindex $size 1] / 2.0}]]}
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size
    incr placed
  }
}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] ni {POWER GROUND} && ![dict exists $order_pins [$bterm getName]]} {
    error "pin order: port [$bterm getName] is not in $::env(PIN_ORDER_DEF)"
  }
}
puts "pin order: $placed pins placed in the order of $::env(PIN_ORDER_DEF)"
