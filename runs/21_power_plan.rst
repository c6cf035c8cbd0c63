Run 21: power, load duty and hold buffers of release 1.2
========================================================

Release 1.3 will put clock gates on the register groups that load in few
cycles. Its target counts from release 1.2's sign-off (runs 19 and 20):
the standard-cell power, ``power_mw`` less ``macro_power_mw``, must fall to
at most 75% of 1.2's, and leakage must not rise. This run measures 1.2 on
the sign-off workload, so that the plan below starts from figures and not
from guesses. Nothing in the layout or the RTL changed.

============================================  ==========  ====================
Release 1.2 figure (sign-off, SS, workload)   Value       1.3 bound
============================================  ==========  ====================
Total power (power_mw)                        63.785 mW
Macros (macro_power_mw, 17.2 mW fixed adds)   48.732 mW
Standard cells                                15.053 mW   at most 11.290 mW
Saving to reach                                           3.763 mW
Leakage, whole block                          1.475 mW    at most 1.475 mW
Leakage, standard cells                       0.186 mW
============================================  ==========  ====================

What was run
------------

``make power-plan`` (``flow/power_plan.mk``) on the 1.2 layout and the
sign-off run of run 20, read only::

    make power-plan THREADS=4

It runs ``flow/power_clocks.tcl`` in the layout tool with the sign-off
power run's inputs: the final database, the SS parasitics, the SS Liberty
with the macros' views, the func constraints and the workload's activity
of every pin. The script computes the power of every instance twice. The
first pass applies the activity as annotated and gives 46.5849 mW against
sign-off's 46.5854 mW (0.001%), so the setup is the sign-off's. The second
pass keeps every pin's duty but stops every pin outside the clock network,
traced from the clock ports through buffers, muxes and the gates' clock
inputs to the register and macro clock pins (533 nets). What is left is
the clock network's own power and the registers' clock-pin power.
``scripts/power_breakdown.py`` then splits the sign-off figures by unit,
``scripts/gating_plan.py`` joins them to the load duty, and
``scripts/hold_buffers.py`` classes the hold buffers. The three took
3 minutes on 4 threads.

Where the power goes
--------------------

The clock tree (the 529 cells that drive clock nets, 4.125 mW, the same
power as sign-off's clock group of 528) and the registers are most of it. Logic without a
unit in its name (40,102 cells from synthesis and repair) is counted with
the unit of the first named register that its output reaches.

==============================  ======  =========  =======
Standard cells by unit          Cells   Power      Share
==============================  ======  =========  =======
Clock tree                         529  4.125 mW   27.4%
u_prefetch (four channels)      15,760  3.388 mW   22.5%
u_egress_fifo (four)             6,936  2.096 mW   13.9%
u_queue_pipe                     6,544  1.638 mW   10.9%
u_ingress                        2,571  1.093 mW    7.3%
u_migrate                        6,819  0.949 mW    6.3%
u_sched (four)                   5,756  0.435 mW    2.9%
u_regs                           2,181  0.341 mW    2.3%
u_alloc                          1,374  0.294 mW    2.0%
Hold buffers                     2,523  0.213 mW    1.4%
u_egress (four)                  1,434  0.178 mW    1.2%
Port buffers                       537  0.038 mW    0.3%
Spares and ties                  1,475  0.006 mW    0.0%
Rest (fill, taps, small units)  94,431  0.259 mW    1.7%
==============================  ======  =========  =======

With only the clocks toggling, 12.59 of the 15.05 mW remain (12.41 mW
switched and 0.19 mW leakage). The registers' clock pins alone take
8.30 mW, about 0.83 uW per register, and
their pin capacitance takes another 1.63 mW of the tree's switching (a
Liberty estimate, 0.45 fF at 0.63 V, inside the tree figure). Data
toggling adds only 2.5 mW. A gate that stops a group's clock therefore
saves most of what the group costs.

==================================  ======  =========  =======
Clock network, clocks only          Cells   Power      Share
==================================  ======  =========  =======
Tree buffers and inverters             524  4.108 mW   27.3%
Clock gates (the controllers')           2  0.002 mW    0.0%
Clock muxes                              3  0.003 mW    0.0%
Register clock pins                 10,043  8.296 mW   55.1%
Clock network, standard cells               12.408 mW  82.4%
Macro clock pins                        10  30.120 mW
==================================  ======  =========  =======

Load duty
---------

``scripts/duty/load_duty_monitor.sv`` is bound into the 1.2 copy of the
RTL and built with the bench as sign-off builds it. On ``+test=workload
+period_ns=1.0717`` (BENCH PASS, line rate 100%, 4,420 cells, one
migration, one core reset) it counts, for each group, the clk_core cycles
in which the register's own load condition is true, reset included where
the register has a synchronous reset. The run has 29,286 clk_core cycles,
190 of them in reset, so 0.65% is the floor of a reset group. For
registers that load every cycle it also counts a narrower candidate
enable. The flop counts come from the final netlist's register names (the
four XOFF_FORCE flops from the metal ECO's binding to spares).

===============================  ======  =====  ==============  =======================
Group                            Groups  Flops  Duty            Load condition
===============================  ======  =====  ==============  =======================
Prefetch cell slots                  12  3,240  1.22 to 1.30%   cell_valid, write slot
Prefetch beat register                4    124  56.2 to 60.3%   advance
Egress FIFO entries                  64  1,728  3.47 to 3.73%   write_valid, entry
Ingress staging                       1    512  15.09%          accept
Queue-pipe ONU flags, 16 ONUs        16  1,280  0.65 to 6.19%   T2 valid, ONU range
Queue-pipe channel depths             4     44  8.02 to 8.40%   grow or shrink
Queue-pipe T1, T2 and written         3    140  100% (30.2%)    every cycle (T0, T1, T2
                                                                valid as candidates)
Scheduler search stage                4    404  100% (13.5 to   every cycle (not busy
                                                22.0%)          and room as candidate)
Scheduler last pick                   4     32  4.30 to 4.55%   take_pick
Migration slots (all fields)          8    368  1.85 to 11.96%  start, report, tick,
                                                                capture
Migration stop flags, 16 ONUs        16    256  0.65%           stop write, ONU range
Migration start, operation            2     38  0.00 to 0.01%   request, op_any
Register fields (any write)           1     95  0.67%           register_write
Enqueue, dequeue counters, low        5     85  4.30 to 15.74%  count strobe
Enqueue, dequeue counters, high       5     80  0.65%           strobe and wrap
Register read data                    1     32  0.71%           an answer
Register access fields                1     37  0.07%           core_request
Ingress port registers                1    298  100%            every cycle
===============================  ======  =====  ==============  =======================

Each write decode of the register block reads 0.65 to 0.67%, which is the
reset plus one or two writes, so one gate on ``register_write`` serves all
95 field flops as well as eight would. Migration slots 1 to 7 were idle,
yet their recorded count loads in 11.96% of cycles: it follows
``fifo_cleared`` of its old channel whether the slot is busy or not. An
enable that also asks for an active slot would take it to near zero.

Hold buffers
------------

The hold repair names its buffers ``holdN`` (BUFx2 and BUFx4). No other
buffer has that name: setup repair uses ``rebufferN``, the tree
``clkbuf``, and the ports ``inputN`` and ``outputN``. Release 1.2 has
2,523, one more than 1.0, added by 1.1's ECO repair. Each buffer is traced
forward through the other hold buffers and any logic to the register,
macro and port pins it serves, and back to the registers and ports that
feed it.

====================================  =======  ============================================
Class                                 Buffers  Why they are needed
====================================  =======  ============================================
Macro data, address and enable pins     1,154  the macros' inputs need 50 ps of hold at every
                                               corner (10 ps margin in the repair); most are
                                               the cell banks' write data from the staging
                                               register
Input ports to port registers             983  ``in_tdata``, ``in_tkeep``, ``in_tuser`` and
                                               the register port's inputs: a minimum input
                                               delay of 0 at the mean clock arrival against
                                               a short pin-to-flop path
Scan-in pins on shift paths               252  short QN-to-SI hops between neighbours on
                                               different leaves of the tree
Crossings between clock domains           132  synchronizer inputs from tx to core and core
                                               from cfg; hold is cut between these clocks in
                                               func, so they come from the shift and
                                               capture modes, where one clock drives both
Register to register, one domain            2
====================================  =======  ============================================

Fixes at the cause that 1.3's layout could take:

* Macro pins. An earlier macro clock, or a later launch of the write data
  (the staging register behind its own gate, with the gate's delay kept
  by a skew target), would take hold from the clock and not from
  buffers. Either costs setup on the read paths and needs a timing run.
* Input ports. Only a minimum input delay above 0 from the interface
  budget, or an earlier clock at the port registers, helps. Both are
  chip-level choices.
* Scan-in. Stitching that orders each chain by leaf and avoids hops
  between leaves of different arrival would remove most of these.
* Crossings. If the mode that asks for them is shift, the capture of D in
  shift is meaningless and the D paths can be excluded from hold there.
  This must be confirmed per mode first.

Gating plan
-----------

Gate sizes: ICGx1 up to about 10 flops, ICGx4 LVT up to 27, ICGx8DC up to
64 and several ICGx8DC above. A group's clock-pin power is its flops'
power with only the clocks toggling plus their pin capacitance's share of
the tree (the Liberty estimate above). The saving is that power times
(1 - duty), less the new gates' own power, scaled by clock-pin capacitance
from the core controller's ICGx1 (1.08 uW).

===============================  =====  =====  ===============  ==============  ========
Group                            Flops  Gates  Gate             Enable          Saving
===============================  =====  =====  ===============  ==============  ========
Prefetch cell slots (12)         3,240     60  ICGx8DC          cell_valid,     2.963 mW
                                                                write slot
Egress FIFO entries (64)         1,728     64  ICGx4 LVT        write_valid,    1.589 mW
                                                                entry
Queue-pipe ONU flags (16)        1,280     32  ICGx8DC          T2 valid, ONU   1.229 mW
                                                                range
Ingress staging                    512      8  ICGx8DC          accept          0.402 mW
Migration slots (8)                368      8  ICGx8DC          slot strobes    0.323 mW
Scheduler search stage (4)         404      8  ICGx8DC          not busy and    0.323 mW
                                                                room
Migration stop flags (16)          256     16  ICGx4 LVT        stop write,     0.252 mW
                                                                ONU range
Register fields                     95      2  ICGx8DC          register_write  0.094 mW
Queue-pipe T1, T2 and written      140      4  ICGx4, ICGx8DC   T0, T1, T2      0.092 mW
                                                                valid
Counters (10)                      165     10  ICGx4 LVT        count strobes   0.153 mW
Prefetch beat register (4)         124      4  ICGx8DC          advance         0.042 mW
Channel depths (4)                  44      4  ICGx4 LVT        grow or shrink  0.037 mW
Migration start and operation       38      2  ICGx4 LVT        request, op     0.037 mW
Register read data                  32      1  ICGx8DC          an answer       0.031 mW
Scheduler last pick (4)             32      4  ICGx1            take_pick       0.027 mW
Total                            8,458    227                                   7.595 mW
===============================  =====  =====  ===============  ==============  ========

The RTL change followed this plan with the corrections that its review
asked for: the counters on their own strobes, the scheduler's search stage
and the queue pipeline's T1 and T2 left ungated (they load in 13 to 30% of
cycles, and their candidate enables are not 1.2's load conditions), the
register fields on their own write decodes. The groups as built and their
gates are in *Cotinga-DQB specification*, section Clock gates (release
1.3), and the measured result in run 22. The plan saves about 7.6 mW
against the 3.763 mW needed. The prefetch
slots, egress entries and ONU flags alone give 5.8 mW, so the smaller
groups can wait. The scheduler's and queue pipeline's candidate enables
change when those registers load, so they need an equivalence proof
against the RTL, and the recorded count of the migration slots needs the
active-slot term above. The controllers' ICGx1 leaks 0.024 uW, so the
227 gates, most of them larger, should add some 10 to 20 uW, up to a
tenth of the standard cells' 0.186 mW. The enable logic in front of the
gated registers can shrink by as much, but the leakage bound must be
checked on the 1.3 layout.

Left ungated, and why:

* Port registers (the 298 ingress flops, ``in_xoff_q`` and the egress
  output registers), which load every cycle and sit at the pins.
* Reset synchronizers and the clock-domain synchronizers, which must see
  every edge.
* The clock controllers' own flops, which make the clocks.
* Registers that load every cycle by design: ``in_xoff_q``, ``error_q``,
  ``access_q``, ``done_q``, the migration's ``done_*_q`` copies, the
  allocator and arbiter state and the FIFO pointers.
* The macros, whose clock pins take 30.1 mW with only the clocks running.
  They have their own enables and are outside the standard-cell target.

Not run or unchecked
--------------------

* The savings are estimates from the 1.2 layout. The gates' own power,
  the new leaf nets and the tree that 1.3's clock-tree step builds are
  not modelled, and the tree's leaf buffers behind each gate will also
  stop, which this plan does not count.
* The duty comes from one workload run of 31.4 us with one migration.
  Groups that depend on migrations or register writes will load more in a
  run with more of them.
* The hold classes are structural. No min-delay report per mode was run,
  so the mode that asks for the crossing class is inferred, and the
  causes given for each class are not yet measured.
* The clock network was traced from the ports in func. Clocks in shift
  and capture were not measured.
