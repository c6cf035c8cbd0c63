# Layout settings of release 1.5, release 1.3's design on a tall outline, read after the common ones

# Floorplan: die
# 2,980 sites by 893 rows: core 160.92 x 241.11 um (aspect 1.498), die 165.24 x 245.43 um (aspect 1.485,
# 40,556 um2). Release 1.3's cells fill 53.1% of it.
set core_sites 2980
set core_rows 893

# Floorplan: macro arrangement
# The bank block against the east strip and the north edge; the link and table memories in one row of
# three facing pairs under it, on a strip that takes the south ports and both clock controllers
set macro_arrangement row
set row_pair_channel 20.0
set south_strip 10.0

# Floorplan: power grid
# Rows run past the table halves' long edges here, and the table grid's halo kept the core's M5 straps off
# the rail next to each edge, so the table grid reaches no further than the macro
set table_grid_halo 0.0

# Clock trees: equal feeds
# The scan_clk feed of the clk_tx controller runs about 70 um from the middle of the south edge, while
# clk_tx enters beside the controller. The tree's own BUFx4 pad passes the gap of about 20 ps that this
# leaves, so each pad is the cell of this set that leaves the smallest gap.
set feed_pad_masters {
  BUFx2_ASAP7_75t_SL BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_L BUFx3_ASAP7_75t_R
  BUFx4_ASAP7_75t_L BUFx4_ASAP7_75t_R
}
set feed_pad_overshoot_ps 2.0

# Clock trees: hold at its cause, with release 1.4's steps at release 1.3's clock
set cts_before_repair_scripts [list [file join [file dirname [file normalize [info script]]] hold_at_cause.tcl]]
set macro_clock_lead_ps 32.0
set macro_clock_max_levels 3
set scan_hop_tolerance_ps 1.0
set ingress_hold_ladder {
  HB1xp67_ASAP7_75t_SL HB2xp67_ASAP7_75t_SL HB3xp67_ASAP7_75t_SL HB4xp67_ASAP7_75t_SL
  HB4xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_R
}
set cts_hold_margin 5.0

# Clock trees: the banks' lead
# The cell banks' write data come from the staging registers, the earliest of their drivers. On routed
# parasitics at FF, g_bank[1] led them by 1 ps where 32 ps was aimed on placement estimates at SS. One
# buffer further up its tree it leads by about 58 ps, which cures hold there but puts the upper banks
# 85 ps ahead of the latest registers, past the 80 ps skew ceiling. So every macro climbs until it leads
# by its aim, and one-cell pads at its clock buffer take back the excess; the banks aim at 45 ps. The
# smallest pad delays the upper banks by about 12 ps, more than their excess, so a pad may pass the aim
# by 6 ps: with none they stayed 82 ps ahead of the latest registers.
set macro_clock_master_leads {fakeram7_256x256 45.0}
set macro_clock_pad_masters {
  BUFx2_ASAP7_75t_SL BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_L BUFx3_ASAP7_75t_R
  BUFx4_ASAP7_75t_L BUFx4_ASAP7_75t_R
}
set macro_clock_pad_overshoot_ps 6.0

# Routing: no repair on global routes
# Global routes put the upper banks' clock pins about 30 ps later at FF than the routed layout does
# (207.6 against 177.2 ps for g_bank[1], run 28), and a repair on them padded some 600 write-data inputs
# that meet hold once routed. Setup repair there pads hold at no margin, so it is left out, and hold
# repair mends only a miss beyond that error. The ECO rounds mend both on extracted parasitics.
set route_setup_repair 0
set route_hold_margin -30.0

# ECO: margins, and ingress hold cells taken to a lower threshold where their register misses setup
set eco_hold_margin 2.0
set eco_after_repair_scripts [list [file join [file dirname [file normalize [info script]]] ingress_hold_eco.tcl]]

# Leakage recovery: output slew
# The first sign-off of this layout found rebuffer733/Y at 320.2 ps against the 320 ps limit, after
# leakage recovery had taken it from SLVT to RVT (332.4 ps on the flow's own extraction). A swap that
# takes an output past 300 ps goes back.
set leakage_slew_aim_ps 300.0

# Clock trees: the row arrangement's estimate of the spine, from its first
# layout with the spine pads
set clock_spine_estimate_excess_ps {core 0.0 tx 17.0}
