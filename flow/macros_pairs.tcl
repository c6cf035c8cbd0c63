# Pair arrangement: each cell bank is two 128-bit halves side by side, the
# low half (cell bits 127:0) mirrored on the west and the high half in R0 on
# the east, so that both pin edges face the bank's own channel. Banks 0
# (lower) and 1 (upper) form the left pair column and banks 2 and 3 the
# right one; the two columns stand back to back, one halo each, and the
# right one against the east strip. The rows are centred on the core as
# the single banks' are, so the bus band keeps its height.

set half_low {}
set half_high {}
foreach inst $banks {
  if {[string match *u_macro_low [$inst getName]]} {
    lappend half_low $inst
  } elseif {[string match *u_macro_high [$inst getName]]} {
    lappend half_high $inst
  }
}
if {[llength $half_low] != 4 || [llength $half_high] != 4} {
  error "macros: expected 4 low and 4 high bank halves, found [llength $half_low] and [llength $half_high]"
}

lassign [master_size [lindex $banks 0]] bank_width bank_height
set right_high_x [expr {$core_x1 - $east_strip - $bank_width}]
set right_low_x [expr {$right_high_x - $right_pair_channel - $bank_width}]
set left_high_x [expr {$right_low_x - 2 * $macro_halo - $bank_width}]
set left_low_x [expr {$left_high_x - $left_pair_channel - $bank_width}]
lassign [snap_to_rows $core_x0 [expr {$core_y0 + ($core_height - 2 * $bank_height) / 2.0}]] - bank_y

# The gap between the link columns' halos and the block's
set link_east_x [expr {$core_x0 + $ingress_strip + 2 * [lindex [master_size [lindex $links 0]] 0] + $queue_channel}]
set bank_gap [expr {$left_low_x - $link_east_x - 2 * $macro_halo}]
if {$bank_gap < $bank_gap_min} {
  error [format "macros: %.2f um between the link columns and the bank block, below %.2f um" $bank_gap $bank_gap_min]
}
puts [format "macros: %.2f um between the link columns and the bank block" $bank_gap]

# Bank b sits in column b / 2 and row b % 2
foreach low $half_low high $half_high bank {0 1 2 3} {
  set y [expr {$bank_y + ($bank % 2) * $bank_height}]
  if {$bank < 2} {
    place_fixed $low $left_low_x $y MY
    place_fixed $high $left_high_x $y R0
  } else {
    place_fixed $low $right_low_x $y MY
    place_fixed $high $right_high_x $y R0
  }
}

# The bus band reaches the east edge of the block, as over the single banks
set bank_right_x $right_high_x

# The right pair channel, over the core's whole height, holds the prefetch
# registers and the crossbar where the release names them
if {[llength $prefetch_cells] > 0} {
  set prefetch_box [list [expr {$right_low_x + $bank_width + $macro_halo}] $core_y0 \
                        [expr {$right_high_x - $macro_halo}] $core_y1]
}
