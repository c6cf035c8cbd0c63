Run 23: release 1.3
===================

From a clean clone of commit 915cf15 beside the locked limits, with an
empty build folder on eight threads::

    make signoff SIGNOFF_FLAGS=--release THREADS=8 SIGNOFF_JOBS=8
    make handoff THREADS=8

``make signoff`` built the layouts of releases 1.0 and 1.1, the spare
base and release 1.2 (whose final layout and resynthesized netlist 1.3's
sign-off reads), checked the pin table against 1.2's final layout, built
release 1.3 to GDS with its hand-off views, ran the clock report and the
project's checks, and signed 1.3 off with the release bars in 39 minutes.
``make handoff`` then built the views of every release in 4 minutes.

::

    PASS 16 scan chains (wanted 16)
    PASS chains of 621 to 622 flops, spread 0.16%
    PASS  frozen       4 of 4 items passed, 166 s
    PASS  equiv        6 of 6 items passed, 583 s
    PASS  rtl          7 of 7 items passed, 605 s
    PASS  power        5 of 5 items passed, 1020 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS cotinga_dqb_1_3: 30 passed; not applicable: antenna, rebuilt, levels, faults
    handoff: 52 views in build/cotinga_dqb_1_3/handoff, 0 faults
    handoff: 80 views in build/cotinga_dqb_1_3/handoff, 0 faults

The record check compared the run with run 22's rows and passed, and the
final layout of 1.3 is run 22's (DEF SHA-256 66efd24c). The final DEFs of
the earlier layouts equal those that run 20 lists: release 1.0 fcc540ba,
release 1.1 5111aa11, the spare base f82e6f81 and release 1.2 162f86d7.
Each of 1.0, 1.1, 1.2 and 1.3 has its 52 views, and 1.3's hand-off holds
its spare map and the timing on the sign-off run's parasitics (80 views
in all).

CI at the same commit, from a clean clone with an empty home folder:
5 passed, 0 failed in 646 s (``.ci/run``), on a machine shared with this
run.

Not run here: ``make rel13-bench-bad``, ``make rel13-clock-report-bad``
and ``make rel13-gating``, which ran on the same sources and layout in
run 22.
