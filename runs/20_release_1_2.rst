Run 20: release 1.2 from a clean clone
======================================

Release 1.2 is commit ad8b391. We cloned it beside the lock folder, made
``build/`` an empty cache folder, and ran ``make signoff
SIGNOFF_FLAGS=--release SIGNOFF_JOBS=8 THREADS=8`` and then ``make handoff``.
The first rebuilds releases 1.0 and 1.1, the spare base and the metal-only
ECO from the committed sources, runs the project's checks, signs off the
spare base (``signoff/cotinga_dqb_1_1_spares.toml``) and then release 1.2
(``signoff/cotinga_dqb_1_2.toml``) with the release bars, and writes the
timing tables on the sign-off parasitics.

Two earlier attempts
--------------------

* At commit 084eb25 ``make signoff`` did not build the resynthesized 1.2
  netlist, which the 1.2 equivalence check reads; a CI run of the same tree
  failed on it first (``error run: files.synth: there is no file
  build/cotinga_dqb_1_2/synth.v``), and we stopped the release run. The
  target now builds it (commit 87af899).
* At commit 87af899 the spare base's record check compared its figures
  with release 1.2's rows of ``runs/signoff.csv``::

      FAIL  record       15 of 17 items passed, 0 s
              fail setup_slack_ns: 0.10088, recorded as 0.039269 (within 0.0214)
      SIGNOFF FAIL cotinga_dqb (not signed off): 29 passed; failed: record

  The spare base's configuration is now named ``cotinga_dqb_spares``, and
  its figures were recorded from the working tree (SIGNOFF PASS, 29
  passed, record not applicable while recording). The release 1.2
  sign-off of that attempt's build, run alone with the release bars, gave
  SIGNOFF PASS with 30 passed, record included.

Result
------

``make signoff`` took 55.1 minutes and ``make handoff`` 3.7 more::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS cotinga_dqb_spares: 30 passed; not applicable: antenna, rebuilt, levels, faults
    PASS  lock         2 of 2 items passed, 0 s
    PASS  frozen       8 of 8 items passed, 165 s
    SIGNOFF PASS cotinga_dqb: 30 passed; not applicable: antenna, rebuilt, levels, faults
    handoff: 52 views in build/cotinga_dqb_1_2/handoff, 0 faults

Both record checks passed against their own rows. ``make handoff`` built
the 52 views of each of releases 1.0, 1.1 and 1.2, the spare map among
1.2's. The rebuilt final DEFs equal the earlier builds' (SHA-256)::

    fcc540ba...  release 1.0   (runs 16 and 17)
    5111aa11...  release 1.1   (run 17)
    f82e6f81...  spare base    (run 18)
    162f86d7...  release 1.2   (run 19)

Every figure equals run 19's, since the layout is the same: setup
+39.3 ps at SS, hold +8.7 ps at FF, IR drop 0.94%, power 63.79 mW,
55,936 placed cells, utilization 54.9%, mutants 96.7% and 100%, coverage
99.5% and 99.0%. The spare base's equal run 18's.

Not run or unchecked
--------------------

* DRC ran on a sample of 84 of the die's 420 windows.
* The paths through the macros rest on their typical-only views.
