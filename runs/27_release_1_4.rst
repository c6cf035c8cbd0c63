Run 27: release 1.4
===================

A clean clone of commit 7812e1e with ``build/`` linked to an empty cache
folder, 8 threads::

    make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=8 THREADS=8

From the empty folder to the last step took 75 minutes. It built every
layout, signed off release 1.3 and then release 1.4 with the release
bars, and timed each on its sign-off run's parasitics::

    check_floorplan: 35 passed, 0 failed
    scan_shift_tb: 16 chains of 621 to 622 flops, 6 inverting, 1646 shift cycles, 16390 bits compared, 0 failures
    occ_netlist_tb: 2 pulses expected per capture, 0 failures
    reset_x_tb: 30042 checks, 0 failed, 256 beats
    PASS  record       18 of 18 items passed
    SIGNOFF PASS cotinga_dqb_1_3: 30 passed; not applicable: antenna, rebuilt, levels, faults
    PASS  record       17 of 17 items passed
    SIGNOFF PASS cotinga_dqb_1_4: 30 passed; not applicable: antenna, rebuilt, levels, faults
    timing_table: 0 failing endpoints
    handoff: 81 views in build/cotinga_dqb_1_4/handoff, 0 faults

The checks shown are release 1.4's; release 1.3's gave its own figures of
run 23 (26,354 reset checks, 15 inverting chains). The record check
compares each release's figures with its recorded row: release 1.3's
with run 22's and release 1.4's with run 26's, and both passed, so the new
constraint files, settings and scripts moved no recorded figure of 1.3.
Every final DEF has the SHA-256 sum of the builds before it:

==================  ========
Layout              SHA-256
==================  ========
Release 1.0         fcc540ba
Release 1.1         5111aa11
Spare base          f82e6f81
Release 1.2         162f86d7
Release 1.3         66efd24c
Release 1.4         b2289d78
==================  ========

With the release bars, mutants and coverage count the design's own bench
alone: 96.7% and 100% of mutants, 99.8% of lines and 99.2% of branches on
both releases. The sign-off command noted that 1.4's bench runs took 49 s
in all under the run's load, over its 40 s guide; they passed.

CI from a clean clone of the same commit with an empty HOME (``.ci/run``
with THREADS=4, beside this run) gave 6 passed, 0 failed in 1,104 s. An
earlier CI clone stopped in its last step when the disk filled; space was
freed and both runs were started again from empty folders.
