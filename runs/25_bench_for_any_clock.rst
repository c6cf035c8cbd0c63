Run 25: release 1.3 signed off with the bench for any core clock
================================================================

The bench now takes the core clock's period and cycles per microsecond
from plusargs, and release 1.3's design description runs three more tests
as one run, release_1_3 (stop_reset, held_limit_write, loaded_drains). At
commit fa6c587, in the working tree with every layout already built, on
eight threads::

    make signoff SIGNOFF_JOBS=8

The prerequisites rebuilt nothing but synthesis, whose netlists came out
byte-identical, and the sign-off took 26 minutes::

    PASS  design       14 of 14 items passed, 134 s
    PASS  coverage     3 of 3 items passed, 407 s
    PASS  bench        17 of 17 items passed, 821 s
    PASS  gatesim      22 of 22 items passed, 1255 s
    PASS  mutants      2 of 2 items passed, 1433 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS cotinga_dqb_1_3: 30 passed; not applicable: antenna, rebuilt, levels, faults
    handoff: 80 views in build/cotinga_dqb_1_3/handoff, 0 faults

No recorded figure moved, so the record check passed against run 22's
rows and the run was not recorded. The final DEFs are unchanged: release
1.0 fcc540ba, 1.1 5111aa11, the spare base f82e6f81, 1.2 162f86d7 and 1.3
66efd24c (SHA-256).

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 22
     - Run 25
   * - Bench runs
     - 10
     - 11
   * - Mutants caught, all and control
     - 96.7%, 100%
     - 96.7% (29 of 30), 100% (20 of 20)
   * - Line and branch coverage
     - 99.8%, 99.2%
     - 99.77%, 99.17%
   * - Line rate, latency
     - 100.00%, 11 cycles
     - 100.00%, 11 cycles

The one survivor is still the table's inverted write clock, which ``make
rel13-mutant-proof`` shows invisible at the ports. This draw did not make
the fifo_cleared mutant, which ``make fifo-cleared-proof`` shows to be
equivalent.

A first sign-off run at commit 698414c, with the three tests as runs of
their own, failed only its design check ("bench/runs: 13 runs (at most
12)"), and every other check passed. CI failed there for the same reason.

Project checks on the same sources, run beside it: ``make rel13-bench``
(11 of 11 pass), ``make grade-bench`` (11 of 11 at 918.6 ps, latency 11
cycles, line rate 100.00%), ``make grade-bench-bad`` (workload, migrate
and migrate seed 2 fail on the tuning time), ``make rel13-bench-bad``
(every fault caught, the stop-flag gate without its reset term by
resets_core seed 1 and release_1_3), ``make core-tick-proof``, ``make
rel13-mutant-proof`` and ``make fifo-cleared-proof``.

CI at commit fa6c587, from a clean clone with an empty home folder: 6
passed, 0 failed in 1,008 s (``.ci/run``), on a machine shared with this
run. Again at commit d3dba9f, after the equivalence variables were renamed:
6 passed, 0 failed in 893 s.
