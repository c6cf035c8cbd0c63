# Layout settings of release 1.6, release 1.3's function with two 256x128
# memories per cell bank on release 1.3's outline, read after the common ones

# Libraries: the bank halves take the place of the 256x256 memory
set bank_half_master fakeram_256x128
set macro_masters [list $bank_half_master fakeram7_256x32 fakeregfile_128x64]
set macro_lefs {}
set macro_libs {}
foreach master $macro_masters {
  lappend macro_lefs $platform_dir/lef/$master.lef
  lappend macro_libs $platform_dir/lib/NLDM/$master.lib
}

# Floorplan: macro arrangement
# Each bank is a facing pair with its own channel; the link and table columns keep release 1.3's places.
# A pair channel takes 534 pins per 84 um of height, against 1,046 in 1.3's single channel. The queue
# pipeline between the link columns needs the room west of the block that 1.3 left it, less the 8.4 um
# that the pairs add.
set macro_arrangement pairs
set left_pair_channel 16.0
set right_pair_channel 16.0
set bank_gap_min 12.0

# Floorplan: pin-side keep-outs
# With 5 um keep-outs at half density on both sides, a 16 um channel kept about 6 um of placeable width,
# so the prefetch registers spilled south and west of the block and the first placement ended at -609 ps
# with 9,918 tracks of overflow. The keep-outs made room for the macro hold cells of release 1.3, which
# hold at its cause no longer needs.
set pin_side_keepout 2.0

# Clock trees: eight bank clock pins in place of four
set macro_clock_pins 16

# Clock trees: hold at its cause, with the steps of releases 1.4 and 1.5
set cts_before_repair_scripts [list [file join [file dirname [file normalize [info script]]] hold_at_cause.tcl]]
set macro_clock_max_levels 3
set scan_hop_tolerance_ps 1.0
set ingress_hold_ladder {
  HB1xp67_ASAP7_75t_SL HB2xp67_ASAP7_75t_SL HB3xp67_ASAP7_75t_SL HB4xp67_ASAP7_75t_SL
  HB4xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_R
}
set cts_hold_margin 5.0

# Clock trees: the macros' lead
# One buffer up the tree, the macros led their drivers by 25 to 51 ps at SS, and the earliest of them put
# clk_core's skew at 66.6 ps after the tree stage. Each macro now climbs until it leads by 25 ps, and
# one-cell pads take back what is beyond it.
set macro_clock_lead_ps 25.0
set macro_clock_pad_masters {
  BUFx2_ASAP7_75t_SL BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_L BUFx3_ASAP7_75t_R
  BUFx4_ASAP7_75t_L BUFx4_ASAP7_75t_R
}
set macro_clock_pad_overshoot_ps 6.0

# Clock trees: the ingress hold cells' margin
# At the tree stage's 5 ps, 79 of the in_tdata registers took a second hold cell in the shift round of the
# ECO, once extraction had replaced the estimates. A 12 ps margin takes a larger rung of the ladder instead.
set ingress_hold_margin 12.0

# Routing and ECO: no hold margin beyond what the final check needs
set route_hold_margin -0.5
set eco_hold_margin 2.0

# ECO: ingress hold cells taken to a lower threshold where their register misses setup
set eco_after_repair_scripts [list [file join [file dirname [file normalize [info script]]] ingress_hold_eco.tcl]]

# Leakage recovery: a swap that takes an output past 300 ps of slew goes back
set leakage_slew_aim_ps 300.0

# Clock trees: the pair arrangement's estimates of the spine and of the
# shift feed, from its first layout with the spine pads
set clock_spine_estimate_excess_ps {core 0.0 tx 12.0}
set feed_shift_excess_ps {u_occ_core 9.5 u_occ_tx 0.0}
