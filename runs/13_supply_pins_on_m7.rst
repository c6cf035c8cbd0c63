Run 13: supply pins on M7
=========================

The abstract of the hand-off blocks M1 to M7 over the whole block, since
the block routes signals on M7, and the supply pins were the M6 straps
under it. The chip could not have reached them. The grid now has M7
straps, 0.288 um on a 5.4 um pitch with V6 cuts at 80 nm, and they are the
block's pins. Fed only from them, the drop rose, so we judged each grid by
the sign-off command's IR check (``--only ir``) on a full layout before
taking it:

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Grid
     - VDD drop
     - VSS drop
     - Setup SS (own extraction)
   * - M6 pins (runs 10 to 12)
     - 2.12%
     - 2.37%
     - +109.6 ps (sign-off)
   * - M7 pins every 10.8 um
     - 3.64%
     - 3.94%
     - +108.7 ps
   * - M7 pins every 5.4 um
     - under 3%
     - 3.21%
     - +103.6 ps
   * - M7 every 5.4 um, table macros with M5 every 1.08 um
     - 0.94%
     - 0.92%
     - +100.5 ps
   * - The same with M7 straps 0.544 um wide
     - 0.97%
     - 0.97%
     - +58.0 ps

At 5.4 um the drop at standard cells was about 4.5 mV, but the two table
macros read 19 to 20 mV, since the core's M5 straps cross each 8.36 um
macro only once or twice. Their own M5 straps (0.12 um, every 1.08 um,
joined to M4 and M6) took the worst drop to 5.9 mV. Wider M7 straps gave
nothing more and cost 43 ps of setup, so we kept 0.288 um. The DRC deck
passed the M7 grid before the table straps were added, and the whole run
below passes it with them.

The whole sign-off, with ``--record``, at commit cd68ece::

    make signoff SIGNOFF_FLAGS=--record SIGNOFF_OUT=build/signoff/run13 SIGNOFF_JOBS=8 THREADS=8

    handoff: 52 views in build/cotinga_dqb/handoff, 0 faults
    check_floorplan: 35 passed, 0 failed
    scan_shift_tb: 16 chains of 620 to 621 flops, 2 inverting, 1645 shift cycles, 16398 bits compared, 0 failures
    occ_netlist_tb: 2 pulses expected per capture, 0 failures
    PASS  ir           2 of 2 items passed
          0.93651 % (at most 3), 5.9 mV at g_table[0].u_table.u_macro
    SIGNOFF PASS cotinga_dqb: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The build from synthesis to GDS and the whole run took 22.7 minutes on
8 threads.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run 12
     - Run 13
   * - Setup, worst, SS
     - +109.6 ps
     - +101.1 ps
   * - Hold, worst, FF
     - +8.7 ps
     - +9.0 ps
   * - IR drop, worst rail
     - 2.37% (15.0 mV)
     - 0.94% (5.9 mV)
   * - Power on the workload, SS
     - 63.66 mW
     - 63.73 mW
   * - Placed cells (taps and fill aside)
     - 54,021
     - 54,094
   * - Cell area
     - 7,855.8 um2
     - 7,826.4 um2
   * - Wire length
     - 604.9 mm (M7 75.4 mm)
     - 614.0 mm (M7 71.3 mm)
   * - Insertion at SS, clk_core and clk_tx (own measure)
     - 312.6 and 296.1 ps
     - 318.0 and 301.6 ps
   * - Skew, clk_core and clk_tx (own measure)
     - 26.7 and 9.7 ps
     - 31.9 and 5.2 ps
   * - Router markers, drc, lvs
     - 0, pass, pass
     - 0, pass, pass

``runs/signoff.csv`` now holds run 13's figures. Bench, coverage (99.5%
lines, 98.9% branches) and mutants (96.7%, control 100%) ran on the
testbench of commit 93f652f with the row 18 case.

.. image:: 13_supply.png
   :width: 400

The M7 straps and the M7 signal wires of run 13, over the cells and macros.

Timing per mode, corner and clock
---------------------------------

``make timing-table risk-paths SIGNOFF_OUT=build/signoff/run13``, read as in
run 12 with the sign-off run's SPEF of each corner. It agrees with
sign-off's worst figures (+101.5 against +101.1 ps at SS, +9.4 against
+9.0 ps at FF). No endpoint fails, so every TNS is 0. The table was
written by ``scripts/timing_table.py``.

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
     - 729.4
     - 0.0
     - 255
     - 58.4
     - 0.0
     - 178
   * - func
     - SS
     - clk_core
     - 101.5
     - 0.0
     - 30161
     - 27.8
     - 0.0
     - 20468
   * - func
     - SS
     - clk_tx
     - 456.8
     - 0.0
     - 808
     - 35.0
     - 0.0
     - 547
   * - func
     - SS
     - none
     - 636.1
     - 0.0
     - 4
     - -
     - -
     - -
   * - func
     - TT
     - clk_cfg
     - 836.9
     - 0.0
     - 255
     - 32.8
     - 0.0
     - 178
   * - func
     - TT
     - clk_core
     - 183.1
     - 0.0
     - 30161
     - 17.8
     - 0.0
     - 20468
   * - func
     - TT
     - clk_tx
     - 606.3
     - 0.0
     - 808
     - 17.3
     - 0.0
     - 547
   * - func
     - TT
     - none
     - 776.5
     - 0.0
     - 4
     - -
     - -
     - -
   * - func
     - FF
     - clk_cfg
     - 899.4
     - 0.0
     - 255
     - 19.4
     - 0.0
     - 178
   * - func
     - FF
     - clk_core
     - 221.2
     - 0.0
     - 30161
     - 9.5
     - 0.0
     - 20468
   * - func
     - FF
     - clk_tx
     - 686.5
     - 0.0
     - 808
     - 9.4
     - 0.0
     - 547
   * - func
     - FF
     - none
     - 856.5
     - 0.0
     - 4
     - -
     - -
     - -
   * - shift
     - SS
     - clk_core
     - 787.3
     - 0.0
     - 5
     - 53.2
     - 0.0
     - 5
   * - shift
     - SS
     - clk_tx
     - 1316.1
     - 0.0
     - 5
     - 55.5
     - 0.0
     - 5
   * - shift
     - SS
     - scan_clk
     - 4055.2
     - 0.0
     - 21308
     - 12.5
     - 0.0
     - 21308
   * - shift
     - TT
     - clk_core
     - 871.8
     - 0.0
     - 5
     - 33.4
     - 0.0
     - 5
   * - shift
     - TT
     - clk_tx
     - 1397.9
     - 0.0
     - 5
     - 34.9
     - 0.0
     - 5
   * - shift
     - TT
     - scan_clk
     - 4264.1
     - 0.0
     - 21308
     - 10.8
     - 0.0
     - 21308
   * - shift
     - FF
     - clk_core
     - 916.8
     - 0.0
     - 5
     - 19.6
     - 0.0
     - 5
   * - shift
     - FF
     - clk_tx
     - 1441.5
     - 0.0
     - 5
     - 20.5
     - 0.0
     - 5
   * - shift
     - FF
     - scan_clk
     - 4373.5
     - 0.0
     - 21308
     - 9.5
     - 0.0
     - 21308
   * - capture
     - SS
     - clk_core
     - 101.5
     - 0.0
     - 20543
     - 27.8
     - 0.0
     - 20468
   * - capture
     - SS
     - clk_tx
     - 456.8
     - 0.0
     - 578
     - 35.0
     - 0.0
     - 548
   * - capture
     - SS
     - none
     - 4446.1
     - 0.0
     - 16
     - -
     - -
     - -
   * - capture
     - SS
     - scan_clk
     - 863.3
     - 0.0
     - 181
     - 57.7
     - 0.0
     - 179
   * - capture
     - TT
     - clk_core
     - 183.1
     - 0.0
     - 20543
     - 17.8
     - 0.0
     - 20468
   * - capture
     - TT
     - clk_tx
     - 606.3
     - 0.0
     - 578
     - 17.3
     - 0.0
     - 548
   * - capture
     - TT
     - none
     - 4637.5
     - 0.0
     - 16
     - -
     - -
     - -
   * - capture
     - TT
     - scan_clk
     - 936.1
     - 0.0
     - 181
     - 31.2
     - 0.0
     - 179
   * - capture
     - FF
     - clk_core
     - 221.2
     - 0.0
     - 20543
     - 9.5
     - 0.0
     - 20468
   * - capture
     - FF
     - clk_tx
     - 686.5
     - 0.0
     - 578
     - 9.4
     - 0.0
     - 548
   * - capture
     - FF
     - none
     - 4743.7
     - 0.0
     - 16
     - -
     - -
     - -
   * - capture
     - FF
     - scan_clk
     - 974.8
     - 0.0
     - 181
     - 19.4
     - 0.0
     - 179

Worst paths
-----------

Setup at SS, the same in func and capture for the fast clocks:

* clk_core, +101.5 ps: ``in_tdata[22]`` to ``u_ingress.in_tdata_q[22]``,
  the 697 ps outside budget, the input buffer (35.6 ps) and hold buffers
  that the FF corner asked for on the same pin (39.4 and 28.9 ps among
  them).
* clk_tx, +456.8 ps: ``tx2_tready`` to ``g_channel[2].u_egress.tdata_q[12]``
  through the output register's load logic, an OR4 (73.8 ps), an AO32
  (72.1 ps) and a buffer (53.2 ps).
* clk_cfg, +729.4 ps (func): the ``scan_en`` bound to a ``held_write_data_q``
  flop through a buffer tree (75.3 and 71.8 ps). scan_clk in capture,
  +863.3 ps: the core's read data to ``cfg_read_data_q[28]``.

Hold at FF:

* clk_tx, +9.4 ps: ``tx3_tready`` to ``g_channel[3].u_egress.tvalid_q``
  (input buffer 14.5 ps, OR2 17.8 ps, AOI21 6.7 ps).
* clk_core, +9.5 ps (func and capture; scan_clk in shift on the same
  path): the scan path from ``u_regs.in_xoff_q[2]`` to
  ``u_ingress.in_tkeep_q[3]``, clock-to-output 33.1 ps and no buffer.
* clk_cfg and scan_clk (capture), +19.4 ps: a scan path between two
  ``cfg_read_data_q`` flops.

Risk paths
----------

As in run 12, slack is the worst over each group in func (capture gives the
same). Paths that pass a macro rest on its typical-only view with a 10%
derate and are estimates.

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - Path (func)
     - Setup SS (ps)
     - Hold FF (ps)
     - Estimate
   * - ``in_tready`` output (flop, reset gate, pin)
     - +167.6
     - +36.8
     - no
   * - ``in_tdata``, ``in_tuser``, ``in_tlast``, ``in_tvalid`` inputs
     - +101.5
     - +24.2
     - no
   * - Write bus, staging register to the four cell banks
     - +529.0
     - +17.1
     - yes
   * - Crossbar, cell-bank outputs to the prefetch registers
     - +265.0
     - +209.1
     - yes
   * - Prefetch registers to the egress FIFOs
     - +286.2
     - +72.3
     - no
   * - Egress output registers to the east-edge pins
     - +669.5
     - +51.5
     - no
   * - Queue table read data into T1 and T2 (and the link address)
     - +226.7
     - +190.5
     - yes
   * - T2 update into the table write port
     - +205.1
     - +25.5
     - yes
   * - T0 read address and enable of the table
     - +255.0
     - +31.9
     - yes

The ingress inputs keep +101.5 ps of the 374.7 ps inside the block. The
smallest hold margins among the risks are the write bus into the cell
banks (+17.1 ps), the ingress inputs (+24.2 ps) and the table's write port
(+25.5 ps).

What was not run
----------------

The DRC deck ran on 84 of the die's 420 windows, as the sign-off command
samples them. No chip-level grid was joined to the M7 pins. The per-mode
table uses our timer on the sign-off run's parasitics.
