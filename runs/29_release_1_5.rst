Run 29: release 1.5
===================

A clean clone of commit 72877a1 with ``build/`` linked to an empty cache
folder, 8 threads::

    make signoff SIGNOFF_FLAGS=--release THREADS=8

From the empty folder to the last step took 158 minutes, with three
sign-offs of 25 to 38 minutes each; for its first 20 minutes CI and an
early sign-off of release 1.5 ran beside it. It built every layout, signed
off releases 1.3, 1.4 and 1.5 with the release bars, one after the other,
and timed each on its sign-off run's parasitics. Release 1.5's checks and
the three verdicts::

    handoff: 53 views in build/cotinga_dqb_1_5/handoff, 0 faults
    check_floorplan: 53 passed, 0 failed
    scan_shift_tb: 16 chains of 621 to 622 flops, 15 inverting, 1646 shift cycles, 16399 bits compared, 0 failures
    occ_netlist_tb: 2 pulses expected per capture, 0 failures
    reset_x_tb: 26354 checks, 0 failed, 256 beats
    SIGNOFF PASS cotinga_dqb_1_3: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS cotinga_dqb_1_4: 30 passed; not applicable: antenna, rebuilt, levels, faults
    PASS  record       17 of 17 items passed
    SIGNOFF PASS cotinga_dqb_1_5: 30 passed; not applicable: antenna, rebuilt, levels, faults
    timing_table: 0 failing endpoints
    handoff: 81 views in build/cotinga_dqb_1_5/handoff, 0 faults

Releases 1.3 and 1.4 passed their record checks with 18 of 18 and 17 of
17 items. The record check compares each release's figures with its
recorded rows, release 1.3's with run 22's, 1.4's with run 26's and 1.5's
with run 28's. All passed, so the changed floorplan, tree, routing and leakage scripts
moved no recorded figure of 1.3 or 1.4. Every final DEF has the SHA-256
sum of the builds before it, release 1.5's that of run 28:

==================  ========
Layout              SHA-256
==================  ========
Release 1.0         fcc540ba
Release 1.1         5111aa11
Spare base          f82e6f81
Release 1.2         162f86d7
Release 1.3         66efd24c
Release 1.4         b2289d78
Release 1.5         34871a20
==================  ========

CI from a clean clone of commit a404e19 with an empty HOME (``.ci/run``
with THREADS=4) gave 6 passed, 0 failed in 1,178 s; it now places
releases 1.3, 1.4 and 1.5 and checks the floorplans of 1.3 and 1.5.
