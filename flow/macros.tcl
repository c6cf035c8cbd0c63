# Macro placement from the data flow: cell banks in a 2 x 2 block with one
# channel between the columns, link and table memories in two columns west
# of it, facing the queue pipeline between them

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x0 [microns [$core xMin]]
set core_y0 [microns [$core yMin]]
set core_x1 [microns [$core xMax]]
set core_y1 [microns [$core yMax]]
set core_height [expr {$core_y1 - $core_y0}]

# A cell bank is one macro, or two halves in the pair arrangement
if {$macro_arrangement eq "pairs"} {
  set banks [instances_of $bank_half_master]
  set bank_count 8
} else {
  set banks [instances_of fakeram7_256x256]
  set bank_count 4
}
set links [instances_of fakeram7_256x32]
set tables [instances_of fakeregfile_128x64]
if {[llength $banks] != $bank_count || [llength $links] != 4 || [llength $tables] != 2} {
  error "macros: expected $bank_count bank macros, 4 link memories and 2 table halves,\
    found [llength $banks], [llength $links] and [llength $tables]"
}

proc master_size {inst} {
  set master [$inst getMaster]
  return [list [microns [$master getWidth]] [microns [$master getHeight]]]
}

proc place_fixed {inst x y orientation} {
  lassign [snap_to_rows $x $y] x y
  # The pins sit on M4, whose tracks run every 0.048 um from 0.012 um, and
  # rows step 0.27 um, so only a y on a 2.16 um grid puts every pin on a track
  set y [expr {round($y / 2.16) * 2.16}]
  place_macro -macro_name [$inst getName] -location [list $x $y] \
    -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

# A release on another outline places its macros in an arrangement of its own
if {$macro_arrangement eq "row"} {
  source [file join $flow_dir macros_row.tcl]
} else {
  if {$macro_arrangement eq "pairs"} {
    source [file join $flow_dir macros_pairs.tcl]
  } else {
    # Cell banks: pins are on the west edge in R0, so the left column is
    # mirrored and every pin edge faces the channel
    lassign [master_size [lindex $banks 0]] bank_width bank_height
    set bank_right_x [expr {$core_x1 - $east_strip - $bank_width}]
    set bank_left_x [expr {$bank_right_x - $bank_channel - $bank_width}]
    lassign [snap_to_rows $core_x0 [expr {$core_y0 + ($core_height - 2 * $bank_height) / 2.0}]] - bank_y
    foreach inst $banks x [list $bank_left_x $bank_left_x $bank_right_x $bank_right_x] \
        row {0 1 0 1} orientation {MY MY R0 R0} {
      place_fixed $inst $x [expr {$bank_y + $row * $bank_height}] $orientation
    }
  }

  # Link and table memories: each column holds a table half between two link
  # memories, the west column mirrored so that both pin edges face inwards
  lassign [master_size [lindex $links 0]] link_width link_height
  lassign [master_size [lindex $tables 0]] table_width table_height
  set column_height [expr {2 * $link_height + $table_height}]
  lassign [snap_to_rows $core_x0 [expr {$core_y0 + ($core_height - $column_height) / 2.0}]] - column_y
  set column_west_x [expr {$core_x0 + $ingress_strip}]
  set column_east_x [expr {$column_west_x + $link_width + $queue_channel}]
  foreach column {0 1} x [list $column_west_x $column_east_x] orientation {MY R0} {
    set stack [list [lindex $links [expr {2 * $column}]] \
                    [lindex $tables $column] \
                    [lindex $links [expr {2 * $column + 1}]]]
    set y $column_y
    foreach inst $stack {
      place_fixed $inst $x $y $orientation
      set y [microns [[$inst getBBox] yMax]]
    }
  }
}

# Keep-outs along each pin edge: half density, so that the hold buffers of
# the macro inputs find room next to the pins. They begin behind the row
# end caps, which the legalizer must not find under a blockage.
set endcap_width [microns [[[ord::get_db] findMaster $tap_master] getWidth]]
set keepout_start [expr {$macro_halo + 2 * $endcap_width}]
foreach inst [concat $banks $links $tables] {
  set box [$inst getBBox]
  set x0 [microns [$box xMin]]
  set x1 [microns [$box xMax]]
  set y0 [microns [$box yMin]]
  set y1 [microns [$box yMax]]
  if {[$inst getOrient] eq "MY"} {
    set region [list [expr {$x1 + $keepout_start}] $y0 \
                  [expr {$x1 + $keepout_start + $pin_side_keepout}] $y1]
  } else {
    set region [list [expr {$x0 - $keepout_start - $pin_side_keepout}] $y0 \
                  [expr {$x0 - $keepout_start}] $y1]
  }
  create_blockage -region $region -max_density $pin_side_density
}

# East-west bus band at the height where the two bank rows meet, kept free
# of power straps on M6 from the west edge to the east bank column: the
# write bus crosses the link and table columns and the west bank column
# there, and the egress beats the east bank column
set band_y0 [expr {$bank_y + $bank_height - $bus_band_height / 2.0}]
set band_y1 [expr {$band_y0 + $bus_band_height}]
set bus_bands [list [list $core_x0 $band_y0 [expr {$bank_right_x + $bank_width}] $band_y1]]
