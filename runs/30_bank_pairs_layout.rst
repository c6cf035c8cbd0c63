Run 30: release 1.6's bank pairs, their layout and sign-off
===========================================================

Release 1.6 is release 1.3's function with each cell bank built from two
256x128 memories, on release 1.3's outline, ports and pins. This run checks
the new bank wrapper against 1.3's, builds the pair arrangement
(*Cotinga-DQB specification*, section Bank pairs (release 1.6)), judges it
at placement and global route, takes it through twelve layouts, and signs
the chosen one off with ``--record``. Each layout used 4 to 8 threads, and
a full flow from synthesis to GDS took about 5 minutes. Releases 1.3, 1.4
and 1.5 were rebuilt with the changed scripts and gave their released
final DEFs unchanged (66efd24c, b2289d78, 34871a20).

Sources and synthesis
---------------------

``eco/bank_pairs.patch`` changes ``rtl/dqb_sram_cell.sv`` alone. Synthesis
of 1.6's sources gives 35,322 cells (1.3: 35,279), 9,947 flops (the same),
14 macros (10) and 5,500.7 um2 of cells (5,499.3 um2). Outside the wrapper
the netlists differ only by how the mapper met the changed load.

=============================  ===================================================
Check                          Result
=============================  ===================================================
``make rel16-rtl-equiv``       1.6's RTL equal to 1.3's with the bank wrapper, kit
                               cells and memories as black boxes: 17,227
                               equivalences proved, 1,232 ports on either side
``make rel16-rtl-equiv-bad``   fails as it must: one crossbar select bit inverted
                               leaves 1,024 equivalences unproven
``make rel16-wrapper-check``   both wrappers in lockstep on 200,000 random
                               accesses: 105,023 reads compared, 0 mismatches
The bad wrapper copies         ``make rel16-wrapper-check-bad`` fails as it must:
                               the read halves crossed and the high half never
                               written each give a mismatch at cycle 4
``make rel16-bench``           the locked bench on 1.6's RTL, 11 of 11 entries
                               pass, line rate 100.00%, latency 11 cycles
=============================  ===================================================

The equivalence checker takes no RTL candidate, so Yosys makes the first
proof (*Tools of the flow*, section Release 1.6). The wrapper check is a simulation of the
behavioural models, not a proof, and reads of words never written are not
compared, since the bench writes every word first.

Floorplan at placement
----------------------

The first placement, with 16 um channels and release 1.3's pin-side
keep-outs (5 um at half density beside each pin edge), ended at -609.2 ps
(clk_core, func, SS, on placement estimates) with 2,968 failing endpoints,
9,918 overflowing tracks and 1,047.9 mm of wire. The prefetch registers had
spread from x 64 to 176 um and down to the south strip, because each
channel kept only about 6.6 um of placeable width, and the congestion map
showed the whole bank block covered. The worst class was the crossbar into
the prefetch, at 126.6 um from its select register.

=========  =====================  =========  ==========  ==========  ========
Placement  Channels, left/right   Keep-out   Setup, SS   Overflow    Wire
=========  =====================  =========  ==========  ==========  ========
1.3        28 um (one channel)    5 um       met         96          681.1 mm
1          16/16 um               5 um       -609.2 ps   9,918       1,047.9 mm
2          12/20 um               5 um       -30.8 ps    1,873       820.0 mm
3          12/20 um               2 um       met         167         745.9 mm
4          16/16 um               2 um       +73.9 ps    233         751.5 mm
11         12/20 um, prefetch     2 um       -209.1 ps   151,747     1,346.1 mm
           held in the right
12         16/16 um, prefetch     2 um       -96.2 ps    153,970     1,379.9 mm
           held in the right
=========  =====================  =========  ==========  ==========  ========

With 2 um keep-outs each 16 um channel keeps about 9.6 um, and the
prefetch spreads over both channels and the south strip under the block
(``runs/30_floorplan.png``): of its 3,072 slot registers 41% stand in the
right channel, 27% in the left and 25% under the block, and the
crossbar's select registers in the left channel. The plan puts all of
them in the right channel and the east strip. Placements 11 and 12, made
after the sign-off below, hold the 3,520 prefetch and crossbar cells there
with a region (``prefetch_cells``, over the core's height) and could not
be wired: every slot's 4-to-1 read mux takes all four banks' data, and
the tightest areas reach 322 to 365% of what detailed routing can fill
over 28 to 30% of the die. Placements 3 and 4 both went to GDS: setup
+25.8 and +25.2 ps, hold at FF +5.3 and +6.9 ps, SLVT 1.3% and 0.6% on
the flow's own extraction. The plan's 16 um channels (placement 4) placed
with the better slack and lower SLVT share, and the layouts below keep
them. The floorplan check (71 lines on the placed layout) reports
14.91 um between the link columns and the bank block, and ``make
check-floorplan-1.6-bad`` fails on a half turned away from its channel, a
link column moved to x 70 um and a minimum gap of 30 um, each with its own
FAIL line.

The congestion map of the chosen placement (``runs/30_congestion.png``)
shows the two channels and the south strip as the busiest areas, and the
M6 wires over the middle of the block at about half their capacity. The
tightest area is 106% of what detailed routing can fill, over 0.1% of the
die.

Timing by class
---------------

``make rel16-class-timing`` gives setup at SS by release 1.3's classes, on
placement estimates, on global routes after the tree stage, and on the
sign-off run's parasitics. Worst slack in ps, the watched classes first:

==============================  ==========  =========  ==========  ============  =========
Class                           1.3 placed  1.3 final  1.6 placed  1.6 global    1.6 final
                                                                   route
==============================  ==========  =========  ==========  ============  =========
Prefetch to the egress FIFOs    59.6        33.1       73.9        -50.8         28.0
Crossbar to the prefetch        291.3       243.4      237.8       88.8          168.2
Write fan-out to the banks      521.0       346.4      459.8       224.8         263.9
Link and table memories         134.6       72.2       200.6       158.8         79.5
Table read-update-write loop    100.6       42.8       80.1        85.1          64.2
Ingress inputs                  281.5       124.1      276.1       117.4         90.2
Schedulers                      138.6       86.2       130.7       48.9          62.8
Migration                       52.3        47.2       78.6        33.3          46.5
Register file                   191.5       66.0       164.0       103.9         121.3
Crossings                       318.2       350.4      383.0       386.1         388.1
Capture, all paths              0.0         33.1       73.9        -56.3         28.0
Shift, all paths                831.6       793.2      824.3       781.0         788.0
==============================  ==========  =========  ==========  ============  =========

Every class closed. The prefetch into the egress FIFOs was -50.8 ps on the
global routes of the tree stage, before the routing stage's repair, and
closed at +28.0 ps against 1.3's +33.1 ps. The table loop and the link and
table memories kept more than 1.3 did, though the west region is 8.4 um
narrower.

Clock trees and hold
--------------------

Hold cells are counted on each final netlist by class (``make
rel16-hold-causes``). Setup and hold are the flow's own final report, and
skew and the latest sink are clk_core's at SS from the project's clock
report, after the tree stage and on the final layout. All seven layouts
below are placement 4.

=======  ==============================================  ============  =========  =======================  ========  ========
Layout   What changed                                    Tree, latest  Final      Hold cells (macro,       Setup,    Hold,
                                                         and skew      skew       scan, port, crossing)    SS        FF
=======  ==============================================  ============  =========  =======================  ========  ========
4        macros one buffer up their tree, 32 ps aim,     322.3, 66.6   71.1       490 (37, 22, 422, 9)     +25.2     +6.9
         ingress cells at the tree's 5 ps margin
5        4 with level feeds as in 1.5 and trims at 32    335.0, 66.6   not run    660 (80, 22, 540, 17)    +25.4     +4.3
6        4 with a 25 ps aim and one-cell trims           325.8, 57.6   66.9       645 (128, 24, 480, 13)   +26.1     +5.8
7        6 with a 12 ps margin for the ingress cells     325.8, 57.6   65.3       527 (145, 31, 335, 16)   +25.1     +7.4
8        7 with banks at 32 ps, other macros at 20 ps    333.1, 61.0   67.5       540 (156, 27, 334, 23)   +25.2     +8.4
9        8 with banks at 28 ps                           332.9, 61.3   68.3       496 (133, 19, 329, 15)   +28.3     +5.3
10       7 with no hold margin at the tree stage         325.8, 57.6   64.9       501 (124, 30, 332, 15)   +30.6     +7.0
=======  ==============================================  ============  =========  =======================  ========  ========

* Layout 4. One buffer up the tree, the macros led their drivers by 25 to
  51 ps at SS, and the earliest of them (a link memory at 51.0 ps, bank
  0's halves at 43.5 and 49.5 ps) put clk_core's skew at 66.6 ps after the
  tree stage, over the aim of 60 ps. The ingress cells met the tree stage's
  5 ps on placement estimates, but the shift round of the ECO gave 79 of
  the ``in_tdata`` registers a second cell on extracted parasitics.
* Layout 5 levelled each controller's feeds with release 1.5's seven pad
  cells. The core controller's scan_clk feed, 20 ps early, took a pad, and
  the macros climbed a second level to reach 32 ps, which loaded the upper
  tree: the latest sink went to 335.7 ps in shift, over the aim, and the
  ports took 540 cells, because the shift clock now reaches the ingress
  registers 20 ps later. Feeds stay as in 1.3.
* Layout 6 aimed every macro at 25 ps and trimmed the excess with one-cell
  pads, as release 1.5 does. Skew after the tree fell to 57.6 ps and the
  latest sink stayed at 325.8 ps, both within the aims, and 65.3 to 66.9 ps
  on the final layout. Macro cells rose to 128.
* Layout 7 gives the ingress ladder its own margin of 12 ps
  (``ingress_hold_margin``). The larger rungs cover the shift round, and
  the ports fell to 335 cells. This is the release's layout.
* Layouts 8 and 9 aimed the banks higher than the link and table memories,
  which keep more than 50 ps of hold margin whatever their lead. Skew rose
  to 61.0 and 61.3 ps, past the aim, and the macro cells did not fall.
* Layout 10 gave the tree stage no hold margin, since the hold-cause run of
  layout 7 counts 120 of its 145 macro cells as margin on the final
  layout. The tree stage added 24 macro cells instead of 113, but the ECO
  rounds added 100 on extracted parasitics, and the total fell only to
  124.

The macro cells sit at three halves whose clock pins end up nearest their
drivers on the routed layout: g_bank[0]'s low half (65), g_bank[3]'s high
half (55) and g_bank[1]'s high half (25), at 6.9 to 11.4 ps ahead of the
median launching register at FF. On placement estimates they led by 20 to
27 ps at SS. Leads of 40 ps or more would cure them, as layout 4 shows, but
the earliest macro then sets clk_core's skew beyond 60 ps. The picture
marks every hold cell (``runs/30_hold_cells.png``): the ingress cells along
the west pins, the macro cells in the two pair channels, and the rest
scattered.

=============  ===========  ===========  ===========  ==========  ==========  ==========================================
Class          1.3, run 24  1.4, run 26  1.5, run 28  This run    Aim         What is left
=============  ===========  ===========  ===========  ==========  ==========  ==========================================
Macro pins     1,614        51           0            145         51          missed; 25 mend misses in a mode, 120
                                                                              are margin from the tree stage
Scan           803          34           27           31          34          met
Ports          673          330          303          335         about 330   met; about 300 on the ingress bits, the
                                                                              rest on resets and register-port inputs
Crossings      153          35           33           16          35          met
Total          3,261        450          363          527
=============  ===========  ===========  ===========  ==========  ==========  ==========================================

Clock trees
-----------

Latest sink and skew at SS, ps, from ``make rel16-clock-report-tree``
(placement estimates, against the aim of 335 ps) and ``make
rel16-clock-report`` (final layout, against 350 ps):

===========  ===============  ===============  ===============  ===============
Domain       Tree, func       Tree, shift      Final, func      Final, shift
===========  ===============  ===============  ===============  ===============
clk_core     325.8, 57.6      306.0, 57.5      321.9, 65.3      303.0, 65.3
clk_tx       317.3, 11.6      317.2, 11.6      297.8, 7.5       290.8, 7.5
===========  ===============  ===============  ===============  ===============

Capture gives func's figures. At FF, clk_core's skew is 39.4 ps and
clk_tx's 5.9 ps. The 16 macro clock pins arrive at 256.6 to 288.7 ps at
SS against 271.9 to 321.9 ps for the gated registers.

Sign-off
--------

``make signoff-1.6 SIGNOFF_FLAGS=--record`` built the hand-off views (81,
0 faults), the clock report, the floorplan check of the final layout (58
passed), the scan shift through 16 chains of 621 to 622 flops (16,399 bits
compared), two capture pulses per controller and the four-state reset run
on the final netlist (26,354 checks, 0 failed), the RTL proof and the
wrapper check, then ran the sign-off command::

  PASS  frozen       4 of 4 items passed, 141 s
  PASS  equiv        6 of 6 items passed, 199 s
  PASS  slack        54 of 54 items passed, 248 s
  PASS  power        5 of 5 items passed, 899 s
  PASS  ir           2 of 2 items passed, 1045 s
  PASS  gatesim      22 of 22 items passed, 1161 s
  PASS  mutants      2 of 2 items passed, 1272 s
  SIGNOFF PASS cotinga_dqb_1_6: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

===============================  ==========================  ==========================
Figure                           Release 1.3, run 22         Release 1.6, this run
===============================  ==========================  ==========================
Setup, SS, func and capture      +33.0 ps                    +27.9 ps
Setup, SS, shift                 +792.7 ps                   +787.6 ps
Hold, FF                         +8.9 ps                     +7.0 ps
Cells, final                     44,722                      42,979
Utilization                      52.8%                       52.7%
SLVT share                       0.6%                        0.7%
Wire                             578.4 mm                    666.6 mm
Power on the workload, SS        55.848 mW                   70.779 mW
Of it the macros                 48.733 mW                   63.328 mW
Standard cells                   7.115 mW                    7.451 mW
Leakage                          1.441 mW                    1.964 mW
Static IR drop                   0.94% (5.9 mV)              0.97% (6.1 mV)
Mutants, all and control         96.7%, 100%                 96.7%, 100%
Line and branch coverage         99.8%, 99.2%                99.8%, 99.2%
===============================  ==========================  ==========================

Worst slack per mode and clock on the sign-off run's parasitics (``make
rel16-signoff-timing``), ps; capture runs each domain at its full rate:

=======  ==========  =========  =========  =========  =========
Mode     Check       clk_core   clk_tx     clk_cfg    scan_clk
=======  ==========  =========  =========  =========  =========
func     setup, SS   +28.0      +419.0     +771.0     -
func     hold, FF    +7.0       +10.5      +10.0      -
capture  setup, SS   +28.0      +472.7     -          +791.5
capture  hold, FF    +7.0       +10.5      -          +9.7
shift    setup, SS   +788.0     +1,171.0   -          +4,074.3
shift    hold, FF    +19.6      +20.6      -          +7.0
=======  ==========  =========  =========  =========  =========

The macros' share rises by 14.6 mW: 4.0 mW from the stated figures (21.2
against 17.2 mW) and the rest from the views' own clock energy and leakage,
which the kit gives every memory size alike. The plan expected about
72 mW and a drop near 1.2%. The worst point of the drop (6.1 mV on VDD) is
in the queue channel beside the east link and table column (x 53.8 um,
y 81.3 um), not at a pair of halves, so the drop stays near 1.3's.

The early sign-off on the chosen placement (``signoff run
signoff/cotinga_dqb_1_6.toml --early build/cotinga_dqb_1_6/place.def``)
passed its 5 checks (lock, placement, exceptions, sdc, constrained), with
75,150 timed endpoints.

What was not run or is left
---------------------------

* The crossbar and the prefetch registers are not where the plan puts
  them, since holding them there could not be wired (placements 11 and 12).
  Their class closed at +28.0 ps.
* The macro hold cells miss the aim of 51 (145). Seven layouts tried the
  macros' lead three ways (one level up, aims with trims, per master) and
  the tree stage's margin; each that met the skew aim left 124 to 156.
* clk_core's skew meets the aim of 60 ps after the tree stage (57.6 ps)
  and is 65.3 ps on the final layout, within the 80 ps ceiling.
* The wrapper check is a lockstep simulation, not a proof.
* Timing through every macro rests on its typical-only view.
