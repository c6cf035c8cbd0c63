# Layout settings of release 1.4, the speed grade, read after the common ones

# Floorplan: regions
# Each egress FIFO's room flag stays out of the east strip, so that it can sit between the serializer that
# it paces and the rest of its FIFO. At 918.6 ps the flag has no time for the width of the die after it.
set egress_cells_excluded {
  *u_egress_fifo.room_q*
}

# Leakage recovery
# The table's read-update-write loop and the register file's counters are the two classes whose margin at
# the grade's clock is thinnest, so their cones keep the threshold that repair gave them.
set leakage_kept_endpoints {
  g_table*.u_table.u_macro/*_in*
  u_regs.enqueue_count_q*/D
  u_regs.dequeue_count_q*/D
  u_regs.enqueue_wrap_q*/D
  u_regs.dequeue_wrap_q*/D
}

# Clock trees: hold at its cause
# Macros clocked about 32 ps at SS ahead of the registers that drive them, from at most three buffers
# up their leaf. Scan chains stitched again by clock arrival. One rung from the ladder at each ingress
# port register, the smallest that meets the margin. With the causes fixed, the margins only need to
# cover the change from estimates to extraction.
# Past one SLVT HB4, the ladder goes on with two SLVT cells rather than slower thresholds: at the
# 35 ps or so that most inputs need at FF, two cells take about 57 ps at SS where an RVT HB4 takes 78.
set cts_before_repair_scripts [list [file join [file dirname [file normalize [info script]]] hold_at_cause.tcl]]
set macro_clock_lead_ps 32.0
set macro_clock_max_levels 3
set scan_hop_tolerance_ps 1.0
set ingress_hold_ladder {
  HB1xp67_ASAP7_75t_SL HB2xp67_ASAP7_75t_SL HB3xp67_ASAP7_75t_SL HB4xp67_ASAP7_75t_SL
  {HB2xp67_ASAP7_75t_SL HB2xp67_ASAP7_75t_SL} {HB3xp67_ASAP7_75t_SL HB2xp67_ASAP7_75t_SL}
  {HB3xp67_ASAP7_75t_SL HB3xp67_ASAP7_75t_SL} {HB4xp67_ASAP7_75t_SL HB3xp67_ASAP7_75t_SL}
  {HB4xp67_ASAP7_75t_SL HB4xp67_ASAP7_75t_SL}
}
set cts_hold_margin 5.0

# Routing and ECO: no hold margin beyond what the final check needs. On global routes, a margin just under
# zero stops the repair from padding ends that already meet hold, and the ECO rounds on extracted parasitics
# mend what routing left.
set route_hold_margin -0.5
set eco_hold_margin 2.0
# ECO: with the spine-length tree the rounds' estimates of the ingress
# inputs came out up to 10 ps better than the extracted wires, so setup
# repair and the ingress hold ECO aim above zero
set eco_setup_margin 14.0
# ECO: the same estimates put the ingress inputs' hold at FF at least 6.5 ps
# below the extracted figure (2 ps against 8.5 ps), so the ingress hold cells
# step down to an estimate of -4 ps
set ingress_eco_hold_margin -4.0

# ECO: ingress hold cells taken to a lower threshold where their register misses setup
set eco_after_repair_scripts [list [file join [file dirname [file normalize [info script]]] ingress_hold_eco.tcl]]
