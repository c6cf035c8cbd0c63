# Pins: ingress west, egress east, register port, test, clocks and resets
# south. The core clock sits beside scan_clk at the middle of the south
# edge, so that both feeds of its controller are equally long.

set die [$block getDieArea]
set die_width [microns [$die xMax]]
set die_middle [expr {$die_width / 2.0}]
set tx_root_x [expr {$core_x1 - $east_strip / 2.0}]

# Clock pins
place_pin -pin_name clk_core -layer $pin_layer_vertical \
  -location [list [expr {$die_middle - $clock_pin_pitch / 2.0}] 0] -force_to_die_boundary
place_pin -pin_name scan_clk -layer $pin_layer_vertical \
  -location [list [expr {$die_middle + $clock_pin_pitch / 2.0}] 0] -force_to_die_boundary
place_pin -pin_name clk_cfg -layer $pin_layer_vertical \
  -location [list [expr {$die_middle - 14}] 0] -force_to_die_boundary
place_pin -pin_name clk_tx -layer $pin_layer_vertical \
  -location [list $tx_root_x 0] -force_to_die_boundary

# South edge: register port to the west of the middle, test and core reset
# around it, the tx reset at the east strip
set cfg_span [list 4 [expr {$die_middle - 12}]]
set test_span [list [expr {$die_middle - 12}] [expr {$die_middle + 40}]]
set tx_span [list [expr {$core_x1 - $east_strip}] [expr {$die_width - 4}]]
set cfg_pins [get_ports {cfg_* rst_cfg_n}]
set test_pins [get_ports {scan_en scan_mode scan_domain* scan_in* scan_out* rst_core_n}]
set_io_pin_constraint -pin_names $cfg_pins -region bottom:[join $cfg_span -]
set_io_pin_constraint -pin_names $test_pins -region bottom:[join $test_span -]
set_io_pin_constraint -pin_names [get_ports rst_tx_n] -region bottom:[join $tx_span -]

# Ingress west, at the height of the M6 bus bands, with the cell in bit order
# so that the write bus runs straight to the staging register; traffic
# manager feedback just below it
set band_middle [expr {($band_y0 + $band_y1) / 2.0}]
set ingress_span [list [expr {$band_middle - $ingress_pin_span / 2.0}] \
                       [expr {$band_middle + $ingress_pin_span / 2.0}]]
set feedback_span_y0 [expr {[lindex $ingress_span 0] - 16}]
set feedback_span [list $feedback_span_y0 [lindex $ingress_span 0]]
set ingress_pins [get_ports {in_tdata* in_tkeep* in_tuser* in_tlast in_tvalid}]
set_io_pin_constraint -pin_names $ingress_pins -region left:[join $ingress_span -]
set cell_bits [lsort -dictionary [lmap port [get_ports in_tdata*] {get_name $port}]]
set_io_pin_constraint -pin_names $cell_bits -group -order
set_io_pin_constraint -pin_names [get_ports {in_tready in_xoff* in_pause_*}] \
  -region left:[join $feedback_span -]

# Egress east, each framer's port together beside its slice of the strip,
# channel 0 at the top
# The slices fill the strip above the tx controller, or the span that the
# macro arrangement gives them
if {[info exists egress_y0]} {
  set slice_height [expr {($core_y1 - $egress_y0) / 4.0}]
} else {
  set slice_height [expr {($core_y1 - $core_y0 - $root_height) / 4.0}]
}
foreach channel {0 1 2 3} {
  set top [expr {$core_y1 - $channel * $slice_height}]
  set_io_pin_constraint -pin_names [get_ports tx${channel}_*] \
    -region right:[expr {$top - $slice_height + 2}]-[expr {$top - 2}]
  set_io_pin_constraint -pin_names [get_ports tx${channel}_*] -group
}

place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical \
  -corner_avoidance 4 -min_distance $pin_min_tracks -min_distance_in_tracks

# Pins of an earlier layout
# A layout that a chip takes in the place of an earlier one keeps that
# layout's signal pins: each goes where PIN_SOURCE_DEF has it, on the same
# layer and with the same size. The regions and the grid still read the
# spans above.
if {[info exists ::env(PIN_SOURCE_DEF)] && $::env(PIN_SOURCE_DEF) ne ""} {
  set handle [open $::env(PIN_SOURCE_DEF)]
  set text [read $handle]
  close $handle
  regexp {UNITS DISTANCE MICRONS (\d+)} $text -> def_units
  set section [string range $text [string first "\nPINS " $text] [string first "\nEND PINS" $text]]
  set placed 0
  foreach entry [split $section ";"] {
    if {![regexp {^\s*- (\S+) } $entry -> name]} {
      continue
    }
    if {[string match "*USE POWER*" $entry] || [string match "*USE GROUND*" $entry] || [string match "*SPECIAL*" $entry]} {
      continue
    }
    if {![regexp {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $entry -> layer x0 y0 x1 y1]
        || ![regexp {\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)} $entry -> - x y orientation]} {
      error "pin $name of $::env(PIN_SOURCE_DEF) has no layer or place"
    }
    if {$orientation ne "N"} {
      error "pin $name of $::env(PIN_SOURCE_DEF) is turned ($orientation)"
    }
    set name [string map {\\ {}} $name]
    if {[$block findBTerm $name] eq "NULL"} {
      error "pin $name of $::env(PIN_SOURCE_DEF) is not a port"
    }
    place_pin -pin_name $name -layer $layer \
      -location [list [expr {double($x + ($x0 + $x1) / 2.0) / $def_units}] [expr {double($y + ($y0 + $y1) / 2.0) / $def_units}]] \
      -pin_size [list [expr {double($x1 - $x0) / $def_units}] [expr {double($y1 - $y0) / $def_units}]]
    incr placed
  }
  foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] ni {POWER GROUND} && [llength [$bterm getBPins]] == 0} {
      error "port [$bterm getName] has no pin in $::env(PIN_SOURCE_DEF)"
    }
  }
  puts "pins: $placed placed as in $::env(PIN_SOURCE_DEF)"
}

# Pins in an earlier layout's order, on a new outline
if {[info exists ::env(PIN_ORDER_DEF)] && $::env(PIN_ORDER_DEF) ne ""} {
  source [file join $flow_dir pin_order.tcl]
}
