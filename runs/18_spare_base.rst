Run 18: the spare base of release 1.2
=====================================

Release 1.2 has to take a change after the base layers are fixed, so its
layout first gets spare cells. The spare base is release 1.1's final
database with clusters of spare gates and scan flops placed around the
held 1.1 cells. Its logic is release 1.1's. ``make spare-gds`` builds it
(``eco/spares.mk``), and its own configuration
``signoff/cotinga_dqb_1_1_spares.toml`` signs it off against 1.1.

The start
---------

``make eco-gds`` rebuilt releases 1.0 and 1.1 from the committed sources in
4 min 22 s (8 threads). The 1.1 final DEF equals run 17's, which we read
from that run's build folder on this machine::

    5111aa11cbb6a37b1626cbefc0567bd0e04c6bd24e5468928b790f11e801838a  build/cotinga_dqb_1_1/final.def (this build)
    5111aa11cbb6a37b1626cbefc0567bd0e04c6bd24e5468928b790f11e801838a  run 17's build/cotinga_dqb_1_1/final.def
    9545f42d92ed1babd1a9fbeb720a9bddc3803e85ac150f1d8ff65c074e4ef040  final.v of both

Clusters and mix
----------------

``scripts/spare_clusters.py`` puts clusters on the hot spots first: three
in the register block, three in the queue pipeline, two in each egress
slice and one on each slice's east edge (the tx port registers), and five
along the west strip that holds the ingress port registers and
``in_xoff_q``. It then adds clusters where they reach most cells still
farther than 22 um from one, until none is. That gave 46 clusters, 23 of
them for cover. The farthest standard cell lies 22.0 um from a cluster's
place, and the legalizer moved no spare more than 9.1 um.

A cluster holds two scan flops of the design's master (SDFHx1, R), NAND2,
NOR2, AND2, OR2, two inverters, BUFx2 and BUFx4, AOI22, OAI22, AO22, XOR2,
XNOR2 and an ICG clock gate (L, as the design's own). The design's flops
have QN only, so inverters come in pairs. A new register in the register
block needs a ten-bit address decode and a read-mux bit, about 40 two-input
gates for four bits, so the register-block clusters hold four times the
gates and two times the flops, and the port-strip clusters twice the gates.
A first mix without that scaling bound the XOFF_FORCE patch to spares up to
94.5 um from their ideal places (one AND2 a cluster); with it the longest
is 49.1 um (run 19).

Every spare input, clock pins included, is on a TIELO of its cluster, four
inputs a tie at most, and every output is open. The first build tied only
the signal pins; its sign-off failed ``structure`` (144 undriven clock
pins) and ``constrained`` (98 register clock pins with no clock). With the
clock pins tied, both pass: a tied clock pin counts as idle. The 353 spare
and tie cells inside a placement region joined its group, since the
legalizer keeps cells of no group out of a region.

============================  ================  ================
Figure                        Run 17 (1.1)      Spare base
============================  ================  ================
Spare cells                   0                 904 (1.66% of 54,461)
Tie cells                     0                 571
Placed cells                  54,461            55,936
Cell area                     7,870.1 um2       8,022.0 um2
Utilization                   54.51%            54.90%
Leakage at SS                 1.4729 mW         1.4755 mW (+2.6 uW)
Power at SS (workload)        63.772 mW         63.779 mW
IR drop, VDD                  0.94%             0.94%
Setup, worst, SS              +100.93 ps        +100.88 ps
Hold, worst, FF               +8.93 ps          +8.80 ps
============================  ================  ================

``make spare-cost`` reads the layout tool's own power report at SS: the
1,475 spare and tie cells leak 2.33 uW and draw nothing else, because
their inputs and clock pins are tied.

Placement and routing
---------------------

``flow/spare_base.tcl`` removes the fill, creates the spares and ties on a
small grid around each cluster's place, and legalizes them with every 1.1
cell locked. The router moves the wires of other nets to make way even
under dont_touch (194 other nets in a first build), so the tie nets are
routed with every other routed net held: each gets a copy of its shapes
as special wiring, which the router only avoids, for that route. Where
held wires shut in a spare's pin, the router stops and names it, and the
spare moves a few sites along its row (six moves, four spares). The route
with the wires held ends with five markers of new cells against held
wires, which only those wires' nets can mend. The wires are then released
and one more route clears them. Fill goes back last. Router markers 0,
antenna violations 0.

The sign-off's ``nets_rerouted`` is 693: the 571 tie nets and 122 nets
whose wires the last route moved near the new cells. Every layer from M1
to M7 changed somewhere, so the [frozen] table has no ``layers`` entry; a
trial with M1 to M7 listed failed on each of them.

Sign-off
--------

``make spare-signoff`` (8 jobs, 24 min)::

    PASS  frozen       7 of 7 items passed, 190 s
            note: clock_tree: frozen.except allows 144 changes
    PASS  equiv        6 of 6 items passed, 296 s
    PASS  constrained  26 of 26 items passed, 1016 s
    SIGNOFF PASS cotinga_dqb: 30 passed; not applicable: antenna, rebuilt, levels, faults

[frozen] keeps ports, pins, pin order, outline, placement and clock tree
against the 1.1 final DEF. The clock-tree item reports the 98 spare flops
and 46 spare clock gates as added cells of the tree, so the table
(``signoff/cotinga_dqb_1_1_spares_frozen.toml``, written by
``make spare-frozen-table``) names exactly those 144. Tie cells and
combinational spares show under no kept item, and the check fails on an
exception that matches no change, so they are not listed. equiv compares
with the resynthesized 1.1 netlist and rtl with the 1.1 RTL. Both leave the
unconnected spares alone.

Spare flops stay out of the scan chains. Their faults and those of every
spare gate are unobservable, so a fault model over the whole netlist
counts 904 cells of untestable faults; the block has no ATPG figure to
lower, and signoff's ``faults`` check is not applicable here. A spare flop
that an ECO uses joins a chain by wire (run 19).

Not run or unchecked
--------------------

* DRC ran on 84 of the die's 420 windows, as on every earlier run.
* The cluster-distance figure is to each cluster's place, not to its
  nearest spare.
