Runs
====

Each row is a run that decided something; its record has the report lines,
the cause and the fix. Slack is the worst over clk_core and clk_tx at the
slow corner in the modes named, in ps. Area is standard cells and taps.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow (tracks)
     - DRC markers
     - Cell area (um2)
   * - 01 sizing
     - placement, three depths
     - +32 to +159 (func)
     - 0
     - not timed
     - not run
     - not run
     - 5,002 to 6,216 (synthesis)
   * - 02 die and pins
     - placement
     - not recorded
     - not recorded
     - not timed
     - not run
     - not run
     - not recorded
   * - 03 bus band and lockups
     - global route of the placement
     - -130.4 to +538.6 (clk_tx func)
     - not recorded
     - not timed
     - 83 to 31
     - not run
     - not recorded
   * - 04 regions
     - global route of the placement
     - +159.3 (clk_core func)
     - 0
     - not timed
     - 122
     - not run
     - not recorded
   * - 05 placement timing
     - global route of the placement
     - -64.0 (func, capture)
     - -1,221.1
     - not timed
     - 99
     - not run
     - 7,390
   * - 06 after RTL fixes
     - global route of the placement
     - +187.8 (func, capture)
     - 0
     - not timed
     - 158
     - not run
     - 7,553
   * - 07 clock trees
     - routed development copy
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - not recorded
   * - 08 macro tracks
     - detailed route (stopped)
     - not timed
     - not timed
     - not timed
     - not recorded
     - 2,590 pins without access
     - not recorded
   * - 09 layer shares and fill
     - GDS, development copy
     - +111.5 (SS)
     - 0
     - +9.1 (FF)
     - 48 to 0 edges
     - 0; lvs wells 525 to 0; drc M4.S.2 126 to 0
     - 7,512
   * - 10 full sign-off
     - GDS, SIGNOFF PASS
     - +109.6 (SS)
     - 0
     - +8.7 (FF)
     - 2 edges over adjusted capacity, free tracks
     - 0
     - 7,856
   * - 11 make signoff
     - GDS, SIGNOFF PASS from an empty build
     - +109.6 (SS)
     - 0
     - +8.7 (FF)
     - 2 edges over adjusted capacity, free tracks
     - 0
     - 7,856
   * - 12 locked limits, timing per mode
     - GDS (layout of run 11), SIGNOFF PASS with the locked limits
     - +109.6 (SS)
     - 0
     - +8.7 (FF)
     - not rerun (layout of run 11)
     - 0
     - 7,856
   * - 13 supply pins on M7
     - GDS, SIGNOFF PASS
     - +101.1 (SS)
     - 0
     - +9.0 (FF)
     - not recorded
     - 0
     - 7,826
   * - 14 first release run
     - GDS, SIGNOFF PASS with the release bars, clean clone
     - +101.1 (SS)
     - 0
     - +9.0 (FF)
     - not recorded
     - 0
     - 7,826
   * - 15 release 1.0
     - GDS, SIGNOFF PASS with the release bars, clean clone
     - +101.1 (SS)
     - 0
     - +9.0 (FF)
     - not recorded
     - 0
     - 7,826
   * - 16 release 1.1 ECO
     - rebuilt 1.0 start (SIGNOFF PASS, equal to run 15); ECO to GDS,
       SIGNOFF PASS with [frozen], recorded
     - +100.9 (SS)
     - 0
     - +8.9 (FF)
     - not rerouted globally (920 nets)
     - 0
     - 7,870
   * - 17 release 1.1
     - 1.0 and the ECO to GDS, SIGNOFF PASS with the release bars, clean
       clone
     - +100.9 (SS)
     - 0
     - +8.9 (FF)
     - not rerouted globally
     - 0
     - 7,870
   * - 18 spare base
     - 1.1 rebuilt (DEF equal to run 17's); spares and ties placed, tie
       nets routed with other wires held, SIGNOFF PASS against 1.1
     - +100.9 (SS)
     - 0
     - +8.8 (FF)
     - not rerouted globally (571 tie nets)
     - 0
     - 8,022
   * - 19 release 1.2 metal ECO
     - patch on 52 spares by wiring alone, SIGNOFF PASS with [frozen]
       base_layers, recorded
     - +39.3 (SS)
     - 0
     - +8.7 (FF)
     - not rerouted globally (128 nets)
     - 0
     - 8,022
   * - 20 release 1.2
     - every layout to GDS, SIGNOFF PASS with the release bars on the spare
       base and on 1.2, clean clone
     - +39.3 (SS)
     - 0
     - +8.7 (FF)
     - not rerouted globally
     - 0
     - 8,022
   * - 21 power plan
     - measurements of 1.2's sign-off run: power by unit and of the clock
       network, load duty per group, hold buffers by class
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - 8,022 (1.2)
   * - 22 release 1.3 layout
     - clock gates on 7,623 flops in a new layout with 1.2's pins, SIGNOFF
       PASS with [frozen] and equiv against 1.2, recorded
     - +33.0 (SS)
     - 0
     - +8.9 (FF)
     - 1 over the adjusted capacity, with free tracks
     - 0
     - 7,213
   * - 23 release 1.3
     - every layout to GDS, SIGNOFF PASS with the release bars on 1.3,
       every hand-off view, clean clone
     - +33.0 (SS)
     - 0
     - +8.9 (FF)
     - 1 over the adjusted capacity, with free tracks
     - 0
     - 7,213
   * - 24 speed grade measure
     - 1.3's sources with the tick at 1,088.64 and clk_core at 918.6 ps,
       placement; hold-buffer causes of 1.3's final layout
     - -87.5 (func, capture)
     - -518.8 (func)
     - not timed
     - not run
     - not run
     - 6,792 (placement)
   * - 25 bench for any clock
     - release 1.3's layout unchanged, SIGNOFF PASS with the new bench
       (11 runs)
     - +33.0 (SS)
     - 0
     - +8.9 (FF)
     - 1 over the adjusted capacity, with free tracks
     - 0
     - 7,213
   * - 26 speed grade layout
     - release 1.4 at 918.6 ps, five layouts, hold at its cause, SIGNOFF
       PASS with ``--record``
     - +6.1 (SS, func and capture)
     - 0
     - +5.7 (FF)
     - 4 over the adjusted capacity at global route, with free tracks
     - 0
     - 6,970
   * - 27 release 1.4
     - every layout to GDS, SIGNOFF PASS with the release bars on 1.3 and
       1.4, every hand-off view, clean clone
     - +6.1 (1.4, SS)
     - 0
     - +5.7 (1.4, FF)
     - 4 over the adjusted capacity at global route, with free tracks
     - 0
     - 6,970
   * - 28 tall outline layout
     - release 1.5 on a die of 165.24 x 245.43 um, eleven layouts, hold at
       its cause, SIGNOFF PASS with ``--record``
     - +40.4 (SS, func and capture)
     - 0
     - +6.4 (FF)
     - 0 at global route (75 tracks at the first placement)
     - 0
     - 6,989
   * - 29 release 1.5
     - every layout to GDS, SIGNOFF PASS with the release bars on 1.3, 1.4
       and 1.5, every hand-off view, clean clone
     - +40.4 (1.5, SS)
     - 0
     - +6.4 (1.5, FF)
     - 0 at global route
     - 0
     - 6,989
   * - 30 bank pairs layout
     - release 1.6 with two 256x128 memories per cell bank, twelve layouts,
       hold at its cause, SIGNOFF PASS with ``--record``
     - +27.9 (SS, func and capture)
     - 0
     - +7.0 (FF)
     - 233 at the chosen placement (9,918 at the first)
     - 0
     - 7,085
   * - 31 release 1.6
     - every layout to GDS, SIGNOFF PASS with the release bars on 1.3, 1.4,
       1.5 and 1.6, every hand-off view, clean clone
     - +27.9 (1.6, SS)
     - 0
     - +7.0 (1.6, FF)
     - 233 at the placement
     - 0
     - 7,085
   * - 32 change round
     - the drain held through a FIFO clear and both fast trees to the
       350 ps spine in the layouts of 1.3 to 1.6, SIGNOFF PASS on each
       with ``--record``
     - +2.9 (1.4, SS, func and capture)
     - 0
     - +1.1 (1.4, FF)
     - not judged
     - 0
     - 7,222 (1.3)
   * - 33 release
     - the four current layouts from a clean clone, SIGNOFF PASS with the
       release bars on 1.3, 1.4, 1.5 and 1.6, every final DEF equal to
       run 32's
     - +2.9 (1.4, SS)
     - 0
     - +1.1 (1.4, FF)
     - not judged
     - 0
     - 7,222 (1.3)
   * - 34 ingress-rate bench
     - benches and CI only, with a fill behind stalled framers at one cell
       per two core cycles on the RTL of 1.3, 1.4 and 1.6 and the bank
       rotation fault caught, and no layout changed
     - not timed (runs 32 and 33 stand)
     - not timed
     - not timed
     - not run
     - not run
     - not run
