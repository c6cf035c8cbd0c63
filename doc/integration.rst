===============================
Cotinga-DQB integration notes
===============================

``cotinga_dqb`` is a flat hard block, one per PON port, so the OLT chip
places four of them. Each is 208.872 x 194.400 um. It sits between the
traffic manager, which is across the die to its west, and four abutting
XGTC framers on its east edge. The register port, the test pins, the clocks
and the resets enter on the south edge. Its ports and registers are
specified in *Cotinga-DQB interface*, and its design in *Cotinga-DQB
specification*.

Layout figures are from run 13, ``make signoff`` with ``--record`` at
commit cd68ece, which moved the supply pins to M7 straps and gave the table
macros M5 straps of their own. We read pin positions, supply shapes, chains
and port register clock arrivals from its final layout. Release 1.1 is an
ECO on that layout (run 16): its sign-off holds the ports, pins, pin order,
outline, the place of every release 1.0 cell and the clock tree to release
1.0's, so those figures stand for both releases. Where 1.1 differs, the
section below and the tables name run 16. Release 1.2 adds spare cells to
the 1.1 layout (run 18), with every 1.1 cell and the clock tree held, and
then changes only wires and vias (run 19), so the same holds for it. The
hand-off views of each release are its own. Positions are in um from the block's lower-left
corner, unrotated.


Release 1.1
===========

Release 1.1 gives the flow control to the traffic manager hysteresis, so
that ``in_xoff[c]`` does not toggle with every cell while a channel's count
sits at its threshold. The new register XOFF_HYSTERESIS (0x013, RW, reset
0, bits [10:0]) holds H, shared by the four channels, and the ID register
reads 0x0DB0_0101.

=====================  =========================================================
``in_xoff[c]``         Behaviour
=====================  =========================================================
Rises                  one cycle after CHANNEL_DEPTH *c* reaches XOFF_THRESHOLD *c*,
                       as in release 1.0
Falls                  one cycle after CHANNEL_DEPTH *c* + H falls below
                       XOFF_THRESHOLD *c*
H = 0                  exactly release 1.0's behaviour
Threshold 0            always high
Threshold 0x7FF        a low bit never rises (the buffer holds 1,024 cells)
H >= threshold         a bit that has risen stays high until the threshold is
                       raised above the count plus H, H is lowered or the core
                       is reset, so software should keep H below the threshold
=====================  =========================================================

A traffic manager that reads ``in_xoff`` as before needs no change: with H
at its reset value of 0 the pin behaves as in release 1.0. The port's
timing is unchanged in kind (a register, ``in_xoff_q``, drives the pin).

In the layout the ECO added 555 cells and removed 188 of release 1.0's
(the old next-state logic of ``in_xoff_q`` and of the low eleven bits of the
register read data), and moved, resized or re-clocked none of the others.
The eleven new registers are scan flops at the end of the register block's
stretch of chain 2, which now holds 631 flops and inverts, and they hang on
three existing clk_core leaf buffers. The chip sees the same pins, outline,
supply pins and clock insertion. Its timing views, netlist, GDS and SPEF
are new, in ``build/cotinga_dqb_1_1/handoff`` (``make eco-handoff``).


Release 1.2
===========

Release 1.2 lets software take a channel out of service. The new register
XOFF_FORCE (0x014, RW, reset 0, bits [3:0], one per channel) holds
``in_xoff[c]`` high while its bit is set, so the traffic manager stops
sending to that channel while it drains. XOFF_HYSTERESIS keeps its own
address, so software written for 1.1, which writes H as a bare value,
cannot clear a force. The ID register reads 0x0DB0_0102.

=====================  =========================================================
``in_xoff[c]``         Behaviour
=====================  =========================================================
FORCE[c] set           high from the sixth clk_core edge after the write's
                       request is taken (see below), whatever the count
FORCE[c] cleared       falls as after any rise, once CHANNEL_DEPTH *c* + H is
                       below XOFF_THRESHOLD *c*. With threshold 100, H 10 and a
                       count of 95 it stays high until the count drops to 89
Core reset             clears FORCE and ``in_xoff``
Register-port reset    leaves FORCE as it is
Migration              a forced channel stays forced while ONUs move in or out
=====================  =========================================================

FORCE enters the next state of ``in_xoff_q``, so the pin is still driven
by that register and its output budget is unchanged in kind. On the 1.2
layout the ``in_xoff`` outputs meet their budget with +163.0 ps of setup
at SS and +40.7 ps of hold at FF (run 19, on the sign-off run's
parasitics).

A register write takes effect at a fixed count of clk_core edges. Counting
from the clk_cfg edge that samples ``cfg_req`` on an idle port, with the
first clk_core edge after it as edge 1, a plain register is written at
edge 5, and ``in_xoff`` follows a write to XOFF_FORCE, a threshold or H at
edge 6. Where edge 1 falls inside the first synchronizer flop's resolution
window, each count is one edge later. At 933.12 MHz the bound is 6.4 ns to
the register and 7.5 ns to ``in_xoff`` after that clk_cfg edge.

Spare cells
-----------

Release 1.2 was built in metal alone, on spare cells placed in release 1.1's
layout, and the spares that it left are there for the next such change.
The layout holds 46 clusters of spares, every standard cell within 22 um
of one, and more in the register block, the queue pipeline, the egress
slices and the west and east port-register strips. Each cluster holds scan
flops of the design's own master (SDFHx1), two-input NAND, NOR, AND and
OR, inverters, BUFx2 and BUFx4, AOI22, OAI22, AO22, XOR2, XNOR2 and an ICG
clock gate. Every spare input, clock pins included, is tied to a TIELO of
its cluster and every output is open. The spares cost 2.6 uW of leakage at
SS and 0.4 points of utilization (run 18).

The map of every spare and tie cell is ``eco/spare_map_1_2.csv``, in the
hand-off as ``spare_map.csv``, with its cluster, the cluster's kind, the
instance (``spare_cNN_...``), the cell, its lower-left corner and whether it
is free or used. Release 1.2 used 52 of the 904 spares (run 19).

A chip team that has to mend the block after its base layers are fixed
picks free spares of the needed kinds near the logic to change, moves each
used input from its tie net to the new net, and routes only the touched
nets. A spare flop needs its clock pin on a clk_core leaf net of the
existing tree (a new sink, which the sign-off's clock-tree item names),
its scan enable on the nearest register's, and a place in a scan chain by
wire, or its faults stay unobservable and the chain files no longer match
the netlist. The spare clock gates can gate a group of new registers. A
tie cell that loses all its loads stays in place. The project's own flow
does this from a patch written in RTL (``eco/metal_eco.mk``), and the map
is written again from the layout by ``make rel12-spare-map``.

In the layout release 1.2 differs from the spare base only in wires and
vias. Every cell, fill included, keeps its place, and the pins, outline,
supply pins and clock insertion are those of release 1.1. The four FORCE
flops joined chain 2, which now holds 635 flops. The timing views, netlist,
GDS and SPEF are new, in ``build/cotinga_dqb_1_2/handoff``
(``make rel12-handoff``).


Release 1.3
===========

Release 1.3 is a new layout of release 1.2's design that takes 1.2's place
in the chip. Its registers, ID (0x0DB0_0102), ports, pins, pin order,
outline, macro places and clocks are 1.2's, so neither the chip's
floorplan nor its software changes. Its function is 1.2's but for a
migration whose drain meets a tx reset, which now resumes only after the
reset's FIFO clear (*Cotinga-DQB specification*, section Slot sequence).
Its sign-off keeps 1.2's ports, pin shapes, pin order and outline, and
proves the layout equal to its own synthesized netlist.

The change is clock gates on the register groups that load in few cycles:
603 gates stop the clock of 7,623 of the block's 9,947 flops when
their group does not load. On the workload at SS the standard cells take
7.15 mW against 1.2's 15.05 mW, and the block 55.89 mW against
63.79 mW, of which the macros' estimate is 48.73 mW. Leakage
is 1.439 mW against 1.4755 mW (run 32).

A chip's test program sees the gates as follows. Every gate's test enable
is the ``scan_en`` pin, so in shift every gate is open and the chains are
those of any scan design: 16 chains of 621 to 622 flops. In capture
(``scan_en`` low) each gate follows its functional enable, so a gated
register captures only where its enable is true in that pattern, as it
would in operation. A test generator must therefore model the gates (the
kit's ICG cells) and their enable logic, which the hand-off netlist holds.
The spare cells of release 1.3 are its own, placed by the same rules as
1.2's; their map is a hand-off view (``spare_map.csv``).

Timing views, netlist, GDS, SPEF and the spare map of release 1.3 are in
``build/cotinga_dqb_1_3/handoff`` (``make rel13-handoff``). The budgets of
the sections below are 1.2's, and the clock arrival at the port registers
is that of section Clocks.


Release 1.4, the speed grade
============================

Release 1.4 is release 1.3's function with clk_core at 1,088.64 MHz
(7 x 155.52 MHz, 918.6 ps), for a chip whose core PLL runs faster. Its
ports, pins, pin order, outline, register map and ID (0x0DB0_0102) are
1.3's, so a chip takes either grade in the same place, and its sign-off
keeps 1.3's ports, pin shapes, pin order and outline. clk_tx, clk_cfg and
scan_clk are unchanged. The differences a chip sees:

* The 1 us tick of the migration controller counts 1,088.64 core cycles
  (top parameter ``CORE_CYCLES_PER_US_X100`` = 108,864), so tuning times
  stay in microseconds. The grade must not run at 933.12 MHz, and release
  1.3 must not run at the grade's clock.
* ENQUEUE_COUNT and DEQUEUE_COUNT step one core cycle after their event.
* The source constraint files need ``CORE_PERIOD_PS`` set to 918.6 (a Tcl
  or environment variable). Without it they give release 1.3's 1,071.7 ps.
  The written constraints of the hand-off are resolved at 918.6 ps and need
  nothing.

The port budgets are those of the tables below in every mode. The
traffic manager's side of the ingress keeps 697 ps each way, so the block
keeps 221.6 ps of the core period, 194 ps after the 27.6 ps of setup
uncertainty. The bounds of one core period (resets and ``scan_en`` in
func, the crossings) are 918.6 ps.

The port registers reach their clock at the spine's 350 ps at SS (section
Clocks). Whole trees reach every sink by 381.8 ps (clk_core) and 355.8 ps (clk_tx) at SS with at most 75.7 ps of
skew. Each ingress input has one or two hold cells in front of its
register, so an input that arrives earlier than the minimum delay of 0 has
no margin beyond the block's own.

On the workload at SS the block takes 64.57 mW, of which 56.62 mW is the
macros' estimate at 7/6 of the specification's figures, 7.95 mW the
standard cells and 1.493 mW leakage. Static IR drop is 1.13% (7.1 mV)
with the same M7 supply pins as release 1.3 (run 32).

The timing views, netlist, GDS, SPEF and spare map of release 1.4 are in
``build/cotinga_dqb_1_4/handoff`` (``make rel14-handoff``), with every
timing model at 918.6 ps. The resets keep the specification's minimum of
200 ns. A core reset must in any case last four rounds of a clk_core edge
followed by a clk_tx edge, about 6.5 ns (*Cotinga-DQB specification*,
section Minimum length), which the 200 ns covers many times over.


Release 1.5, the tall outline
=============================

Release 1.5 is release 1.3's design at 933.12 MHz for a chip that stacks
its four per-port blocks in one column, between the traffic manager on the
west and the framers on the east. Its register map, ID (0x0DB0_0102),
ports, clocks and the order of the pins along every edge are 1.3's, and
its sign-off proves the layout equal to 1.3's synthesized netlist. The
outline and the pin positions are new:

* Die 165.24 x 245.43 um (40,556 um2, aspect 1.485), core 160.92 x
  241.11 um with a 2.16 um margin. The abstract
  (``build/cotinga_dqb_1_5/handoff/cotinga_dqb.lef``) has this outline.
* The supply pins are the M7 straps, at a 5.4 um pitch over the whole
  die as in release 1.3, so the chip joins them from M8 the same way.
* Signals route on M2 to M7. The north edge has no pins.

Every signal pin is a 0.024 x 0.084 um shape at the die edge, on M4 on the
west and east edges and on M5 on the south edge, at least six tracks
(0.288 um) apart. Within each group the pins run from south to north, or
from west to east, in release 1.3's order (section Pins).

.. table:: Release 1.5, pin groups, run 29, um

   =========================  ==========  ====  ===========================  ============================  =======
   Interface                  Side        Pins  First pin                    Last pin                      Extent
   =========================  ==========  ====  ===========================  ============================  =======
   ``in_*`` inputs            west, M4     298  ``in_tvalid``, y 114.924     ``in_tdata[255]``, y 200.460   85.536
   ``in_*`` outputs           west, M4      15  ``in_xoff[3]``, y 102.252    ``in_pause_on``, y 110.604      8.352
   ``tx0_*``                  east, M4      29  ``tx0_tlast``, y 218.028     ``tx0_tuser[0]``, y 226.092     8.064
   ``tx1_*``                  east, M4      29  ``tx1_tlast``, y 175.548     ``tx1_tuser[0]``, y 183.612     8.064
   ``tx2_*``                  east, M4      29  ``tx2_tlast``, y 133.116     ``tx2_tuser[0]``, y 141.180     8.064
   ``tx3_*``                  east, M4      29  ``tx3_tuser[0]``, y 90.636   ``tx3_tlast``, y 98.700         8.064
   ``cfg_*``                  south, M5     77  ``cfg_wdata[25]``, x 3.084   ``cfg_wdata[31]``, x 69.468    66.384
   Clocks                     south, M5      4  ``clk_cfg``, x 68.604        ``clk_tx``, x 153.084          84.480
   Resets                     south, M5      3  ``rst_cfg_n``, x 56.220      ``rst_tx_n``, x 145.644        89.424
   ``scan_out`` and controls  south, M5     20  ``scan_out[0]``, x 70.908    ``scan_domain[1]``, x 76.380    5.472
   ``scan_in``                south, M5     16  ``scan_in[0]``, x 104.652    ``scan_in[9]``, x 113.676       9.024
   =========================  ==========  ====  ===========================  ============================  =======

The ingress inputs are centred on the height where the two bank rows meet
(157.5 um), with ``in_tready`` at y 107.724 among the feedback pins below
them. Each framer's group is centred on its quarter of the bank block's
height, channel 0 at the top. ``clk_core`` is at x 81.612 and ``scan_clk``
at x 83.628, beside the die's middle, ``rst_core_n`` at x 70.620, and
``clk_tx`` over the east strip, above its controller.

The port registers reach their clock at the spine's 350 ps at SS in every
mode (section Clocks). Whole trees reach every sink by 381.4 ps (clk_core)
and 352.9 ps (clk_tx) at SS in func, with 71.8 and 5.0 ps of skew; the
cell banks' clock pins lead the registers that drive them by about 45 ps
and the other macros by about 32 ps. The port budgets are release 1.3's in
every mode.

On the workload at SS the block takes 55.90 mW, of which 48.74 mW is the
macros' estimate, 7.16 mW the standard cells and 1.454 mW leakage.
Static IR drop is 0.66% (4.1 mV) over the M7 supply pins (run 32). Setup at SS is
+33.2 ps and hold at FF +6.6 ps in the sign-off of run 32.

The timing views, netlist, GDS, SPEF and spare map of release 1.5 are in
``build/cotinga_dqb_1_5/handoff`` (``make rel15-handoff``), every timing
model at 1,071.7 ps.


Release 1.6, 256x128 bank memories
==================================

Release 1.6 is release 1.3's function at 933.12 MHz for a chip whose
memory library has no 256-word macro wider than 128 bits. Its outline
(die 208.872 x 194.400 um), ports, pins, pin order, register map, ID
(0x0DB0_0102), clocks and port budgets are release 1.3's, and its sign-off
holds the ports, pin shapes, order and outline to 1.3's final layout, so
a chip takes it in 1.3's place with the same wiring. The one departure
from the specification is the bank memories. Each cell bank is two
256x128 macros in place of one 256x256, so the block holds 14 macros:

.. table:: Release 1.6, macros, run 30

   =========================================  ======================  ==============  =====  ===============
   Instances                                  Master                  Size, um        Count  Stated power
   =========================================  ======================  ==============  =====  ===============
   ``g_bank[b].u_cell_bank.u_macro_low``      ``fakeram_256x128``     16.72 x 84.00   4      2.0 mW each
   ``g_bank[b].u_cell_bank.u_macro_high``     ``fakeram_256x128``     16.72 x 84.00   4      2.0 mW each
   ``g_bank[b].u_link_bank.u_macro``          ``fakeram7_256x32``     as in 1.3       4      0.8 mW each
   ``g_table[t].u_table.u_macro``             ``fakeregfile_128x64``  as in 1.3       2      1.0 mW each
   =========================================  ======================  ==============  =====  ===============

The low half of bank b holds cell bits 127:0 and the high half bits
255:128, and both share the address, enables and clock. The stated macro
power is 21.2 mW against 17.2 mW in release 1.3. The wrapper adds no
register, so the latency and the port budgets are 1.3's.

On the workload at SS the block takes 71.04 mW, of which 63.33 mW is the
macros' estimate, 7.72 mW the standard cells and 1.973 mW leakage, against
55.89 mW (48.73, 7.15 and 1.439 mW) for release 1.3. The macros' share
rises by 14.6 mW: 4.0 mW from the stated figures and the rest from the
memory views' own clock energy (1.345 pJ an edge) and leakage, which the
kit gives every memory size alike, so a chip's own power figures for
these memories should replace that part. Static IR drop is 0.94% (5.9 mV)
over the M7 supply pins, against 0.94% for 1.3 (run 32).

Whole trees reach every sink by 370.5 ps (clk_core) and 350.6 ps (clk_tx)
at SS in func, with 62.5 and 3.6 ps of skew. The 16 bank clock pins lead
the registers that drive them by about 25 ps at SS. The port registers
reach their clock at the spine's 350 ps at SS in every mode (section
Clocks), and the sign-off command holds every port to 1.3's budgets in
every mode.

The timing views, netlist, GDS, SPEF and spare map of release 1.6 are in
``build/cotinga_dqb_1_6/handoff`` (``make rel16-handoff``), every timing
model at 1,071.7 ps.


Clocks
======

============  ==========  ===========================================  ==================================
Pin           Frequency   Source                                       Relation
============  ==========  ===========================================  ==================================
``clk_core``  933.12 MHz  core PLL, 6 x 155.52 MHz                     traffic-manager interface
``clk_tx``    622.08 MHz  PON transmit PLL, 9.95328 Gb/s over 16 bits  framers, asynchronous to clk_core
``clk_cfg``   125 MHz     control plane                                asynchronous to both
``scan_clk``  100 MHz     tester                                       test only
============  ==========  ===========================================  ==================================

Inside the block each fast clock passes its own clock controller and a
tree that brings it to the block's port registers 350 ps after the pin at
SS, in every mode, so that they meet the chip's spine. The port registers
are the flops that take an input pin or drive an output pin through logic
alone: 314 on clk_core (the ingress and its feedback) and 164 on clk_tx
(the framers' ports). The clock report holds their mean late arrival at SS
within 5 ps of 350 ps in every mode, and every sink of a domain within
80 ps of the others. The clk_cfg tree has no insertion target.

.. table:: Mean late clock arrival at the port registers, run 32, ps

   =======  ========  =====  ======  =====  ======
   Release  Clock     SS     SS      FF     FF
                      func   shift   func   shift
   =======  ========  =====  ======  =====  ======
   1.3      clk_core  351.0  350.6   212.6  211.8
   1.3      clk_tx    348.1  348.9   203.3  200.7
   1.4      clk_core  351.3  348.5   212.1  207.1
   1.4      clk_tx    348.3  348.1   204.0  201.8
   1.5      clk_core  351.4  352.2   217.9  218.3
   1.5      clk_tx    350.2  349.0   205.4  203.7
   1.6      clk_core  350.7  348.7   216.2  216.3
   1.6      clk_tx    349.1  349.2   202.0  199.9
   =======  ========  =====  ======  =====  ======

Capture gives func's figures. The chip needs no pad on the block's clock
feeds: its spine and the block's port registers meet at 350 ps at SS, and
the port budgets of section Timing count from there. At FF the port
registers see their clock at 200 to 218 ps, which the chip team checks
against the spine's own arrival at FF.


Pins
====

Every signal pin is a 0.024 x 0.084 um shape at the die edge, on M4 on the
west and east edges and on M5 on the south edge. The north edge has no
pins. Neighbouring pins are at least 0.288 um apart (six tracks), and most
groups are packed at exactly that pitch. The pin placer chose the order
within each group, except that ``in_tdata`` is held in bit order and each
framer's port is kept together. The abstract gives the exact position of
every pin.

=========================  =========  ====  ===========================  ============================  =======  ===========
Interface                  Side       Pins  First pin                    Last pin                      Extent   Pitch
=========================  =========  ====  ===========================  ============================  =======  ===========
``in_*`` inputs            west, M4    298  ``in_tvalid``, y 56.460      ``in_tdata[255]``, y 141.996   85.536  0.288
``in_*`` outputs           west, M4     15  ``in_xoff[3]``, y 43.788     ``in_pause_on``, y 52.140       8.352  0.288, gaps
``tx0_*``                  east, M4     29  ``tx0_tlast``, y 147.756     ``tx0_tuser[0]``, y 155.820     8.064  0.288
``tx1_*``                  east, M4     29  ``tx1_tlast``, y 135.372     ``tx1_tuser[0]``, y 143.436     8.064  0.288
``tx2_*``                  east, M4     29  ``tx2_tlast``, y 54.156      ``tx2_tuser[0]``, y 62.220      8.064  0.288
``tx3_*``                  east, M4     29  ``tx3_tuser[0]``, y 18.444   ``tx3_tlast``, y 26.508         8.064  0.288
``cfg_*``, 70 of 77        south, M5    70  ``cfg_rdata[8]``, x 47.532   ``cfg_addr[7]``, x 69.708      22.176  0.288, gaps
Clocks                     south, M5     4  ``clk_cfg``, x 90.444        ``clk_tx``, x 196.716         106.272  single pins
Resets                     south, M5     3  ``rst_cfg_n``, x 72.876      ``rst_tx_n``, x 186.924       114.048  single pins
``scan_out`` and controls  south, M5    20  ``scan_out[0]``, x 92.748    ``scan_domain[1]``, x 98.220    5.472  0.288
``scan_in``                south, M5    16  ``scan_in[0]``, x 133.068    ``scan_in[9]``, x 144.300      11.232  0.288, gap
=========================  =========  ====  ===========================  ============================  =======  ===========

Within each group the pins run from south to north, or from west to east,
in this order:

* The ``in_*`` inputs start with ``in_tvalid``, ``in_tuser[7:0]``,
  ``in_tlast`` and ``in_tkeep`` in the placer's order, followed by
  ``in_tdata[0]`` to ``in_tdata[255]``, with no gaps.
* The ``in_*`` outputs are ``in_xoff[3:0]``, ``in_tready``,
  ``in_pause_valid``, ``in_pause_onu[7:0]`` and ``in_pause_on``, with gaps
  below ``in_tready``.
* ``tx0_*`` to ``tx2_*`` each run ``tlast``, ``tready``, ``tvalid``,
  ``tdata[15:0]``, ``tkeep[1:0]``, ``tuser[7:0]``, with no gaps, and
  ``tx3_*`` runs in the reverse order.
* The register port is in the placer's order, not by bit. Its seven unread
  bits lie apart, ``cfg_wdata[30:25]`` at x 4.044 to 5.484 and
  ``cfg_wdata[31]`` at x 91.308.
* The clocks are ``clk_cfg``, ``clk_core`` (x 103.452), ``scan_clk``
  (x 105.420) and ``clk_tx`` under the east strip, and the resets
  ``rst_cfg_n``, ``rst_core_n`` (x 92.460) and ``rst_tx_n``.
* ``scan_out`` is in the text order of the names (0, 10 to 15, 1 to 9),
  with ``scan_domain[0]``, ``scan_en``, ``scan_mode`` and
  ``scan_domain[1]`` among its pins and no gaps. ``scan_in`` runs 0, 10 to
  15 and 1 up to x 135.084, then 2 to 9 from x 142.284.

``clk_core`` and ``scan_clk`` are 1.968 um apart at the middle of the south
edge, so that both feeds of the core controller are equally long. The chip
should bring the two to their pins over matched routes for the same reason.


Port budgets
============

Every input is taken to be driven by a BUFx4_ASAP7_75t_R, and every port
carries 5 fF. A budget is the largest input or output delay allowed outside
the block, with 0 as the smallest for hold. It counts from the clock edge
at a ``-reference_pin`` that the sign-off command's helper
(``at_mean_arrival``) picks, the clock pin of the register nearest the mean
arrival over all registers of that clock at every corner, macros and clock
gates left out. So the budgets count from the block's average register
arrival, not from the clock pin. In run 13 the reference was at 280.0 ps
(clk_core), 275.9 ps (clk_tx) and 260.2 ps (clk_cfg) at SS in func, and
269.8 ps for ``scan_clk`` in shift, midway between early and late arrival.
The sign-off check holds each port register within 5% of the clock period
of that mean, and the worst at SS were 10.1 ps (clk_core) and 6.4 ps
(clk_tx). Ports
without a clocked budget get a bound from or to the pin
(``set_max_delay -ignore_clock_latency``, no hold check). *Cotinga-DQB
specification*, section Timing budgets, derives the share left inside.

=======  ==================================================  ===================  ===========  ===========
Mode     Ports                                               Counts from          Outside, ps  Hold
=======  ==================================================  ===================  ===========  ===========
func     ``in_*``, both directions                           clk_core, mean       697          min 0
func     ``txC_*``, both directions                          clk_tx, mean         640          min 0
func     ``cfg_*``, both directions                          clk_cfg, mean        4,000        min 0
func     ``rst_core_n``, ``rst_tx_n``, ``rst_cfg_n``,        the pin, bound       1,071.7      not checked
         ``scan_en``
func     ``scan_in``                                         the pin, bound       5,000        not checked
shift    every data input, reset and ``scan_in``, and        scan_clk, mean       5,000        min 0
         every output
shift    ``scan_domain``                                     the pin, bound       5,000        not checked
capture  ``in_*`` and ``txC_*``                              as in func           697, 640     min 0
capture  ``cfg_*`` and ``rst_cfg_n``                         scan_clk, mean       5,000        min 0
capture  ``rst_core_n``, ``rst_tx_n``, ``scan_domain``,      the pin, bound       5,000        not checked
         ``scan_in``
capture  ``scan_out``                                        to the pin, bound    5,000        not checked
=======  ==================================================  ===================  ===========  ===========

``scan_mode`` is held by case analysis in every mode (0 in func, 1 in the
test modes), and so is ``scan_en`` in shift (1) and capture (0).

Inside the block every ``in_*`` input and every output of the two fast
interfaces is a flop next to its pin. ``in_tready`` also passes an AND gate
on the second flop of the core reset synchronizer, which forces it low in
the first cycle of a core reset, and ``txC_tready`` passes a few gates to
the output register and the FIFO read pointer.


Resets
======

``rst_core_n``, ``rst_tx_n`` and ``rst_cfg_n`` are active low and
asynchronous at the pins. Each passes a two-flop synchronizer of its own
domain, acts two or three cycles of that clock after the pin falls and ends
as long after it rises. The logic uses them synchronously, so all three
clocks must run while any reset is asserted. Each reset must be held low
for at least 200 ns, five times the longest that the crossings need.

==============  ==============  ==========================================================
Reset           Crossings need  What it does alone
==============  ==============  ==========================================================
``rst_core_n``  32 ns           Empties the buffer and returns queues, migration slots,
                                counters and registers to reset. ``in_tready`` is low from
                                the first reset cycle, and the egress FIFOs are cleared.
                                After release the block initializes for 256 core cycles
                                (275 ns) and sends a resume for ONUs 0 to 255, one per
                                cycle, before ``in_tready`` first rises
``rst_tx_n``    3.2 ns          ``txC_tvalid`` falls in the first reset cycle, even with a
                                beat pending, and the beats in each FIFO and output
                                register are lost. The core keeps its queues
``rst_cfg_n``   40 ns           ``cfg_ack`` falls and ``cfg_req`` is ignored. Registers
                                keep their values. An access the core had already taken
                                finishes without an acknowledge
==============  ==============  ==========================================================

No order of release is required, and any reset may be asserted alone at
any time. The framers are expected to share ``rst_tx_n``, and the register
host to share ``rst_cfg_n`` and drop ``cfg_req`` in it. The traffic manager
must take events from the first cycle after a core reset. An access
acknowledged before a core reset keeps ``cfg_ack`` high until the host
drops ``cfg_req``, and none is acknowledged during initialization.

The one weak case is a tx reset asserted just as the FIFO clear of a core
reset is ending, which happens within the 275 ns of initialization and can
lose the beats of one more core cycle. The chip can avoid it by not
asserting ``rst_tx_n`` alone during that time. The case and the full
effect of each reset are in *Cotinga-DQB specification*, section Resets,
and *Cotinga-DQB interface*, section Resets at the ports.

In the test modes (``scan_mode`` high) each reset pin bypasses its
synchronizer and acts at once on the logic of its domain. The gate on
``in_tready`` still takes the synchronizer's flop, so no path runs from a
reset pin to ``in_tready`` through logic alone.


Test
====

=======  =============  ===========  ===============================================================
Mode     ``scan_mode``  ``scan_en``  Clocks
=======  =============  ===========  ===============================================================
func     0              0            PLL clocks and clk_cfg
shift    1              1            ``scan_clk`` in every domain
capture  1              0            two PLL pulses in the domain that ``scan_domain`` selects, and
                                     the cfg domain on ``scan_clk``
=======  =============  ===========  ===============================================================

The chip must tie ``scan_en`` low in functional mode. The scan enable of
every scan flop is the ``scan_en`` pin itself, with no gating by
``scan_mode``, so a high ``scan_en`` makes every flop load from its chain
instead of its logic. In release 1.3 the same pin is also the test enable
of every clock gate.

Each fast domain has its own clock controller. In capture it passes the
fall of ``scan_en`` through a two-flop synchronizer on its PLL clock and
then lets exactly two full PLL pulses through its clock gate, within six
PLL cycles of the fall (6.4 ns for clk_core, 9.6 ns for clk_tx). The
controllers' own flops run on the PLL clocks and are not in the chains, so
both PLLs must run throughout test. A tester pattern runs as follows:

1. Keep clk_core and clk_tx running and ``scan_clk`` low, hold the three
   resets high while shifting, and raise ``scan_mode``.
2. Set ``scan_domain`` for the pattern, with exactly one bit set (bit 0
   clk_core, bit 1 clk_tx), or none to capture the cfg domain.
3. Raise ``scan_en`` while ``scan_clk`` is low, and shift 621 cycles of
   ``scan_clk`` at up to 100 MHz.
4. Stop ``scan_clk`` low and drop ``scan_en``. The selected controller
   gives its two pulses. For a cfg pattern give one ``scan_clk`` pulse
   instead, and otherwise keep ``scan_clk`` low. Hold ``scan_domain``,
   ``rst_core_n`` and ``rst_tx_n`` still.
5. Keep ``scan_en`` low for at least 20 ns, then raise it with ``scan_clk``
   low and shift the response out while the next pattern shifts in.

``scan_clk`` must be low whenever ``scan_en`` changes, so that each
controller's mux switches between two quiet clocks.

The 16 chains hold 9,922 flops in release 1.0 and 9,933 in release 1.1,
chain *i* from ``scan_in[i]`` to ``scan_out[i]``. Each flop feeds the next
from its inverted output, so the chains of odd length invert. Where a chain passes from one domain to
the next, a lockup latch (DLLx1) on the launching clock sits between them,
two in all. ``scan_out`` is held low by ``scan_mode`` in functional mode.
We counted the chains in the final layout of run 13 and its stitch report,
and those of release 1.1 in run 16.

==================  =====================  ==============================  ======================
Chains              Flops each             Domains, from ``scan_in``       Lockup latch
==================  =====================  ==============================  ======================
0                   620                    230 clk_tx, then 390 clk_core   ``scan_lockup_0_0``
1, 3 to 6, 8 to 14  620                    clk_core                        none
2                   620; 631 in 1.1,       clk_core                        none
                    inverting
7                   621, inverting         clk_core                        none
15                  621, inverting         547 clk_core, then 74 clk_cfg   ``scan_lockup_15_0``
==================  =====================  ==============================  ======================

In run 13 a shift through the final netlist compared 16,398 bits over all
16 chains (16,547 on release 1.1 in run 16), and a simulation of that netlist saw exactly two pulses from
each controller and none in the other domain. Both run without delays, so
the timing rests on the shift and capture sign-off.


Power
=====

The supply pins ``VDD`` and ``VSS`` are the top straps of the block's own
grid, 38 vertical M7 shapes each, 0.288 um wide on a 5.4 um pitch, with
each VSS shape 0.384 um west of its VDD shape. Every shape runs the height
of the core (read from the final layout of run 13).

=======  ========  ==================  ==================
Net      Shapes    Centres, x          Extent, y
=======  ========  ==================  ==================
``VDD``  38 on M7  4.544 to 204.344    2.151 to 192.249
``VSS``  38 on M7  4.160 to 203.960    2.151 to 192.249
=======  ========  ==================  ==================

Beneath them the grid has M1 and M2 rails along the rows, vertical M5
straps 0.12 um wide on a 5.4 um pitch and horizontal M6 straps 0.288 um
wide on a 5.4 um pitch. The M6 straps join the M7 pins through V6 cuts at
an 80 nm pitch. The two table macros get M5 straps of their own, 0.12 um
wide on a 1.08 um pitch, and every macro's M4 supply pins are joined to the
M5 straps above it.

=========================================  ==================  ============
Figure, run 13                             Value               Limit
=========================================  ==================  ============
Power on the workload run, func, SS        63.7 mW
Of which the ten macros                    48.7 mW, estimate
Static IR drop, VDD                        0.94% (5.9 mV)      3% (18.9 mV)
Static IR drop, VSS                        0.92% (5.8 mV)      3% (18.9 mV)
=========================================  ==================  ============

Both rails see their largest drop at the first of the two table macros.

The power analysis takes the activity of the testbench's workload run, four
channels at line rate through one migration, at SS, the corner of the
specification's power and IR-drop limits. The macros have no real power
views, so their share rests on their typical-only views and the figures
stated for them (17.2 mW for the ten at SS). The IR-drop analysis holds every M7 pin shape, 38 of each
net, at the ideal supply, so the chip must connect every one of them. The
3% is the block's share, and the chip's grid adds its own drop on top.


Routing over the block
======================

The block routes its signals on M2 to M7, and its grid uses M1, M2 and M5
to M7. In run 13 the signal wire length is 67.0 mm on M2, 138.4 mm on M3,
105.8 mm on M4, 125.0 mm on M5, 106.5 mm on M6 and 71.3 mm on M7, with none
on M1, M8 or M9.

The abstract blocks M1 to M7, and the threshold-voltage layers, over the
whole block from corner to corner, so the chip routes over the block on M8
and M9 only. The chip joins its supply from M8 onto the M7 pin straps with
V7. An M8 strap across the block meets a pin strap of its net every 5.4 um.
We have not tried this connection at chip level.


Hand-off views
==============

``make handoff`` writes these views of the final layout. Those described
here are run 13's.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - View
     - Covers
     - Leaves out
   * - GDS
     - The final layout, with the kit's cell layouts and every wire and via
     - The three SRAM macro types are empty cells, since the kit ships
       them without layout
   * - Final netlist
     - Every instance, with chains, lockup latches, tree and repair
       buffers, and tap, fill and decap cells
     - Supply connections
   * - Abstract LEF
     - Size, every signal pin with its layer and shape, the 38 M7 straps of
       each supply pin, and blockages on M1 to M7 over the whole block
     - Inner shapes, so no partial use of M1 to M7 over the block, and
       antenna data, which the kit does not define
   * - Liberty, func, shift and capture at SS, TT and FF
     - A timing model per mode and corner, from the final layout with the
       hand-off parasitics, propagated clocks, and the 5% derate in the
       setup and hold arcs of the inputs
     - The 5% derate on the output arcs, some exceptions and port bounds
       (below), and the driving cell
   * - SPEF, SS, TT and FF
     - Parasitics of every net, from our extraction
     - ASAP7 has one set of extraction rules, so the three carry the same
       values
   * - Source constraints, func, shift and capture
     - The mode files and the files they source for the environment, the
       fast ports and the fast crossings, with the reason for every
       exception
     - The sign-off command's helper that they source for the clock
       reference, which a reader outside the project must supply or replace
   * - Written constraints, func, shift and capture
     - Each mode's constraints as the timer holds them on the final layout,
       with every port reference resolved at SS. They are self-contained,
       so the chip needs no file that they source
     - The reasons for the exceptions, which stay in the source constraints
   * - Timing reports per mode and corner
     - Setup and hold per capturing clock, with the mode's full constraints
       and the hand-off parasitics, and once ``make signoff`` has run, the
       same reports, the per-clock table and the risk paths on the sign-off
       run's own parasitics (``signoff_timing``)
     - Paths through the macros are estimates (below)
   * - Capture-pulse log
     - The two-pulse check of each controller on the final netlist
     - Delays, as described under Test
   * - Spare map (release 1.2)
     - Every spare and tie cell with its cluster, cell, place and whether
       it is free or used, written from the final DEF
     - Nothing of the spares' timing; their wiring comes from the netlist

Each timing model is written from a copy of the mode's constraints without
``set_driving_cell``, because the model would otherwise count the port's
driving cell into every arc from that port, the clock ports' included. The
chip times the ports with its own drivers. The written constraints still
name the block's driving cell and 5 fF port loads, which the chip replaces
with its own.

We timed the functional model at SS against the block itself, with the same
parasitics and constraints (``make liberty-compare``, run 13). The input
setup and hold arcs agree exactly. The output arcs are written without the
block's 5% derate. With it (late delays times 1.05, early times 0.95) they
agree with the block within 0.8 ps, so the chip must apply the same 5% cell
derate to the model.

.. table:: Functional model against the block, SS, run 13, ps (rise / fall)

   ================  =====  =============  ====================  =============  ===========
   Port              Arc    Model          Model with 5% derate  Block          Difference
   ================  =====  =============  ====================  =============  ===========
   ``in_tdata[0]``   setup  -73.5 / -63.6  -73.5 / -63.6         -73.5 / -63.6  0.0 / 0.0
   ``in_tdata[0]``   hold   147.7 / 148.2  147.7 / 148.2         147.7 / 148.2  0.0 / 0.0
   ``in_tready``     max    405.3 / 407.6  425.6 / 428.0         425.1 / 427.5  0.5 / 0.5
   ``in_tready``     min    375.6 / 379.9  356.8 / 360.9         357.0 / 361.2  -0.2 / -0.3
   ``tx0_tdata[0]``  max    446.4 / 437.6  468.7 / 459.4         468.2 / 458.6  0.5 / 0.8
   ``tx0_tdata[0]``  min    426.1 / 417.9  404.8 / 397.0         405.1 / 397.0  -0.3 / 0.0
   ================  =====  =============  ====================  =============  ===========

An input's setup and hold count from the clock edge at the block's clock
pin, and an output's delay is its arrival after that edge. The model does
not carry every exception of the functional constraints. The clock
crossings' bounds are left out, which changes no port arc. The bounds from
the asynchronous pins become plain setup arcs to the capturing clock, so
the chip must restate them in its own constraints, taking them from the
written constraints. Their hold false paths stay in the model.

.. table:: Exceptions of the functional constraints in the model

   ==================================================  ================  ==========================
   Exception                                           In the model      The chip
   ==================================================  ================  ==========================
   1,071.7 ps bounds without clock latency, and hold   left out          nothing, no port arc
   false paths, between clk_core and clk_tx and                          changes
   between clk_core and clk_cfg
   1,071.7 ps bound without clock latency from         a plain setup     restates the bound
   ``rst_core_n``, ``rst_tx_n``, ``rst_cfg_n`` and     arc
   ``scan_en``
   5,000 ps bound without clock latency from           a plain setup     restates the bound
   ``scan_in``                                         arc
   ==================================================  ================  ==========================

The test-mode models serve the scan ports, which the functional model does
not time (it has no ``scan_out`` arc, and its ``scan_in`` arcs are only the
lost bound). Against ``scan_clk`` at SS the shift model gives ``scan_in[0]``
a setup of 4.2 / 6.6 ps and a hold of 76.8 / 88.1 ps (rise / fall), equal to
the block, and ``scan_out[0]`` a delay of 730.7 / 754.1 ps max and
696.6 / 720.1 ps min. With the 5% derate these agree with the block within
0.8 ps (``make liberty-compare``, shift mode, run 13). The shift model too
turns a bound into a setup arc, the 5,000 ps from ``scan_domain``, which the
chip restates. The capture model's ``in_*`` and ``tx*`` arcs equal the
functional model's in run 13. It differs on the register port, where
``cfg_*`` and ``rst_cfg_n`` are timed against ``scan_clk``, on ``scan_out``,
and on the lost bounds, which follow the capture constraints (5,000 ps from
``rst_core_n``, ``rst_tx_n``, ``scan_domain`` and ``scan_in``, and none from
``scan_en``, which case analysis holds low). The chip restates these as in
func.

The hand-off SPEF comes from our extraction, which differs from the one
that the sign-off command makes for itself. In run 13 our SPEF gives the
functional mode at SS a setup slack of +100.5 ps on clk_core and +453.9 ps
on clk_tx, and a hold slack of +28.5 and +35.7 ps, against +101.1, +456.9,
+27.8 and +34.6 ps on the sign-off run's own extraction. Our SPEF is thus
up to 3.0 ps pessimistic for setup and up to 1.1 ps optimistic for hold.


Memory views
============

The macros have typical views only, and the constraints derate them by
10% where the cells take 5%. The kit's own cells move far more between
corners. ``scripts/kit_corner_ratio.py`` reads the kit's Liberty for the
flops (DFFHQNx1, SDFHx1, SDFHx2) and the inverters and buffers in the three
thresholds at the smallest and a middle table point: delays at SS are 1.26
to 1.53 times those at TT, and at FF 0.70 to 0.83 times. ``make
eco-macro-margin`` times every path class through a macro on the release
1.1 layout with the sign-off run's parasitics, once with the macros'
delays and checks scaled to the bar (1.10 at SS, 0.90 at FF) and once to
the kit's worst ratio (1.54 and 0.70), the cells keeping their 5% OCV (run
16, func; capture gives the same):

============================================  ===========  ===========  ==========  ==========
Worst slack, ps                               Setup, 1.10  Setup, 1.54  Hold, 0.90  Hold, 0.70
============================================  ===========  ===========  ==========  ==========
Write bus into the cell banks                 276.6        158.7        22.1        32.1
Cell-bank address                             219.8        144.4        47.7        57.7
Crossbar from the cell banks                  265.0        169.1        209.2       165.6
Link-memory write                             232.6        148.5        21.7        31.7
Link-memory address                           195.4        105.8        25.4        35.4
Link-memory read                              193.8        97.9         183.0       149.4
Queue table read to update                    225.8        122.8        190.0       146.4
Queue table update to write                   189.3        167.3        31.1        41.1
Queue table read address                      249.9        227.9        35.8        45.8
============================================  ===========  ===========  ==========  ==========

No class goes negative at the kit's ratio, so nothing needed a fix, and the
sign-off constraints keep the 10% bar. The least setup margin is on the
link-memory read (a link macro's output to the release counter of
``dqb_alloc``): 97.9 ps at the kit's ratio, where the macro gives 336 ps of
an 882 ps path, so 218 ps at its typical view. That path holds for a real
SS view up to about twice the typical clock-to-output. The least hold
margin is 21.7 ps on the link-memory write at the bar, whose check there is
45 ps: it holds for a real FF hold check up to about 66 ps. A chip team
that swaps in real memory views should time these two classes first. Two limits of the table: a derate changes delays
and not the macro's output slew, so the load that a slower output puts on
the next cells is not modelled; and the hold column at 0.70 lets the
macros' flat 50 ps hold check shrink to 35 ps, which flatters hold into the
macros by 10 ps against the bar column. The sign-off constraints derate
only the macros' delays, so the bar column, which scales their checks too,
is about 5 ps stricter for setup and 5 ps looser for hold into the macros
than the sign-off run.


What is estimated
=================

* Every path into or out of an SRAM macro. The macro views are typical
  only, so the constraints give the macros a 10% derate in place of a real
  SS view. This covers the T1 leg of the queue pipeline, the crossbar and
  hold into the macros.
* The hold margin at FF, 9.0 ps (run 13) and 8.9 ps in release 1.1
  (run 16).
* The macros' power, and with it the total power and the IR drop.
* The clock insertion by segment, of which only the routed totals are
  measured, and the spine's arrival at FF, which the block's figures at FF
  do not fix.
