Run 31: release 1.6
===================

A clean clone of commit 17bc76b with ``build/`` linked to an empty cache
folder, 8 threads::

    make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=8 THREADS=8

From the empty folder to the last step took 119 minutes, with four
sign-offs of 20 to 27 minutes each; for its first 19 minutes CI ran
beside it. It built every layout, signed off releases 1.3, 1.4, 1.5 and
1.6 with the release bars, one after the other, and timed each on its
sign-off run's parasitics. Release 1.6's checks and the four verdicts::

    handoff: 53 views in build/cotinga_dqb_1_6/handoff, 0 faults
    check_floorplan: 58 passed, 0 failed
    scan_shift_tb: 16 chains of 621 to 622 flops, 15 inverting, 1646 shift cycles, 16399 bits compared, 0 failures
    occ_netlist_tb: 2 pulses expected per capture, 0 failures
    reset_x_tb: 26354 checks, 0 failed, 256 beats
      Of those cells 17227 are proven and 0 are unproven.
    1232 ports on either side, of which 24 are pins of the cell banks
    bank pair: 200000 cycles, 105023 reads compared (53850 in hot phases), 69928 writes, 0 mismatches
    SIGNOFF PASS cotinga_dqb_1_3: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS cotinga_dqb_1_4: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS cotinga_dqb_1_5: 30 passed; not applicable: antenna, rebuilt, levels, faults
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS cotinga_dqb_1_6: 30 passed; not applicable: antenna, rebuilt, levels, faults
    timing_table: 0 failing endpoints
    handoff: 81 views in build/cotinga_dqb_1_6/handoff, 0 faults

Releases 1.3, 1.4 and 1.5 passed their record checks with 18 of 18, 17 of
17 and 17 of 17 items, against runs 22, 26 and 28, and release 1.6 with 17
of 17 against run 30: the scripts changed for 1.6 (macro arrangement, the
tree stage's macro pin count and ladder margin, the memory derate, the
optional prefetch region) moved no recorded figure. Every final DEF has
the SHA-256 sum of the builds before it, release 1.6's that of run 30:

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
Release 1.6         c1cc6879
==================  ========

Release 1.6's figures are run 30's: setup +27.9 ps, hold +7.0 ps, power
70.779 mW, IR drop 0.97%, 42,979 cells.

CI from a clean clone of the same commit with an empty HOME (``.ci/run``
with THREADS=4) gave 6 passed, 0 failed in 1,142 s. It now places
releases 1.3, 1.5 and 1.6, one of each macro arrangement, checks their
floorplans, and runs 1.6's RTL proof and bank wrapper check. Release 1.4
is placed only by ``make signoff``.
