=====================
Cotinga-DQB releases
=====================

This tree builds the current layouts of releases 1.3, 1.4, 1.5 and 1.6
(section Current layouts). Releases 1.0 to 1.2, and the first layouts of
1.3 to 1.6, are built as released by ``make signoff`` at commit 17bc76b;
their ECO, spare-cell and metal-change scripts stay in ``eco/`` and
``flow/``, outside the build and CI. The sources of release 1.0 stay in
``rtl/`` and ``model/`` as they were released. ``tb/`` is 1.0's bench with the core clock's period and cycles
per microsecond taken from plusargs, whose defaults are the released
values. Two of its margins are now derived from them and moved slightly
(the resume margin of one tick plus 100 ns is 1,100.02 ns, and the pause
timeout of 187 core cycles is 200.4 ns). Each later change is a patch in ``eco/`` that ``make``
applies to a copy of those sources. The layouts of releases 1.1 and 1.2
are ECOs on the layout before them, releases 1.3 and 1.4 are new
layouts with 1.2's pins, release 1.5 is a new layout on a taller
outline with 1.2's pin order, and release 1.6 a new layout with 1.2's pins
and other bank memories, so building a later release never changed an
earlier one. In run 31 a clean build of commit 17bc76b gave the final DEF
of every layout up to then with the same SHA-256 sum as the builds before
it.

===========  ============  ===============  ========  ====================================
Release      ID            Commit           Run       Change
===========  ============  ===============  ========  ====================================
1.0          0x0DB0_0100   6802a9e          15        the block
1.1          0x0DB0_0101   fb73054          16, 17    XOFF_HYSTERESIS (0x013), a
                                                      functional ECO on 1.0's layout
1.2          0x0DB0_0102   ad8b391          18 to 20  XOFF_FORCE (0x014), spare cells on
                                                      1.1's layout, then a metal-only ECO
1.3          0x0DB0_0102   915cf15          21 to 23  clock gates for power, a new layout
                                                      in 1.2's place
1.4          0x0DB0_0102   7812e1e          24 to 27  the speed grade, clk_core at
                                                      1,088.64 MHz, a new layout in 1.3's
                                                      place
1.5          0x0DB0_0102   72877a1          28, 29    release 1.3's design on a tall
                                                      outline, 165.24 x 245.43 um
1.6          0x0DB0_0102   17bc76b          30, 31    release 1.3's function with two
                                                      256x128 memories per cell bank, on
                                                      1.3's outline and pins
1.3 to 1.6   0x0DB0_0102   7c96637          32, 33    current layouts: the drain held
                                                      through a FIFO clear, both fast
                                                      trees to the 350 ps spine
===========  ============  ===============  ========  ====================================

The run records in ``runs/`` hold the report lines behind each figure
below. Sections Release 1.0 to Release 1.6 describe each release as first
laid out, at its own commit.


Current layouts
===============

Releases 1.3, 1.4, 1.5 and 1.6 keep their function, ports, pins, pin
order, outline, register map and ID, and each has a new layout with two
changes:

* A migration whose drain meets a tx reset resumes only after the reset's
  FIFO clear. The slots ignore the accepted count from the core's clear
  request until ``cleared``, since the clear zeroes it in one edge
  (``eco/drain_clear.patch``, after ``eco/clock_gating.patch``, so every
  release takes it). ``make drain-reset-check`` sweeps a tx reset over all
  64 FIFO positions, on the RTL of each release, and fails on the
  unmended sources at positions 17 to 48.
* Both fast trees bring the port registers their clock at the chip's
  350 ps spine at SS in every mode (*Cotinga-DQB specification*, section
  Insertion delay). The tree stage puts a buffer chain after each
  controller, and ``flow/spine_trim.tcl`` sets the thresholds of the chain
  and of the controllers' one-mode cells on the extracted wires. The chip
  pads nothing.

Release 1.4 needed more for its ingress inputs, which the longer tree's
derate and the larger hold need at FF had taken to -14.5 ps: its ingress
hold cells go on with two SLVT cells past one SLVT HB4, and its ECO rounds
aim setup 14 ps above zero and step the hold cells down to a hold estimate
of -4 ps, as their estimates lay that far from the extracted wires. The
1.4 hand-off runs its capture-pulse check at 918.6 ps, and each layout's
hand-off runs it in a folder of its own.

Run 32 built the four layouts and signed each off with ``--record``, and
run 33 is the release run at commit 7c96637: from a clean clone,
``make signoff`` with the release bars rebuilt the four layouts, each
final DEF equal to run 32's, and gave SIGNOFF PASS on all four with every
record check passed. The figures below are run 32's.

==============================  ======================  ======================  ======================  ======================
Figure                          Release 1.3             Release 1.4             Release 1.5             Release 1.6
==============================  ======================  ======================  ======================  ======================
Setup, func and capture, SS     +38.5 ps                +2.9 ps                 +33.2 ps                +32.1 ps
Setup, shift, SS                +810.6 ps               +652.7 ps               +808.4 ps               +779.1 ps
Hold, worst mode and corner     +9.9 ps (func FF)       +1.1 ps (func FF)       +6.6 ps (capture FF)    +2.5 ps (shift SS)
Port registers, clk_core        351.0/350.6 ps          351.3/348.5 ps          351.4/352.2 ps          350.7/348.7 ps
Port registers, clk_tx          348.1/348.9 ps          348.3/348.1 ps          350.2/349.0 ps          349.1/349.2 ps
Skew, core and tx               39.7, 5.2 ps            75.7, 8.9 ps            71.9, 5.0 ps            62.5, 3.6 ps
Static IR drop                  0.94%                   1.13%                   0.66%                   0.94%
Placed instances                45,065                  42,123                  42,273                  43,047
Power on the workload, SS       55.886 mW               64.569 mW               55.899 mW               71.044 mW
Standard cells                  7.154 mW                7.948 mW                7.164 mW                7.716 mW
Leakage                         1.4387 mW               1.4933 mW               1.4539 mW               1.9727 mW
==============================  ======================  ======================  ======================  ======================

Building the current layouts
----------------------------

``make signoff`` builds the four layouts, their hand-off views and
checks, and signs them off in turn. Release 1.3's [frozen] check reads
its own floorplan, whose pins come from the committed table of 1.2's
(``eco/pins_1_2.def``), and ``make rel13-pin-check`` holds the final
layout's pins to that table (``rel13-pin-check-bad`` must fail). Its
equivalence check reads its own synthesized netlist. ``make
drain-reset-check``, ``rel14-drain-reset`` and ``rel16-drain-reset`` run
the drain bench on each release's RTL (1.5 has 1.3's), and ``make
drain-reset-check-bad`` and ``clock-report-bad`` must fail. ``make
ingress-rate-check``, ``rel14-ingress-rate`` and ``rel16-ingress-rate`` run
the ingress-rate bench (*Cotinga-DQB specification*, section Testbench) the
same way, and ``make ingress-rate-check-bad`` passes only when it catches
every fault of ``tb/ingress_rate.faults`` on a copy of 1.3's sources.


Release 1.0
===========

Release 1.0 is the block as first specified, at commit 6802a9e. From a
clean clone with an empty build folder, ``make signoff`` with the release bars
gave SIGNOFF PASS with 29 checks passed (antenna, levels, faults, frozen
and rebuilt not applicable), and ``make handoff`` built every hand-off view
(run 15, 27.7 minutes).

=====================================  ======================================
Figure                                 Release 1.0
=====================================  ======================================
Setup, worst, SS                       +101.1 ps (run 15)
Hold, worst, FF                        +9.0 ps (run 15)
Setup, SS, func, clk_core / clk_tx     +101.5 / +456.8 ps (run 16, rebuilt
                                       start equal to run 15)
Insertion at SS, clk_core / clk_tx     318.0 / 301.6 ps (run 16, rebuilt start)
Skew, clk_core / clk_tx                31.9 / 5.2 ps (run 16, rebuilt start)
Static IR drop, worst rail             0.94% (run 15)
Power on the workload, SS              63.73 mW (run 15)
SLVT share                             1.1% (run 16, rebuilt start)
Placed cells, taps and macros aside    54,094, of them 535 clock-tree cells and
                                       2,522 hold buffers, with 6,350 taps
                                       (run 13, equal in run 15)
Utilization routed, wire length        54.4%, 614.0 mm (run 15)
Scan chains                            16 of 620 to 621 flops (run 15)
Router markers, drc, lvs               0, pass, pass (run 15)
Mutants all / control, coverage        96.7% / 100%, 99.5% lines and 98.9%
                                       branches (run 15)
=====================================  ======================================

The RTL was frozen at the design of run 10. After the freeze an RTL change
needs a reason from a report, a review or a failing test. Both changes
since then, the hysteresis of 1.1 and XOFF_FORCE of 1.2, came from a
change of the specification and entered as ECO patches, never in
``rtl/``. The outline that 53% utilization gives, and that every release
keeps, is a die of 208.872 x 194.400 um (40,604.7 um2) and a core of
204.552 x 190.080 um (38,881.2 um2) with a 2.16 um margin, measured in
run 06 (placement, 53.2%) and run 13 (routed, 54.4%).

At the release a few things stayed open: the surviving mutant (an
inverted write clock at a queue-table macro, with no effect found at the
ports), the macros' typical-only views behind every path through them,
the DRC windows that no draw reached, and the chip-level join of the M7
supply pins. The DRC deck samples 84 of the die's 420 windows, and two
further draws (``--seed 2`` and ``--seed 3``) also passed on this layout.

.. image:: ../runs/15_release_layout.png
   :width: 400

Building release 1.0
--------------------

``make gds`` builds release 1.0 from ``rtl/``, ``design.json``,
``constraints/`` and the scripts in ``flow/``, in ``build/cotinga_dqb``:
synthesis, floorplan, scan, placement, clock trees, routing, ECO rounds per
mode, the final views and the GDS. This database is also the start of the
release 1.1 ECO, and run 16 found it equal to run 15's. ``make handoff``
writes its hand-off views to ``build/cotinga_dqb/handoff`` and, by the
prerequisites that ``eco/eco.mk`` and ``eco/metal_eco.mk`` add, those of
releases 1.1 and 1.2 beside it.

``make signoff-1.0`` repeats the whole sign-off. It builds the GDS and the
hand-off views, runs ``clock-report``, ``check-floorplan-final``,
``reset-x``, ``occ-pulse``, ``scan-shift`` and ``occ-pulse-netlist``, then
the sign-off command on ``signoff/cotinga_dqb.toml``, and last
``handoff-signoff-timing``, the timing reports on the sign-off run's
parasitics, which it copies into the hand-off folder. Since ``make
handoff`` builds the views of every release, this target also builds the
layouts of 1.1 and 1.2. Note that ``runs/signoff.csv`` now holds release
1.2's rows under the same name, so the record check of this run compares
with 1.2. To repeat release 1.0 exactly, check out commit 6802a9e.


Release 1.1
===========

Release 1.1 adds the XOFF hysteresis, register XOFF_HYSTERESIS at 0x013,
and moves the ID to 0x0DB0_0101. It is commit fb73054. The change is
``eco/xoff_hysteresis.patch``, which touches the register block
(``rtl/dqb_regs.sv``), the testbench and the reference model. The layout
is a functional ECO on release 1.0's database (run 16). Only the new cells
are placed, every 1.0 cell is held, and only the touched nets are routed
again. The repair rounds then work only on the ECO's own nets, one mode
after the other.

From a clean clone with an empty build folder, ``make signoff`` with the
release bars built release 1.0 and the ECO and gave SIGNOFF PASS on the ECO
layout with 30 checks passed, [frozen], equiv against the resynthesized
netlist and rtl against the patched RTL among them (antenna, levels, faults
and rebuilt not applicable). ``make handoff`` built every view of both
releases (run 17, 25.7 minutes). The ECO took 1 min 32 s from the 1.0 GDS
to the 1.1 GDS.

=====================================  ======================================
Figure                                 Release 1.1
=====================================  ======================================
Setup, worst, SS                       +100.9 ps (runs 16 and 17)
Hold, worst, FF                        +8.9 ps (runs 16 and 17)
Setup, SS, func, clk_core / clk_tx     +101.6 / +456.8 ps (run 16)
Insertion at SS, clk_core / clk_tx     318.1 / 301.6 ps (run 16)
Skew, clk_core / clk_tx                31.1 / 5.2 ps (run 16)
Static IR drop, worst rail             0.94% (run 17)
Power on the workload, SS              63.77 mW (run 17)
SLVT share                             1.4% (run 16)
Placed cells, utilization routed       54,461, 54.5% (run 17)
ECO cells added / removed / resized /  555 / 188 / 0 / 0, 1,461 nets
moved, nets rerouted                   rerouted (runs 16 and 17)
Worst path through the ECO's cells     +117.2 ps setup at SS, +19.8 ps hold
                                       at FF (run 16)
Scan chains                            16 of 620 to 631 flops (1.74%), 16,547
                                       bits shifted (run 16)
Router markers, drc, lvs               0, pass, pass (run 17)
Mutants all / control, coverage        96.7% / 100%, 99.5% lines and 99.0%
                                       branches (run 17)
=====================================  ======================================

The repair rounds ran at a setup margin of 100 ps, the worst setup slack
of 1.0, so that the new paths would cost no margin. Our own extraction,
which drives the repair, read the in_xoff paths about 20 ps worse than the
sign-off parasitics.

.. image:: ../runs/16_floorplan.png
   :width: 600

The floorplan of release 1.1 by unit. The four cell banks are in the
middle, and the link and table memories in two columns to the west, with
the queue pipeline and register block around them. The egress strip lies
in per-channel regions on the east edge. ``runs/16_layout.png`` shows the
routed wires at the same scale and ``runs/16_eco_cells.png`` the cells that
the ECO added.

Building release 1.1
--------------------

``make eco-gds`` builds the layout in ``build/cotinga_dqb_1_1``. It reads
release 1.0's final database and netlist (``make gds``), the patch, the
list of changed registers (``eco/xoff_hysteresis.registers``, which
names ``in_xoff_q[3:0]`` and ``read_data_q[10:0]``) and
``eco/design.json``. The steps can also be run one by one:

=========================  ====================================================
Target                     Step
=========================  ====================================================
``eco-source``             the copy of the 1.0 sources in
                           ``build/cotinga_dqb_1_1/src``, patched
``eco-synth``              synthesis of the copy, the equivalence reference
``eco-patch``              the fan-in cones of the changed and the eleven new
                           registers, carried into the 1.0 database
``eco-final``              three repair rounds, then the final views
``eco-gds``                the GDS
``eco-frozen-table``       writes ``signoff/cotinga_dqb_1_1_frozen.toml``
                           (188 removed cells, 11 new clock sinks)
``eco-frozen-check``       fails if the committed table differs from what the
                           ECO removed and added (seen failing with an entry
                           taken out)
``eco-handoff``            the hand-off views in ``build/cotinga_dqb_1_1/handoff``
``eco-checks``             floorplan check, scan shift and capture pulses on
                           the ECO layout, four-state reset check on the 1.1 RTL
``eco-cases-check``        1.1's case files are what its model writes (seen
                           failing with the old ID)
=========================  ====================================================

``make signoff-1.1`` repeats the whole sign-off. It runs ``gds``,
``eco-gds``, ``eco-frozen-check``, ``eco-handoff``, ``eco-clock-report``,
``eco-checks`` and ``occ-pulse``, then the sign-off command on
``signoff/cotinga_dqb_1_1.toml``, and last ``eco-signoff-timing``. That
configuration keeps ports, pins, pin order, outline, placement and clock
tree against 1.0's final DEF through its [frozen] table. Since
``runs/signoff.csv`` holds release 1.2's figures, the record check of this
run compares with 1.2. Checking out commit fb73054 repeats release 1.1
exactly. After a sign-off run, ``make eco-paths`` gives the worst paths
through the ECO's cells, ``make eco-macro-margin`` the slack of every path
class through a macro, and ``make eco-pictures`` the pictures above.


Release 1.2
===========

Release 1.2 adds XOFF_FORCE (0x014, bits [3:0]), whose bits hold
``in_xoff[3:0]`` high by entering the next state of ``in_xoff_q``, and
moves the ID to 0x0DB0_0102. The specification now also bounds when a
register write takes effect in the core. That is the fifth clk_core edge
after the request is taken, or the sixth if its synchronizer resolves late,
and ``in_xoff`` follows one edge later. The change is
``eco/xoff_force.patch``, applied after the 1.1 patch to a copy in
``build/cotinga_dqb_1_2/src``. It touches the register block, the
testbench and the reference model.

The layout goes in two steps, so that a later change can be made in metal
alone.

1. The spare base (run 18) places 46 clusters of spare cells around the
   held 1.1 cells: 904 spares, 1.66% of the placed cells, with scan flops,
   two-input gates, AND-OR cells, XOR, buffers and a clock gate in each.
   Every spare input, clock pins included, is tied, and only the tie nets
   are routed, with every other wire held. Its logic is release 1.1's, and
   it is signed off against 1.1 with its own configuration, named
   ``cotinga_dqb_spares`` so that its figures have rows of their own in
   ``runs/signoff.csv``.
2. The metal-only ECO (run 19) writes the change as logic
   (``eco/xoff_force_eco.sv``), synthesizes it onto the spares' kinds,
   binds each gate to the nearest free spare, moves the used spares' pins
   from their ties to the new nets, joins the four spare flops to chain 2
   and to existing clk_core leaves, and routes only the touched nets. No
   cell is added, removed, moved or resized. Its configuration keeps
   base_layers, ports, pins, pin order, outline, placement and clock tree
   against the spare base, with the four new clock sinks named, and
   compares the layout with the resynthesized 1.2 netlist (equiv) and the
   1.2 RTL (rtl).

Release 1.2 is commit ad8b391. From a clean clone with an empty build
folder, ``make signoff`` with the release bars rebuilt every layout and
gave SIGNOFF PASS on the spare base and on release 1.2, 30 checks passed
each, with [frozen] including base_layers, equiv and rtl against 1.2 and
the record check among them (antenna, levels, faults and rebuilt not
applicable). ``make handoff`` then built the 52 views of each of releases
1.0, 1.1 and 1.2 (run 20, 55.1 minutes for the sign-off and 3.7 more for
the views). The final DEFs of all four layouts equal those of the earlier
runs.

=====================================  ======================================
Figure                                 Release 1.2
=====================================  ======================================
Setup, worst, SS                       +39.3 ps, clk_core in func and
                                       capture, the hysteresis path into
                                       ``in_xoff_q[0]`` through a spare OR
                                       (run 19); shift +787.3 ps
Setup, SS, clk_tx                      +456.8 ps (run 19)
Hold, worst, FF                        +8.7 ps (run 19)
Insertion at SS, clk_core / clk_tx     318.1 / 301.6 ps (run 19)
Skew, clk_core / clk_tx                30.9 / 5.2 ps (run 19)
Static IR drop, worst rail             0.94% (5.9 mV), fed from the M7 pins
                                       alone (run 19)
Power on the workload, SS              63.79 mW, 48.7 mW of it the macros'
                                       share, an estimate (run 19)
Leakage of the spares, SS              +2.6 uW, 1.4729 to 1.4755 mW (run 18)
SLVT share                             1.3% (run 19)
Placed cells                           55,936 with 904 spares and 571 ties
                                       (run 18, unchanged in run 19)
Utilization routed                     54.90%, from 54.51% for 1.1 (run 18)
Spares used / left                     52 / 852 (run 19)
Nets rerouted                          693 for the spare base (run 18), 142
                                       for the metal-only ECO (run 19)
Worst new paths                        +38.4 ps setup through the used spares,
                                       +30.3 ps hold, ``in_xoff`` outputs
                                       +163.0 / +40.7 ps (run 19)
Scan chains                            16 of 620 to 635 flops (2.36%) (run 19)
Router markers, drc, lvs               0, pass, pass (run 19)
Mutants all / control, coverage        96.7% / 100%, 99.5% lines and 99.0%
                                       branches (run 19)
=====================================  ======================================

Two items belong to this layout alone. The metal-only ECO cost 61.6 ps of
setup on the hysteresis path into ``in_xoff_q[0]``, because the spares are
bound by distance and the nearest free OR2 lies 24 um off that path's wire.
A binding driven by timing was not done. And the router moved the wires of
122 other nets near the new cells of the spare base and of 14 near the
metal ECO's, so no [frozen] ``layers`` entry can show that only the tie
nets were routed.

.. image:: ../runs/19_spares_used.png
   :width: 600

The spare and tie cells of release 1.2, with rings on the 52 spares that
the ECO used. Most are in the register block's clusters along the west
memory column, the rest in the west port strip by ``in_xoff_q`` and in one
cover cluster. The map of every spare, free and used, is
``eco/spare_map_1_2.csv``, a generated hand-off view.

Building release 1.2
--------------------

The spare base starts from release 1.1's final database (``make
eco-gds``), and the metal-only ECO from the spare base. The 1.2 sources
feed only the reference synthesis and the checks, since the layout takes
its logic from ``eco/xoff_force_eco.sv`` and ``eco/xoff_force_eco.ports``.

=========================  ====================================================
Target                     Step
=========================  ====================================================
``spare-clusters``         cluster places from the 1.1 layout
``spare-base``             spares and ties placed, tie nets routed with the
                           other wires held
``spare-final``            the final views of the spare base
``spare-gds``              its GDS, in ``build/cotinga_dqb_1_1_spares``
``spare-frozen-table``     writes ``signoff/cotinga_dqb_1_1_spares_frozen.toml``
``spare-frozen-check``     fails if the committed table is not what the spare
                           base added
``spare-signoff``          the sign-off command on
                           ``signoff/cotinga_dqb_1_1_spares.toml``
``spare-cost``             leakage of the spares at SS against release 1.1
``rel12-source``           the copy with both patches, in
                           ``build/cotinga_dqb_1_2/src``
``rel12-synth``            synthesis of the copy, the equivalence reference
``rel12-patch``            the patch logic on the spares' kinds, each cell
                           bound to a free spare
``rel12-eco``              the metal-only ECO on the spare base
``rel12-final``            the final views
``rel12-gds``              the GDS, in ``build/cotinga_dqb_1_2``
``rel12-frozen-table``     writes ``signoff/cotinga_dqb_1_2_frozen.toml``
``rel12-frozen-check``     fails if the committed table is not what the ECO
                           changed
``rel12-spare-map``        writes ``eco/spare_map_1_2.csv``
``rel12-spare-map-check``  fails if the committed map is not the layout's
                           (seen failing on a changed map, as both frozen-table
                           checks were on a changed table)
``rel12-handoff``          the hand-off views in ``build/cotinga_dqb_1_2/handoff``,
                           with the spare map
``rel12-checks``           floorplan check, scan shift and capture pulses on
                           the 1.2 layout, four-state reset check on the 1.2
                           RTL, and 1.2's case files
=========================  ====================================================

``make signoff-1.2`` repeats release 1.2's whole sign-off. It runs
``gds``, ``eco-gds``, ``spare-gds``, ``rel12-gds`` and ``rel12-synth``, the
two frozen-table checks, ``rel12-handoff``, ``rel12-clock-report``,
``rel12-checks`` and ``occ-pulse``. It then runs the sign-off command on
the spare base and on ``signoff/cotinga_dqb_1_2.toml``, and last
``rel12-signoff-timing``. ``SIGNOFF_FLAGS=--release`` applies the release
bars, and ``--record`` renews the 1.2 rows of ``runs/signoff.csv`` (the
spare base's run is never recorded from this target). After a sign-off run,
``make rel12-paths`` gives the worst paths through the used spares and the
``in_xoff`` output budget, and ``make rel12-pictures`` the picture above.
``make signoff`` is release 1.3's, and still builds release 1.2's final
layout and resynthesized netlist, which 1.3's sign-off compares with.

Neither 1.2 layout is built in CI, which checks release 1.3.


Release 1.3
===========

Release 1.3 is release 1.2's design with clock gates on the register
groups that load in few cycles, in a new layout that a chip takes in
1.2's place. Its sources are 1.2's with ``eco/clock_gating.patch`` applied
after the two released patches, and ``eco/release_1_3.mk`` builds it with
release 1.0's stages, the pins of 1.2 (``eco/pins_1_2.def``), spare cells
after placement and leakage recovery after the repair rounds. Run 21
measured 1.2's power, load duty and hold buffers, run 22 signed 1.3 off
with ``--record``, and run 23 is the release run at commit 915cf15. Its
figures are in section Figures of releases 1.3 and 1.4, and *Cotinga-DQB
specification*, section Clock gates (release 1.3), describes the gating.

.. image:: ../runs/22_layout.png
   :width: 400

The final layout of release 1.3 by unit: ingress pins on the west edge,
the four framers' ports on the east, the cell banks in two columns in the
middle with the link and table memories to their west.

After the release, the bench of 1.3 (in ``eco/clock_gating.patch``, whose
RTL hunks are unchanged) gained three tests, stop_reset, held_limit_write
and loaded_drains, which its design description runs in turn as one run,
release_1_3, within the sign-off command's 12 runs. ``make signoff`` on the
same layout passed with them in run 25.


Release 1.4
===========

Release 1.4 is the speed grade: release 1.3's function with clk_core at
1,088.64 MHz (918.6 ps), in a new layout on 1.3's outline, pins and power
grid that a chip takes in 1.3's place. Its ports, pin order, register map
and ID 0x0DB0_0102 are 1.3's too, and so are clk_tx, clk_cfg and scan_clk.
Release 1.3 stays the release for the 933.12 MHz chip. The sources are
1.3's with ``eco/core_tick.patch`` (the tick parameter, run 25) and
``eco/speed_grade.patch`` applied after 1.3's patches. The second patch
makes the first two of the three changes from 1.3 (*Cotinga-DQB
specification*, section Speed grade (release 1.4)), and the layout makes
the third:

* The migration controller's 1 us tick counts 1,088.64 core cycles (top
  parameter ``CORE_CYCLES_PER_US_X100`` = 108,864).
* The egress FIFO's room flag is a register, computed in the cycle before
  from the write count after that cycle's write, so the beat path into the
  FIFO starts at a flop. The count strobes of ENQUEUE_COUNT and
  DEQUEUE_COUNT are registered, so the counts step a cycle later. Neither
  adds a cycle to the latency.
* The layout fixes hold at its cause: macros clocked ahead of the
  registers that drive them, scan chains stitched again by clock arrival,
  and one hold cell at each ingress register. It has 450 hold cells where
  1.3 has 3,261 hold buffers (run 26).

The constraint files are 1.3's with the core period as a variable of the mode,
and at 1,071.7 ps they write exactly 1.3's constraints (``make
constraints-base-check``). ``eco/release_1_4.mk`` builds it with 1.3's
stages, ``flow/settings_1_4.tcl`` and the two scripts that it adds, which
fix hold at its cause in the tree stage and step the ingress hold cells'
threshold in the ECO rounds.

Run 24 measured 1.3 at the grade's clock, run 25 made the bench run any
core clock, run 26 built five layouts and signed the last off with
``--record``, and run 27 is the release run at commit 7812e1e. From a
clean clone with an empty build folder, ``make signoff`` with the release
bars rebuilt every layout, every earlier final DEF unchanged, and gave
SIGNOFF PASS on both releases. Section Figures of releases 1.3 and 1.4
gives its figures beside 1.3's.

Building release 1.4
--------------------

``make rel14-gds`` builds the layout, ``make rel14-handoff`` its views,
and ``make signoff`` signs off release 1.3 and then release 1.4.
``make signoff-1.4`` also runs 1.3's sign-off first, because its [frozen]
check reads 1.3's final layout.
``make rel14-bench``, ``grade-tests`` and ``egress-room-proof`` run the
locked bench on the grade's sources, its second bench and the proof of
its room flag, each with a ``-bad`` target where one applies.



Release 1.5
===========

Release 1.5 is release 1.3's design at 933.12 MHz in a new layout for a
chip that stacks its four per-port blocks in one column and gives each a
slot 1.5 times as tall as it is wide. The sources, patches, constraints,
register map, ID 0x0DB0_0102, ports and clocks are 1.3's, and so is the
order of the pins along every edge; the outline and the pin positions are
new. Releases 1.3 and 1.4 stay released, and their layouts are unchanged.
What differs from 1.3:

* The die is 165.24 x 245.43 um (core 160.92 x 241.11 um, aspects 1.485
  and 1.498). The bank block stands under the north edge and the link and
  table memories form one row of three facing pairs under it
  (*Cotinga-DQB specification*, section Tall outline (release 1.5)).
* Pins keep release 1.3's order, mapped onto the new edges, and each
  framer's group sits on its quarter of the bank block's height
  (*Cotinga-DQB integration notes*, section Release 1.5, the tall outline).
* Hold is fixed at its cause with release 1.4's steps at 1.3's clock. The
  cell banks lead their drivers by about 45 ps, trimmed by pads so that
  clk_core's skew stays at 73.0 ps, the clock controllers' feeds are level,
  and the layout does no repair on global routes, which misjudged the
  upper banks' clock by about 30 ps. It has 363 hold cells where 1.3 has
  3,261 hold buffers.

``eco/release_1_5.mk`` builds it from 1.3's source copy with
``flow/settings_1_5.tcl``, and ``flow/pin_order.tcl`` takes the pin order
from ``eco/pins_1_2.def``, the table that release 1.3 placed its pins
from. Run 28 built eleven layouts and signed the last off with
``--record``, and run 29 is the release run at commit 72877a1: from a
clean clone, ``make signoff`` with the release bars rebuilt every layout,
every earlier final DEF unchanged, and gave SIGNOFF PASS on releases 1.3,
1.4 and 1.5.

======================================  ==============  ====================================
Target                                  Specification   Release 1.5, run 28
======================================  ==============  ====================================
Setup, every mode, SS with 5% OCV       slack >= 0      +40.4 ps (func and capture), shift
                                                        +789.9 ps
Hold, every mode, SS and FF             slack >= 0      +6.4 ps (FF, capture)
Insertion, each fast domain, every      <= 350 ps       clk_core 320.7 ps (shift), clk_tx
mode, SS                                                289.5 ps
After the tree stage, every mode, SS    aim 335 ps      clk_core 319.9 ps, clk_tx 315.0 ps
Skew, each fast domain, every mode      <= 80 ps        clk_core 73.0 ps, clk_tx 9.2 ps
SLVT share of cells                     <= 28%          1.1%
Utilization                             53%             51.4% placed, 52.3% routed
Aspect of the die and of the core       1 to 1.5        1.485, 1.498
Static IR drop per rail                 <= 3%           0.60% (3.8 mV)
Latency, line rate                      <= 16, 100%     11 cycles, 100.00%
Scan chains                             16 within 5%    621 to 622 flops
Size                                    about 50,000    38,928 at placement, 41,976 final
Hold cells                                              363 (macro pins 0, scan 27, ports
                                                        303, crossings 33)
Router markers, DRC, LVS                none            0, pass, pass
Power on the workload, SS                               55.843 mW (macros 48.741, standard
                                                        cells 7.101, leakage 1.4417)
======================================  ==============  ====================================

Building release 1.5
--------------------

``make rel15-gds`` builds the layout, ``make rel15-handoff`` its views,
``make rel15-checks`` the floorplan, scan, capture and reset checks on its
final netlist, and ``make signoff-1.5`` its sign-off, which reads release
1.3's final layout and netlist. ``make rel15-clock-report-tree``,
``rel15-class-timing`` and ``rel15-long-paths`` give the figures by which
the floorplan was judged. ``make check-floorplan-1.5-bad`` and ``make
reset-x-netlist-bad`` must fail.

Release 1.6
===========

Release 1.6 is release 1.3's function at 933.12 MHz for a chip whose memory
library has no 256-word macro wider than 128 bits. Each cell bank is built
from two 256x128 memories (``fakeram_256x128``), the low half holding cell
bits 127:0 and the high half bits 255:128, so the block has 14 macros in
place of ten. That is the one departure from the specification. The
register map, ID 0x0DB0_0102, ports, clocks, outline, pins and pin order
are 1.3's, so a chip takes the layout in 1.3's place, and releases 1.3 to
1.5 stay released with their layouts unchanged. What differs from 1.3:

* ``eco/bank_pairs.patch``, applied after 1.3's patches, changes the bank
  wrapper alone. Outside it, 1.6's RTL is proved equal to 1.3's, and the
  wrapper gives 1.3's read data on 200,000 random accesses in lockstep.
* Each bank is a facing pair with its own 16 um channel, the two pair
  columns back to back against the east strip (*Cotinga-DQB
  specification*, section Bank pairs (release 1.6)). The pin-side
  keep-outs are 2 um, so the prefetch fits the channels and the strip
  under the block.
* Hold is fixed at its cause with the steps of releases 1.4 and 1.5. The
  macros climb their tree to a 25 ps lead and one-cell pads trim the
  excess, and the ingress hold cells take a 12 ps margin of their own. It
  has 527 hold cells.
* The reported power is 70.8 mW against 1.3's 55.8 mW. 4.0 mW of the rise
  is the stated power of the four more memories, and the rest is their
  views' own clock energy and leakage, which the kit gives every memory
  size alike.

``eco/release_1_6.mk`` builds it with ``flow/settings_1_6.tcl``, and
``eco/bank_pairs_checks.mk`` holds its RTL checks. Run 30 built twelve layouts
and signed the chosen one off with ``--record``, and run 31 is the release
run at commit 17bc76b: from a clean clone, ``make signoff`` with the release bars rebuilt
every layout, every earlier final DEF unchanged, and gave SIGNOFF PASS on
releases 1.3, 1.4, 1.5 and 1.6.

======================================  ==============  ====================================
Target                                  Specification   Release 1.6, run 30
======================================  ==============  ====================================
Setup, every mode, SS with 5% OCV       slack >= 0      +27.9 ps (func and capture), shift
                                                        +787.6 ps
Hold, every mode, SS and FF             slack >= 0      +7.0 ps (FF)
Insertion, each fast domain, every      <= 350 ps       clk_core 321.9 ps, clk_tx 297.8 ps
mode, SS
After the tree stage, every mode, SS    aim 335 ps      clk_core 325.8 ps, clk_tx 317.3 ps
Skew, each fast domain, every mode      <= 80 ps        clk_core 65.3 ps, clk_tx 7.5 ps
                                        (aim 60 ps      (57.6 ps after the tree stage)
                                        for clk_core)
SLVT share of cells                     <= 28%          0.7%
Utilization                             53%             51.5% placed, 52.7% routed
Die and core                            1.3's           208.872 x 194.400 um, 204.552 x
                                                        190.080 um
Static IR drop per rail                 <= 3%           0.97% (6.1 mV)
Latency, line rate                      <= 16, 100%     11 cycles, 100.00%
Scan chains                             16 within 5%    621 to 622 flops
Size                                    about 50,000    39,531 at placement, 42,979 final
Hold cells                                              527 (macro pins 145, scan 31, ports
                                                        335, crossings 16)
Router markers, DRC, LVS                none            0, pass, pass
Mutants, all and control                85%, 70%        96.7%, 100%
Line and branch coverage                90%             99.8%, 99.2%
Power on the workload, SS                               70.779 mW (macros 63.328, standard
                                                        cells 7.451, leakage 1.964)
======================================  ==============  ====================================

Building release 1.6
--------------------

``make rel16-gds`` builds the layout, ``make rel16-handoff`` its views,
``make rel16-checks`` the floorplan, scan, capture and reset checks on its
final netlist, and ``make signoff-1.6`` its sign-off, which reads release
1.3's final layout for [frozen] and its own netlist and RTL for the rest.
``make rel16-rtl-equiv``, ``rel16-wrapper-check`` and ``rel16-bench``
check its sources against 1.3's. ``make rel16-clock-report-tree``,
``rel16-class-timing`` and ``rel16-hold-causes`` give the figures by which
the layout was judged. ``make check-floorplan-1.6-bad``,
``rel16-rtl-equiv-bad`` and ``rel16-wrapper-check-bad`` must fail.

Figures of releases 1.3 and 1.4
===============================

The figures of release 1.3 are those of run 22, and of release 1.4 those
of run 26, unless the row names another run. Release 1.4 is timed at
918.6 ps with 27.6 ps of setup uncertainty, its macros' power at 7/6 of
the specification's. Timing rests on the macros' typical-only views, so
paths through a macro carry twice the cells' derate.

====================================  ==============  ====================================  ======================================
Target                                Specification   Release 1.3                           Release 1.4, speed grade
====================================  ==============  ====================================  ======================================
Setup, every mode, SS with 5% OCV     slack >= 0      +33.0 ps (func and capture), shift    +6.1 ps (func and capture, an ingress
and 3% uncertainty                                    +792.7 ps                             input), shift +610.6 ps
Hold, every mode, SS and FF, 8 ps     slack >= 0      +8.9 ps (FF)                          +5.7 ps (FF, capture)
uncertainty
Insertion, each fast domain through   <= 350 ps       clk_core 316.6 ps, clk_tx 288.4 ps    clk_core 306.6 ps, clk_tx 318.0 ps
its controller, every mode, SS                                                              (shift)
Skew, each fast domain, every mode    <= 80 ps        clk_core 43.3 ps, clk_tx 9.9 ps       clk_core 44.1 ps, clk_tx 9.2 ps
SLVT share of cells                   <= 28%          0.6%                                  2.2%
Utilization (cells, taps and macros   53%             51.1% placed, 53% routed              51.1% placed, 52.2% routed
over the core)
Die aspect                            1 to 1.5        1.074 (208.872 x 194.400 um)          the same
Signal layers                         M1 to M7        M1 to M7                              the same
Static IR drop per rail               <= 3%           0.94% (5.9 mV)                        1.09% (6.9 mV)
Ingress to channel FIFO, empty        <= 16 core      11 (bench figure, an upper bound)     11
queue, idle channel                   cycles
Line rate through one migration       100%            100.00%                               100.00%
with 20 us tuning
Scan chains                           16, lengths     16 of 621 to 622 flops (0.16%)        the same
                                      within 5%
Size                                  about 50,000    38,772 at placement, 44,722 final     38,835 at placement, 42,250 final
                                      placed
                                      instances
Hold cells                                            3,261                                 450
Router markers, DRC, LVS              none            0 router markers, drc and lvs pass    the same
Mutants caught, all and control       85%, 70%        96.7%, 100% (run 25)                  96.7%, 100%
Line and branch coverage              90%             99.8%, 99.2% (run 25)                 99.8%, 99.2%
====================================  ==============  ====================================  ======================================

Both releases are below the plan's 50,000 instances: the clock gates of
1.3 took out about 7,600 hold multiplexers, and the grade's hold fixes
need about 2,800 fewer hold cells than 1.3's buffers. Nothing was padded.

Power is taken on the testbench's workload run at SS, the corner of the
locked limits. The macros have no power views of their own, so their share
is an estimate from their typical views and their stated figures. The
grade's power rises with its clock and has no target of its own.

=============================  ====================  ====================  ====================
Power on the workload, SS      Target of 1.3         Release 1.3           Release 1.4
=============================  ====================  ====================  ====================
Whole block                                          55.848 mW             64.745 mW
The ten macros, estimate                             48.733 mW             56.621 mW (at 7/6)
Standard cells                 at most 75% of 1.2's  7.115 mW (47.3%)      8.124 mW
Leakage                        no more than 1.2's    1.4409 mW             1.4776 mW
=============================  ====================  ====================  ====================

The figures of release 1.3 come from run 22, the whole sign-off with
``--record`` on the layout of commit a4da798, which the release commit
915cf15 rebuilt unchanged in run 23. Run 25 signed the same layout off
with the bench for any core clock, and its mutant and coverage figures are
those in the table. The figures of release 1.4 come from run 26, the
sign-off with ``--record`` on the layout of commit f66aa0b, which run 27
rebuilt unchanged from a clean clone. ``runs/README.rst`` lists every run.


Closed items by release
=======================

Closed in release 1.1
---------------------

* The hysteresis, checked to the cycle by the bench.
* The surviving mutant, the inverted write clock of a queue-table macro,
  is shown invisible at the ports by two proofs (``make mutant-proof``).
* The paths through the macros are timed at the kit's own corner ratio as
  well as at the sign-off derate, with positive slack in every class
  (*Cotinga-DQB integration notes*, section Memory views).
* The layout pictures show the floorplan by unit, the routed wires at the
  same scale and the ECO's cells.

Closed in release 1.2
---------------------

* XOFF_FORCE, checked to the cycle by the bench, with twelve bad copies of
  the register block that each fail (``make rel12-bench-bad``).
* The fall of ``in_xoff`` behind a loaded framer, timed with and without
  FORCE.
* The register-write bound, now specified and checked.
* The macro step of the surviving-mutant proof, now a formal proof of the
  table macro's model (``make mutant-proof``).

Closed in release 1.3
---------------------

* Clock gates on 7,623 of the 9,947 flops, through 603 gates, each on its
  group's own 1.2 load condition, so the layout is proved equal to 1.2's
  netlist register by register and keeps 1.2's ports, pins, pin order and
  outline (run 22). Standard-cell power fell to 47% of 1.2's.
* The clock scripts pass through the gates, and the clock report fails on
  a layout whose gates are left unsized (``make rel13-clock-report-bad``).
* Thirteen bad copies of the power patch each fail their named check
  (``make rel13-bench-bad``).
* The test-mode table of the integration notes now says that the chip must
  tie ``scan_en`` low in functional mode.

After the release, in the bench and the proofs:

* The whole bench passes on the grade's sources at 918.6 ps with the tick
  parameter at 1,088.64 (``make grade-bench``: line rate 100.00%, latency
  11 cycles, migration gap 20,429.6 ns for 20 us), and a block left at
  933.12 under that clock fails the tuning-time check (``make
  grade-bench-bad``).
* A core reset alone clears four stop flags set before it (test=stop_reset),
  and the stop flags' gate without its reset term fails that test and
  test=release_1_3 (review row 35).
* The edge at which a HELD_LIMIT write lands is timed (test=held_limit_write,
  edge 5, as for the other register writes).
* Behind a loaded framer each drain's count is read and checked
  (test=loaded_drains, 28 drains).
* The mutant of slot 7's ``fifo_cleared`` index, which survived one draw,
  is equivalent: the four channels' ``fifo_cleared`` agree in every cycle
  (``make fifo-cleared-proof``). The proofs of the table's write-clock
  survivor pass on 1.3's sources (``make rel13-mutant-proof``).

Closed in release 1.4
---------------------

These were closed in run 26.

* The prefetch's class, -87.5 ps at placement in run 24, meets at
  +28.9 ps at sign-off. Its first placement missed by 56.6 ps from the
  clear handshake's state, which now sits in the same register as the
  room flag, placed between the serializer and the FIFO.
* Hold at its cause, class by class against run 24's count: macro pins
  1,614 to 51, scan 803 to 34, ports 673 to 330, crossings 153 to 35.
* A proof that the grade's FIFO never writes over an unread beat nor reads
  an unwritten one, at any clock ratio (``make egress-room-proof``), which
  a copy with the flag from the older write count fails.
* A second bench for the new logic (test=stalled_framer and
  test=count_strobes in ``tests/grade/``), each test failing on its bad
  copy (``make grade-tests-bad``).
* The constraint files take the core period as a variable of the mode and
  give exactly 1.3's constraints at 1,071.7 ps (``make
  constraints-base-check``), so run 24's text rewrite is gone.

Closed in release 1.5
---------------------

* A layout of release 1.3's design on a slot 1.5 times as tall as it is
  wide: die and core within an aspect of 1.5 (1.485 and 1.498), 52.3%
  utilization, SIGNOFF PASS (run 28).
* The floorplan check reads several settings files, both aspects, the row
  arrangement and each edge's pin order, and fails on a core of aspect
  1.511 and on a turned link memory.
* Each clock controller's two feeds are level, chosen from a set of pad
  cells; after the tree stage every fast tree is within the 335 ps aim in
  every mode.
* Hold cells by class meet release 1.4's counts as aims: macro pins 0,
  scan 27, ports 303 and crossings 33 (1.4: 51, 34, 330, 35).
* The four-state reset run also runs on a layout's final netlist
  (``make reset-x-netlist``), and fails on a copy with a lost reset term.
* Leakage recovery can keep output slews under an aim, which release 1.5
  uses after its first sign-off found one buffer 0.2 ps over the limit.


Closed in release 1.6
---------------------

* Release 1.3's function with two 256x128 memories per cell bank, on 1.3's
  outline, ports, pins and pin order, SIGNOFF PASS (run 30).
* 1.6's RTL is proved equal to 1.3's outside the bank wrapper, and the
  wrapper is held to 1.3's in lockstep; both checks fail on their bad
  copies, the wrapper's one-sided.
* The floorplan check covers the pair arrangement: 14 macros, their
  orientations, pin edges facing their channels, channel widths, the
  back-to-back columns and the gap to the link columns.
* clk_core's skew after the tree stage meets the aim of 60 ps (57.6 ps),
  and every fast tree is within 335 ps in every mode there.
* Scan, port and crossing hold cells meet release 1.4's counts as aims
  (31, 335 and 16 against 34, about 330 and 35).


Open items and known weaknesses
===============================

The lists by release were written for the first layouts; what they say of
a layout's figures holds for those layouts, and the list below for the
current ones.

Open in the current layouts
---------------------------

* Release 1.4's ingress inputs close at +2.9 ps of setup and +1.1 ps of
  hold at FF (``in_tdata[201]``) only with two SLVT hold cells on most
  inputs, registers on SLVT, and ECO rounds that aim 14 ps of setup and a
  hold estimate of -4 ps, from the error of the rounds' estimates against
  the extracted wires in run 32. A layout that moves that error can miss
  again.
* Release 1.6's least hold is +2.5 ps, in shift at SS.
* The spine is matched at SS in the block's own timing. At FF the port
  registers see their clock at 200 to 218 ps, and the chip's spine arrival
  there is not known here.
* Sign-off counts the port budgets from the mean of all registers, midway
  between early and late, which the sign-off command computes itself; the
  clock report holds the port registers' late mean to the spine.
* The drain bench applies one reset timing (1.5 us, 500 core cycles after
  the pause) to one migration (ONU 5 from channel 1 to 3), swept over the
  FIFO position, and measures the resume from the reset pin, since the
  clear's end cannot be seen at the ports.
* The hold-cause, class-timing and macro-margin tables of 1.4, 1.5 and 1.6
  were made on their first layouts and were not repeated.
* The ingress-rate bench sees the bank rotation only through the rate of
  a fill behind stalled framers, after the channels have taken their own
  cells. With framers running, a release queue may hold ``in_tready`` low
  for a cycle, as section Flow control of *Cotinga-DQB specification*
  allows, so no bench checks the rate there.
* The specification derives HELD_LIMIT's bound of 1,022 from the two cells
  that ``in_tready`` needs free, while a fill queues 1,023 cells and stops
  with one free (the testbench's full run and the ingress-rate bench).

Open in release 1.6
-------------------

* Hold cells at macro pins are 145 against the aim of 51. 120 of them are
  margin from the tree stage: three bank halves whose clocks end up within
  7 to 11 ps of their drivers on the routed layout took them on placement
  estimates. A lead of 40 ps or more cures them but puts clk_core's skew
  at 66.6 ps after the tree stage (run 30, layout 4), and seven layouts
  found no setting that meets both aims.
* clk_core's skew is 65.3 ps on the final layout, within the 80 ps
  ceiling but over the 60 ps aim, which holds after the tree stage.
* The bank wrapper check is a lockstep simulation of the behavioural
  models, not a proof, and reads of words never written are not compared.
* The reported power (70.8 mW) rests on the memory views, which give a
  256x128 the clock energy and leakage of a 256x256.
* The plan puts the crossbar and the prefetch registers in the right pair
  channel and the east strip. Held there by a region, placement ended at
  -96 to -209 ps with about 152,000 overflowing tracks (run 30, placements
  11 and 12), so the placer places them: 41% of the slot registers stand in
  the right channel, and the crossbar's select registers in the left one.
* Release 1.6 has 42,979 cells against the plan's about 50,000, for the
  same reason as release 1.3. Nothing was padded.

Open in release 1.5
-------------------

* clk_core's skew is 73.0 ps against the 80 ps ceiling, because the cell
  banks are clocked about 45 ps ahead of the registers that drive them. A
  smaller lead brings back hold cells at their write data (102 at 50 ps
  with the lower banks one buffer up, 494 at the mean-based 32 ps).
* Hold at FF keeps +6.4 ps, the least of the current releases.
* The layout does no repair on global routes, since they put the upper
  banks' clock about 30 ps late at FF. Setup and hold are mended by the
  ECO rounds on extracted parasitics, and two classes forecast below zero
  from global routes before closing at +39.4 ps and +131.5 ps.
* The early sign-off runs in CI on release 1.3's placement only, to keep
  CI near 20 minutes. On 1.5's placement it passed in run 28.
* Release 1.5 has 41,976 cells against the plan's about 50,000, for the
  same reason as release 1.3. Nothing was padded.

Open in release 1.4
-------------------

* Two hold classes miss the plan's aims. Crossings have 35 buffers against
  under 30, all margin from the tree and routing stages' repair. Two of
  the 298 ingress bits carry a second buffer, added in the shift ECO round
  because shift times those pins against scan_clk, which the tree stage's
  sizing does not see.
* The ingress inputs are the grade's worst paths (+6.1 ps at SS). Their
  hold cells were sized on the tree stage's placement estimates, and the
  ECO step only lowers their threshold.
* The proof of the room flag found that a core reset shorter than four
  rounds of a core edge and a tx edge can leave the FIFO's clear handshake
  out of step. The handshake is release 1.3's, unchanged, and the proof
  ran on 1.4's FIFO only. The specification's 200 ns minimum covers it,
  and its minimum-length table now says so.
* The proof models each synchronizer as two ideal flops and leaves out
  the test modes.
* The second bench's count_strobes test does not catch the strobe
  registers losing their reset, which changes nothing at the ports (the
  strobes stay low in reset). Its bad copy holds the strobes through reset
  instead.

Known weaknesses carried between releases
-----------------------------------------

These were open in release 1.2 or 1.3 and still are.

* Every path through a macro rests on its typical-only view. At the kit's
  own corner ratio every class of 1.3 keeps positive slack (97.9 ps of
  setup on the link-memory read, 31.7 ps of hold), but real memory views
  may differ, and the grade has not been timed so (*Cotinga-DQB
  integration notes*, section Memory views).
* The hold margin at FF is small: 8.9 ps in release 1.3, 5.7 ps in 1.4.
* The DRC deck of the sign-off command checks a random sample of 84 of
  the die's 420 windows, so windows that no draw has reached are unchecked.
* No chip-level grid has been joined to the M7 supply pins yet.
* The hand-off SPEF comes from our own extraction, which lies within
  3 ps of the sign-off command's. The timing reports that ``make signoff``
  adds to the hand-off use the sign-off run's own parasitics.
* The Liberty models leave out the clock-crossing exceptions given with
  ``-to`` and turn the port bounds from the resets, ``scan_en`` and
  ``scan_in`` into plain setup arcs, and their output arcs carry no derate.
  The integration notes give the figures and what the chip restates.
* Spare cells and spare flops are outside the scan chains, so their faults
  are unobservable until a change uses them.
* The bench case of the stale egress beat after a core reset covers one
  channel, one tuning time and a beat taken about 100 core cycles after
  initialization. A beat taken in the cycle that the FIFO clear ends rests
  on the migration model alone.
* The proof that the table's write-clock mutant is invisible at the ports
  takes some steps from reading the RTL (*Formal checks*,
  ``formal/README.rst``), and its initialization proof abstracts the other
  clock domains.
* The flow's shift sessions hold the test enables of 504 of 1.3's 603
  gates at 0. The trace misses the 99 behind inverter pairs of the
  ``scan_en`` tree. No register went untimed (runs 22 and 26), and
  sign-off times shift from its own constraints.
* test=held_limit_write takes the edges from a change of room to a hold
  (12) from a move and applies them to the HELD_LIMIT write, on the
  specification's word that both enter the one fit test.
* In test=release_1_3 the block's registers that have no reset start each
  test with the previous test's values, not the simulator's zeros. Its
  per-test watchdog, and its guard against register accesses still queued
  at a restart, have not been seen to fail.
* The bench places resets in each state of a migration by delays in ns,
  so at 918.6 ps the early states are about 14% shorter in cycles.
* The fifo_cleared proof models each synchronizer as two flops. In silicon
  two channels can pulse up to about 5.4 ns apart, which the design does
  not depend on, since each slot reads its own channel's bit.
* The whole-design equivalence run gives no answer on a grade netlist
  against the RTL at the wrong tick rate within 600 s (the first differing
  tick comes about 930 cycles after reset). The migration controller's own
  proof fails on it, as it must (``make core-tick-proof-bad``).


Building and checking
=====================

Each release section above gives the targets of its own build. The
commands below cover the current releases and the project's checks.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Command
     - What it does
   * - ``make ci``
     - The test command (section What CI covers)
   * - ``make rel13-place``
     - Synthesis, floorplan, scan, placement and spare cells of release
       1.3, with reports
   * - ``make rel13-gds``
     - Its clock trees, routing, ECO rounds, leakage recovery, final
       timing and GDS
   * - ``make handoff``
     - The hand-off views of every release (GDS, netlist, abstract LEF,
       Liberty of each mode at SS, TT and FF, SPEF per corner, the
       constraints of every mode, timing per mode and corner, the
       capture-pulse log of the final netlist), then a check that none is
       missing or empty
   * - ``make signoff``
     - Every layout to GDS, the project's own checks, the hand-off views,
       and the sign-off command on ``signoff/cotinga_dqb_1_3.toml``,
       ``cotinga_dqb_1_4.toml``, ``cotinga_dqb_1_5.toml`` and
       ``cotinga_dqb_1_6.toml`` in turn, each followed by the timing
       reports on its run's parasitics. ``SIGNOFF_FLAGS=--release`` applies
       the release bars, and ``--record`` renews ``runs/signoff.csv``.
       ``make signoff-1.3`` runs release 1.3's alone, ``signoff-1.4`` runs
       1.3's before its own, and ``signoff-1.5`` and ``signoff-1.6`` build
       1.3's layout and run their own
   * - ``make timing-table``, ``make risk-paths``
     - After ``make signoff``, setup, hold and endpoints per mode, corner
       and clock, and the floorplan's risk paths
   * - ``make bench``
     - The testbench runs in Verilator
   * - ``make mutant-proof``
     - The proofs that the surviving mutant changes nothing at the ports
   * - ``make rel13-mutant-proof``
     - The same proofs on the 1.3 sources
   * - ``make fifo-cleared-proof``
     - The proof that the four egress FIFOs of 1.3 pulse ``cleared`` in the
       same cycles
   * - ``make model``
     - The Murphi models of the migration messages and the queue pipeline
       (needs the Debian package rumur), outside CI
   * - ``make rel13-clock-report``, ``make rel13-checks``
     - Insertion and skew per domain, mode and corner, checks of floorplan,
       scan shift, capture pulses and reset
   * - ``make rel13-gating``
     - Worst setup and hold at the gates' enables
   * - ``make rel13-bench``, ``make rel13-bench-bad``
     - The locked bench on the 1.3 sources, and the bad copies of the power
       patch
   * - ``make core-tick-proof``
     - The speed grade's sources at the default tick against release 1.3
       (the migration controller's RTL, and 1.3's netlist against the whole
       grade RTL)
   * - ``make grade-bench``, ``make grade-bench-bad``
     - The whole bench on the grade's sources at 918.6 ps, and the block
       left at the old tick under that clock
   * - ``make grade-timing``
     - The grade through synthesis and placement at 918.6 ps, and setup by
       path class beside release 1.3
   * - ``make rel14-place``, ``make rel14-gds``
     - Release 1.4 through placement, and its clock trees, routing, ECO
       rounds, leakage recovery and GDS
   * - ``make rel14-bench``
     - The locked bench on release 1.4's sources at 918.6 ps
   * - ``make grade-tests``, ``make grade-tests-bad``
     - The grade's second bench, and its bad copies
   * - ``make egress-room-proof``
     - The proof of release 1.4's FIFO room flag, and its bad copy
       (``-bad``)
   * - ``make constraints-base-check``
     - The constraint files at 1,071.7 ps against release 1.3's, as the
       timer writes them in every mode
   * - ``make rel14-clock-report``, ``make rel14-checks``
     - Insertion and skew, and the checks of floorplan, scan shift, capture
       pulses and reset, of release 1.4
   * - ``make rel14-class-timing``
     - Setup by path class at placement, on global routes and final, beside
       release 1.3
   * - ``make rel14-hold-causes``
     - The causes of release 1.4's hold cells per class
   * - ``make hold-causes``
     - The causes of release 1.3's hold buffers at FF per class of endpoint
       (macro pins, scan hops, ports, crossings), from its final layout and
       the sign-off run's parasitics
   * - ``make rel15-place``, ``rel15-gds``, ``rel15-checks``
     - Release 1.5's layout and its checks (section Building release 1.5)
   * - ``make rel16-place``, ``rel16-gds``, ``rel16-checks``
     - Release 1.6's layout and its checks (section Building release 1.6)
   * - ``make rel16-rtl-equiv``, ``rel16-wrapper-check``, ``rel16-bench``
     - Release 1.6's RTL against 1.3's outside the bank wrapper, the
       wrapper against 1.3's in lockstep, and the locked bench on 1.6's RTL
   * - ``make signoff-1.2``, ``signoff-1.1``, ``-1.0``
     - The earlier releases' own sign-offs

Stage results go to ``build/`` (make it a link to a cache folder). Each
stage runs again only when the content of its inputs changes. Each
project check was seen to fail on a bad input, and most have a ``-bad``
target that repeats it (``clock-report-bad``, ``rel13-clock-report-bad``,
``check-floorplan-bad``, ``check-slvt-bad``, ``scan-shift-bad``,
``occ-pulse-netlist-bad``, ``mutant-proof-bad``,
``rel13-mutant-proof-bad``, ``fifo-cleared-proof-bad``,
``macro-margin-bad``, ``check-handoff-bad``, ``hold-causes-bad``,
``core-tick-proof-bad``, ``grade-bench-bad``, ``grade-tests-bad``,
``egress-room-proof-bad``, ``constraints-base-check-bad``,
``check-floorplan-1.5-bad``, ``reset-x-netlist-bad``,
``check-floorplan-1.6-bad``, ``rel16-rtl-equiv-bad``,
``rel16-wrapper-check-bad``).

What CI covers
--------------

``make ci`` runs six steps, each even after an earlier one failed, and
counts them. These are the sign-off command's lock, design, bench, mutant
and coverage checks on release 1.3's sources with the case files of 1.1
and 1.2, the drain and ingress-rate benches on the RTL of 1.3, 1.4 and
1.6 with the ingress-rate bench's bad copies, the flows of releases 1.3, 1.5 and 1.6 (one of each macro
arrangement, since the layouts share their scripts) through placement and
spare cells with the constraint files checked against 1.3's, the floorplan
checks of those three, the equivalence of 1.3's placed netlist with its
RTL, 1.6's RTL proof against 1.3's and its bank wrapper check, the speed
grade's tick proof, the locked bench and the second bench on release
1.4's sources at 918.6 ps, the proofs of the grade's room flag and of the
FIFO clears, and the early sign-off run of 1.3's constraints.

CI leaves the rest to ``make signoff``, which builds every final layout
and checks timing at every corner on the sign-off parasitics, DRC, LVS, IR
drop and power with its goals, the clock trees, [frozen] and equivalence
(1.3 against its floorplan's pins and its own synthesized netlist, 1.4
and 1.6 against 1.3's outline and pins and their own synthesized
netlists, 1.5 against 1.3's ports, pin order and netlist), scan shift and capture pulses on the final
netlists, the four-state reset, the hand-off views and the record check.
The final layouts are built only there.
