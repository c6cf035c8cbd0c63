Run 19: release 1.2 as a metal-only ECO on the spare base
=========================================================

Release 1.2 adds XOFF_FORCE (0x014, [3:0]), which holds ``in_xoff[c]``
high from the register's next state, and ID 0x0DB0_0102. The sources are
release 1.0's with ``eco/xoff_hysteresis.patch`` and then
``eco/xoff_force.patch`` applied to a copy (``build/cotinga_dqb_1_2/src``).
The layout starts from the spare base of run 18 and changes only wires and
vias (``eco/metal_eco.mk``).

The patch
---------

No tool computes a functional patch, so the change is written as logic
(``eco/xoff_force_eco.sv``): the four FORCE registers, the decode of 0x014
for their write and for reads, their reset, the OR into the next state of
``in_xoff_q``, the read-mux bits [3:0] and the ID's minor bits. Its inputs
and outputs are nets of the spare base (``eco/xoff_force_eco.ports``): the
QN nets of the access registers, the old next-state nets of
``in_xoff_q[3:0]`` and ``read_data_q[3:0]``, whose D pins take the patch's
outputs instead, and a net of the core reset's buffer tree. Synthesis maps
it with every cell barred but the spares' kinds: 52 cells (21 AND2, 9 OR2,
6 INV, 4 NAND2, 3 NOR2, 3 AO22, 2 OAI22 and 4 flops on the spare scan
flops). ``scripts/spare_eco.py`` settles each cell at the mean of its
neighbours and binds it to the nearest free spare of its kind: mean
distance 15.9 um, longest 49.1 um. equiv and rtl, below, prove the result
against the resynthesized 1.2 netlist and the 1.2 RTL.

``flow/metal_eco.tcl`` moves the used spares' inputs from their tie nets
to the patch's nets and the registers' D pins to the patch outputs, and
adds, removes, moves and resizes nothing; it fails if any cell's master,
place or orientation differs from the start. The four FORCE flops join
chain 2 after ``u_regs.onu_request_q`` by wire (620 to 635 flops, spread
2.36%), and their clock pins leave their ties for three existing clk_core
leaf nets (``clknet_leaf_162``, ``170`` and ``184``). Only the 128 touched
nets lose their wiring, and they are routed with every other wire held as
in run 18. One more route clears the markers left, which moved 14 other
nets. Router markers 0, antenna violations 0.

====================================  ===========================================
ECO figure (sign-off)                 Value
====================================  ===========================================
Cells added, removed, resized, moved  0, 0, 0, 0
Nets rerouted                         142 (52 new, 90 of the spare base)
Layers changed                        M1 to M7 and V1 to V6; base layers none
Spares used / left                    52 / 852 (tie cells stay in place)
Run time, spare-base GDS to 1.2 GDS   1 min 34 s (8 threads), against 1 min 32 s
                                      for 1.1's ECO from the 1.0 GDS
====================================  ===========================================

Spares used near the change, by cluster (``eco/spare_map_1_2.csv``):

==================  ============  ======  ====
Cluster             Kind          Used    Left
==================  ============  ======  ====
c00                 registers          4    41
c01                 registers         20    25
c02                 registers         11    34
c19                 west ports         4    21
c20                 west ports         2    23
c38                 cover              7     9
c03, c23, c26, c42                1 each
==================  ============  ======  ====

Sign-off
--------

``signoff run signoff/cotinga_dqb_1_2.toml -j 8 --record`` at commit
f605e35 (the layout of this commit is the same, DEF
162f86d736ff17fca90a2afcb29074bacb54cbeb0d42a0804d104dc45990181c)::

    PASS  frozen       8 of 8 items passed, 180 s
    PASS  slack        54 of 54 items passed, 406 s
    PASS  rtl          7 of 7 items passed, 649 s
    PASS  equiv        6 of 6 items passed, 948 s
    PASS  mutants      2 of 2 items passed, 1363 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS cotinga_dqb: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

[frozen] keeps base_layers, ports, pins, pin order, outline, placement
and clock tree against the spare base's DEF, and names the four FORCE flops
as the clock tree's new sinks (``signoff/cotinga_dqb_1_2_frozen.toml``,
written by ``make rel12-frozen-table``).

============================  ================  ================  ================
Target                        Run 17 (1.1)      Run 18 (base)     Run 19 (1.2)
============================  ================  ================  ================
Setup, SS, clk_core           +100.9 ps         +100.9 ps         +39.3 ps
Setup, SS, clk_tx             +456.8 ps         +456.8 ps         +456.8 ps
Setup, shift SS, scan_clk     +4,055.5 ps       not tabled        +4,054.7 ps
Hold, FF, clk_core / clk_tx   +9.0 / +9.4 ps    +8.8 ps (all)     +8.8 / +9.4 ps
Insertion SS, core / tx       318.1 / 301.6 ps  same tree         318.1 / 301.6 ps
Skew, core / tx               31.1 / 5.2 ps     same tree         30.9 / 5.2 ps
IR drop, VDD                  0.94%             0.94%             0.94%
Power at SS (workload)        63.77 mW          63.78 mW          63.79 mW
SLVT share                    1.4%              1.3%              1.3%
Utilization                   54.51%            54.90%            54.90%
Chains                        620 to 631        620 to 631        620 to 635
Latency, line rate            11, 100%          11, 100%          11, 100%
Mutants, all / control        96.7%, 100%       96.7%, 100%       96.7%, 100%
Coverage, lines / branches    99.5%, 99.0%      99.5%, 99.0%      99.5%, 99.0%
============================  ================  ================  ================

Per mode and clock on the sign-off parasitics (``make rel12-signoff-timing``):
func and capture clk_core +38.4 / +27.7 ps at SS (setup / hold), +221.2 /
+8.8 ps at FF; clk_tx +456.8 / +35.0 and +686.5 / +9.4 ps; shift clk_core
+787.3, clk_tx +1,316.1, scan_clk +4,054.7 ps of setup at SS, and +8.8 ps
of hold on scan_clk at FF. Our own timing reads 0.9 ps below the sign-off's
39.3 ps on the worst path.

New paths (``make rel12-paths``, sign-off parasitics):

================================================  =========  =========================================
Path                                              Slack      Worst
================================================  =========  =========================================
Setup through the used spares, SS                 +38.4 ps   ``xoff_hysteresis_q[2]`` to ``in_xoff_q[0]``
Hold through the used spares, FF                  +30.3 ps   FORCE flop ``spare_c01_sdfh3`` to the next
                                                             flop of chain 2
Setup from the FORCE flops, SS                    +504.7 ps  to ``in_xoff_q[0]``
Setup into the FORCE flops, capture SS            +115.2 ps  from ``access_address_q[6]``
``in_xoff`` outputs, setup SS                     +163.0 ps
``in_xoff`` outputs, hold FF                      +40.7 ps
================================================  =========  =========================================

The ECO cost 61.6 ps of setup on the hysteresis path into ``in_xoff_q[0]``.
That path's old next-state logic sits at x 67 to 70 um and the flop at x
8.8, so the D net was already a 60 um wire. The OR that now ends it went to
``spare_c02_or20`` at (49.6, 96.1), 24 um off that wire, the nearest free
OR2 to the mean of its neighbours. Two other bindings pulled the four ORs
onto the wire (neighbours' pull weighted by eight on the old next-state
nets, and a cost of each net's stretched bounding box, critical cells
first). They pushed the decode into farther spares and our placement
estimate of the worst new path fell from +52.1 ps to -1.5 and -12.6 ps,
so the first binding stands. What limits it is the one to four OR2 of each
cluster along that wire; a binding driven by timing is not done.

Checks of the project
---------------------

* ``make rel12-checks``: floorplan check 35 passed; scan shift through 16
  chains of 620 to 635 flops, 16,607 bits, 0 failures; two pulses per
  capture on the final netlist; the four-state reset check on the 1.2 RTL,
  26,354 checks, 0 failed.
* ``make rel12-handoff``: 52 views, 0 faults, the spare map among them.
* ``make rel12-bench-bad``: all 12 bad copies of the 1.2 register block
  fail in the runs named for them (4 min 47 s).
* ``make mutant-proof mutant-proof-bad``: the macro step is now a proof as
  well (``formal/README.rst``).

Not run or unchecked
--------------------

* DRC ran on a sample of 84 of 420 windows.
* The binding is by distance, not by timing.

.. image:: 19_spares_used.png
   :width: 600

Every spare and tie cell of release 1.2, with rings on the 52 spares that
the ECO used.
