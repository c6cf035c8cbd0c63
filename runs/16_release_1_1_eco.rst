Run 16: release 1.1 as an ECO on the release 1.0 layout
=======================================================

Release 1.1 adds the XOFF hysteresis (register XOFF_HYSTERESIS at 0x013,
ID 1.1). The RTL, testbench and model of release 1.0 stay as they are in
``rtl/``, ``tb/`` and ``model/``. The change is ``eco/xoff_hysteresis.patch``,
which ``make`` applies to a copy in ``build/cotinga_dqb_1_1/src``. Synthesis
reads the copy, and the ECO stage carries the changed cones into the
release 1.0 database.

The start
---------

``make gds`` builds release 1.0 from the committed sources, so a clean
checkout has the start with no network or shared file. We built it in a
worktree of commit 6802a9e with an empty build folder and ran its whole
sign-off (``make signoff``, 8 jobs). Every figure equals run 15's, and the
record check passed 17 of 17 against ``runs/signoff.csv`` as run 15 left it::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS cotinga_dqb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run 15
     - Rebuilt start
   * - Setup, worst, SS / hold, worst, FF
     - +101.1 / +9.0 ps
     - +101.1 / +9.0 ps (0.101051 / 0.00899 ns)
   * - IR drop, power at SS
     - 0.94%, 63.73 mW
     - 0.94%, 63.73 mW
   * - Placed cells, utilization, wire length
     - 54,094, 54.4%, 614.0 mm
     - 54,094, 54.4%, 614.0 mm

Run 15 kept no checksum of its DEF. The rebuilt start's files have these
SHA-256 sums, and this branch's own build and the release run of 1.1 must
reproduce them (its record compares them)::

    fcc540ba1710b23633fec1b65412e011573e5eb8f8a8ad292618d8669a2129ef  build/cotinga_dqb/final.def
    8a57b28fbf213c0b8f2bfe09d49c86183932f5d3dd27756d130d14a275fc0ca2  build/cotinga_dqb/final.v
    f0ee5609b5c66eda4db9e54f89425046e0e2908ad8ba47ac5539b83e28654638  build/cotinga_dqb/final.gds

The patch
---------

Synthesis of the patched copy gives 45,629 cells against 1.0's 45,792,
since it maps the whole block again. ``scripts/eco_cones.py`` takes the
fan-in cones of the registers whose next state changes
(``eco/xoff_hysteresis.registers``: ``in_xoff_q[3:0]`` and
``read_data_q[10:0]``) and of the eleven new ``xoff_hysteresis_q``
registers, back to registers, macros and ports. It stops early at any net
of the 1.0 final netlist that computes the same by structure from the
registers up, buffers counted as wires, and reuses it (99 of 354 leaves).
A first version matched nets against 1.0's synthesized netlist and checked
only their drivers in the database; the repair of release 1.0 had rebuilt
some of that logic, and equivalence then failed on ``read_data_q[10:0]``
and the new registers. Matching against the final netlist itself passes.

``flow/eco_patch.tcl`` disconnects the changed registers' next-state nets,
adds the new registers as scan flops, the 438 cone cells and 478 nets,
sweeps the 188 cells of the old cones that nothing reads, and places only
the new cells with every start cell locked (210 moved up to 7 um to
legal sites). The new registers follow ``xoff_threshold_q[25]`` in chain 2,
which grows from 620 to 631 flops, and take clock and scan enable from the
nearest register of the block, on three existing clk_core leaf buffers
(``clknet_leaf_178``, ``179`` and ``181``). Only the 920 touched nets lose
their wiring; the router then finished with 0 markers. Three repair rounds
(``flow/eco_repair.tcl``, one a mode) hold every start cell and every
untouched net of 1.0. A first try let them buffer any net, and the shift
round padded 15 narrowly met scan endpoints of the egress, so we confined
repair to the ECO's nets. The setup margin of the rounds is 100 ps, the
worst setup slack of 1.0, so that the new in_xoff paths cost no margin
(at 50 ps they ended at +46.7 ps on our extraction).

The sign-off
------------

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=8 THREADS=8`` on the
branch (commit 0ab4c22), 19.4 minutes from
the built 1.0 layout::

    PASS  frozen       7 of 7 items passed, 144 s
            note: placement: frozen.except allows 188 changes
            note: clock_tree: frozen.except allows 11 changes
    PASS  equiv        6 of 6 items passed, 182 s
    PASS  rtl          7 of 7 items passed, 469 s
    PASS  mutants      2 of 2 items passed, 967 s
    SIGNOFF PASS cotinga_dqb: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The [frozen] check keeps ports, pins, pin order, outline, placement and
clock tree against 1.0's final DEF, with the 188 removed cells and the 11
new clock sinks listed in ``signoff/cotinga_dqb_1_1_frozen.toml``, which
``make eco-frozen-table`` writes from the ECO stage's lists. Its figures:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - ECO figure (sign-off)
     - Value
   * - Cells added / removed / resized / moved
     - 555 / 188 / 0 / 0
   * - Nets rerouted
     - 1,461
   * - ECO stage, cones to GDS with its timing reports
     - 2.2 min (synthesis of the copy aside), against 2.7 min for release
       1.0 from synthesis to GDS, both on 8 threads

Of the 555 added cells 449 come from the patch and the rest from the
repair rounds (hold buffers and VT swaps stay on the ECO's own cells).
The sign-off command counts more rerouted nets than the patch destroyed
(920), since the router also rewired some neighbours.

Release 1.0's targets on the ECO layout. The worst slack of each mode is
the sign-off command's; the per-clock figures come from our timer on the
sign-off run's parasitics (``make eco-signoff-timing``, and
``make handoff-signoff-timing`` on the rebuilt start), which lies within
0.7 ps of it:

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Target
     - Release 1.0 (run 15)
     - Release 1.1 (run 16)
   * - Setup, SS, func and capture, worst (sign-off)
     - +101.1 ps
     - +100.9 ps
   * - Setup, SS, func: clk_core / clk_tx
     - +101.5 / +456.8 ps
     - +101.6 / +456.8 ps
   * - Setup, SS, shift: clk_core / clk_tx / scan_clk
     - +787.3 / +1,316.1 / +4,055.2 ps
     - +787.3 / +1,316.1 / +4,055.5 ps
   * - Hold, FF, every mode, worst (sign-off)
     - +9.0 ps
     - +8.9 ps
   * - Hold, FF, func: clk_core / clk_tx
     - +9.5 / +9.4 ps
     - +9.0 / +9.4 ps
   * - Insertion at SS, clk_core / clk_tx (limit 350 ps)
     - 318.0 / 301.6 ps
     - 318.1 / 301.6 ps
   * - Skew, clk_core / clk_tx (limit 80 ps)
     - 31.9 / 5.2 ps
     - 31.1 / 5.2 ps
   * - IR drop, worst rail (limit 3%)
     - 0.94%
     - 0.94%
   * - Power on the workload, SS
     - 63.73 mW
     - 63.77 mW
   * - SLVT share (limit 28%)
     - 1.1%
     - 1.4%
   * - Utilization routed, placed cells
     - 54.4%, 54,094
     - 54.5%, 54,461
   * - Scan chains
     - 16 of 620 to 621 flops
     - 16 of 620 to 631 flops (1.74%), 16,547 bits shifted
   * - Ingress latency, line rate
     - 11 cycles, 100.00%
     - 11 cycles, 100.00%
   * - Mutants all / control, coverage lines / branches
     - 96.7% / 100%, 99.5% / 98.9%
     - 96.7% / 100%, 99.5% / 99.0%
   * - Router markers, drc, lvs
     - 0, pass, pass
     - 0, pass, pass

The worst paths through the ECO's cells (``make eco-paths``, sign-off
parasitics): setup +117.2 ps at SS in func and capture, from
``xoff_hysteresis_q[2]`` through the 12-bit sum and compare to
``in_xoff_q[0]``; hold +19.8 ps at FF, the scan link from
``xoff_hysteresis_q[1]`` to ``xoff_hysteresis_q[2]``. The block's worst
setup path stays a release 1.0 path.

The mutant draw on the 1.1 RTL caught every mutant of the register block
(four drawn there) and leaves the same survivor 17, the table's inverted
write clock, which ``make mutant-proof`` now shows to be invisible at the
ports.

.. image:: 16_floorplan.png
   :width: 600

.. image:: 16_layout.png
   :width: 600

.. image:: 16_eco_cells.png
   :width: 600

The floorplan by unit, the routed signal wires at the same scale, and the
555 cells that the ECO added, between the link and table macro columns
beside the register block, with a few near the ``in_xoff`` pins on the
west edge and east of the table column.

What was not run here: the release bars (run 17 runs them from a clean
clone), and a chip-level check of the changed ``in_xoff`` arcs, which the
hand-off Liberty of 1.1 carries.
