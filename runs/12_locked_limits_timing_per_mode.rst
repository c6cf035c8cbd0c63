Run 12: locked limits with shift-mode clocks and the outline, timing per mode, corner and clock
================================================================================================

The locked limits now time clk_core and clk_tx in the shift mode as well
and carry the outline as a goal (``die_area_um2`` at most 40,605). We copied
them into ``signoff/``, dropped our configuration's own shift-mode entries
for both clocks, and ran the whole sign-off with ``--record`` on the layout
as it stood (the layout of runs 10 and 11)::

    make signoff SIGNOFF_FLAGS=--record SIGNOFF_OUT=build/signoff/run12 SIGNOFF_JOBS=6

    PASS  slack        54 of 54 items passed
    PASS  goals        3 of 3 items passed
          die_area_um2: 40605 (at most 40605)
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS cotinga_dqb: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every figure equals run 10's (setup +109.6 ps at SS, hold +8.7 ps at FF,
54,021 placed cells, 63.7 mW), so ``runs/signoff.csv`` kept its values. The
testbench case for review row 18 (commit 93f652f) landed while this run was
going, so its bench, coverage and mutant checks may have read either
version of the testbench; run 13 repeats them on one version. Nothing
failed and nothing went into ``signoff/pending``.

Timing per mode, corner and clock
---------------------------------

``make timing-table risk-paths SIGNOFF_OUT=build/signoff/run12`` times the
final layout with the sign-off run's own SPEF of each corner and each mode's
constraints (the same derates), reading the SPEF ahead of the constraints
as sign-off does. It agrees with sign-off's worst figures within 0.2 ps
(clk_core func SS +109.8 against +109.6; hold at FF +8.6 against +8.7). An
endpoint counts once per capturing clock. func counts about 9,600 more
clk_core endpoints than capture because it also times the flops' scan
enables from ``scan_en``, which capture holds at 0. ``none`` is the four
(func) or 16 (capture) outputs bounded by ``set_max_delay`` alone. No
endpoint fails, so every TNS is 0. The table was written by
``scripts/timing_table.py``.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Clock
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Setup endpoints
     - Hold WNS (ps)
     - Hold TNS (ps)
     - Hold endpoints
   * - func
     - SS
     - clk_cfg
     - 858.8
     - 0.0
     - 255
     - 57.2
     - 0.0
     - 178
   * - func
     - SS
     - clk_core
     - 109.8
     - 0.0
     - 30161
     - 26.2
     - 0.0
     - 20468
   * - func
     - SS
     - clk_tx
     - 456.9
     - 0.0
     - 808
     - 41.6
     - 0.0
     - 547
   * - func
     - SS
     - none
     - 574.6
     - 0.0
     - 4
     - -
     - -
     - -
   * - func
     - TT
     - clk_cfg
     - 931.3
     - 0.0
     - 255
     - 33.7
     - 0.0
     - 178
   * - func
     - TT
     - clk_core
     - 189.9
     - 0.0
     - 30161
     - 15.3
     - 0.0
     - 20468
   * - func
     - TT
     - clk_tx
     - 644.2
     - 0.0
     - 808
     - 24.7
     - 0.0
     - 547
   * - func
     - TT
     - none
     - 719.4
     - 0.0
     - 4
     - -
     - -
     - -
   * - func
     - FF
     - clk_cfg
     - 961.0
     - 0.0
     - 255
     - 19.0
     - 0.0
     - 178
   * - func
     - FF
     - clk_core
     - 228.8
     - 0.0
     - 30161
     - 8.6
     - 0.0
     - 20468
   * - func
     - FF
     - clk_tx
     - 686.6
     - 0.0
     - 808
     - 14.9
     - 0.0
     - 547
   * - func
     - FF
     - none
     - 800.0
     - 0.0
     - 4
     - -
     - -
     - -
   * - shift
     - SS
     - clk_core
     - 784.0
     - 0.0
     - 5
     - 53.5
     - 0.0
     - 5
   * - shift
     - SS
     - clk_tx
     - 1317.1
     - 0.0
     - 5
     - 54.8
     - 0.0
     - 5
   * - shift
     - SS
     - scan_clk
     - 4094.8
     - 0.0
     - 21308
     - 26.2
     - 0.0
     - 21308
   * - shift
     - TT
     - clk_core
     - 869.7
     - 0.0
     - 5
     - 33.6
     - 0.0
     - 5
   * - shift
     - TT
     - clk_tx
     - 1398.6
     - 0.0
     - 5
     - 34.4
     - 0.0
     - 5
   * - shift
     - TT
     - scan_clk
     - 4291.4
     - 0.0
     - 21308
     - 15.3
     - 0.0
     - 21308
   * - shift
     - FF
     - clk_core
     - 915.3
     - 0.0
     - 5
     - 19.7
     - 0.0
     - 5
   * - shift
     - FF
     - clk_tx
     - 1441.9
     - 0.0
     - 5
     - 20.2
     - 0.0
     - 5
   * - shift
     - FF
     - scan_clk
     - 4403.1
     - 0.0
     - 21308
     - 8.6
     - 0.0
     - 21308
   * - capture
     - SS
     - clk_core
     - 109.8
     - 0.0
     - 20543
     - 26.2
     - 0.0
     - 20468
   * - capture
     - SS
     - clk_tx
     - 456.9
     - 0.0
     - 578
     - 41.6
     - 0.0
     - 548
   * - capture
     - SS
     - none
     - 4476.7
     - 0.0
     - 16
     - -
     - -
     - -
   * - capture
     - SS
     - scan_clk
     - 858.8
     - 0.0
     - 181
     - 57.2
     - 0.0
     - 179
   * - capture
     - TT
     - clk_core
     - 189.9
     - 0.0
     - 20543
     - 15.3
     - 0.0
     - 20468
   * - capture
     - TT
     - clk_tx
     - 644.2
     - 0.0
     - 578
     - 24.7
     - 0.0
     - 548
   * - capture
     - TT
     - none
     - 4657.1
     - 0.0
     - 16
     - -
     - -
     - -
   * - capture
     - TT
     - scan_clk
     - 931.3
     - 0.0
     - 181
     - 33.7
     - 0.0
     - 179
   * - capture
     - FF
     - clk_core
     - 228.8
     - 0.0
     - 20543
     - 8.6
     - 0.0
     - 20468
   * - capture
     - FF
     - clk_tx
     - 686.6
     - 0.0
     - 578
     - 14.9
     - 0.0
     - 548
   * - capture
     - FF
     - none
     - 4753.4
     - 0.0
     - 16
     - -
     - -
     - -
   * - capture
     - FF
     - scan_clk
     - 969.2
     - 0.0
     - 181
     - 19.0
     - 0.0
     - 179

Worst paths
-----------

Setup at SS, func and capture alike for the fast clocks:

* clk_core, +109.8 ps: ``in_tdata[185]`` to ``u_ingress.in_tdata_q[185]``.
  The 697 ps outside budget plus the input buffer (35.8 ps) and four hold
  buffers (124.2 ps) that the FF corner asked for on the same pin.
* clk_tx, +456.9 ps: the FIFO read pointer ``gray_q[5]`` of channel 0 to
  the output register ``tdata_q[10]``: clock-to-output 108.5 ps, an OA332
  (100.5 ps) and an AO32 (75.9 ps) of the read mux.
* clk_cfg (func) and scan_clk (capture), +858.8 ps: the core's read data
  register to the register port's ``cfg_read_data_q[0]``, a bounded
  crossing.

Hold at FF:

* clk_core, +8.6 ps (func and capture; scan_clk in shift on the same
  path): the scan path from ``u_read_pointer_sync.stage2_q[4]`` to
  ``stage2_q[5]`` of channel 3, two abutting SLVT flops with no buffer
  between them (clock-to-output 25.7 ps).
* clk_tx, +14.9 ps: ``tx3_tready`` to ``stale_beat_q`` of channel 3 (input
  buffer 14.9 ps, OR2 18.3 ps).
* clk_cfg and scan_clk (capture), +19.0 ps: a scan path between two
  ``held_write_data_q`` flops.

Risk paths
----------

The floorplan named these paths as risks. Slack is the worst over the group
in func (capture gives the same figures). A path that passes a macro rests
on that macro's typical-only view with a 10% derate, so its figure is an
estimate.

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - Path (func)
     - Setup SS (ps)
     - Hold FF (ps)
     - Estimate
   * - ``in_tready`` output (flop, reset gate, pin)
     - +192.5
     - +32.8
     - no
   * - ``in_tdata``, ``in_tuser``, ``in_tlast``, ``in_tvalid`` inputs
     - +109.8
     - +15.3
     - no
   * - Write bus, staging register to the four cell banks
     - +599.9
     - +17.1
     - yes
   * - Crossbar, cell-bank outputs to the prefetch registers
     - +307.2
     - +208.2
     - yes
   * - Prefetch registers to the egress FIFOs
     - +300.4
     - +70.6
     - no
   * - Egress output registers to the east-edge pins
     - +668.1
     - +53.7
     - no
   * - Queue table read data into T1 and T2 (and the link address)
     - +229.7
     - +194.9
     - yes
   * - T2 update into the table write port
     - +199.8
     - +23.1
     - yes
   * - T0 read address and enable of the table
     - +141.7
     - +30.2
     - yes

The ingress inputs have 374.7 ps inside the block (1,071.7 less the 697 ps
outside) and keep +109.8 ps of it. Their hold at FF (+15.3 ps) and the
write bus's (+17.1 ps into the cell banks' data pins) are the smallest
margins among the risks.

What was not run
----------------

The per-mode table uses our timer on the sign-off run's parasitics, not the
sign-off command's own per-clock report, which lists only the worst paths
per group. Port reference pins are the ones the sign-off helper picks on
these parasitics.
