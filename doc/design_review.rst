=========================
Cotinga-DQB design review
=========================

Before any design work the plan was reviewed against the requirements
alone, by working concrete cases through it: area and pins against the
floorplan, budgets across boundaries and corners, the clock and power
plans, and the design's own hazards. Rows 1 to 10 are its findings. A
second review of the plan added rows 11 to 15, and the migration model
found the four holes in the contract of rows 16 to 19. Rows 20 to 22 are
the risks of the XOFF hysteresis that release 1.1 adds, and rows 23 to 27
those of XOFF_FORCE and the spare cells in release 1.2. A review of the
release 1.3 plan, clock gating for power, gave rows 28 to 32, and its
implementation the risks of rows 33 to 36. A review of the release 1.4
plan, the speed grade at 1,088.64 MHz, gave rows 37 to 44, and a review of
the release 1.5 plan, release 1.3's design on a tall outline, rows 45 to 49.
A review of the release 1.6 plan, release 1.3's function with two 256x128
memories per cell bank, gave rows 50 to 54.
Every fix below is part of the specification. The last column names the testbench run (by its ``test=``
plusarg), the Murphi models (``make model``), a project check (its
``make`` target) or the run record (``runs/``) that covers the case, and
says "not yet covered" where none does. ``make rel12-bench-bad`` builds
bad copies of the release 1.2 register block, and ``make rel13-bench-bad``
bad copies of the release 1.3 power patch; the names after them are the
copies whose faults the rows' runs must catch. The results of the
bench runs, the models and the layout are listed in *Cotinga-DQB
specification*, section Verification.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - The link memories have no write mask. Appending cell B behind
       cell A of one ONU rewrites A's whole link word, which loses A's byte
       count and end flag, and B's own count and flag would need a second
       write in the same cycle
     - high
     - A cell's byte count and end flag are stored in its predecessor's
       link word, and the head cell's in the table entry. Every operation
       makes at most one link access
     - test=review (every byte count 1 to 32 in round robin over 16 ONUs,
       so that consecutive cells of one ONU share a bank, and one ONU
       streaming alone), ``make model`` (queue-pipeline model, whose link
       words carry the end flag)
   * - 2
     - Three channels at line rate pick together with an idle fourth. The
       idle channel's first beat reaches the FIFO after cycle 16, and its
       next pick sees a stale not-empty flag and dequeues an emptied
       queue, freeing one cell twice
     - high
     - One dequeue in flight per channel, the next search only after the
       last dequeue's T2, at most one slot per 8 cycles, and starved
       channels first in the slot arbitration
     - test=latency (three channels at line rate, the fourth idle),
       test=review (three loaded channels beside single cells on the
       fourth), and the pipeline's assertion that no dequeue finds an
       empty queue (``dequeue_nonempty_check``)
   * - 3
     - With tuning time 0, or with the old channel's framer stalled, the
       ONU is held while its last frame is still in the old channel's
       prefetch and FIFO, so its next frame can leave on the new channel
       first
     - high
     - The tuning time starts only after the ONU's last beat has left the
       old channel
     - test=migrate (tuning time 0 behind a framer ready 30% of the time,
       the old framer stalled for 30 us, a fifth slot behind a stalled
       framer, and eight ONUs held behind stalled framers),
       ``make model`` (migration model)
   * - 4
     - The eight slots share one 1 us tick. A slot that starts 0.95 us
       into a tick moves 19.05 us later for 20 us programmed, and the
       old channel's drain shortens the gap at the ports further
     - medium
     - Count whole ticks after the drain and ignore the first one, so the
       gap at the ports is between *N* and *N* + 1 us
     - test=migrate and test=workload, which check the gap at the ports
       and the time of the resume against the tuning time
   * - 5
     - A held ONU's cells stay in the old channel's count through the
       tuning time, so ``in_xoff`` stops the traffic manager for the ONUs
       that stay, and the channel runs dry
     - medium
     - At the hold the depth leaves the old channel's count, enqueues to a
       held ONU count toward no channel, and the move adds the depth to the
       new channel
     - test=workload (the busiest ONU of its channel retunes with
       ``in_xoff`` in use, and ``line_rate_pct`` is printed)
   * - 6
     - A register port with toggle handshakes: a cfg reset in mid-write
       replays a write of 0 to address 0, a core reset after a write
       replays the last write, and a request during a core reset is
       acknowledged with stale data
     - high
     - Four-phase level handshake, held address and data without reset,
       each side drops its state when the other side's level falls out of
       turn, no acknowledge before initialization has ended
     - test=resets_tx_cfg (cfg reset in each half cycle of a write, and an
       access in the first cycle after a cfg reset), test=resets_core
       (MIGRATE write caught by a core reset), test=regs (accesses made
       during a core reset)
   * - 7
     - A core reset alone in mid-traffic clears a FIFO write pointer in
       one edge, the tx synchronizer can catch a code that never existed,
       and stale beats go to the framer. The mirror case hits the core's
       view of the read pointer
     - high
     - A reset clears the FIFO by handshake, the core driving the request
       and the tx side echoing it, and both pointers clear and restart
       together
     - test=resets_core and test=resets_tx_cfg (a core or tx reset in each
       cycle of a cell's way to the framer, checking that no beat written
       before the clear leaves after it)
   * - 8
     - In shift, ``scan_clk`` on the south edge had to reach a clk_core
       controller at the middle of the west edge before a 285 um tree,
       about 363 ps against 350, and 72 to 97 ps later than functional
       mode on the same sinks
     - high
     - ``clk_core`` and its controller sit beside ``scan_clk`` at the
       middle of the south edge, the clk_tx controller at the south end of
       the east strip with a matched feed, and the 350 ps is split by
       segment and mode
     - ``make clock-report`` on the routed layout of the release (runs 13
       and 15): at SS clk_core reaches its sinks by 318.0 ps in func and
       capture and 307.1 ps in shift, clk_tx by 301.6 and 294.8 ps, with
       31.9 and 5.2 ps of skew in every mode
   * - 9
     - The standard-cell area was 5,600 um2, less than the flops alone plus
       40,000 cells at a size no usable cell has. A realistic 6,450 um2
       puts the planned die at 55% utilization
     - medium
     - Cells budgeted at 6,500 um2, core about 37,000 um2, die about
       204 x 190 um, then resized from the measured placement at a
       prefetch depth of 3 to 208.872 x 194.400 um
     - runs/02 (die sized from the measured placed area), runs/06
       (the floorplan check passes 45 of 45 items at 53.2% utilization)
       and runs 13 and 15 (54.4% routed, and the floorplan check of the
       final layout passes)
   * - 10
     - The write bus was to cross the left bank column on M5 to M7, but
       M5 and M7 are vertical and the macros block M1 to M4, so only M6
       runs east to west there, beside the grid's straps
     - medium
     - A band of M6 25 um tall, from the core's west edge to the east side
       of the bank block, is kept free of straps for the east-west buses,
       and M5 and M7 carry the routes along the stack
     - runs/03 made the band. runs/09 set the layer shares so that global
       routing left no edge over and detailed routing no marker. runs/10
       routed the full build with no router marker (two global-route
       edges over the adjusted capacity, both with free tracks), and drc
       and lvs pass, as they do on the release layout with its M7 grid
       (runs 13 and 15)
   * - 11
     - The two-entry release queue of a link bank overflows: one cell to
       each ONU in order, four channels dequeuing from bank 0 while new
       cells write their old tails in bank 0, leaves the bank no spare
       cycle, and the third freed cell is lost
     - high
     - Each dequeue reserves an entry in every bank's queue before it
       issues, non-starved dequeues wait and ``in_tready`` falls when a
       queue fills, and the fourth entry of each queue is kept for starved
       channels
     - test=review (link-bank pressure on bank 0), the allocator's
       assertion ``overflow_check``, and ``make model`` (queue-pipeline
       model, which checks the guard in a reduced form: two banks of
       two-entry queues and no starved channels)
   * - 12
     - A tx reset during a migration clears the FIFO counts to zero, the
       count recorded after the ONU's last beat is never reached, and the
       ONU stays held
     - high
     - When a clear of a FIFO completes, every slot draining on it takes
       its recorded beats as gone (and waits for cells still in the
       prefetch, row 16)
     - test=migrate (tx reset while slots with tuning times 1 and 0
       drain), test=resets_tx_cfg (tx reset in each state of a
       migration), ``make model`` (migration model)
   * - 13
     - The tuning time starts when the FIFO read pointer passes the last
       beat, while that beat may still wait in the output register with
       the framer holding ``txC_tready`` low for 30 us
     - high
     - The tx side returns a Gray count of beats accepted at the port, and
       the drain ends on that count
     - test=migrate (old channel's framer stalled for 30 us with the
       ONU's last beats in its FIFO), ``make model`` (migration model)
   * - 14
     - Held queues that keep receiving cells can fill the shared buffer,
       and ``in_tready`` then stops all four channels for up to 25 ms
     - medium
     - HELD_LIMIT bounds the cells of held ONUs at the hold, leaving room
       for each paused ONU's unfinished frame. Until its depth fits, a
       stopping ONU is served on its old channel past frame boundaries
     - test=full (an ONU over a limit of 4 served on its old channel until
       it fits, and eight ONUs held against a limit of 24), ``make model``
       (migration model)
   * - 15
     - A core reset during a migration loses the slot, and the traffic
       manager keeps the ONU paused for good
     - high
     - During initialization after a core reset, before ``in_tready``
       rises, the block sends a resume for each of the 256 ONUs. A resume
       for an ONU that is not paused has no effect
     - test=resets_core (a core reset in each state of a migration),
       test=migrate (core reset during a migration with a tuning time of
       25,000 us), both
       checking the resume-all, and ``make model`` (migration model)
   * - 16
     - A FIFO clear was taken as a drain. The clear empties the FIFO but
       not the prefetch or the beat register, so the ONU's last cell is
       written to the FIFO after the clear, and its next frame can
       overtake it on the new channel
     - high
     - After a clear the slot waits until no cell of the ONU is left in
       the old prefetch or beat register, and records the write count
       again as their beats enter the FIFO
     - ``make model`` (migration model), test=migrate (tx reset while
       ONUs 73 and 75 drain behind stalled framers with cells still in the
       prefetch, 75 with tuning time 0)
   * - 17
     - After the pause the traffic manager finishes its frame into a queue
       that is already held, so HELD_CELLS rises above HELD_LIMIT
     - medium
     - HELD_LIMIT bounds the held cells at the hold, and HELD_CELLS may
       exceed it by one unfinished frame per held ONU, as the interface
       says
     - test=full (eight ONUs held against a limit of 24 while their
       frames go on, HELD_CELLS checked against the limit plus the cells
       sent since the pauses). The migration model holds only after the
       frame has ended, so it does not cover this rule
   * - 18
     - The beat left in an egress output register by a core reset was
       counted as accepted after the clear, so a later migration on that
       channel would end its drain one beat early
     - high
     - The tx side marks that beat stale and does not count it, so the
       accepted count restarts after it
     - test=resets_core (a core reset while channel 1's framer holds a
       beat, a cell and a register read in the first cycle after the
       release, then a migration on channel 1 whose last beat is held for
       3 us: no resume may come before it leaves) and ``make model``
       (migration model). With the stale beat counted, the bench fails
       with the resume 1.4 us after the pause
   * - 19
     - HELD_LIMIT had no upper bound. At or above the usable buffer a
       stopped ONU's partial frame and the held cells can fill the buffer,
       and the ONU then waits for the traffic manager's frame end, which
       waits for a free cell
     - medium
     - A write of HELD_LIMIT above 1,022 is stored as 1,022
     - test=regs (a write above 1,022 reads back as 1,022), ``make model``
       (migration model, whose limit is one cell below its buffer)
   * - 20
     - Release 1.1: a threshold is written while ``in_xoff`` is high. With
       hysteresis the bit could stay high on a stale comparison, or drop
       for a cycle although the new threshold still holds it
     - medium
     - The next value is computed every cycle from the registers as they
       stand, so the new threshold is used from the cycle after the write:
       the bit stays high while the count plus H is at or above it
     - test=review (thresholds raised while the bit is high, within H and
       above the count plus H, and H lowered under a high bit, on channels
       held still by stalled framers: no cycle low in the first case, the
       fall exactly one cycle after the register takes the write in the
       others), ``make eco-model-check`` (the release 1.1 reference
       model's hysteresis cases)
   * - 21
     - Release 1.1: H at or above the threshold. The count plus H is then
       always at or above the threshold, so a bit that has risen never
       falls, even with the queue empty
     - low
     - Intended and documented: the interface asks software to keep H
       below the threshold, and raising the threshold or lowering H
       releases the bit. The sum is 12 bits wide, so H = 0x7FF with a full
       count does not wrap
     - test=review (H = 5 over a threshold of 4 keeps the bit high with
       the queue empty until the threshold is raised to 6, and H = 0x7FF
       keeps it high while a burst's count falls from the threshold to 0,
       until H is lowered to 0), ``make eco-model-check``
   * - 22
     - Release 1.1: H is written while a channel's count lies between
       threshold - H and the threshold. Whether the bit is high then
       depends on its history, not on the count alone
     - low
     - As specified: a high bit stays high, a low bit stays low until the
       count reaches the threshold. The testbench checks both histories
     - test=review (H lowered from 3 to 2 and raised to 6 while two
       stalled channels lie between threshold - H and the threshold, one
       with the bit high and one with it low, each checked in every cycle),
       ``make eco-model-check``
   * - 23
     - Release 1.2: ``in_xoff_q`` is both the hysteresis state and the
       pin's register. ORed after the flop, FORCE would make the pin
       combinational. Kept out of the state, a bit forced with the count
       between threshold - H and the threshold would fall at the clear
       (threshold 100, H = 10, count 95), where it should stay high
     - high
     - FORCE enters the next state, so the pin stays a register and the
       bit falls after the clear only once the count plus H is below the
       threshold, as after a rise by the count
     - test=review (threshold 100, H = 10: forced at a count of 95 with
       the bit low and cleared, still high, behind a stalled framer; in a
       burst on an idle channel, cleared at a count of 95 or more and low
       from the cycle after the count drops to 89), test=regs and
       test=review (every FORCE write changes ``in_xoff`` at the sixth
       core edge and not before), every run (``in_xoff`` changes only at
       clk_core edges), ``make rel12-model-check``, ``make
       rel12-bench-bad`` (pin_after_flop, force_out_of_state,
       write_a_cycle_late)
   * - 24
     - Release 1.2: software of release 1.1 writes XOFF_HYSTERESIS as a
       bare value. Had FORCE shared that register or its decode, such a
       write would clear it and put a channel back in service
     - medium
     - FORCE has its own register at 0x014, written only at that address.
       An H write leaves FORCE and ``in_xoff`` as they were
     - test=regs and test=review (H written with a bare value while
       channels are forced: no bit changes, 0x013 reads the new H and
       0x014 reads FORCE as written), test=regs (the addresses that differ
       from 0x014 in one bit read 0, and no write to any address changes
       another register), ``make rel12-bench-bad`` (alias_hysteresis,
       cleared_by_h_write, decode_without_bit3, read_without_bit3)
   * - 25
     - Release 1.2: FORCE meets threshold and H writes, the resets of
       each domain, and migrations that move a depth out of or into the
       forced channel
     - medium
     - FORCE holds the bit whatever the count and the other registers. A
       core reset clears it together with ``in_xoff_q``, and a
       register-port reset leaves it, because the register block is in the
       core domain. Holds and moves change only the counts
     - test=review (FORCE 0x1 to 0xF over channels below threshold - H,
       between it and the threshold with the bit low and with it high, and
       at the threshold, then threshold and H writes while forced; ONUs
       held with cells migrating out of and into a forced channel),
       test=resets_core (FORCE reads 0 after a core reset and ``in_xoff``
       stays low), test=resets_tx_cfg (FORCE kept through a register-port
       reset, ``in_xoff`` unchanged in every cycle), ``make
       rel12-bench-bad`` (no_core_reset, written_by_migrate,
       channels_reversed, any_bit_forces_all, id_of_1_1)
   * - 26
     - Release 1.1 left untimed a fall of ``in_xoff`` behind a loaded
       framer, whose dequeues follow clk_tx, because the count can't be
       seen at the ports and such a channel does not repeat cycle for
       cycle. The register-write bound was measured, not specified
     - low
     - The interface gives the bound in core edges (a write at the fifth
       edge, the bit at the sixth) and has a read return the value at the
       fifth, so a read of CHANNEL_DEPTH gives the count from which the
       bit is computed at a known edge
     - test=review (threshold 100, H = 10, drains of 16 beats a cell
       with the FIFO full: a read at the edge that computes the fall gives
       89 and one at the edge before gives 90, after a rise by FORCE and
       after one by the count; FORCE held while the count falls past 89
       and cleared while the framer drains falls at the sixth edge).
       Each drain is read once, so a single drain is held on one side of
       its fall, and the run needs both sides after each kind of rise
   * - 27
     - Release 1.2: the spare base's [frozen] table. Its kept items
       (placement of the start cells, clock tree) never report tie cells
       or combinational spares, and the check fails on an exception that
       matches no change, so a table that lists every spare fails
     - medium
     - The table names exactly what the check reports as changed: the
       spare flops and clock gates under the clock tree, written from the
       layout by ``make spare-frozen-table``. No ``layers`` entry is
       given, because the router moved other nets' wires on every layer
     - run 18 (frozen 7 of 7, 144 exceptions), ``make spare-frozen-check``

   * - 28
     - Release 1.3: the clock scripts walk the tree through buffers and
       inverters only, so a gate's clock pin counts as a register. A FIFO
       entry of 27 registers behind an ICGx1 has its gate pin at about
       268 ps and its registers at 370 to 420 ps, and the report passes.
       The macro clock buffers would hang on the nearest leaf, which can
       be a buffer that feeds only gates
     - high
     - The sink walk, the tree-cell list, the leaf list, the shift-feed
       padding and the macro clock buffers pass through a gate's clock
       pin to its registers, count gates as tree cells, and take as
       leaves only buffers that drive registers or macros
     - run 22 (clock report per domain, mode and corner, registers behind
       gates listed apart), ``make rel13-clock-report-bad`` (the gates
       back on the RTL's ICGx1: 7,623 registers behind gates, the
       report fails)
   * - 29
     - Release 1.3: the RTL's ICGx1 is on the don't-use list and cannot be
       sized. On 27 registers it takes 102 ps at SS with a 112 ps clock-pin
       slew at TT, which breaks 350 ps, 80 ps of skew and the 60 ps slew
       limit
     - high
     - The tree stage regroups each enable's registers by place (at most
       24 within 40 um), sizes each gate from ICGx2 to ICGx5 in LVT for its
       load and up again for 35 ps of slew at SS, and the builder
       balances through the gates. The trunk of clk_core goes to SLVT to
       win back the gate's stage
     - run 22 (clocks check, gate sizes and group sizes, insertion and
       skew per mode)
   * - 30
     - Release 1.3: an enable computed a cycle ahead adds a register that
       1.2 lacks; equivalence from matching states takes it as free, and
       fails
     - medium
     - Every enable is the register's own 1.2 load condition, with the
       reset only where the registers have a reset value; no register is
       added
     - run 22 (equiv against 1.2's resynthesized netlist, rtl against the
       1.3 RTL)
   * - 31
     - Release 1.3: the counters load on their count strobes and
       ``in_xoff_q``, ``error_q`` and the access flops in every cycle.
       Gated on the register address decode, the counters and XOFF freeze.
       The staging register is 512 flops, not 300
     - medium
     - Counters are gated on their own strobes, and registers that load
       every cycle stay ungated; the group table is corrected
     - test=regs, test=review, ``make rel13-bench-bad``
       (enqueue_count_on_write, dequeue_count_on_write,
       threshold_channel_zero)
   * - 32
     - Release 1.3: with the reset ORed into every enable, each FIFO entry
       loads the cleared beat register at every core reset edge while the
       tx side still reads entries, so beats reach the framer twice or as
       zeros
     - medium
     - The reset term goes only into gates whose registers have a reset
       value. FIFO storage, prefetch and staging gates open on their load
       alone
     - test=resets_core, ``make rel13-bench-bad`` (fifo_entry_in_reset,
       flags_without_reset, held_limit_without_reset, stop_without_reset)
   * - 33
     - Release 1.3: a gate whose test enable is tied off keeps its
       registers still in shift, which breaks their chain
     - medium
     - Every gate's test enable is the ``scan_en`` pin
     - scan shift of all 16 chains on the final netlist (run 22), ``make
       rel13-bench-bad`` (force_gate_no_test, fifo_gates_no_test, caught by
       the scan shift of their own netlists)
   * - 34
     - Release 1.3: the timer passes no clock through a gate whose test
       enable is held at 1, so in shift the layout flow's own timing
       would leave every gated register untimed and unrepaired
     - medium
     - The flow's shift sessions hold the gates' test enables at 0, which
       leaves the gates' clock arcs as they are. Sign-off times shift from
       the mode's own constraints
     - run 22 (sign-off slack in shift at SS and FF)
   * - 35
     - Release 1.3: a stop flag of the migration whose gate lost its
       reset term passes every bench run but the one from a random start
       state; no run checks that a core reset clears a stop flag set
       before it
     - low
     - None in the design. The bench of release 1.3 gains a run in which a
       core reset alone clears four stop flags set before it
     - test=release_1_3 (its stop_reset test) and test=resets_core
       +seed=1 (``make rel13-bench-bad``, stop_without_reset)
   * - 36
     - Release 1.3: a scan lockup latch behind a gate stands where its
       chain changes domain, far from the gate's registers, and a gate of
       its own there came out 300 ps late
     - low
     - The layout moves lockup latches from a gate to the gate's input;
       they are clocked only in shift, where every gate is open
     - run 22 (clock report), scan shift on the final netlist
   * - 37
     - Release 1.4: a room flag registered from both counts of the cycle
       before misses that cycle's write. With ``txC_tready`` low and 15
       entries taken, a beat written in cycle n-1 leaves the flag for
       cycle n showing room, the 17th beat overwrites the oldest unread
       entry, and the writer laps the reader
     - high
     - The flag is computed in the cycle before from the write count after
       that cycle's write and the synchronized read count, and shows room
       while fewer than 16 entries are taken
     - ``make egress-room-proof`` (its bad copy takes the older write
       count and fails), test=stalled_framer of the grade's second bench
       (``make grade-tests-bad``, fifo_room), the locked bench's runs on the
       grade's RTL and netlists (run 26)
   * - 38
     - Release 1.4: "no logic between a pin and its flop" would remove the
       core reset gate on ``in_tready``, so a transfer could complete into
       logic in reset and the traffic manager would count a cell that the
       block drops
     - high
     - ``in_tready`` stays as in release 1.3, a flop and the core reset
       gate beside its pin
     - test=resets_core and test=resets_tx_cfg on the grade's RTL and
       netlists (run 26); the ``in_tready`` class of run 26's timing table
   * - 39
     - Release 1.4: a scan hop from an early leaf or gate to a later one
       needs more hold than its path gives, and the plan allowed that
       direction
     - medium
     - After the tree, chains visit leaves and gates in falling order of
       clock arrival
     - scan class of the grade's hold cells (``make rel14-hold-causes``,
       run 26)
   * - 40
     - Release 1.4: an ingress hold cell sized for 11 ps misses hold by
       some 27 ps if the port flops are clocked at the mean arrival
     - medium
     - The port flops keep release 1.3's early clock, and one cell sized
       for the remaining need at FF goes at each input
     - sign-off slack and clocks of the grade, and its input class of hold
       cells (run 26)
   * - 41
     - Release 1.4: the early macro clock rested on release 1.3's setup at
       1,071.7 ps
     - low
     - The macros are clocked about 32 ps at SS ahead of their drivers,
       within the grade's own forecast for the macro inputs
     - ``make rel14-class-timing``, link and table memories class (run 26)
   * - 42
     - Release 1.4: the macros' power of the specification is that at
       933.12 MHz and rises with the clock
     - low
     - The grade's limits take 7/6 of it for static IR drop
     - sign-off ir and power checks of the grade (run 26)
   * - 43
     - Release 1.4: release 1.3's loss from placement to sign-off includes
       leakage recovery, which the table loop's and the counters' forecasts
       inherit
     - low
     - Leakage recovery leaves the cones of the table macros' inputs and
       of the counters at their threshold
     - ``leakage_kept_endpoints`` in ``flow/settings_1_4.tcl``, class
       table of run 26
   * - 44
     - Release 1.4: hold was named at FF only, and the pulse check at the
       grade's period for both controllers
     - low
     - Hold at SS and FF in every mode; clk_tx's pulses stay at 1,607.5 ps
     - sign-off slack of the grade, ``make rel14-checks`` (capture pulses
       on the final netlist, run 26)
   * - 45
     - Release 1.5: the planned core of 2,966 sites by 897 rows has an
       aspect of 1.512; only the die was inside 1.5, while utilization is
       measured on the core
     - medium
     - A core of 2,980 sites by 893 rows (160.92 x 241.11 um, aspect
       1.498) in a die of 165.24 x 245.43 um (aspect 1.485); the floorplan
       check reads the aspect of both
     - ``make rel15-check-floorplan`` and its bad copy with a core of
       aspect 1.511 (``make check-floorplan-1.5-bad``), run 28
   * - 46
     - Release 1.5: the plan let clk_tx's shift insertion exceed its
       functional one by the scan_clk feed, so shift would come to 327 to
       343 ps and scan hops from clk_core to clk_tx leaves would need hold
     - medium
     - Each controller keeps equal feeds; the clk_tx functional feed is
       padded to its scan_clk feed, and chains are stitched on arrivals
       that are the same in both modes
     - clock report of release 1.5 per domain, mode and corner, after the
       tree and on the final layout; scan class of its hold cells (run 28)
   * - 47
     - Release 1.5: the risk table gave ``in_tready`` and the ONU ID
       lengths from the nearer macros only
     - minor
     - The table carries the far lengths; each path is judged at placement
       against release 1.3's classes
     - ``make rel15-class-timing`` and ``make rel15-long-paths`` at
       placement, global route and final (run 28)
   * - 48
     - Release 1.5: the row and the bank block were quoted without their
       halos, so the west region is about 42 um, not 45.66 um
     - minor
     - Widths and the row's length are quoted with their halos; the clk_tx
       controller stands east of the row's end
     - floorplan check (controller cells east of the row and its halo) and
       layout picture of run 28
   * - 49
     - Release 1.5: no core under the area cap with both aspects within 1.5
       brings release 1.3's cells to 53.0%
     - minor
     - 53.1% with 1.3's cells is stated, within the check's 3 points
     - utilization line of the floorplan check of release 1.5 (run 28)
   * - 50
     - Release 1.6: the 256x128's view gives the 256x256's clock energy
       (1.345 pJ an edge) and leakage (128.9 uW), about 2.8 mW a half on
       the workload against the 2.0 mW stated for it
     - medium
     - Not taken as the basis, since the kit's memory views carry the same
       clock energy and leakage for every size (the same method gives
       about 2.7 mW for the 256x32, stated at 0.8 mW). The stated figure
       stays 2.0 mW; the power check adds each view's own figure for every
       instance, so the reported power and drop rise, and both are given
       beside 1.3's with the macros' share apart
     - power and static IR drop of release 1.6 in its sign-off (run 30)
   * - 51
     - Release 1.6: two halves side by side were said to leave 0.19 um to
       spare; 2 x 16.72 um is 0.19 um wider than a 256x256
     - minor
     - Reworded; no size used the wrong sign
     - none needed
   * - 52
     - Release 1.6: the width between the link columns and the bank block
       was quoted without its derivation, and falls to about 7 um with
       20 um channels
     - minor
     - Derived from the macro arrangement (23.3 um in 1.3, 15.0 um with
       16 um channels, 7.0 um with 20 um); the floorplan check reports the
       gap and fails below the release's ``bank_gap_min`` (12 um)
     - ``make rel16-check-floorplan`` (14.91 um) and its bad copies with
       a moved link column and a larger minimum (``make
       check-floorplan-1.6-bad``), run 30
   * - 53
     - Release 1.6: the expected 53.2% utilization counted release 1.3's
       3,261 hold cells, while the plan aims at release 1.4's counts
     - minor
     - About 52.6% with 1.4's counts, within the check's 3 points
     - utilization line of the floorplan check of release 1.6 (run 30)
   * - 54
     - Release 1.6: a bad copy of the bank wrapper that swaps the halves on
       both write and read returns 1.3's data, so it cannot fail
     - minor
     - The bad copies are one-sided: the read halves crossed with the
       writes straight, and the high half's write enable tied low
     - ``make rel16-wrapper-check`` and ``make rel16-wrapper-check-bad``,
       each bad copy with its own mismatch (run 30)
   * - 55
     - Releases 1.3 to 1.6: a migration's drain ended inside a tx reset.
       The drain test read the accepted count while the FIFO's clear
       zeroed it, and the zeroed count passed a recorded count of 34 to
       64 modulo 64; a sample that mixed old and new Gray bits could pass
       others
     - medium
     - The slots ignore the accepted count from the core's clear request
       until ``cleared`` (``eco/drain_clear.patch``), so the drain ends at
       the clear, after the reset. The crossing's reason names the jump
     - ``make drain-reset-check``: a tx reset after a migration's pause,
       swept over all 64 FIFO positions, fails at P 17 to 48 without the
       mend and passes with it, on the RTL of every release (run 32)
   * - 56
     - Release 1.4: the hand-off's capture-pulse log was run at 1.3's
       period, and the layouts' hand-offs shared one simulation folder
     - minor
     - The hand-off runs it at the grade's period, in a folder of each
       layout's own
     - ``occ_netlist.log`` of 1.4's hand-off, at 0.9186 ns (run 32)
   * - 57
     - Releases 1.3 to 1.6: the 350 ps insertion was held only as a
       ceiling, so the port registers came 51 to 69 ps before the spine
       and the chip had to pad the clock feeds
     - high
     - Each fast tree is padded after its controller until its port
       registers' mean is 350 ps at SS, and trimmed on the extracted
       wires; the clock report fails a domain 5 ps early or late in any
       mode
     - ``make rel13-clock-report`` and the others: every domain within
       2.2 ps in every mode; ``clock-report-bad`` with the spine moved 50 ps
       either way (run 32)

The review of the budgets found no fault in the boundary budgets (ingress
343 ps, egress 920 ps), the SRAM read paths at SS, hold at FF, the grid's
static drop or the size estimate.
