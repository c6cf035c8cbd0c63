=======================
Cotinga-DQB interface
=======================

This document gives what is seen at the ports and registers of
``cotinga_dqb``, enough to build a checker from. How the block works inside
is in *Cotinga-DQB specification*.

The block takes 32-byte cells for 256 ONUs from the traffic manager on a
256-bit AXI4-Stream at the west edge, and sends each ONU's cells on the
16-bit AXI4-Stream of the ONU's channel, one per wavelength, at the east
edge. The traffic manager also gets per-channel XOFF levels and pause and
resume events for ONUs that are being retuned. Software reaches the
registers through a request/acknowledge port on the south edge.

This document describes release 1.2 (ID 0x0DB0_0102), and release 1.3 in
the same words: 1.3 changes only the layout and adds clock gates inside,
so its ports, registers, reset values and every cycle seen at the ports
are 1.2's. Release 1.4, the speed grade, has the same ports, registers and
reset values with clk_core at 1,088.64 MHz. Its 1 us tick counts 1,088.64
core cycles, and DEQUEUE_COUNT and ENQUEUE_COUNT step one core cycle later
after their event than in 1.3. Release 1.5 is release 1.3 on a taller
outline: everything this document describes is 1.3's, and only the
positions of the pins differ (*Cotinga-DQB integration notes*, section
Release 1.5, the tall outline). Release 1.6 is release 1.3's interface
exactly, on 1.3's outline and pins: only its cell banks are built from two
256x128 memories each, which no port or cycle at the ports shows
(*Cotinga-DQB integration notes*, section Release 1.6, 256x128 bank
memories).


Ports
=====

Every output is driven from a flop. ``in_tready`` also passes a gate that
forces it low from the first cycle of a core reset. The gate takes the
core reset synchronizer's second flop, not the test-mode bypass, so in the
test modes the reset pin reaches ``in_tready`` only through that flop. The
ingress inputs go straight into flops at the west edge. ``txC_tready`` and
the register-port inputs pass a few gates before their flops, within their
budgets.

.. list-table::
   :header-rows: 1
   :widths: 22 7 8 9 54

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk_core``
     - in
     - 1
     -
     - 933.12 MHz core clock (1.0717 ns)
   * - ``clk_tx``
     - in
     - 1
     -
     - 622.08 MHz transmit clock (1.6075 ns), asynchronous to clk_core
   * - ``clk_cfg``
     - in
     - 1
     -
     - 125 MHz register-port clock (8.0 ns), asynchronous to both
   * - ``rst_core_n``, ``rst_tx_n``, ``rst_cfg_n``
     - in
     - 1 each
     - async
     - Active-low resets of the three domains
   * - ``in_tvalid``
     - in
     - 1
     - core
     - Cell valid
   * - ``in_tready``
     - out
     - 1
     - core
     - Cell ready, never high in two cycles in a row
   * - ``in_tdata``
     - in
     - 256
     - core
     - One cell, byte *i* in bits ``8i+7:8i``
   * - ``in_tkeep``
     - in
     - 32
     - core
     - Valid bytes, contiguous from byte 0
   * - ``in_tlast``
     - in
     - 1
     - core
     - Last cell of a frame
   * - ``in_tuser``
     - in
     - 8
     - core
     - ONU of the cell (0 to 255)
   * - ``in_xoff``
     - out
     - 4
     - core
     - Bit *c* high while channel *c* is at or above its threshold
   * - ``in_pause_valid``
     - out
     - 1
     - core
     - One pause or resume event in this cycle
   * - ``in_pause_on``
     - out
     - 1
     - core
     - 1 pause, 0 resume
   * - ``in_pause_onu``
     - out
     - 8
     - core
     - ONU of the event
   * - ``txC_tvalid`` (C = 0 to 3)
     - out
     - 1
     - tx
     - Beat valid
   * - ``txC_tready``
     - in
     - 1
     - tx
     - Framer ready
   * - ``txC_tdata``
     - out
     - 16
     - tx
     - Two bytes of a cell
   * - ``txC_tkeep``
     - out
     - 2
     - tx
     - Valid bytes of the beat
   * - ``txC_tlast``
     - out
     - 1
     - tx
     - Last beat of a frame
   * - ``txC_tuser``
     - out
     - 8
     - tx
     - ONU of the beat
   * - ``cfg_req``
     - in
     - 1
     - cfg
     - Request of the four-phase handshake
   * - ``cfg_write``
     - in
     - 1
     - cfg
     - 1 write, 0 read
   * - ``cfg_addr``
     - in
     - 10
     - cfg
     - Word address
   * - ``cfg_wdata``
     - in
     - 32
     - cfg
     - Write data
   * - ``cfg_ack``
     - out
     - 1
     - cfg
     - Acknowledge of the four-phase handshake
   * - ``cfg_rdata``
     - out
     - 32
     - cfg
     - Read data, valid while ``cfg_ack`` is high
   * - ``scan_clk``
     - in
     - 1
     -
     - 100 MHz tester clock
   * - ``scan_en``
     - in
     - 1
     -
     - Shift enable
   * - ``scan_mode``
     - in
     - 1
     -
     - Test mode, low in functional use
   * - ``scan_domain``
     - in
     - 2
     -
     - Capture domain: bit 0 clk_core, bit 1 clk_tx
   * - ``scan_in``
     - in
     - 16
     - scan
     - Chain inputs
   * - ``scan_out``
     - out
     - 16
     - scan
     - Chain outputs, low in functional mode

The module lists its ports in this order: clocks and resets, ingress,
traffic-manager feedback, egress 0 to 3, register port, test. The RTL ties
``scan_out`` low and ignores ``scan_in``. The flow connects them when it
stitches the chains.


Ingress
=======

A cell is transferred at a rising edge of clk_core where ``in_tvalid`` and
``in_tready`` are both high. Once ``in_tvalid`` is high it must stay high,
with the other inputs unchanged, until the transfer, as in AXI4-Stream.
``in_tready`` can fall without a transfer.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Signal
     - Rule
   * - ``in_tdata``
     - Byte *i* of the cell is bits ``8i+7:8i``. Bytes beyond the byte
       count are not sent on
   * - ``in_tkeep``
     - The byte count is the number of ones, 1 to 32, and 0 counts as 32.
       The ones must be contiguous from bit 0. With any other pattern the
       block still counts the ones, and which bytes it sends is unspecified
   * - ``in_tlast``
     - Marks the last cell of a frame for the ONU in ``in_tuser``
   * - ``in_tuser``
     - The ONU. Cells of different ONUs may interleave freely. The cells of
       one ONU are kept in order

``in_tready`` is high at most every other cycle. It is low:

* from the first cycle of a core reset until initialization has ended and
  the last resume of the resume-all has been sent,
* while fewer than two free cells are guaranteed, counting a cell accepted
  in the previous cycle,
* while the block makes spare link-memory cycles to push freed cells back
  onto the free lists (any bank's release queue holds two or more cells).

A cell that has been transferred is never dropped, except by a core reset
or, wholly or in part, by a tx reset (see Resets at the ports).


Traffic-manager feedback
========================

``in_xoff[c]`` rises one cycle after CHANNEL_DEPTH *c* reaches
XOFF_THRESHOLD *c*, or one cycle after software sets bit *c* of
XOFF_FORCE. Once high, it falls one cycle after CHANNEL_DEPTH *c* plus
XOFF_HYSTERESIS falls below XOFF_THRESHOLD *c* with the bit not forced,
so that it does not toggle with every cell while a count sits at its
threshold. In each cycle the block computes

    next = FORCE[c] or (depth >= threshold) or (xoff and depth + H >= threshold)

with the sum 12 bits wide, so it never wraps. ``in_xoff[c]`` stays a
register output. For example, with a
threshold of 100 and H = 10 the bit rises when the count reaches 100,
stays high while the count is 90 or more, and falls in the cycle after the
count drops to 89. With H = 0 the bit follows the count as in release 1.0.

A threshold of 0 holds the bit high whatever H is. The reset threshold
0x7FF lies above the 1,024 cells of the buffer, so a low bit can't rise.
A threshold or H written while the bit is high is used from the cycle
after the register takes it: the bit stays high while the count plus H is
at or above the new threshold. If H is at or above the threshold, a bit
that has risen stays high, even with an empty queue, until the threshold
is raised above the count plus H, H is lowered or the core is reset.
Software should keep H below the threshold.

XOFF_FORCE (from release 1.2) lets software take a channel out of service:
it sets the channel's bit, the traffic manager stops sending to it, and the
channel drains. While the bit is set, ``in_xoff[c]`` is high whatever the
count. After the bit is cleared, ``in_xoff[c]`` falls as after any rise,
once the count plus H is below the threshold. With threshold 100, H = 10
and a count of 95, a forced bit stays high after the clear until the count
drops to 89. With a count of 80 it falls in the cycle after the clear
reaches the register block. FORCE has its own register so that software
written for release 1.1, which writes XOFF_HYSTERESIS as a bare value,
can't clear it. A core reset clears FORCE, and a register-port reset
leaves it as it is.

Pause and resume events are one-cycle pulses of ``in_pause_valid`` with
``in_pause_on`` and ``in_pause_onu``. There is no ready signal, and the
traffic manager must take every event. The rules are:

* After each core reset the block sends a resume for ONUs 0 to 255, in that
  order, in 256 consecutive cycles, before ``in_tready`` first rises. A
  resume for an ONU that is not paused must have no effect.
* Each accepted migration request gives exactly one pause for its ONU and,
  later, exactly one resume, so for each ONU the events after the
  resume-all alternate, pause first.
* The pause is sent after the MIGRATE write is accepted. It may leave before
  or after ``cfg_ack`` rises.
* When several slots have an event ready, they take turns, one event per
  cycle. The checker must accept any order between different ONUs.
* After a pause, the traffic manager must finish the frame it is sending to
  that ONU, if any, and then send nothing more to it until the resume. It
  may send to every other ONU.


Egress
======

Each channel C is an AXI4-Stream master on clk_tx. ``txC_tvalid`` and the
beat stay unchanged from the cycle ``txC_tvalid`` rises until a rising edge
of clk_tx where ``txC_tready`` is high. A new beat can follow at once.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Signal
     - Rule
   * - ``txC_tdata``
     - Beat *k* of a cell carries cell bytes 2\ *k* in bits 7:0 and
       2\ *k*\ +1 in bits 15:8. A cell of *n* bytes gives ceil(*n*/2)
       beats
   * - ``txC_tkeep``
     - 2'b11, except 2'b01 on the last beat of a cell whose byte count is
       odd
   * - ``txC_tlast``
     - High on the last beat of a cell that carried ``in_tlast``, that is,
       at the end of a frame
   * - ``txC_tuser``
     - The ONU, on every beat

The beats of one cell are contiguous on their channel. Cells of different
ONUs interleave at cell boundaries, so the framer must keep frames apart by
``txC_tuser``. The cells of one ONU leave in the order they arrived. A
frame never spans two channels, unless software rewrites the channel of an
ONU whose queue has run empty in the middle of a frame. Between an ONU's
last beat on its old channel and its first beat on the new one, after a
migration, at least the programmed tuning time passes at the ports.


Register port
=============

The port is a four-phase handshake on clk_cfg:

1. The host raises ``cfg_req`` with ``cfg_write``, ``cfg_addr`` and, for a
   write, ``cfg_wdata``, and holds all four until ``cfg_ack`` rises.
2. The block carries out the access and raises ``cfg_ack``. For a read,
   ``cfg_rdata`` is valid while ``cfg_ack`` is high. After a write it
   reads 0.
3. The host drops ``cfg_req``.
4. The block drops ``cfg_ack``. The host may raise ``cfg_req`` again in
   any later cycle.

Each access is carried out exactly once per rise of ``cfg_req``. A
register access takes effect in one core cycle, and an access to an ONU
entry goes through the queue pipeline. Outside core reset and
initialization, ``cfg_ack`` rises within 16 clk_cfg cycles of the edge that
first samples ``cfg_req`` high, and falls within 5 clk_cfg cycles of the
edge that first samples it low. The exact counts vary by a cycle with the
phase of the clocks. An access to an ONU entry also waits for a slot of the
queue pipeline. The 16 cycles cover a wait of up to 41 core cycles, the
bound while no hold or move of a migration waits for a slot at the same
time. When one does, the wait can reach 83 core cycles, and ``cfg_ack`` can
rise up to 6 clk_cfg cycles later. A read of a register:

.. code-block:: text

   edge          0   1   2   3   4   5   6   7   8   9
   clk_cfg    ___/~\_/~\_/~\_/~\_/~\_/~\_/~\_/~\_/~\_/~\_
   cfg_req    _/~~~~~~~~~~~~~~~~~~~\_____________________
   cfg_addr   X/ address, data     \XXXXXXXXXXXXXXXXXXXXX
   cfg_ack    _________________/~~~~~~~~~~~\_____________
   cfg_rdata  XXXXXXXXXXXXXXXXX/ read data \XXXXXXXXXXXXX

Here edge 0 samples the request. The core synchronizes it and answers
within a few core cycles, and its acknowledge passes two flops on clk_cfg,
so ``cfg_ack`` rises after edge 3. The host sees it at edge 4 and drops
``cfg_req``. Edge 5 samples the fall, the block withdraws its request, and
``cfg_ack`` falls after edge 6. The block starts the next access only once
the core's acknowledge has fallen and crossed back, a few cycles later, and
the 16 cycles allow for that when the host raises ``cfg_req`` again at
once.

A write to a register (not an ONU entry) takes effect in the core at the
fifth clk_core edge after the clk_cfg edge that samples the request on an
idle port, counting the first clk_core edge after that clk_cfg edge as the
first. The request crosses a two-flop synchronizer, so where that first
clk_core edge falls inside its flops' resolution window, the write takes
effect one edge later, at the sixth. The register's new value is used from
that edge on, and a write to XOFF_FORCE or to a threshold or H reaches
``in_xoff`` one edge later, at the sixth or seventh clk_core edge. The
bound holds outside core reset and initialization, on a port with no
access open. A register read returns the value at the fifth or sixth edge
in the same way.


Registers
=========

Registers are 32 bits wide and ``cfg_addr`` is a word address. Unlisted
addresses read 0 and ignore writes. Writes to read-only registers are
ignored. Unused bits read 0.

.. list-table::
   :header-rows: 1
   :widths: 12 20 13 14 41

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x0DB0_0102
     - [31:16] block identifier 0x0DB0, [15:8] major and [7:0] minor
       version (0x0102 is release 1.2, 0x0101 was release 1.1 and 0x0100
       release 1.0)
   * - 0x001
     - STATUS
     - RO
     - see fields
     - [0] ready (initialization done), [15:8] busy migration slots,
       slot *n* in bit 8 + *n*, [26:16] free cells. A request takes the
       lowest free slot
   * - 0x002
     - ERROR
     - RW1C
     - 0
     - Sticky errors, listed below
   * - 0x003
     - HELD_LIMIT
     - RW
     - 256
     - [10:0] most cells that held ONUs may keep at a hold. A write
       ignores bits 31:11, and a value above 1,022 in bits 10:0 is stored
       as 1,022 and reads back so
   * - 0x004 to 0x007
     - XOFF_THRESHOLD *c*
     - RW
     - 0x7FF
     - [10:0] threshold of ``in_xoff[c]``
   * - 0x008 to 0x00B
     - CHANNEL_DEPTH *c*
     - RO
     - 0
     - [10:0] cells counted toward channel *c*
   * - 0x00C to 0x00F
     - DEQUEUE_COUNT *c*
     - RO
     - 0
     - Cells dequeued for channel *c*, wrapping at 2\ :sup:`32`
   * - 0x010
     - ENQUEUE_COUNT
     - RO
     - 0
     - Cells accepted at ingress, wrapping at 2\ :sup:`32`
   * - 0x011
     - MIGRATE
     - WO, reads back
     - 0
     - A write starts a request: [7:0] ONU, [9:8] new channel, [24:10]
       tuning time in us. A read returns the last value written
   * - 0x012
     - HELD_CELLS
     - RO
     - 0
     - [10:0] cells now in held queues
   * - 0x013
     - XOFF_HYSTERESIS
     - RW
     - 0
     - [10:0] hysteresis H of every ``in_xoff`` bit, in cells (from
       release 1.1; see Traffic-manager feedback)
   * - 0x014
     - XOFF_FORCE
     - RW
     - 0
     - [3:0] FORCE, bit *c* holds ``in_xoff[c]`` high (from release 1.2;
       see Traffic-manager feedback)
   * - 0x100 to 0x1FF
     - ONU *n*
     - RW, see fields
     - channel *n* mod 4
     - [1:0] channel (writable), [2] held, [3] migrating, [4] not empty,
       [15:5] depth

After initialization STATUS reads 0x0400_0001 (ready, no slot busy, 1,024
free cells). STATUS free cells counts cells on the free lists, so a freed
cell is counted once it has been pushed back, a few cycles after its
dequeue.

ERROR
-----

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - Bit
     - Set when
   * - 0
     - A migration request found all eight slots busy
   * - 1
     - A migration request named an ONU that already has a slot
   * - 2
     - A channel write to an ONU register was refused, because the ONU's
       queue was not empty or the ONU has a slot
   * - 3
     - A migration request gave a tuning time over 25,000 us

A refused request sets exactly one bit. When more than one reason applies,
the first in the order 0, 1, 3 is reported. Writing 1 to a bit clears it,
and writing 0 leaves it.

CHANNEL_DEPTH and HELD_CELLS
----------------------------

A channel's count is the number of queued cells of the ONUs on that channel
that are not held. Cells that have been dequeued (in the prefetch, the FIFO
or the output register) are not counted. HELD_CELLS is the number of queued
cells of held ONUs. At a hold, the ONU's depth moves from its channel's
count to HELD_CELLS, and at the move it moves from HELD_CELLS to the new
channel's count. The sum of the four counts and HELD_CELLS is always the
number of queued cells.

HELD_LIMIT bounds HELD_CELLS at the moment of each hold: an ONU is held
only when HELD_CELLS plus its depth is at most HELD_LIMIT. Cells that
arrive for a held ONU afterwards, the rest of the frame that the traffic
manager was sending when it saw the pause, are added to HELD_CELLS. So
HELD_CELLS can exceed HELD_LIMIT by up to one unfinished frame per held
ONU.

ONU registers
-------------

A read of ONU *n* returns the ONU's table entry as it stands after every
queue operation issued before the read. [2] held is set from the hold
to the move, [3] migrating while the ONU has a migration slot, [4] while
its queue is not empty, and [15:5] is its depth.

A write changes only the channel field, and only when the queue is empty
and the ONU has no slot. Otherwise it changes nothing and sets ERROR[2]. A
channel write does not wait for the ONU's cells that have already been
dequeued, so they can still be leaving the old channel when the first cells
leave the new one, and it does not wait for a frame boundary. Software uses
MIGRATE to retune an ONU that has traffic, and channel writes for set-up.

Migration requests
------------------

A write to MIGRATE is accepted when the tuning time *N* is at most 25,000,
the ONU has no slot, and a slot is free. The ONU then gets a slot (its
migrating bit and one STATUS busy bit are set), and the block sends a pause
for it. The ONU is held once it is at a frame boundary, that is, once the
last cell dequeued for it ended a frame, and its depth fits under
HELD_LIMIT. Once its last beat on the old channel has been accepted by the
framer, the block waits *N* whole microseconds, moves the queue to the new
channel intact, sends a resume, and frees the slot. At the ports the gap
between the ONU's last beat on the old channel and its first on the new
one is at least *N* us. The block sends the resume less than *N* + 1.1 us
after the latest of the pause, the moment the ONU's depth fits under
HELD_LIMIT, and the framer's acceptance of the ONU's last beat and of
every beat that was in the old channel's FIFO or output register when the
ONU was held. The extra 0.1 us covers the crossing, the pipeline and the
move's wait for a pipeline slot while no other hold, move or ONU register
access waits for one at the same time. Each such operation waiting beside
the move can add up to 0.1 us more. A request to the ONU's current channel
is carried out the same way.


Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Case
     - Outcome
   * - Enqueue and dequeue of one ONU in adjacent cycles, either order
     - Both take effect as if far apart. The pipeline forwards each
       operation's result to the next. No cell is lost, duplicated or
       reordered
   * - Two requests for one ONU (two MIGRATE writes)
     - The first gets a slot. The second, while the first slot is busy,
       is refused with ERROR[1]. A request after the resume is accepted
   * - A ninth migration request
     - Refused with ERROR[0]. Its ONU is not paused
   * - Channel write to ONU *n* and a migration of ONU *n*
     - Both come through the register port, so they are ordered by it.
       A channel write after the MIGRATE write and before the slot is
       freed is refused with ERROR[2]. A channel write before the MIGRATE
       write takes effect first, if the queue is empty, and the migration
       then starts from the new channel
   * - Channel write and an enqueue of the same ONU
     - Ordered by the pipeline. If the enqueue entered the pipeline first,
       the queue is not empty and the write is refused. If the write came
       first, the cell goes to the new channel
   * - Migration to the ONU's current channel
     - Carried out in full: pause, stop, hold, drain, tuning time, move,
       resume
   * - Migration of an empty queue
     - An ONU at a frame boundary, whose last dequeued cell ended a frame
       or which has dequeued nothing since a core reset, is held at once
       (its depth 0 fits unless HELD_CELLS already exceeds HELD_LIMIT). An
       ONU whose queue ran empty mid-frame is not at a boundary. It waits
       for the frame's last cell, which the traffic manager still sends
   * - Framer backpressure on the old channel during a migration
     - The tuning time starts only after the framer has accepted the ONU's
       last beat, however long ``txC_tready`` stays low. Other channels are
       not affected
   * - Full buffer
     - ``in_tready`` stays low until cells are freed. Nothing is dropped.
       Dequeues and migrations go on
   * - Counter read while it counts
     - Returns the value before or after that cycle's increment. All 32
       bits are taken in one core cycle
   * - ERROR written with 1 in the cycle that hardware sets the same bit
     - The bit stays set. Bits written with 1 that are not being set are
       cleared
   * - Write of HELD_LIMIT or XOFF_THRESHOLD while the block uses it
     - The new value applies from the next core cycle. Which side of the
       write a hold decision falls on is free
   * - Register access while the core is in reset or initializing
     - No request is acknowledged while the core is in reset or
       initializing. The block carries out a pending access once
       initialization has ended and then acknowledges it. An access
       acknowledged before the reset keeps ``cfg_ack`` high until the host
       drops ``cfg_req``
   * - MIGRATE read
     - Returns the last value written, whether the request was accepted or
       refused

Resets at the ports
-------------------

All three clocks must run while any reset is asserted. Each reset must be
held low for at least 200 ns. The reset pins are asynchronous and pass a
two-flop synchronizer, so a reset takes effect two or three cycles of its
own clock after the pin falls, and ends as long after the pin rises.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Reset and port
     - Outcome
   * - ``rst_core_n``, ingress
     - ``in_tready`` is low from the first cycle of the synchronized reset.
       A cell transferred before that is lost with the rest of the buffer.
       ``in_tready`` rises again after initialization (about 260 cycles)
       and the resume-all
   * - ``rst_core_n``, egress
     - Beats written before the reset can still leave until the clear
       request reaches the tx side, within 7 core and 4 clk_tx cycles of
       the pin falling. After that only a beat already in a channel's
       output register leaves, when the framer takes it. Every other
       buffered beat is lost, and no beat written before the reset leaves
       after it, except the beat that the reset leaves in an output
       register
   * - ``rst_core_n``, feedback
     - ``in_pause_valid`` and ``in_xoff`` are low during the reset. After
       it, the resume-all runs
   * - ``rst_core_n``, register port
     - An access whose ``cfg_ack`` had already risen is not repeated,
       and ``cfg_ack`` stays high until the host drops ``cfg_req``. A
       pending access is carried out once, after initialization. If the
       core had carried it out just before the reset, the reset erased its
       effect, so it takes effect once, on the reset registers
   * - ``rst_tx_n``, egress
     - ``txC_tvalid`` falls in the first cycle of the synchronized reset,
       even with a beat pending. The beats in the FIFOs and output
       registers are lost, up to the FIFO's 16 beats and the output
       register's one on each channel, including any that the core wrote
       in the few cycles before it saw the reset. A cell whose first beats
       were among them leaves after the clear without them. The framers
       are expected to share this reset. Cells in the core's prefetch
       registers are sent after the FIFO clear, so an ONU's cells can be
       missing at the port but are never reordered
   * - ``rst_tx_n``, migration
     - A slot that was waiting for its last beat to be accepted on a cleared
       channel takes those beats as gone. If cells of the ONU are still in
       the prefetch, it waits until their beats have been accepted on the
       old channel, and then starts its tuning time
   * - ``rst_cfg_n``, register port
     - ``cfg_ack`` falls and ``cfg_req`` is ignored during the reset. An
       access the core had not yet taken is not carried out. One it had
       taken finishes once and is not acknowledged. The registers keep
       their values. The host is expected to share this reset and drop
       ``cfg_req``. A request high in the first cycle after the reset is
       taken as a new access
   * - Any reset, first cycle after it ends
     - An access in that cycle is handled like any other: a cell waits for
       ``in_tready``, a register request waits for ``cfg_ack``, and the
       egress port offers only beats written after the reset, except the
       beat that a core reset leaves in an output register

A tx reset that lands just as the FIFO clear of a core reset is ending can
lose beats written in one more core cycle. The specification describes the
case under Resets.
