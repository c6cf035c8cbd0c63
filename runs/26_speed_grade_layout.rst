Run 26: the speed grade's layout, hold at its cause, and its sign-off
=====================================================================

Release 1.4 is release 1.3's function with clk_core at 1,088.64 MHz
(918.6 ps). This run takes its sources (``eco/speed_grade.patch`` after
1.3's patches and the tick patch) through a new layout on 1.3's outline,
pins and power grid, fixes hold at its cause class by class, and signs
the layout off. Release 1.3 was rebuilt beside it with every earlier final
DEF unchanged (fcc540ba, 5111aa11, f82e6f81, 162f86d7, 66efd24c), since the
constraint files and the flow's settings changed in content. Each layout
used 8 threads; a full flow from synthesis to GDS took about 12 minutes.

RTL and constraints
-------------------

The first placement with the plan's room flag, registered from the write
count after the cycle's write, missed by 56.6 ps on 66 endpoints. The flag
itself was fine; the path now started at the clear handshake's state,
which still gated ``write_ready``, and that state sat with the rest of the
FIFO in the east strip, 234 um from the serializer that the flag paces::

  g_channel[0].u_egress_fifo.pointer_clear_q -> g_channel[0].u_prefetch.beat_q[10]
  -56.6 ps, 393.9 ps in cells, 205.8 in buffers, 249.0 in wires, detour 1.74

We folded the handshake's next state into the same register, so
``write_ready`` is the flag and the core reset, and let that one flop out
of the east strip (``flow/settings_1_4.tcl``). Placement then met at
+81.1 ps with no failing endpoint. Freeing the whole core side of the FIFO
instead pulled the serializers away from their storage and gave -610 ps.

The constraint files take the period as ``CORE_PERIOD_PS``
(``constraints/core_clock.tcl``), and ``make constraints-base-check`` shows
that at 1,071.7 ps they write exactly release 1.3's constraints in all
four files (8 of 8 equal, 2,016 to 2,086 constraints each). At 918.6 ps
they differ, as they must (``make constraints-base-check-bad``).

Attempts
--------

Hold cells are the repair's hold buffers and, from attempt 2 on, the one
cell at each ingress register. Timing is the flow's own final report on
its own extraction; the sign-off figures of attempt 5 are below.

=======  ==============================================  ==========  =====================  =========  =======
Attempt  What changed                                    Hold cells  Setup, SS              Hold, FF   Cells
=======  ==============================================  ==========  =====================  =========  =======
1        release 1.3's flow on the grade's sources       3,526       -2.6 ps, 25 endpoints  +6.9 ps    44,886
2        macros clocked early, chains restitched by      734         -4.0 ps, 46, ingress   +7.1 ps    42,403
         arrival, ingress cells in RVT by worst corner
3        ingress cells in SLVT and LVT, sized at FF      703         -3.9 ps, 6, ingress    +6.7 ps    42,424
4        ECO step to a lower threshold, no padding at    471         +3.6 ps                +6.7 ps    42,192
         routing; crossings check failed
5        no domain segment ends on a synchronizer        450         +5.8 ps                +6.8 ps    42,250
=======  ==============================================  ==========  =====================  =========  =======

Attempt 1 already met at routing (+6.5 ps) but lost 9 ps in leakage
recovery and the ECO rounds, and carried 3,526 hold buffers. In attempts
2 and 3 every miss was an ingress bit behind its hold cell, such as::

  in_tdata[168] -> u_ingress.in_tdata_q[168]: -4.0 ps, HB4xp67_ASAP7_75t_R 105.3 ps at SS

The cell is there for hold at FF, where it gives a third of that. We
moved the ladder to the thresholds with the least delay at SS for a given
delay at FF (SLVT, then LVT), sized each cell on the FF corner alone, and
added an ECO step on the routed design (``flow/ingress_hold_eco.tcl``)
that steps a cell whose register misses setup to a lower threshold of the
same footprint while FF hold keeps 2 ps. In attempt 5 it took 23 steps in
func and 8 in capture. Attempt 4 failed the crossings check on one item::

  fail synchroniser/*u_egress_fifo.write_gray_q*: ... stage 1 of 2
  (g_channel[1].u_egress_fifo.u_write_pointer_sync.stage1_q[3]) must feed one
  flip-flop of its own clock and nothing else, and feeds ...stage2_q[3], scan_lockup_0_0

The restitch had put a synchronizer's first stage last in a domain
segment, ahead of a lockup latch. It now keeps every segment end, not
only the chain's, off a first stage.

Hold at its cause
-----------------

``flow/hold_at_cause.tcl`` runs in the tree stage between the tree and
repair. ``make rel14-hold-causes`` times the final layout at FF on the
sign-off run's parasitics and attributes every hold cell, as run 24 did
for release 1.3.

=============  ===========  ==========  ====================  ================================
Class          1.3, run 24   This run   Aim of the plan       Cause of what is left
=============  ===========  ==========  ====================  ================================
Macro pins     1,614        51          under half (807)      met
Scan           803          34          about 400             met
Ports          673          330         one per ingress bit   298 cells on the 298 ingress bits,
                                                              2 bits with a second buffer, and
                                                              the rest on resets, cfg, tready
Crossings      153          35          under 30              missed by 5, all margin
Total          3,261        450         about 1,600           met
=============  ===========  ==========  ====================  ================================

* Macro pins. Each macro's clock buffer moved one buffer up its tree, so
  the macros are clocked 19.6 to 35.5 ps at SS ahead of the mean of the
  registers that drive them (from -13.9 to +2.0 ps). At FF the data into
  the macro pins now brings 68.3 ps against a need of 57.2 ps.
* Scan. 2,491 hops went from an earlier clock to a later one by more than
  1 ps; after the restitch 54 do, all within a leaf's spread. The 16
  chains keep 621 to 622 flops.
* Ports. The ingress cells are needed: without them an ingress path brings
  20.5 ps at FF against a need of 36.4 ps (median deficit 15.9 ps), more
  than the plan's estimate of 11 ps. The port flops keep 1.3's early
  clock. The two second buffers come from the shift ECO round: shift
  times the ingress pins against scan_clk, which the tree stage's sizing
  on the flow's constraints does not see.
* Crossings. All 35 only buy margin: 13 came from the tree stage's 5 ps
  and 21 from the routing stage, where even a margin of -0.5 ps pads
  endpoints that meet hold narrowly on global routes.

The picture marks every hold cell (``runs/26_hold_cells.png``): the
ingress cells along the west pins, the rest scattered.

Timing by class
---------------

``make rel14-class-timing`` gives setup at SS by run 24's classes. The 1.3
columns are at 1,071.7 ps, the 1.4 columns at 918.6 ps. The change is what
1.3 lost in the class from placement to sign-off, and the forecast adds it
to 1.4's placement. Global routes are timed on the tree stage's database,
after its repair and with the hold cells, so that column already carries
part of the change. Worst slack in ps:

==============================  ==========  =========  ==========  ============  =========  ========  ========
Class                           1.3 placed  1.3 final  1.4 placed  1.4 global    1.4 final  1.3       Forecast
                                                                   route                    change
==============================  ==========  =========  ==========  ============  =========  ========  ========
Ingress inputs                  281.5       124.1      128.6       -12.5         6.3        -157.4    -28.8
``in_tready``                   166.1       107.4      86.2        51.4          52.5       -58.7     27.5
Feedback outputs                162.3       126.9      94.2        49.0          52.4       -35.4     58.8
Link and table memories         134.6       72.2       148.8       127.7         31.4       -62.4     86.4
Table read-update-write loop    100.6       42.8       95.8        60.9          38.6       -57.8     38.0
Crossbar to the prefetch        291.3       243.4      225.8       108.0         89.4       -47.9     177.9
Prefetch to the egress FIFOs    59.6        33.1       101.3       2.3           28.9       -26.5     74.8
Schedulers                      138.6       86.2       145.1       73.8          38.1       -52.4     92.7
Migration                       52.3        47.2       81.1        56.1          37.7       -5.1      76.0
Register file                   191.5       66.0       154.2       96.4          51.0       -125.5    28.7
Crossings                       318.2       350.4      207.1       198.1         204.5      32.2      239.3
Capture, all paths              0.0         33.1       81.1        -7.7          6.3        33.1      114.2
Shift, all paths                831.6       793.2      591.2       597.0         599.0      -38.4     552.8
==============================  ==========  =========  ==========  ============  =========  ========  ========

Every class forecast positive from placement except the ingress inputs
(-28.8 ps), whose 1.3 change is mostly the two or three hold buffers per
bit that this layout replaced by one cell; the ECO step closed it at
+6.3 ps. Detailed routing started at -10.4 ps on global routes before
repair and -8.3 ps after it, with 4 gcell edges over the adjusted capacity
and free tracks. The table loop (38.6 ps) and the counters (51.0 ps) kept
their thresholds through leakage recovery (270 cells in their cones), and
the staged count strobes took the register file's class from 18.4 ps
forecast in run 24 to 51.0 ps. SLVT is 2.2% of cells, so the 28% allowed
was never needed.

Clock trees
-----------

``make rel14-clock-report``, at the flops behind the gates (7,624 of them)
and the macros, on the final layout's extraction:

========  =======  ======  =========  ========  ========
Domain    Mode     Corner  Insertion  Earliest  Skew
========  =======  ======  =========  ========  ========
clk_core  func     SS      306.6 ps   262.5 ps  44.1 ps
clk_core  func     FF      196.5 ps   168.6 ps  27.9 ps
clk_core  shift    SS      296.0 ps   251.9 ps  44.1 ps
clk_tx    func     SS      300.3 ps   291.1 ps  9.2 ps
clk_tx    func     FF      176.8 ps   169.6 ps  7.2 ps
clk_tx    shift    SS      318.0 ps   308.8 ps  9.2 ps
========  =======  ======  =========  ========  ========

Capture equals func. The earliest clk_core sinks are the macros' clock
pins (259 to 271 ps at SS), which is the early macro clock.

Sign-off
--------

``signoff run signoff/cotinga_dqb_1_4.toml -j 8 --record`` on the layout of
commit f66aa0b::

    PASS  frozen       4 of 4 items passed, 86 s
    PASS  equiv        6 of 6 items passed, 123 s
    PASS  crossings    14 of 14 items passed, 233 s
    PASS  slack        54 of 54 items passed, 339 s
    PASS  clocks       27 of 27 items passed
    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed
    SIGNOFF PASS cotinga_dqb_1_4: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

================================  =====================================
Figure                            This run
================================  =====================================
Setup, SS, worst of every mode    +6.1 ps (``in_tdata[125]``, func and capture)
Hold, worst of SS and FF          +5.7 ps (FF, capture, ``cfg_wdata[9]``)
Static IR drop                    1.09% (6.86 mV), macros at 7/6
Power on the workload, SS         64.745 mW, of which the macros'
                                  estimate 56.621 mW and leakage
                                  1.478 mW
Placed cells, utilization         42,250, 52.2%
Mutants, all and control          96.7%, 100%
Line and branch coverage          99.8%, 99.2% (the design's bench)
Bench                             line rate 100%, latency 11 cycles
================================  =====================================

The first sign-off of attempt 4 failed only the crossings item above; its
other 28 checks passed. On the final netlist at 918.6 ps ``make
rel14-checks`` gives::

  check_floorplan: 35 passed, 0 failed
  scan_shift_tb: 16 chains of 621 to 622 flops, 6 inverting, 1646 shift cycles, 16390 bits compared, 0 failures
  occ_netlist_tb: 2 pulses expected per capture, 0 failures
  reset_x_tb: 30042 checks, 0 failed, 256 beats

The capture-pulse run clocks clk_tx at 1,607.5 ps. The grade's own bench
and proof: ``make grade-tests`` passes stalled_framer (17 beats taken at
each of three tx periods) and count_strobes (17 reset cases), and each bad
copy fails its test (``make grade-tests-bad``). ``make egress-room-proof``
passes in 39 s and its bad copy fails at step 59.

What was not done
-----------------

* The crossings class is 5 above its aim, and two ingress bits have a
  second buffer. Both causes are above; neither was tried again.
* The ingress cells were sized on the tree stage's placement estimates,
  and the ECO step only lowers thresholds. No step upsizes or removes a
  cell on the routed design.
* The egress FIFO proof found that a core reset of under four core-then-tx
  rounds can leave the clear handshake out of step. The handshake is
  release 1.3's, unchanged; the proof ran on 1.4's FIFO only. The
  specification's 200 ns minimum covers it.
* Macros have typical views only, as in every release.
