Run 17: release 1.1
===================

A clean clone of commit fb73054 beside the project's locked files, with
``build/`` linked to an empty cache folder, 8 threads::

    make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=8 THREADS=8
    make handoff

``make signoff`` built release 1.0 from synthesis to GDS, applied the ECO
patch to a copy, synthesized it, carried the cones into the 1.0 database,
ran the repair rounds to the 1.1 GDS, checked the frozen table, built the
hand-off views, ran the project's checks and the whole sign-off of
``signoff/cotinga_dqb_1_1.toml`` with the release bars, and timed every
mode and corner on the sign-off run's parasitics. 25.7 minutes in all::

    check_floorplan: 35 passed, 0 failed
    scan_shift_tb: 16 chains of 620 to 631 flops, 3 inverting, 1655 shift cycles, 16547 bits compared, 0 failures
    occ_netlist_tb: 2 pulses expected per capture, 0 failures
    reset_x_tb: 26354 checks, 0 failed, 256 beats
    handoff: 52 views in build/cotinga_dqb_1_1/handoff, 0 faults
    PASS  lock         2 of 2 items passed, 0 s
    PASS  frozen       7 of 7 items passed, 165 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS cotinga_dqb: 30 passed; not applicable: antenna, rebuilt, levels, faults
    timing_table: 0 failing endpoints

``make handoff`` then found release 1.1's views in place and built release
1.0's (52 views each, 1.4 minutes). Every sign-off figure equals run 16's,
the simulation time aside.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Run 15 (1.0)
     - Run 16
     - Run 17 (release)
   * - Setup, worst, SS
     - +101.1 ps
     - +100.9 ps
     - +100.9 ps
   * - Hold, worst, FF
     - +9.0 ps
     - +8.9 ps
     - +8.9 ps
   * - IR drop, worst rail; power at SS
     - 0.94%; 63.73 mW
     - 0.94%; 63.77 mW
     - 0.94%; 63.77 mW
   * - Placed cells, utilization routed
     - 54,094, 54.4%
     - 54,461, 54.5%
     - 54,461, 54.5%
   * - ECO: cells added / removed / resized / moved, nets rerouted
     - -
     - 555 / 188 / 0 / 0, 1,461
     - 555 / 188 / 0 / 0, 1,461
   * - Mutants, all and control; coverage
     - 96.7%, 100%; 99.5%, 98.9%
     - 96.7%, 100%; 99.5%, 99.0%
     - 96.7%, 100%; 99.5%, 99.0%
   * - Router markers, drc, lvs
     - 0, pass, pass
     - 0, pass, pass
     - 0, pass, pass

The clean build gave release 1.0's final DEF and netlist with the same
SHA-256 sums as the start rebuilt in run 16 (``fcc540ba...`` and
``8a57b28f...``), as did the CI run at commit 62e67c7, so the start of the
ECO is reproduced exactly. The ECO layout's DEF (``5111aa11...``) also
equals that of run 16 and of CI. From the file times of this build,
release 1.0 took 2 min 41 s from the empty folder to its GDS, and the ECO
1 min 32 s from there to the 1.1 GDS (synthesis of the copy 8 s, cones 3 s,
patch, placement and routing 6 s, three repair rounds 34 s, final views
6 s, GDS 34 s).

An earlier release run of the same commit from a clone outside the project
folder (no locked files beside it) also gave SIGNOFF PASS with every figure
above, but with the lock check not applicable, so we repeated it here.

CI at commit 62e67c7, in a fresh clone with an empty HOME: 6 passed,
0 failed, in 14.6 minutes (lock, design, bench, mutants and coverage on the
1.1 sources; the 1.0 flow through placement with its floorplan,
equivalence and early checks; the ECO to the 1.1 GDS with its frozen table
and the frozen and equivalence checks).

What stayed unchecked or open: the parts of the mutant proof that rest on
argument (README, open items), the macros' typical-only views behind every
path through them, the DRC windows that this draw did not reach, the
chip-level join of the M7 supply pins, and the bench's timing of a fall of
``in_xoff`` behind a loaded framer.
