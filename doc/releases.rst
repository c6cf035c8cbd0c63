=====================
Cotinga-DQB releases
=====================

Every release of Cotinga-DQB so far is still built from this tree. The
sources of release 1.0 stay in ``rtl/`` and ``model/`` as they were
released. ``tb/`` is 1.0's bench with the core clock's period and cycles
per microsecond taken from plusargs, whose defaults are the released
values. Two of its margins are now derived from them and moved slightly
(the resume margin of one tick plus 100 ns is 1,100.02 ns, and the pause
timeout of 187 core cycles is 200.4 ns). Each later change is a patch in ``eco/`` that ``make``
applies to a copy of those sources. The layouts of releases 1.1 and 1.2
are ECOs on the layout before them, and releases 1.3 and 1.4 are new
layouts with 1.2's pins, so building a later release never changes an
earlier one. In run 20 a clean build of release 1.2's commit gave the final
DEF of every earlier layout with the same SHA-256 sum as the builds before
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
===========  ============  ===============  ========  ====================================

The run records in ``runs/`` hold the report lines behind each figure
below.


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

Closed with this release:

* The hysteresis, checked to the cycle by the bench.
* The surviving mutant, the inverted write clock of a queue-table macro,
  is shown invisible at the ports by two proofs (``make mutant-proof``).
* The paths through the macros are timed at the kit's own corner ratio as
  well as at the sign-off derate, with positive slack in every class
  (*Cotinga-DQB integration notes*, section Memory views).
* The layout pictures show the floorplan by unit, the routed wires at the
  same scale and the ECO's cells.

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

Closed with this release:

* XOFF_FORCE, checked to the cycle by the bench, with twelve bad copies of
  the register block that each fail (``make rel12-bench-bad``).
* The fall of ``in_xoff`` behind a loaded framer, timed with and without
  FORCE.
* The register-write bound, now specified and checked.
* The macro step of the surviving-mutant proof, now a formal proof of the
  table macro's model (``make mutant-proof``).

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
with ``--record``, and run 23 is the release run at commit 915cf15. The
README gives its figures against 1.2's, and *Cotinga-DQB specification*,
section Clock gates (release 1.3), the gating.

After the release, the bench of 1.3 (in ``eco/clock_gating.patch``, whose
RTL hunks are unchanged) gained three tests, stop_reset, held_limit_write
and loaded_drains, which its design description runs in turn as one run,
release_1_3, within the sign-off command's 12 runs. ``make signoff`` on the
same layout passed with them in run 25.


Release 1.4
===========

Release 1.4 is the speed grade: release 1.3's function with clk_core at
1,088.64 MHz (918.6 ps), in a new layout on 1.3's outline, pins and power
grid that a chip takes in 1.3's place. Release 1.3 stays the release for
the 933.12 MHz chip. The sources are 1.3's with ``eco/core_tick.patch``
(the tick parameter, run 25) and ``eco/speed_grade.patch`` applied after
1.3's patches. The second patch sets the tick parameter to 108,864,
registers the egress FIFO's room flag and stages the count strobes
(*Cotinga-DQB specification*, section Speed grade (release 1.4)). The
constraint files are 1.3's with the core period as a variable of the mode,
and at 1,071.7 ps they write exactly 1.3's constraints (``make
constraints-base-check``). ``eco/release_1_4.mk`` builds it with 1.3's
stages, ``flow/settings_1_4.tcl`` and the two scripts that it adds, which
fix hold at its cause in the tree stage and step the ingress hold cells'
threshold in the ECO rounds.

Run 24 measured 1.3 at the grade's clock, run 25 made the bench run any
core clock, run 26 built five layouts and signed the last off with
``--record``, and run 27 is the release run. The README gives its figures
beside 1.3's.

Building release 1.4
--------------------

``make rel14-gds`` builds the layout, ``make rel14-handoff`` its views,
and ``make signoff`` signs off release 1.3 and then release 1.4
(``signoff-1.4`` alone needs 1.3's final layout for its [frozen] check).
``make rel14-bench``, ``grade-tests`` and ``egress-room-proof`` run the
locked bench on the grade's sources, its second bench and the proof of
its room flag, each with a ``-bad`` target where one applies.

