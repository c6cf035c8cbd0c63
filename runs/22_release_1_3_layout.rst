Run 22: release 1.3, clock gates in a new layout of release 1.2
===============================================================

Release 1.3 keeps release 1.2's function and puts clock gates on the
register groups that load in few cycles (run 21). The sources are 1.2's
with ``eco/clock_gating.patch`` applied after the two released patches
(``build/cotinga_dqb_1_3/src``). The layout is built by release 1.0's
stages with three additions: the pins of 1.2's final layout
(``eco/pins_1_2.def``), spare cells after placement
(``flow/place_spares.tcl``) and leakage recovery after the repair rounds
(``flow/leakage_recovery.tcl``). The gates are handled in the tree stage
(``flow/cts.tcl``).

The RTL change
--------------

266 gates in the RTL stop the clock of 7,623 of the 9,947 flops. Each
enable is the group's own 1.2 load condition, with the core reset only
where the registers have a reset value. The locked bench passes all ten
runs of ``eco/design_1_3.json`` (``make rel13-bench``), with line rate
100% and latency 11 cycles as in 1.2, and the four-state reset run gives
26,354 checks with none failed. ``make rel13-bench-bad`` builds 13 bad
copies of the patch, and every one fails its named check (22 named runs).
Among them are an enable without its reset term (three groups), the reset
term in the FIFO storage gates, the counters gated on the register write,
and gates with the test enable tied off, which fail the scan shift of
their own netlists while the unchanged copy passes it.

The egress FIFO's storage became a packed array in this run. With an
unpacked one, written by sixteen processes on their own gated clocks, the
sign-off command's RTL reader inferred a memory that it could not map, and
the rtl check ended in an error. Synthesis now names those registers
``storage_q[k]`` with *k* = 27 x entry + bit, where 1.2 has
``storage_q[entry][bit]``; the equiv check pairs them.

The tree
--------

The first trees missed the 350 ps insertion by far, and each attempt is
kept here with its cause. Figures are mean sink arrivals of clk_core at SS
on placement parasitics, where release 1.0's tree gives 309.7 ps.

======================================  ========  =========================================
Attempt                                 Mean      What limited it
======================================  ========  =========================================
RTL's ICGx1, builder as for 1.0         582.1 ps  the builder passes through the gates and
                                                  delays every register to match the slow
                                                  ICGx1 groups (slew 1,118 ps)
Gates sized for their load first        351.2 ps  gate groups spread over 150 to 270 um
                                                  (the RTL splits by bit range)
Gates moved above their leaf buffer     404.7 ps  the added gate pins (2.1 fF each) slow
                                                  the nets above the leaves
Gates in place of the builder's leaves  398.4 ps  1,987 gates, one enable per leaf
Regrouped by place, sized, DC sizes     335.1 ps  the router closes rings through the split
                                                  clock pin of the double-width sizes
Regrouped, ICGx2 to ICGx5               341.6 ps  routed: 367.7 ps func, 389.1 ps shift
Same, trunk in SLVT, no pad overshoot   308.1 ps  this run: 316.6 ps func, 305.1 ps shift
======================================  ========  =========================================

The builder's options ``-max_skew``, ``-no_timing`` and
``-no_insertion_delay``, smaller gate groups, a larger controller gate and
larger buffers in front of the gates each moved the mean by less than
5 ps or made it later. The tree as built regroups each enable's registers
by place (at most 24 within 40 um to a gate), sizes the gates ICGx2 to
ICGx5 in LVT ahead of the tree and up again for 35 ps of slew after it,
lets the builder balance through them, and puts the 89 clk_core buffers
above the leaves in SLVT. A scan lockup latch behind a gate goes onto the
gate's input. The core scan feed is no longer padded past the PLL feed: on
routed parasitics that pad came out 20 ps slower than placement estimated.

=========  =====  =========  =========  =========  =========  =========
Gates      Total  ICGx2      ICGx3      ICGx4      ICGx5      Registers
=========  =====  =========  =========  =========  =========  =========
This run   603    103        31         43         426        7,623
=========  =====  =========  =========  =========  =========  =========

The clock report of the final layout (``make rel13-clock-report``) passes
in every mode. With every gate back on the RTL's ICGx1 it fails as it
must (``make rel13-clock-report-bad``: 397.7 ps and 124.4 ps of skew).

========  =====  =============================  =============================
Domain    Mode   Release 1.2 (run 19), SS       Release 1.3 (this run), SS
========  =====  =============================  =============================
clk_core  func   318.1 ps, skew 30.9 ps         316.6 ps, skew 43.3 ps
clk_core  shift  307.2 ps                       305.1 ps, skew 43.3 ps
clk_tx    func   301.6 ps, skew 5.2 ps          288.4 ps, skew 9.9 ps
========  =====  =============================  =============================

At FF the insertion is 200.3 ps for clk_core and 168.8 ps for clk_tx. The
7,623 registers behind gates arrive between 278.8 and 316.6 ps (func,
SS).

Sign-off
--------

``signoff run signoff/cotinga_dqb_1_3.toml -j 8 --record`` on the layout
that commit a4da798 builds::

    PASS  frozen       4 of 4 items passed, 160 s
    PASS  equiv        6 of 6 items passed, 347 s
    PASS  slack        54 of 54 items passed, 324 s
    PASS  rtl          7 of 7 items passed, 461 s
    PASS  power        5 of 5 items passed, 823 s
    PASS  clocks       27 of 27 items passed, 880 s
    PASS  mutants      2 of 2 items passed, 1461 s
    PASS  goals        5 of 5 items passed, 0 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS cotinga_dqb_1_3: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

[frozen] keeps ports, pins, pin order and outline against 1.2's final
layout. An earlier build of this run placed its pins afresh and failed it
(187 pins moved, 114 out of order), so the floorplan now takes every
signal pin from ``eco/pins_1_2.def``, which ``make rel13-pin-check``
compares with 1.2's final layout. equiv proves the layout against 1.2's
resynthesized netlist with the gates as enables, and rtl against the 1.3
RTL.

Before and after
----------------

Release 1.2's figures are those of run 19 (its layout, rebuilt unchanged
in run 20). Power is the sign-off's, on the workload at SS.

=====================================  ==================  ==================
Figure                                 Release 1.2         Release 1.3
=====================================  ==================  ==================
Power, whole block                     63.785 mW           55.848 mW
Macros (estimate)                      48.732 mW           48.733 mW
Standard cells                         15.053 mW           7.115 mW (47.3%)
Internal, switching                    40.704, 4.406 mW    34.235, 2.972 mW
Clock, sequential, combinational       4.125, 8.771,       2.694, 2.668,
                                       2.157 mW            1.752 mW
Leakage                                1.4755 mW           1.4409 mW
Clock network, clocks alone: tree,     4.108, 0, 8.296 mW  2.302, 0.327,
gates, register clock pins                                 2.051 mW
Cells, final (taps, fill aside)        55,936              44,722
Cells at placement                     50,463 (1.0)        38,772
Cell area                              8,022.1 um2         7,212.6 um2
Wire length                            624.7 mm            578.4 mm
Utilization                            54.9%               53%
Spare and tie cells                    904 + 571           856 + 541
Hold buffers                           2,523               3,261
Setup, SS                              +39.3 ps            +33.0 ps
Hold, FF                               +8.7 ps             +8.9 ps
IR drop                                0.94%               0.94%
SLVT share                             1.3%                0.6%
Scan chains                            620 to 635 flops    621 to 622 flops
Latency, line rate                     11 cycles, 100%     11 cycles, 100%
Mutants, all and control               96.7%, 100%         96.7%, 100%
Lines, branches covered                99.5%, 99.0%        99.8%, 99.2%
=====================================  ==================  ==================

Standard-cell power by unit, the registers and the logic that reaches
them (``make power-breakdown`` with ``POWER_PLAN_LAYOUT`` and
``POWER_PLAN_SIGNOFF`` set to each release):

==================  ===========  ===========
Unit                1.2, mW      1.3, mW
==================  ===========  ===========
Clock tree, gates   4.125        2.695
Prefetch            3.388        0.714
Egress FIFOs        2.096        0.685
Queue pipeline      1.638        0.490
Ingress             1.093        0.547
Migration           0.949        0.378
Schedulers          0.435        0.442
Register block      0.341        0.091
Hold buffers        0.213        0.248
==================  ===========  ===========

The setup figure is set by a path into the prefetch from a FIFO pointer
synchronizer (func and capture, SS), hold by ``tx1_tready`` into the
egress valid register (FF). Worst slack at the gates' enables (``make
rel13-gating``, on the sign-off parasitics): setup +217.4 ps and hold
+159.5 ps at SS, setup +627.2 ps and hold +70.0 ps at FF, in func and
capture. In shift every gate is open; the layout's sessions, which hold the
test enables at 0 there, give the same figures.

Leakage recovery moved 1,308 of 1,540 LVT and SLVT cells to RVT (1.496 to
1.441 mW in the flow's own estimate), with no path below 25 ps of setup
slack in func, capture or shift at SS.

Mutants: 29 of 30 caught, and 20 of 20 in control logic. Survivor 18
inverts the write clock of table half 0 at its macro, the same fault as
release 1.2's survivor 17, in ``dqb_sram_table``, which release 1.3 does
not change. The project's proof that it is invisible at the ports (``make
mutant-proof``) was written for 1.2's sources and was not run again on
1.3's. No mutant survives by holding a gate open. In an earlier mutant run
on the same RTL, with another draw, a control mutant in the migration's
FIFO-clear test also survived (the channel bit of slot 7's
``fifo_cleared`` index inverted); every FIFO clear comes from the shared
resets, so the four channels' ``fifo_cleared`` agree in every cycle, which
we reason but have not proved.

Hold buffers
------------

``scripts/hold_buffers.py`` classes the hold buffers by the endpoints that
they serve:

====================================  =======  =======
Class                                 1.2      1.3
====================================  =======  =======
Macro data, address and enable pins   1,154    1,614
Input ports to their registers          983      673
Scan-in pins on shift paths             252      803
Crossings between clock domains         132      153
Register to register, one domain          2       13
Other                                     0        5
Total                                 2,523    3,261
====================================  =======  =======

No class got a fix at its cause in this release, and the count rose by
738. The macro class needs the macros clocked earlier than the registers
that write them, but the write side's worst setup is only +29.9 ps at SS,
so that fix would trade the buffers for setup misses. The scan class grew
with the skew (43.3 ps against 30.9 ps): chains stitched before the tree
hop between registers behind different gates. Stitching the chains again
by clock arrival after the tree would remove most of them, and is not
done. The port class fell by 310 with the new placement.

Not run or open
---------------

* The flow's shift sessions hold the test enables of 504 of the 603 gates
  at 0 (``time_gated_registers``); the other 99 sit behind inverter pairs
  of the ``scan_en`` tree, which its trace does not follow. The layout
  tool's timer passed their clocks all the same (the shift clock report
  reaches all 9,646 sinks), and sign-off times shift from its own
  constraints.
* Insertion at SS is 316.6 ps against 318.1 ps in 1.2, but skew rose to
  43.3 ps.
* Utilization and the cell count are below the plan's 50,000 placed
  instances: the gates removed about 7,600 hold multiplexers
  (``PREFETCH_DEPTH`` 3, nothing padded).
