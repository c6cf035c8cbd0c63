Run 15: release 1.0
===================

A clean clone of commit 6802a9e with ``build/`` linked to an empty cache
folder, 8 threads::

    make signoff SIGNOFF_FLAGS=--release SIGNOFF_OUT=build/signoff/release SIGNOFF_JOBS=8 THREADS=8
    make handoff

Since run 14, ``make signoff`` ends by timing every mode and corner on the
sign-off run's own parasitics and copying those reports, the per-clock
table and the risk paths into the hand-off folder. From the empty folder
to that last step took 27.7 minutes::

    handoff: 52 views in build/cotinga_dqb/handoff, 0 faults
    check_floorplan: 35 passed, 0 failed
    reset_x_tb: 26354 checks, 0 failed, 256 beats
    scan_shift_tb: 16 chains of 620 to 621 flops, 2 inverting, 1645 shift cycles, 16398 bits compared, 0 failures
    occ_netlist_tb: 2 pulses expected per capture, 0 failures
    PASS  record       17 of 17 items passed
    SIGNOFF PASS cotinga_dqb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    timing_table: 0 failing endpoints
    handoff: 80 views in build/cotinga_dqb/handoff, 0 faults

``make handoff`` afterwards found the 52 views that it builds in place.
Every sign-off figure equals run 13's and run 14's, the simulation time
aside, and the per-clock table equals run 13's to the last digit.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run 13
     - Run 15 (release)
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

The DRC deck samples 84 of the die's 420 windows. On this layout we also
ran it with two other draws (``signoff run ... --only drc --seed 2`` and
``--seed 3``), and both passed.

The hand-off folder (``build/cotinga_dqb/handoff``, 372 MB, not committed)
holds the GDS (87 MB), the final netlist, the abstract LEF, Liberty of
func, shift and capture at SS, TT and FF, one SPEF per corner, the
constraints of each mode as written by the timer and as sourced, timing
reports per mode and corner on our extraction and on the sign-off run's,
and the log of the capture-pulse run on the final netlist.

.. image:: 15_release_layout.png
   :width: 400

What stayed unchecked or open: the surviving mutant 17 (a clock inversion
at a queue-table macro's write clock, with no effect found at the ports),
the macros' typical-only views behind every path through them, the DRC
windows that no draw reached, and the chip-level join of the M7 supply
pins, which no run has tried.
