Run 32: the drain across a tx reset and the trees to the spine, in every current layout
=======================================================================================

Two faults held in releases 1.3 to 1.6. A migration's drain could end
inside a tx reset, and the fast trees reached their port registers 51 to
69 ps before the chip's 350 ps spine, which the clock report did not see.
This run mends both and builds the four layouts anew, each to GDS with
8 threads, then signs each off with ``--record``
(``make -k signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=12 THREADS=8``).
A layout from synthesis to GDS took 6 to 10 minutes.

The drain
---------

The slots took the accepted count as reached in every cycle, also while
the old channel's FIFO was clearing. The clear zeroes the count, and zero
minus a recorded count of 34 to 63 lies in 1 to 30 modulo 64, so the
drain ended as soon as the tx side's clear reached the core, inside the
reset. ``eco/drain_clear.patch`` adds the FIFO's clear state
(``clearing``, its request to ``cleared``) to the slots' test. The bench
``tb/drain_reset_tb.sv``, written from the interface and the
specification, sweeps the FIFO position P over 0 to 63 with N = 0, and
four positions with N = 1 us, from a fresh reset each time::

    unmended: drain reset: P 0 to 63, 68 runs, 34 failed, ... failing P: 17 18 ... 48 24(N 1) 40(N 1), 34 errors
    ERROR: tb/drain_reset_tb.sv:203: drain reset, P 17, N 0 us, at 55945.133 ns: resume of ONU 5 24.6 ns after rst_tx_n fell, while rst_tx_n is low
    1.3: drain reset: P 0 to 63, 68 runs, 0 failed, resume 15.4 to 18.6 ns after the reset at N 0, 1081.7 to 1489.0 ns at N 1 us
    1.4: drain reset: P 0 to 63, 68 runs, 0 failed, resume 13.9 to 16.6 ns after the reset at N 0, 1268.7 to 1620.5 ns at N 1 us
    1.6: drain reset: P 0 to 63, 68 runs, 0 failed, resume 15.4 to 18.6 ns after the reset at N 0, 1081.7 to 1489.0 ns at N 1 us

``make drain-reset-check-bad`` builds 1.3's sources without the mend and
fails as it must. The grade's proofs (core tick, room flag, FIFO clears)
pass on the mended sources.

The spine
---------

The clock report now marks the port registers, the flops on the paths of
``in_*`` (314 on clk_core) and ``tx*`` (164 on clk_tx), and fails a
domain whose mean late arrival at SS lies more than 5 ps from 350 ps in
any mode. On release 1.3's layout built by the earlier flow it fails
every domain in every mode::

    FAIL core func SS: port registers early, 285.3 ps against the spine's 350 +- 5 ps
    FAIL core shift SS: port registers early, 273.8 ps against the spine's 350 +- 5 ps
    FAIL tx func SS: port registers early, 286.2 ps against the spine's 350 +- 5 ps
    FAIL tx shift SS: port registers early, 282.7 ps against the spine's 350 +- 5 ps

The tree stage pads each fast tree after its controller until the port
registers' estimated mean reaches 350 ps plus what the estimate overstates
the routed tree, and ``flow/spine_trim.tcl``, after the ECO rounds, sets
the thresholds of those pads and of each controller's one-mode cells (its
clock gate, its feed pads and scan feed buffer) on the extracted wires.
A threshold keeps the footprint, so no wire changes. The estimate's
excess came from each arrangement's first layout:

=============  ==============  ===============  ==============================
Arrangement    clk_core        clk_tx           First layout with the pads
=============  ==============  ===============  ==============================
Columns        22 ps           17 ps            release 1.3: 345.6 ps estimated,
(1.3, 1.4)                                      323.3 ps routed (clk_tx 349.0,
                                                332.5)
Row (1.5)      0 ps            17 ps            clk_core 372.6 ps routed
                                                against an aim of 372 ps
Pairs (1.6)    0 ps            12 ps            clk_core 374.1 ps routed against
                                                372; scan_clk 9.5 ps ahead of
                                                the PLL clock, which its feed
                                                now aims to make up
=============  ==============  ===============  ==============================

The trim on each final layout, port registers' mean late arrival at SS
with the mux on the PLL clock and on scan_clk, from ``logs/spine_trim.log``:

=======  ========  =====================  =====================
Release  Clock     Before the trim, ps    After, ps
=======  ========  =====================  =====================
1.3      clk_core  351.0, 350.7           351.0, 350.7
1.3      clk_tx    351.9, 343.9           348.1, 348.9
1.4      clk_core  362.7, 355.3           351.3, 348.5
1.4      clk_tx    352.1, 348.1           348.3, 348.1
1.5      clk_core  351.4, 352.2           351.4, 352.2
1.5      clk_tx    346.0, 341.5           350.2, 349.0
1.6      clk_core  351.0, 363.4           350.7, 348.7
1.6      clk_tx    349.3, 345.6           349.1, 349.2
=======  ========  =====================  =====================

The clock report on the final layouts then passes every domain in every
mode, the worst mean 2.2 ps from 350 ps (1.5, clk_core in shift)::

    1.3: core   func     SS     clk_core    9646     12   314    351.0    378.9    339.2     39.7 ... pass
    1.3: tx     shift    SS     scan_clk     231      0   164    348.9    350.1    344.9      5.2 ... pass
    1.5: core   shift    SS     scan_clk    9646     12   314    352.2    382.2    310.3     71.9 ... pass
    1.6: core   shift    SS     scan_clk    9650     16   314    348.7    368.5    306.0     62.5 ... pass

``make clock-report-bad`` moves the spine to 400 and 300 ps and finds
every domain early, then late, in every mode (6 of 6 each), so it fails
as it must; on 1.5's layout with every clock gate back on ICGx1 the
report fails on clk_core's skew, 162.3 ps.

.. image:: 32_spine.png
   :width: 400

Release 1.3's final layout with the spine pads and the controllers'
one-mode feed cells ringed, on the south edge beside ``clk_core``,
``scan_clk`` and ``clk_tx`` (``32_layout.png`` has its routed wires).

Release 1.4
-----------

The spine-length tree put 1.4's ingress inputs at -14.5 ps (251
endpoints). Against the mean register, an ingress register near the west
edge is about 22 ps early at SS and 16 ps late at FF, the longer tree
adds derate on both sides, and each input's one hold cell had climbed to
an RVT HB4 (105 ps at SS for 35 ps at FF). Three changes, each judged on
a full layout:

===================================================  ==================  ====================
Layout                                               Ingress setup       Hold at FF
===================================================  ==================  ====================
The spine pads alone, one hold cell (an RVT HB4 on   -14.5 ps, 251       +8.6 ps
264 inputs)                                          endpoints
Two SLVT cells past one SLVT HB4 (595 cells on 298   -6.8 ps, 214        +6.4 ps (clk_tx)
inputs)
The ECO also steps hold cells down in size and       -7.0 ps, 219        +6.4 ps (clk_tx)
takes short registers to SLVT
The ECO aims setup 8 ps over zero                    -1.6 ps, 8          +6.4 ps (clk_tx)
The ECO aims setup 14 ps over zero                   -2.2 ps, 8          +6.4 ps (clk_tx)
The ingress hold cells step down to a hold           +1.3 ps, 0          +2.9 ps (clk_core)
estimate of -4 ps
===================================================  ==================  ====================

The last three follow from the ECO rounds' own error on these inputs: the
capture round forecast -0.1 ps where the extracted wires gave -5.4 ps, and
the rounds kept hold at 2 ps where the final layout shows at least 8.5 ps
on clk_core. Slack is from the
flow's final report; sign-off's is in the table below.

Sign-off
--------

The first sign-off of 1.3 failed on two slew pins alone, two hold buffers
that leakage recovery had taken to RVT::

    fail slew/func/SS: 2 pins over; worst hold9439/Y 0.3556 ns (at most 0.32), hold9445/Y 0.326 ns (at most 0.32)
    SIGNOFF FAIL cotinga_dqb_1_3 (not signed off): 28 passed; failed: electrical; not applicable: antenna, rebuilt, levels, faults, record

Release 1.3 now takes 1.5's and 1.6's slew aim for leakage recovery
(``flow/settings_1_3.tcl``). Its layout was built again with it, and the
four sign-offs then passed, each writing its figures with ``--record``::

    SIGNOFF PASS cotinga_dqb_1_3: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS cotinga_dqb_1_4: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS cotinga_dqb_1_5: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS cotinga_dqb_1_6: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The record check had nothing to compare, since ``--record`` writes the
figures. Release 1.4's hand-off pulse log now reads
``occ_netlist_tb: clk_core at 0.9186 ns``, from its own folder.

============================  ================  ================  ================  ================
Sign-off, run 32              1.3               1.4               1.5               1.6
============================  ================  ================  ================  ================
Setup, func and capture, SS   +38.5 ps          +2.9 ps           +33.2 ps          +32.1 ps
Setup, shift, SS              +810.6 ps         +652.7 ps         +808.4 ps         +779.1 ps
Hold, worst                   +9.9 ps           +1.1 ps           +6.6 ps           +2.5 ps
Skew, core and tx             39.7, 5.2 ps      75.7, 8.9 ps      71.9, 5.0 ps      62.5, 3.6 ps
Latest sink, SS               378.9, 350.1 ps   381.8, 355.8 ps   382.2, 352.9 ps   370.5, 350.7 ps
IR drop                       0.94%             1.13%             0.66%             0.94%
Placed instances              45,065            42,123            42,273            43,047
Power, mW                     55.886            64.569            55.899            71.044
Leakage, mW                   1.4387            1.4933            1.4539            1.9727
============================  ================  ================  ================  ================

What was not run: the hold-cause and class-timing tables of 1.4, 1.5 and
1.6 (``rel16-hold-causes`` and the others) on the new layouts, and the
macro margin tables. The bench's mutant and coverage figures come from
the sign-off's own runs on each release's RTL.
