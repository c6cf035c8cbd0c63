Run 14: first release run
=========================

This run passed the release bars at commit 2b65ca2. Its hand-off timed the
modes only on our own extraction, so we added the reports on the sign-off
run's parasitics to ``make signoff`` and released from run 15 instead.

A clean clone of commit 2b65ca2 with ``build/`` linked to an empty cache
folder, 8 threads::

    make signoff SIGNOFF_FLAGS=--release SIGNOFF_OUT=build/signoff/release SIGNOFF_JOBS=8 THREADS=8
    make handoff

``make signoff`` built the layout from synthesis to GDS, the hand-off views
and the project's checks, then ran the sign-off command with the release
bars, under which nothing may be open and the figures must lie within 2%
of ``runs/signoff.csv`` (run 13)::

    handoff: 52 views in build/cotinga_dqb/handoff, 0 faults
    check_floorplan: 35 passed, 0 failed
    reset_x_tb: 26354 checks, 0 failed, 256 beats
    scan_shift_tb: 16 chains of 620 to 621 flops, 2 inverting, 1645 shift cycles, 16398 bits compared, 0 failures
    occ_netlist_tb: 2 pulses expected per capture, 0 failures
    PASS  record       17 of 17 items passed
    SIGNOFF PASS cotinga_dqb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The first attempt asked for ``--release --record`` together, which the
sign-off command refuses (``SIGNOFF ERROR: CI and releases compare figures
with the record``) after the build and the project's checks had passed.
The second, with ``--release`` alone, reused that build and took 20
minutes. ``make handoff`` then found every view in place and ended with
``handoff: 52 views ..., 0 faults``.

Every sign-off figure equals run 13's, the simulation time aside, and
``make timing-table`` on the release run's parasitics wrote the same table
as run 13's to the last digit, so that table stands for this layout.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run 13
     - Run 14 (release)
   * - Setup, worst, SS
     - +101.1 ps
     - +101.1 ps
   * - Hold, worst, FF
     - +9.0 ps
     - +9.0 ps
   * - IR drop, worst rail
     - 0.94%
     - 0.94%
   * - Power on the workload, SS
     - 63.73 mW
     - 63.73 mW
   * - Placed cells, taps and fill aside
     - 54,094
     - 54,094
   * - Utilization, routed
     - 54.4%
     - 54.4%
   * - Wire length
     - 614.0 mm
     - 614.0 mm
   * - Router markers, drc, lvs
     - 0, pass, pass
     - 0, pass, pass
   * - Mutants, all and control
     - 96.7%, 100%
     - 96.7%, 100%
   * - Line and branch coverage
     - 99.5%, 98.9%
     - 99.5%, 98.9%

The hand-off folder (``build/cotinga_dqb/handoff``, 370 MB, not committed)
holds the GDS (87 MB), the final netlist, the abstract LEF, Liberty of
func, shift and capture at SS, TT and FF (1.4 MB each), one SPEF per
corner, the constraints of each mode as written by the timer and as
sourced, timing reports per mode and corner, and the log of the
capture-pulse run on the final netlist.

.. image:: 14_first_release_layout.png
   :width: 400

What stayed unchecked or open: the surviving mutant 17 (a clock inversion
at a queue-table macro's write clock, with no effect found at the ports),
the macros' typical-only views behind every path through them, the DRC
deck's sample of 84 of 420 windows, and the chip-level join of the M7
supply pins, which no run has tried.
