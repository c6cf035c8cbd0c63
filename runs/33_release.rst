Run 33: release run of the current layouts
==========================================

A clean clone of commit 7c96637 with ``build/`` linked to an empty cache
folder, 8 threads::

    make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=10 THREADS=8

To finish within the session, the layouts of 1.5 and 1.6 were built in
the same clone by ``make rel15-gds`` and ``make rel16-gds`` (8 threads)
while 1.4 was being signed off, from the same committed files, so that
``make signoff`` found them built. CI ran beside the first 26 minutes.
From the empty folder to the last step took 119 minutes (7,159 s). The four
verdicts and record checks::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS cotinga_dqb_1_3: 30 passed; not applicable: antenna, rebuilt, levels, faults
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS cotinga_dqb_1_4: 30 passed; not applicable: antenna, rebuilt, levels, faults
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS cotinga_dqb_1_5: 30 passed; not applicable: antenna, rebuilt, levels, faults
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS cotinga_dqb_1_6: 30 passed; not applicable: antenna, rebuilt, levels, faults

Every record check passed, against run 32's rows, so the clean build gave
run 32's figures. The final DEFs, by SHA-256:

===========  ========
Layout       SHA-256
===========  ========
Release 1.3  0edf35b5
Release 1.4  f1af706c
Release 1.5  0dc7e8e6
Release 1.6  cb2a09cb
===========  ========

Each equals the final DEF of run 32's sign-off.

CI from a clean clone of the same commit with an empty HOME (``.ci/run``
with THREADS=4) gave 6 passed, 0 failed in 1,571 s, beside this run. It
now runs the drain bench on the RTL of 1.3, 1.4 and 1.6.
