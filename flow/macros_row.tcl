# Tall outline: the 2 x 2 bank block against the east strip and the north
# edge, and the link and table memories in one row under it, in three pairs
# that face their own channels

# Cell banks as in the column arrangement, the upper row under the north edge
lassign [master_size [lindex $banks 0]] bank_width bank_height
set bank_right_x [expr {$core_x1 - $east_strip - $bank_width}]
set bank_left_x [expr {$bank_right_x - $bank_channel - $bank_width}]
set bank_top_y [expr {floor(($core_y1 - $bank_height) / 2.16) * 2.16}]
set bank_y [expr {$bank_top_y - $bank_height}]
foreach inst $banks x [list $bank_left_x $bank_left_x $bank_right_x $bank_right_x] \
    row {0 1 0 1} orientation {MY MY R0 R0} {
  place_fixed $inst $x [expr {$bank_y + $row * $bank_height}] $orientation
}

# Row of facing pairs: the left bank column's link memories, the two table
# halves with their channel at the die's middle, then the right column's
# link memories. The west macro of each pair is mirrored, so that both pin
# edges face the pair's channel, and neighbouring pairs stand back to back,
# one halo each.
lassign [master_size [lindex $links 0]] link_width link_height
lassign [master_size [lindex $tables 0]] table_width table_height
set die_middle [expr {[microns [[$block getDieArea] xMax]] / 2.0}]
set table_west_x [expr {$die_middle - $row_pair_channel / 2.0 - $table_width}]
set table_east_x [expr {$die_middle + $row_pair_channel / 2.0}]
set left_east_x [expr {$table_west_x - 2 * $macro_halo - $link_width}]
set left_west_x [expr {$left_east_x - $row_pair_channel - $link_width}]
set right_west_x [expr {$table_east_x + $table_width + 2 * $macro_halo}]
set right_east_x [expr {$right_west_x + $link_width + $row_pair_channel}]

# The row stands on the south strip; the table halves align with the link
# memories' top, the side nearer the banks
set row_y [expr {$core_y0 + $south_strip + $macro_halo}]
set table_y [expr {$row_y + $link_height - $table_height}]
foreach inst [list [lindex $links 0] [lindex $links 1] [lindex $tables 0] [lindex $tables 1] \
                   [lindex $links 2] [lindex $links 3]] \
    x [list $left_west_x $left_east_x $table_west_x $table_east_x $right_west_x $right_east_x] \
    y [list $row_y $row_y $table_y $table_y $row_y $row_y] \
    orientation {MY R0 MY R0 MY R0} {
  place_fixed $inst $x $y $orientation
}

# The egress ports and FIFOs share the bank block's height
set egress_y0 [microns [[[lindex $banks 0] getBBox] yMin]]
