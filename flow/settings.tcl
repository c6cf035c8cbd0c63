# Layout settings of cotinga_dqb, by stage; all lengths in microns

set design_top cotinga_dqb
set platform_dir $::env(PLATFORM_DIR)

# Libraries
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach vt {L R SL} {
  lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set macro_masters {fakeram7_256x256 fakeram7_256x32 fakeregfile_128x64}
set macro_lefs {}
set macro_libs {}
foreach master $macro_masters {
  lappend macro_lefs $platform_dir/lef/$master.lef
  lappend macro_libs $platform_dir/lib/NLDM/$master.lib
}
set slow_libs {}
foreach vt {LVT RVT SLVT} {
  lappend slow_libs \
    $platform_dir/lib/NLDM/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
    $platform_dir/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
    $platform_dir/lib/NLDM/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
    $platform_dir/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
    $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}

# Cells that no step may add. DFFHQx4 has no scan twin, the x1p and xp
# sizes crowd the pins, and lockup latches and clock gates come only from
# the RTL and the scan scripts. Scan flops stay free for resizing.
set dont_use_cells {
  *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFASRHQN* ICG* DHL* DLL*
}
# SLVT_LIMIT_PCT only lowers the limit, to show that the check fails
set slvt_limit_pct 28.0
if {[info exists ::env(SLVT_LIMIT_PCT)] && $::env(SLVT_LIMIT_PCT) < $slvt_limit_pct} {
  set slvt_limit_pct $::env(SLVT_LIMIT_PCT)
}

# Floorplan: die from the first synthesis at 53% utilization, with
# PREFETCH_DEPTH 3
set site_name asap7sc7p5t
set site_width 0.054
set row_height 0.270
set core_margin 2.16
set core_sites 3788
set core_rows 704
set utilization_target_pct 53.0
set utilization_tolerance_pct 3.0

# Floorplan: macro arrangement (columns west of the bank block, or one row under it)
set macro_arrangement columns
set bank_channel 28.0
set east_strip 20.0
set ingress_strip 24.0
set queue_channel 22.0
set macro_halo 2.0
set pin_side_keepout 5.0
set pin_side_density 50
set bus_band_height 25.0
set table_grid_halo $macro_halo
set tap_distance 25.0
set tap_master TAPCELL_ASAP7_75t_R

# Floorplan: regions
set root_width 12.0
set root_height 3.24
set port_region_width 8.0
set port_region_margin 4.0
set egress_cells_pattern {*channel?%d?.u_egress*}
set egress_cells_excluded {}
# Cells that the pair arrangement holds in its right channel (empty: none)
set prefetch_cells {}

# Floorplan: pins
set pin_layer_horizontal M4
set pin_layer_vertical M5
set clock_pin_pitch 2.0
set ingress_pin_span 90.0
set pin_min_tracks 6

# Routing
set min_routing_layer M2
set max_routing_layer M7
set min_clock_layer M4
set route_adjustment 0.25

# Scan
set scan_chain_count 16
set scan_flop_master SDFHx1_ASAP7_75t
set lockup_master DLLx1_ASAP7_75t
set scan_and_master AND2x2_ASAP7_75t
set scan_unscanned_prefix u_occ_
set scan_band_width 20.0
set sync_first_stage *.stage1_q*

# Placement
set place_density 0.62
set setup_margin 0.0

# Clock trees: macro clock pins, one on each memory and two on each table half
set macro_clock_pins 12

# Clock trees: repair margins, and a release's own steps between the tree and repair
set cts_setup_margin 10.0
set cts_hold_margin 10.0
set cts_before_repair_scripts {}

# Clock trees: the hold margin of the ingress hold cells (empty: the tree
# stage's own)
set ingress_hold_margin {}

# Clock trees: the cells that may pad a controller's earlier feed, and how far
# a pad may pass the later one (empty: the tree's pad cell alone, and none
# past it where the tree has gates)
set feed_pad_masters {
  BUFx2_ASAP7_75t_SL BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_L BUFx3_ASAP7_75t_R
  BUFx4_ASAP7_75t_L BUFx4_ASAP7_75t_R
}
set feed_pad_overshoot_ps 2.0
# Clock trees: how much earlier than the PLL clock routing brings scan_clk to
# each controller's tree where the placement's estimate has them equal
set feed_shift_excess_ps {u_occ_core 0.0 u_occ_tx 0.0}
# Clock trees: the spine's arrival at the port registers of both fast
# domains, how far the placement's estimate of that arrival lies above the
# routed one (release 1.3's first layout with the pads), the cells that pad
# a tree to it, and those that may then trim each pad
set clock_spine_ps 350.0
set clock_spine_estimate_excess_ps {core 22.0 tx 17.0}
set clock_spine_pad_masters {
  BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L
}
set clock_spine_trim_masters {
  BUFx2_ASAP7_75t_SL BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_L BUFx3_ASAP7_75t_R
  BUFx4_ASAP7_75t_L BUFx4_ASAP7_75t_R BUFx5_ASAP7_75t_L BUFx5_ASAP7_75t_R BUFx6f_ASAP7_75t_L
}

# Clock trees: a macro's clock lead on its drivers, by master, where it
# differs from macro_clock_lead_ps, and the cells that may trim it
set macro_clock_master_leads {}
set macro_clock_pad_masters {}
set macro_clock_pad_overshoot_ps 0.0

# Routing: repair margins on global routes
set route_setup_margin 5.0
set route_hold_margin 5.0
set route_setup_repair 1

# ECO: repair margins on the routed design
set eco_setup_margin 0.0
set eco_hold_margin 3.0
set eco_after_repair_scripts {}
# ECO: the hold margin of the ingress hold cells' steps (empty: the ECO's own)
set ingress_eco_hold_margin {}

# Leakage recovery: endpoints whose fan-in cones keep their threshold, and
# the output slew in ps that a swapped cell may reach (empty: not checked)
set leakage_kept_endpoints {}
set leakage_slew_aim_ps {}

# A release's own settings, read last
if {[info exists ::env(LAYOUT_SETTINGS)] && $::env(LAYOUT_SETTINGS) ne ""} {
  source $::env(LAYOUT_SETTINGS)
}
