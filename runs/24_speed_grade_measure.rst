Run 24: release 1.3 timed at the speed grade's clock, and its hold buffers
==========================================================================

This run measures two things that the faster speed grade (clk_core at
1,088.64 MHz, 918.6 ps) needs before its layout is planned. It makes no
release and no layout of its own: release 1.3 was only read, and its
final DEF is unchanged (66efd24c).

Release 1.3 at 918.6 ps
-----------------------

We took release 1.3's sources with ``eco/core_tick.patch``, the tick
parameter at 108,864, through 1.3's synthesis and flow to placement
(``make grade-timing`` at commit 0eb0cbf, 58 s with THREADS=8 from an
empty grade folder). ``scripts/grade_constraints.py`` writes the grade's
constraints from 1.3's: the clk_core period and every crossing bounded by
one core period go to 918.6 ps, the setup uncertainty to 27.6 ps (3%),
and the ingress keeps 697 ps each way, so 221.6 ps stay in the block. OCV
stays at 5%. The script stops on a use of 1071.7 that it has no rule for,
and on a rule that finds nothing (``make grade-constraints-bad``).
Since run 26 the constraint files take the core period as a variable of
the mode, and ``make grade-timing`` uses them directly; the script and its
bad target are gone.

The grade placed at 38,911 cells (1.3: 38,762), 51.3% utilization and 3.5%
SLVT (1.3: 1.3%). Its placed netlist is proved equal to the grade RTL at
108,864 (``make grade-equivalence``, EQUIVALENT). Global routing was not
run, since no worst path is wire-dominated (the largest wire share is 34%,
at a lockup latch).

Setup at SS by class, worst slack in ps. The forecast adds the change that
1.3 saw in the same class from placement to sign-off, so it is only an
estimate:

.. list-table::
   :header-rows: 1
   :widths: 34 11 11 11 8 9 11

   * - Class
     - 1.3 placed
     - 1.3 final
     - Grade placed
     - Failing
     - Levels
     - Forecast
   * - Ingress inputs to their first registers
     - 281.5
     - 124.1
     - 124.5
     - 0
     - 0/0
     - -32.9
   * - in_tready
     - 166.1
     - 107.4
     - 76.6
     - 0
     - 1/1
     - 17.9
   * - Feedback outputs (in_xoff, in_pause)
     - 162.3
     - 126.9
     - 74.5
     - 0
     - 0/1
     - 39.1
   * - Write fan-out to the banks
     - 521.0
     - 346.4
     - 410.1
     - 0
     - 0/3
     - 235.5
   * - Link and table memories
     - 134.6
     - 72.2
     - 149.7
     - 0
     - 11/14
     - 87.3
   * - Table read-update-write loop
     - 100.6
     - 42.8
     - 65.2
     - 0
     - 14/15
     - 7.4
   * - Crossbar to the prefetch
     - 291.3
     - 243.4
     - 234.6
     - 0
     - 3/8
     - 186.7
   * - Prefetch to the egress FIFOs
     - 59.6
     - 33.1
     - -87.5
     - 16
     - 10/16
     - -114.0
   * - Schedulers
     - 138.6
     - 86.2
     - 155.2
     - 0
     - 9/13
     - 102.8
   * - Migration
     - 52.3
     - 47.2
     - 86.5
     - 0
     - 8/12
     - 81.4
   * - Register file
     - 191.5
     - 66.0
     - 143.9
     - 0
     - 13/15
     - 18.4
   * - Register port (clk_cfg)
     - 418.0
     - 411.9
     - 377.0
     - 0
     - 3/8
     - 370.9
   * - Egress (clk_tx)
     - 404.3
     - 483.6
     - 467.1
     - 0
     - 12/18
     - 546.4
   * - Crossings
     - 318.2
     - 350.4
     - 216.1
     - 0
     - 8/10
     - 248.3
   * - Shift, all paths
     - 831.6
     - 793.2
     - 673.2
     - 0
     - 3/3
     -
   * - Capture, all paths
     - 0.0
     - 33.1
     - -87.5
     - 16
     - 10/16
     -

Levels are logic cells over all cells of the worst path. The 16 capture
misses are the same endpoints as in functional mode. From the report
(``build/cotinga_dqb_grade/timing/grade_timing.txt``)::

  prefetch to the egress FIFOs: 16 endpoints fail, worst -87.5 ps from
  g_channel[3].u_egress_fifo.write_gray_q[5]$_DFF_P_/QN to
  g_channel[3].u_prefetch.beat_q[7]$_SDFFE_PP0P_/D, 742 ps in cells and
  106 ps in wires.

The failing class is logic depth, not distance: the FIFO's room flag is
decoded from the Gray write count and the synchronized read count in the
same cycle in which the serializer loads its beat. The picture shows
channel 3's prefetch and FIFO cells (``runs/24_grade_placement.png``).

Changes proposed for the grade, none of which adds a cycle to the 16-cycle
latency bound:

* Prefetch to the egress FIFOs: register the room flag a cycle ahead. A
  flag from the older read count can only be pessimistic. A pipeline stage
  on the beat path instead would cost a cycle (17 > 16).
* Ingress inputs: capture them next to their pins with less hold padding.
  In 1.3 each such path carries an input buffer and two or three hold
  buffers (142.6 ps at SS), because the minimum input delay is zero (see
  below). The port flops are also clocked 42.6 ps before the mean arrival.
* TREADY: launched from a register beside its pin and computed a cycle
  ahead, as the plan says, since it forecasts 17.9 ps.
* Table loop (7.4 ps forecast): sizing or useful skew only. A pipeline stage
  makes every queue operation T0 to T3 and costs two cycles.
* Register-file counters (18.4 ps): off the cell path, so a stage there is
  free.

Hold buffers of release 1.3
---------------------------

``make hold-causes`` (commit 5a78839, 37 s) times 1.3's final database at
FF on the sign-off run's parasitics under the flow's constraints and each
mode's, and the tree stage's database as its repair saw it. It attributes
every one of the 3,261 hold buffers to the endpoints it serves. A copy of
the netlist with one buffer that serves no timed endpoint stops it
(``make hold-causes-bad``). Figures in ps, means over the endpoints
served; need = clock gap + OCV + library hold + 8 ps uncertainty, and
deficit = need less the path without its hold buffers:

.. list-table::
   :header-rows: 1
   :widths: 14 10 12 14 8 8 8 8 8 10

   * - Class
     - Buffers
     - Added at tree
     - Needed in a mode
     - Gap
     - OCV
     - Lib
     - Need
     - Path
     - Deficit
   * - Macro pins
     - 1,614
     - 1,257
     - 1,195
     - 9.4
     - 13.4
     - 48.3
     - 79.0
     - 79.1
     - 0.0
   * - Scan
     - 803
     - 328
     - 169
     - 4.1
     - 13.9
     - 8.9
     - 34.9
     - 41.0
     - -6.1
   * - Input ports
     - 673
     - 671
     - 644
     - -4.6
     - 23.8
     - 5.1
     - 32.3
     - 21.3
     - 11.1
   * - Crossings
     - 153
     - 21
     - 12
     - 5.0
     - 23.0
     - 5.0
     - 41.0
     - 60.2
     - -19.3

2,020 buffers serve an endpoint that fails hold in some mode without them.
The other 1,241 only buy margin, 644 of them added at routing.

* Macro pins. The macros' own 50 ps hold plus the uncertainty make 72% of
  the need, the clock gap 12% and OCV 17%. Each macro is clocked 4 to
  13 ps after the median of the registers that drive it (one link bank
  2.5 ps before). Cell bank 1 alone has a positive mean deficit (+9.0)
  and takes 668 buffers. Fix: clock each macro about 20 ps earlier, from
  the leaf's parent net, or put its launching registers on its own leaf.
  Setup into the cell-bank inputs has 98.6 ps at SS.
* Scan. Every buffered hop crosses a clock gate (656 hops, 792 buffers) or
  a tree leaf (34 hops, 40 buffers). Their median gap is 4.8 ps against
  -0.1 ps for plain hops. Re-stitched by clock arrival after the tree, the
  same hops would need about 278 buffers instead of 509 at a 10 ps margin,
  and 4 instead of 195 at 3 ps (an estimate). Fix: re-stitch after the
  tree, and drop the repair margins on scan-in paths, which come on top of
  the 8 ps uncertainty.
* Input ports. Not skew: the first registers are clocked before the
  reference pin. The minimum input delay of zero is referred to the early
  arrival with no reconvergence credit, against the capture's late
  arrival, which leaves 23.8 ps of OCV against a path of 21.3 ps, so
  each in_tdata, in_tkeep and in_tuser bit has two buffers. Fix: a
  realistic minimum input delay from the traffic manager's clock-to-output
  in the specification, or port flops clocked about 25 ps early, which the
  124 ps of setup at SS allows in 1.3 but not at the grade.
* Crossings. These are scan_clk hold checks between trees on functional
  data paths (tx to core 89, cfg to core 51, core to tx 11); 141 of 153
  only buy margin. Fix: a smaller routing margin.

What was not run
----------------

No clock tree, routing, sign-off or hold analysis was run for the grade,
and no global route; its forecasts are extrapolated from 1.3. Spare cells
were not placed in the grade. The hold causes were measured at FF only, on
the final layout; the routing stage's own database is not kept. The
re-stitch and the earlier macro and port clocks are estimates that no
layout has tried. The grade's placed netlist against the RTL at the
default tick rate, which should fail, gave no answer within 600 s
(the first differing tick comes about 930 cycles after reset).
