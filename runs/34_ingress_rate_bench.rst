Run 34: the ingress-rate bench
==============================

A one-line fault in the allocator passed every CI test: the next-bank
register stepped on each cycle without an allocation in place of each
allocation (``rtl/dqb_alloc.sv``, ``end else if (!(allocate)) begin``).
Data, order and every count stay right, and only the bank that each cell
lands in changes. We ran the locked bench's ten runs on the sources in
``rtl/`` with and without the fault and compared the ports cycle by
cycle. Nine runs differ, in ``in_tready`` first and then in the timing of
the tx beats, and all ten pass, because the bench judges what leaves and
not how many accept slots were lost.

Behind stalled framers no cell is released, so the free lists run down by
allocation alone. Used in turn, the four banks run down evenly and a
pre-read address is ready to the last cell. With the fault the cells go
to two or three banks, one bank's list runs dry about half way, and
``in_tready`` then misses odd cycles with about 500 cells still free. The
new bench, ``tb/ingress_rate_tb.sv``, was written from the specification
by someone other than the RTL's author. It drives the ports alone and
requires two core cycles between accepted cells until 1,023 cells are
queued (*Cotinga-DQB specification*, section Testbench).

At commit 3364414, in the working tree::

    make ingress-rate-check ingress-rate-check-bad rel14-ingress-rate rel16-ingress-rate

===================================  ==================  ==================================
Run (seed)                           Release 1.3 RTL     1.3 with the fault
===================================  ==================  ==================================
fill (1)                             1,023 cells, no     first gap after 525 cells, 128
                                     gap, 1 free         slots lost
refill (2), first and second fill    1,023 and 1,023,    gaps after 535 and 519 cells, 114
                                     no gap, 1,024 free  and 115 slots lost
                                     after each drain
one_onu (3), ONU 208                 1,023 cells, no     first gap after 515 cells, 254
                                     gap                 slots lost
===================================  ==================  ==================================

The same runs pass on 1.4's RTL at 0.9186 ns and on 1.6's. Verilator,
on 1.3's RTL and on the faulty copy, gives the same lines as the
four-state simulator. From the bad check::

    rotation_on_idle, fill: BENCH FAIL fill at 2850.436 ns: fill 1: 4 core cycles between accepted cells after 525 cells accepted
    rotation_on_idle, one_onu: BENCH FAIL one_onu at 2829.002 ns: fill 1: 4 core cycles between accepted cells after 515 cells accepted
    rotation_on_idle, refill: BENCH FAIL refill at 2871.870 ns: fill 1: 4 core cycles between accepted cells after 535 cells accepted
    ingress-rate-check-bad: 1 of 1 bad copies caught by every run

Each fill first gives each stalled channel the four cells that it takes
(DEQUEUE_COUNT rises by four), since their release could hold
``in_tready`` low for a cycle and their return would leave the banks
uneven in the last few cells. A first version of the bench without that
step saw the unfaulted RTL lose one slot in 8 of 20 seeds, which the
specification allows.

The sign-off configurations of 1.3 to 1.6 list the bench as an extra
bench. CI, from a clean clone of commit 3364414 with an empty HOME and
THREADS=8, gave 6 passed, 0 failed in 1,738 s, with the ingress-rate bench
on 1.3, 1.4 and 1.6 and the bad check among its steps. Its sign-off step
on 1.3, with the extra bench::

    PASS  coverage     3 of 3 items passed, 198 s
    PASS  mutants      2 of 2 items passed, 456 s
    mutants all pass 96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent)
    mutants control pass 100 % (at least 70), 20 of 20 caught (1 others proved equivalent)

The fault is not among the 50 mutants that the sign-off command draws, and
the figures equal run 32's. Coverage stays at 99.8% of lines and 99.2% of
branches. In the working tree, the coverage checks of 1.4's and 1.6's
configurations (``signoff run ... --only coverage``) ran the bench's three
runs as extra runs, each ending in BENCH PASS (1.4's at 0.9186 ns), and
passed at 99.8% and 99.2%.

No layout, RTL or constraint changed, so the current layouts and their
sign-off (runs 32 and 33) stand. The bench's author noted that the
specification derives HELD_LIMIT's bound of 1,022 from the two cells that
``in_tready`` needs free, while a fill queues 1,023; that is listed among
the open items.
