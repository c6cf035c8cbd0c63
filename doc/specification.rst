==========================
Cotinga-DQB specification
==========================

Cotinga-DQB is the downstream queue buffer of one PON port of a
four-wavelength NG-PON2 OLT. The traffic manager keeps the deep per-ONU
queues in its own DRAM and sends 32-byte cells for 256 ONUs to this block,
which holds a few cells per ONU and steers them to four XGTC framers, one
per wavelength, each at 9.95328 Gb/s. An OLT carries four of these blocks,
one per PON port.

The block is one flat level, ``cotinga_dqb``, in ASAP7 with ten SRAM macros
and about 50,000 placed instances. It has four clocks: clk_core at
933.12 MHz for nearly everything, clk_tx at 622.08 MHz for the framer side
of the four egress FIFOs, clk_cfg at 125 MHz for the register port, and
scan_clk at 100 MHz for test. We kept the block flat because it is only
about 0.04 mm2 and each fast clock has to match the chip's spine (350 ps
insertion, 80 ps skew), which is easier with one tree per domain than
across partition boundaries.

The ports and registers are specified in *Cotinga-DQB interface*. This
document explains how the block works and derives its sizes and margins.


Data flow
=========

A cell is written once into one of four cell banks and read once, by the
channel that serves its ONU. Everything else in the block moves 10-bit cell
addresses.

.. list-table::
   :header-rows: 1
   :widths: 24 10 66

   * - Unit (module)
     - Clock
     - Function
   * - ``dqb_ingress``
     - core
     - Port flops at the west edge, ``in_tready``, byte count from
       ``in_tkeep``, and the write-data staging registers beside the banks
   * - ``dqb_alloc``
     - core
     - Four free lists, one per bank, chained through the link memories,
       with one pre-read free address and one release queue per bank, and
       the initialization counter
   * - ``dqb_queue_pipe``
     - core
     - The in-order read-update-write pipeline on the queue table and the
       link memories, with forwarding, the per-ONU flags and the channel
       counts
   * - ``dqb_sched`` (x4)
     - core
     - Round robin over the eligible ONUs of one channel
   * - ``dqb_arbiter``
     - core
     - Owner of the dequeue slots of the pipeline
   * - ``dqb_xbar``
     - core
     - 4x4 bank-to-channel crossbar, 256 bits a port
   * - ``dqb_prefetch`` (x4)
     - core
     - ``PREFETCH_DEPTH`` cell registers of one channel and the
       256-to-16-bit serializer
   * - ``dqb_egress_fifo`` (x4)
     - core, tx
     - Asynchronous FIFO of 16 beats with Gray pointers, its clear
       handshake, and the count of beats accepted at the port
   * - ``dqb_egress`` (x4)
     - tx
     - AXI4-Stream master at the east edge, registered outputs
   * - ``dqb_migrate``
     - core
     - Eight retuning slots, the 1 us tick, and the pause and resume events
   * - ``dqb_regs``, ``dqb_cfg_port``
     - core, cfg
     - Register file, and the request/acknowledge port with its crossing
   * - ``dqb_occ`` (x2), ``dqb_clock_mux``, ``dqb_clock_gate``,
       ``dqb_sync``, ``dqb_reset_sync``, ``dqb_gray_counter``
     - all
     - Wrappers around kit cells and synchronizers, and the Gray counter
       used for every pointer that crosses
   * - ``dqb_sram_cell``, ``dqb_sram_link``, ``dqb_sram_table``
     - core
     - Wrappers around the three macro types

A cell takes this path. The ingress port flops take the cell, its ONU
(``in_tuser``) and its byte count. The queue pipeline gives it a free
address from the allocator and appends it to the ONU's queue, and a staging
register writes it into its bank. The ONU's channel scheduler later picks
the ONU, the pipeline unlinks the head cell, and the bank reads it through
the crossbar into the channel's prefetch register. The serializer cuts the
cell into 16-bit beats, which cross to clk_tx in the channel's FIFO and
leave at the east edge.


Memories and formats
====================

All memories run on clk_core. The ASAP7 fakeram views have typical timing
only, so every figure in this document that rests on macro timing is an
estimate.

.. list-table::
   :header-rows: 1
   :widths: 16 30 8 46

   * - Use
     - Macro
     - Count
     - Contents
   * - Cell banks
     - fakeram7_256x256, one port, 33.25 x 84.0 um
     - 4
     - One cell a row
   * - Link memories
     - fakeram7_256x32, one port, no write mask, 8.36 x 42.0 um
     - 4
     - One link word per cell, in the cell's own bank
   * - Queue table
     - fakeregfile_128x64, one read and one write port, bit write mask,
       8.36 x 33.6 um
     - 2
     - One entry per ONU. ONU bit 0 selects the macro, bits 7:1 the row

The kit's Verilog model of fakeregfile_128x64 has the wrong ports, so the
project keeps its own behavioural models of all three macros, checked
against the LEF pins. A read returns data one clock after it is issued and
holds it until the next read. The table returns the old word when it reads
an address that is written in the same cycle, which is why the pipeline
forwards the last write.

Cell address and cell bank
--------------------------

A cell address is 10 bits, ``{bank[1:0], row[7:0]}``. A cell bank row holds
the 256 bits of ``in_tdata`` as received, byte *i* in bits ``8i+7:8i``.
Bytes beyond the cell's byte count are stored but never sent. The staging
register has two copies, one for each pair of banks, to halve the load on
the write bus.

Link word
---------

Each cell has one 32-bit link word, in the link memory of its own bank at
its own row.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Meaning
   * - 9:0
     - Address of the next cell of the same queue, or, for a free cell on
       its bank's chain, the next free cell of the same bank
   * - 15:10
     - Byte count of that next cell, 1 to 32 (32 is coded as 32)
   * - 16
     - End flag of that next cell (it carried ``in_tlast``)
   * - 31:17
     - Zero

A cell's own byte count and end flag are therefore stored with its
predecessor, and those of the head cell are in the table entry. The link
memories have no write mask, so this arrangement is what lets every
operation make at most one link access: the enqueue that appends cell B
behind cell A writes A's whole word at once, next pointer, count and flag
together.

Queue table entry
-----------------

.. list-table::
   :header-rows: 1
   :widths: 12 18 70

   * - Bits
     - Field
     - Meaning
   * - 9:0
     - ``head``
     - Address of the oldest cell (meaningless when the queue is empty)
   * - 19:10
     - ``tail``
     - Address of the newest cell (meaningless when the queue is empty)
   * - 30:20
     - ``depth``
     - Cells in the queue, 0 to 1,024
   * - 36:31
     - ``head_bytes``
     - Byte count of the head cell
   * - 37
     - ``head_end``
     - End flag of the head cell
   * - 39:38
     - ``channel``
     - Channel that serves the ONU
   * - 40
     - ``boundary``
     - The last cell dequeued for the ONU had its end flag
   * - 41
     - ``held``
     - The ONU is held by a migration slot
   * - 42
     - ``nonempty``
     - The queue holds at least one cell
   * - 63:43
     - unused
     - Written as zero

T2 always writes the whole entry, with every bit of the write mask set.
Forwarding gives each operation the complete current entry, so partial
writes would gain nothing. Initialization writes every entry as zero except
``channel`` (ONU number modulo 4) and ``boundary`` (1).

The schedulers cannot read the table, so the pipeline keeps flop copies of
four per-ONU facts, written in T2 together with the entry: not empty,
channel, boundary and held.

Egress beat
-----------

A beat is 27 bits: data 15:0, keep 17:16, last 18 and ONU 26:19. A cell of
*n* bytes gives ceil(*n*/2) beats. Beat *k* carries bytes 2\ *k* (bits 7:0)
and 2\ *k*\ +1 (bits 15:8). Keep is 2'b11 except on the last beat of a cell
with an odd byte count, where it is 2'b01. Last is set on the last beat of
a cell whose end flag is set.


Queue pipeline
==============

Every operation on a queue goes through ``dqb_queue_pipe``, one operation
a cycle and strictly in order. The core keeps a free-running phase bit,
cleared by reset. We call the cycles where it is set *even*: enqueues issue
in even cycles, and dequeues, holds, moves and register operations on ONU
entries issue in the *odd* cycles between them. Enqueues can have every
even cycle because ``in_tready`` is high at most every other cycle.

.. list-table::
   :header-rows: 1
   :widths: 8 22 70

   * - Stage
     - Cycle
     - Work
   * - T0
     - even for an enqueue, odd for the others
     - Issue the table read of the ONU's entry. An enqueue takes the free
       address that the allocator offers
   * - T1
     - T0 + 1
     - Receive the entry and forward newer values of the same ONU. Issue
       the link access and the cell-bank access of the operation, and point
       the crossbar of a dequeue's channel at the head's bank
   * - T2
     - T0 + 2
     - Compute the new entry and write it, and update the per-ONU flops,
       the channel counts and HELD_CELLS. A dequeue hands its freed cell to
       the allocator and its cell to the channel's prefetch register

Forwarding in T1 has two sources. The operation in T2, one cycle ahead,
forwards its new entry in the same cycle. The operation two cycles ahead
wrote the table in the very cycle of our T0 read, and the table returned
the old word, so a register holding the last written entry forwards that.
Both matches are decided in T0 by comparing ONU numbers. Operations three
or more cycles ahead are already in the table. With forwarding, every
operation sees all earlier ones, so adjacent operations on one ONU behave
as if they were far apart.

The loop from T0 to T2 has to close at 933 MHz. Pipelining it further would
break the 16-cycle latency bound, so it is the first path that synthesis
and timing look at. Its worst leg is in T1: the link read data of the
operation in T2, its new head, the forwarding mux, and the link and cell
addresses of the next operation.

.. list-table::
   :header-rows: 1
   :widths: 18 40 42

   * - Operation
     - Link access in T1
     - Fields changed in T2
   * - Enqueue, queue empty
     - none (the staging register writes the cell)
     - ``head``, ``tail``, ``head_bytes``, ``head_end``, ``depth``
   * - Enqueue, queue not empty
     - write the old tail's word: new address, its byte count and end flag
     - ``tail``, ``depth``
   * - Dequeue
     - read the head's word, which arrives in T2
     - ``head``, ``head_bytes``, ``head_end`` from the word, ``depth``,
       ``boundary`` from the old ``head_end``
   * - Hold
     - none
     - ``held``, only if the ONU is at a boundary and fits under
       HELD_LIMIT
   * - Move
     - none
     - ``channel``, and ``held`` cleared
   * - Register read
     - none
     - nothing (the entry is returned to the register file)
   * - Register channel write
     - none
     - ``channel``, only if the queue is empty

The not-empty flop is set and cleared in one place only, T2. A dequeue
that empties a queue reads a link word that means nothing, and the new
head it writes is never used. The pipeline asserts in simulation that no
dequeue finds an empty or held queue, or a queue on another channel.

Example: ONU 7 holds one cell A. An enqueue of B issues T0 in cycle 10 and
a dequeue of ONU 7 issues T0 in cycle 11. In cycle 11 the enqueue's T1
writes A's link word with B's address, count and flag. In cycle 12 the
dequeue's T1 takes head A and depth 2 forwarded from the enqueue's T2 and
reads A's word, which now names B. In cycle 13 the dequeue writes head B
and frees A. Had the dequeue come first (T0 in cycle 9), the enqueue's T1
in cycle 11 would see the queue emptied by the forwarded T2 and write B as
the new head in the table, with no link write to the freed cell A.


Access plan
===========

Every resource has a fixed owner in each cycle parity, so no bank ever
sees two pipeline accesses in one cycle and the crossbar never conflicts.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Resource
     - Even cycle
     - Odd cycle
   * - Table read (T0)
     - enqueue
     - dequeue, hold, move or register operation
   * - Table write (T2)
     - enqueue issued two cycles earlier
     - odd-cycle operation issued two cycles earlier, or nothing
   * - Cell banks
     - dequeue read (T1 of an odd-cycle dequeue)
     - enqueue write from the staging register (T1 of an even-cycle
       enqueue)
   * - Link banks, pipeline access
     - dequeue head read, in the head's bank
     - enqueue tail write, in the old tail's bank
   * - Link banks, spare cycles
     - free-list refills and pushes in every bank without the pipeline
       access
     - the same

At most one link bank has a pipeline access in any cycle. The other three
are free for the allocator's own work. During initialization the
allocator owns all four link banks and the table's write port.


Free lists and the release queues
=================================

Each bank keeps its own free list as a chain through its link memory. Per
bank, the allocator holds:

* a pre-read register with one free address ready to hand out,
* the chain head, the first free cell still on the chain, and the length of
  the chain,
* a release queue of freed cells waiting to be pushed onto the chain.

On an enqueue the allocator gives the pre-read address of the next bank in
rotation, skipping banks whose pre-read register is empty. With every bank
ready, the *n*-th cell lands in bank *n* mod 4. In a spare cycle of its
bank, the allocator first refills an empty pre-read register from the chain
(one link read, whose data is the next chain head), and otherwise pushes
the oldest released cell onto the chain (one link write, naming the old
chain head). Every freed cell goes through the release queue.
Initialization chains rows 0 to 255 of every bank in order and leaves row 0
in the pre-read register.

STATUS reports the free cells: 1,024 after initialization, one less for
each cell allocated and one more for each released cell pushed back onto
its chain, in both cases a cycle later, so that the adder starts from
registers.

Release-queue overflow
----------------------

A second review of the plan found that a two-entry release queue can
overflow and lose freed cells. Write one cell to each of ONUs 0 to 255 in
order, so ONU *n*'s cell lies in bank *n* mod 4. Put ONUs 0, 4, 8 and 12 on
channels 0 to 3 and let all four channels free a prefetch slot together.
Their dequeues issue in four successive odd cycles, so bank 0 has a head
read in every even cycle. Meanwhile new cells for ONUs 16, 20, 24 and on
write their old tails, also in bank 0, in every odd cycle. Bank 0 has no
spare cycle, four freed cells arrive, and the third finds the queue full.

The fix reserves room for every freed cell before its dequeue issues, and
makes spare cycles appear when the room runs short. In an odd cycle, let
*S*\ :sub:`b` be the cells in bank *b*'s release queue plus the dequeues in
T1 and T2, whose cells have not yet been released. A dequeue's bank is not
known before its T1, so each dequeue in flight counts against every bank.
The allocator registers the two room flags in the even cycle before, which
is safe because pushes in between only add room. Each release queue has
four entries.

* A channel that is not starved may issue a dequeue only while every
  *S*\ :sub:`b` <= 2.
* A starved channel (defined under scheduling) may issue while every
  *S*\ :sub:`b` <= 3, so the last entry is kept for it.
* ``in_tready`` is held low while any release queue holds 2 or more cells,
  so that the old-tail writes stop and spare cycles appear.

The reservation alone keeps every queue from overflowing, and the
allocator asserts it in simulation. A starved dequeue finds no room only
after another starved dequeue has taken the last entry of some bank. By
then ``in_tready`` has already fallen, so the old-tail writes have ended,
and no other dequeue can issue. Within the next two cycles the bank is
spare twice: the first spare cycle may refill its pre-read register and the
second pushes a cell. The waiting starved dequeue issues one odd cycle
later than it would have, and only behind another starved dequeue.
In normal traffic the release queues rarely hold a cell for long, because
three of the four banks are spare in every cycle.

The review run of the testbench builds this case: ONU *n*'s first cell in
bank *n* mod 4, ONUs 0, 4, 8 and 12 on the four channels freeing a slot
together, while new cells land in bank 0.


Scheduling
==========

Each channel has a scheduler that picks among the eligible ONUs of its
channel, round robin in two registered stages: the first finds the first
eligible ONU in each group of 16 and in the last pick's own group above the
last pick, and the second takes the first group after the last pick's. An
ONU is eligible on channel *c* when all of these hold:

* it is not empty and its channel is *c*,
* it is not held,
* it is not stopped at a boundary, that is, not (stop published for it by
  a migration slot and at a boundary).

A channel has one dequeue at a time. It searches again only after its last
dequeue's T2 has updated the flops, only while its prefetch has a free
register counting dequeues in flight, and it asks for a slot at most once
every 8 cycles counted from its last grant. So a channel never picks an ONU
that its last dequeue emptied. One dequeue per 8 cycles gives each channel
up to 29.9 Gb/s against a 9.95 Gb/s line.

A channel is *starved* when its prefetch holds no cell and no reservation
(no dequeue in flight) and its FIFO is empty as the core sees it. An idle
channel is starved. The arbiter takes these flags from a register, a cycle
old, because the FIFO's empty flag settles late in the cycle.

Dequeue-slot arbitration
------------------------

Each odd cycle issues at most one operation. Channels come first, in this
order:

1. a starved channel, round robin among the starved channels, while every
   *S*\ :sub:`b` <= 3,
2. another channel with a pick, round robin, while every *S*\ :sub:`b` <= 2.

A register operation on an ONU entry or a hold or move from the migration
unit takes an odd cycle that no channel wants. When both wait, they take
turns. They make no link access, so the overflow guard never withholds
them.

A channel asks for at most one slot per 8 cycles, and only while its
prefetch has room, so the four channels can fill every odd cycle only while
each of them drains a cell per 8 cycles, that is, while all four send cells
of 10 bytes or less back to back. To bound the wait in that case, one
counter, shared by both kinds of request, counts the odd slots they lose
while either waits, and it restarts at every grant to either. After 16 lost
slots (32 core cycles) a registered urgent flag is set, and the waiting
request takes the next odd slot that no starved channel claims, ahead of
the other channels. We call that a forced slot. Starved channels keep
their first claim, and an urgent
request can lose at most 4 more slots to them, which the arbiter asserts
in simulation (``side_wait_check``).

So a register operation or migration step is granted within 41 core
cycles of the first cycle in which it is visible to the arbiter: 32 for the
lost slots, one for the flag and 8 for the slots lost to starved channels.
When both kinds wait, the first is granted within that time and the
counter restarts, so the second is granted within 83 core cycles. No bench
run measures these bounds.

A forced slot comes at most once per 34 core cycles. It does not delay a
starved channel, so the latency below is unchanged, and cells of 11 bytes
or more keep line rate with it (see Line rate).


Prefetch, serializer and egress
===============================

Each channel has ``PREFETCH_DEPTH`` cell registers (256 data bits, byte
count, end flag and ONU). A register is reserved when the arbiter grants the
channel a dequeue and filled from the crossbar at the end of that dequeue's
T2. The parameter may be 1 to 3. We synthesized and placed the design at
each depth and took the one that comes nearest 50,000 placed instances
with taps aside, which is 3 (runs/01).

A cell read from a bank in T1 leaves the macro in T2 and crosses the
crossbar, whose per-channel bank select was loaded in T1. The crossbar and
the prefetch registers sit in the channel between the bank columns. The
serializer takes the oldest cell and moves one beat a cycle into its beat
register while the FIFO takes beats, and frees the cell register after the
cell's last beat. Only one 27-bit beat per channel travels east, from the
beat register to the FIFO write side at the east edge.

Cells of different ONUs interleave on a channel at cell boundaries. The
framer separates them by ``txC_tuser``.

Egress FIFO
-----------

Each FIFO holds 16 beats in flops written on clk_core and read on clk_tx.
The tx side reads an entry only once its synchronized copy of the write
pointer shows it, so a word never changes while it is read. The write and
read pointers are 6-bit Gray counters, each synchronized by two flops on
the other side. The write side counts the FIFO full when its write pointer
is 16 beats ahead of its synchronized read pointer. Because that distance
is 16 on 6-bit pointers, the usual test of the two top Gray bits does not
apply, and the full test compares binary bit 4 and the lower Gray bits
instead.

The egress port is one output register per channel. It loads a beat
whenever it is empty or its beat is being taken (the FIFO's read ready is
``!txC_tvalid | txC_tready``), so back-to-back beats leave without a gap.

Two counts serve the migration slots. The core keeps the number of beats
written as a binary register beside the Gray write pointer. The tx side
counts beats accepted at the port (``txC_tvalid`` and ``txC_tready`` both
high) in a separate 6-bit Gray counter, which the core synchronizes,
converts to binary and registers before the count crosses the die to the
slots. That register makes the slots see the accepted count one core cycle
later, which only delays the end of a drain. Six bits are enough for the
17 beats that can lie between the two counts (16 in the FIFO and one in
the output register).

Clear handshake
---------------

A reset on one side must never clear a Gray pointer under the other side's
synchronizer. The core alone drives the clear request toward the tx side,
and the tx side echoes it:

1. The core raises its clear request in the first cycle of a core reset
   and holds it through the reset, or raises it when it sees the tx side's
   own request, which a tx reset raises.
2. The tx side sees the request, stops reading, holds its read pointer and
   accepted count at zero, and echoes the request. During a tx reset it
   holds the echo until the reset ends.
3. The core sees the echo, and on the edge where it drops its request it
   zeroes its write pointer.
4. The tx side sees the request fall and drops its echo. It reads again
   one cycle after it sees the fall, by which time its synchronizer of the
   write pointer holds the zeroed pointer.
5. The core sees the echo fall and pulses ``cleared`` for one cycle, and
   it writes again from then on.

The core writes nothing (``write_ready`` is low) and ignores its accepted
count from step 1 to step 5, since the tx side zeroes the count in one
edge and its synchronized copy can take any value until then. Each side holds its state in flops
until the handshake ends, so a short reset only delays the end. A tx reset
that meets a clear already in progress rides on it and raises no request
of its own. Because the echo is held through a tx reset, ``write_ready``
stays low until that reset ends.

A beat that is in the egress output register when the tx side sees a clear
stays there until the framer takes it, as AXI4-Stream requires, but it is
marked stale and not counted as accepted. The ``cleared`` pulse also tells
the migration slots draining on that channel that their recorded beats are
gone (see Migration).


Latency
=======

The requirement is that a cell for an empty queue on an idle channel
reaches the channel's FIFO within 16 core cycles. Edge 0 is the rising edge
at which ``in_tvalid`` and ``in_tready`` are both high, and cycle *k*
follows edge *k*.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Cycle
     - Event
   * - 0
     - The port flops hold the cell. Enqueue T0 (even cycle): table read,
       free address taken
   * - 1
     - T1: entry received, queue empty, so no link access. The staging
       register holds the cell and writes it into its bank
   * - 2
     - T2: entry written. The not-empty flop is set at edge 3
   * - 3
     - Scheduler stage 1 (group winners registered at edge 4)
   * - 4
     - Scheduler stage 2, pick registered at edge 5
   * - 5
     - Slot arbitration and dequeue T0 (odd cycle)
   * - 6
     - T1: cell read issued, crossbar select loaded
   * - 7
     - T2: cell on the macro output, through the crossbar, into the
       prefetch register at edge 8
   * - 8
     - Serializer moves beat 0 into the beat register at edge 9
   * - 9
     - Beat at the FIFO write port, written at edge 10

The first beat is in the FIFO 10 cycles after the transfer. Each starved
channel that wins the slot ahead of ours adds two cycles, and a full
release queue can add two more behind such a channel. With one starved
channel ahead the beat is written by edge 14 in every case. Two ahead give
14, or 16 when a release queue is full as well, and three give 16 or 18.
Several starved channels with picks waiting in the same odd cycle need
other channels to have emptied their prefetch and FIFO together, which
only cells of a few bytes on all of them can cause, and we accept it.
Register operations and migration steps do not take a slot from a starved
channel, so they add nothing here.

The latency run of the testbench measures the figure at the ports, alone
and with three channels at line rate. It cannot see the FIFO write itself,
so it takes the rise of ``txC_tvalid``, steps back over the FIFO crossing
(three clk_tx edges) and counts the latest core edge in the clk_tx period
where the write must lie. The figure it prints therefore does not understate
the latency. In trials where only one core edge falls in that period, the
write is placed exactly. Verification gives both results.

Line rate
---------

A channel carries line rate while its cells keep it busy. It dequeues at
most one cell per 8 core cycles (8.57 ns, 5.33 clk_tx cycles), which gives
ceil(*n*/2) beats for a cell of *n* bytes, so cells of 11 bytes or more
sustain one beat per clk_tx cycle. Cells of 10 bytes or less cannot reach
line rate whatever else happens: five beats in 5.33 clk_tx cycles are
93.75% at 10 bytes. That figure is a ceiling, and while ingress runs at
full rate no rate is promised for a channel of such cells. Frames made of
full cells with one short last cell stay above line rate on average, and
the prefetch registers and the FIFO absorb the short cells.

A forced slot for a register operation or migration step (see Dequeue-slot
arbitration) can cost a busy channel one odd slot in 34 core cycles. With
11-byte cells the channel still makes four dequeues in those 34 cycles,
24 beats against the 22.7 clk_tx cycles that pass, so line rate holds.


Migration
=========

A migration retunes one ONU to a new channel without reordering or losing
its frames. It is started by a write to MIGRATE (ONU, new channel, tuning
time *N* in us, 0 to 25,000). The register file refuses a request, with no
events, when all eight slots are busy, when the ONU already has a slot, or
when the tuning time is over 25,000. A refused request sets one sticky
ERROR bit, for the first of these reasons that applies. A request to the
ONU's current channel is carried out like any other.

Slot sequence
-------------

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - State
     - What happens, and what ends the state
   * - Pause
     - The slot sends ``pause`` for the ONU. The traffic manager stops
       at its own next frame boundary, so the queue always reaches one
   * - Stop
     - The slot publishes a stop for the ONU to the schedulers, and then
       issues a hold once no pick or dequeue of the ONU is outstanding on
       its channel. The hold takes effect at its T2 only if the ONU is at a
       boundary and HELD_CELLS + depth <= HELD_LIMIT. Otherwise nothing
       changes, the slot learns the ONU's depth and boundary from that T2,
       and it tries again when both allow. While the depth does not fit,
       the slot withdraws its stop, so the old channel keeps serving the
       ONU past frame boundaries
   * - Drain
     - The hold has moved the ONU's depth from its channel's count to
       HELD_CELLS, and later enqueues to the ONU add to HELD_CELLS only.
       The slot records the old FIFO's write count in the cycle after it
       starts, so that a beat of the ONU written in the start cycle is
       counted, and again after each beat of the ONU that enters that
       FIFO. It leaves the state once the channel's prefetch and beat
       register hold nothing of the ONU and, besides, the accepted count
       has reached the recorded count or a clear of that FIFO has completed
       since the last recording. While a clear of that FIFO is under way,
       from the core's request to ``cleared``, the accepted count reaches
       nothing, so a drain that meets a tx reset ends only after it
   * - Tune
     - The slot counts *N* whole 1 us ticks. It ignores the first tick,
       whose period began before the drain ended. With *N* = 0 it moves on
       at once
   * - Move
     - The slot withdraws its stop and issues a move. At the move's T2 the
       channel field is rewritten, the depth leaves HELD_CELLS and joins
       the new channel's count, and the ONU is eligible on the new channel
       with its queue intact
   * - Resume
     - The slot sends ``resume`` for the ONU and becomes free

The slots take turns, round robin, for their events, their stop changes
(one per cycle) and their pipeline operations (one outstanding at a time).
Each hold or move waits for its pipeline slot no longer than the bounds
under Dequeue-slot arbitration.

The gap at the ports between the ONU's last beat on the old channel and its
first beat on the new one is at least *N* us, whatever the framers'
backpressure, because the tuning time starts only once the last beat has
been accepted by the old framer. The tick is shared by all slots and comes
from a fractional prescaler: an accumulator adds 25 every core cycle and
ticks when it reaches 23,328 (933.12 x 25), so ticks are 933 or 934 cycles
apart and exactly 1 us apart on average. The workload run measures the gap
for a tuning time of 20 us (see Verification).

The tick is the only function that depends on the core clock's frequency.
In the sources of the faster speed grade (release 1.3's with
``eco/core_tick.patch``), the top-level parameter
``CORE_CYCLES_PER_US_X100`` gives the core cycles in 1 us, times 100. The
prescaler steps by 100/*g* and wraps at ``CORE_CYCLES_PER_US_X100``/*g*,
where *g* is the greatest common divisor of the two. The default, 93,312,
gives release 1.3's step of 25 and wrap of 23,328, and at that default the
design is proved equal to release 1.3 (``make core-tick-proof``). The grade
runs clk_core at 1,088.64 MHz (918.6 ps) with the parameter at 108,864, so
the prescaler wraps at 27,216 and ticks are 1,088 or 1,089 cycles apart.

Frame boundaries
----------------

An ONU is at a frame boundary only when the last cell dequeued for it had
its end flag. Every ONU is at a boundary after reset. An empty ONU at a
boundary is held at once, since its depth of 0 fits unless HELD_CELLS
already exceeds HELD_LIMIT. An ONU whose queue ran dry in the middle of a
frame is not at a boundary, so its old channel goes on serving it and it
waits for the rest of that frame, which the traffic manager still sends.
For example, if ONU 9's frame of five cells has sent three when the pause
arrives, and the channel has dequeued all three, ONU 9 is empty but not at
a boundary. Cells 4 and 5 arrive, the channel dequeues them, and the hold
succeeds after cell 5, whose end flag puts the ONU at a boundary.

Cases from the second review
----------------------------

A second review of the plan found three ways for a migration to go wrong,
and the slot sequence above carries their fixes. The design review lists
the runs that cover each.

*Drain wait ended by a FIFO clear.* If ``rst_tx_n`` clears a FIFO while a
slot waits for its recorded count, both counts restart at zero and the
recorded count is never reached, so the ONU would stay held. Rule: when a
clear of a FIFO completes, every slot draining on that channel takes its
recorded beats as gone. A slot whose ONU still has cells in the prefetch or
the beat register, which a clear does not touch, waits until they have
gone and records again as their beats enter the cleared FIFO.

*Tuning time started too early.* Counting from the FIFO's read pointer, the
tuning time could start while the last beat sat in the egress output
register with the framer holding ``txC_tready`` low (for 30 us, say), so
the move could come before the old framer took the beat. Rule: the drain
ends on the count of beats accepted at the port, returned from the tx
side.

*Held cells filling the buffer.* With no limit, eight held queues that go
on receiving cells can take the whole buffer, and ``in_tready`` then stops
all four channels for up to 25 ms. Rule: HELD_LIMIT bounds the held cells
at the moment of a hold. An ONU is held only when HELD_CELLS plus its depth
fits under HELD_LIMIT, and until then its old channel keeps serving it past
frame boundaries. Cells that the traffic manager still sends for a held ONU
(the rest of the frame it was sending when it saw the pause) are added to
HELD_CELLS, so HELD_CELLS can exceed HELD_LIMIT by up to one unfinished
frame per held ONU. Software sets HELD_LIMIT to leave room for those: with
the reset value of 256 and frames of up to 1,518 bytes (48 cells), held
ONUs take at most 256 + 8 x 48 = 640 cells, which leaves 384 for the
others.

HELD_LIMIT has an upper bound as well. A write above 1,022, the buffer's
1,024 cells less the two that ``in_tready`` needs free before it accepts a
cell, is stored as 1,022. With a limit at or above the usable buffer, a
stopped ONU's partial frame plus the held cells can fill the buffer, and
the ONU then waits for the traffic manager's frame end, which waits for a
free cell. The migration model shows this deadlock, with its own rule of
holding an ONU only after the traffic manager's frame has ended (see
Verification).

Cases from the migration model
------------------------------

The migration model (see Verification) found four holes in the contract
between the slots, the FIFOs and the traffic manager. The design handles
them as follows, and the design review gives each a row.

* A FIFO clear alone is not a drain. The clear empties the FIFO but not the
  prefetch or the beat register, so the ONU's last cell can be written to
  the FIFO after the clear, and its next frame could overtake it on the new
  channel. The slot therefore waits until no cell of the ONU is left in the
  old prefetch or beat register and records again, as the Drain state
  above says.
* The traffic manager's unfinished frame enters a held queue, and
  HELD_CELLS may exceed HELD_LIMIT by that frame, as above.
* The beat left in an egress output register by a core reset leaves after
  the clear but is not counted as accepted (see Clear handshake). Counted,
  it would make a later migration on that channel end its drain one beat
  early.
* HELD_LIMIT stores at most 1,022, as above.


Flow control
============

``in_tready`` is a register, computed a cycle ahead, and gated low by the
second flop of the core reset synchronizer (see Resets). It is high only in
odd cycles, whose transfer gives an even-cycle T0, so never in two cycles
in a row. It is low while the core is in reset or initializing, while any
release queue holds 2 or more cells, and while fewer than two cells are
sure to be free. That last test counts a cell accepted in the cycle before,
not yet allocated, and asks for at least 2 free cells on the lists (3 with
such a cell) and at least one pre-read register ready (two with such a
cell).

``in_xoff[c]`` is a register in the register block. Its next value is
FORCE[c] or (depth >= threshold) or (xoff and depth + H >= threshold),
where depth is channel *c*'s count, threshold its XOFF_THRESHOLD, H the
XOFF_HYSTERESIS register and FORCE the XOFF_FORCE register, and the sum is
12 bits wide. So the bit rises when the count reaches the threshold and,
from release 1.1, falls only once the count has dropped below the
threshold minus H. With H = 0 it follows the count as in release 1.0.
From release 1.2 a set FORCE bit holds it high. FORCE enters the next
state rather than the pin, because the same flop is both the hysteresis
state and the pin's register: ORed after the flop, FORCE would make the
pin combinational, and kept out of the state, a bit forced high with the
count between threshold - H and the threshold would stay high after the
clear. With FORCE in the state, the bit falls after the clear exactly as
after a rise by the count. FORCE and ``in_xoff_q`` are cleared by a core
reset. A channel's count is the number of cells queued for the ONUs
on that channel that are not held. It rises at an enqueue's T2 and falls
at a dequeue's T2, and a hold and a move transfer a whole depth. Cells in
the prefetch and the FIFO are not counted.

Pause and resume events leave on ``in_pause_valid``, ``in_pause_on`` and
``in_pause_onu``, at most one per cycle, from a register.


Register port
=============

The register port is a four-phase level handshake with one synchronizer
in each direction. On the cfg side, ``dqb_cfg_port`` starts an access when
``cfg_req`` is high, it has no access open, and the core's acknowledge, as
synchronized, is low. It loads the direction, address and data into
registers without reset, which change only while its request and the
synchronized acknowledge are both low, and raises its request level toward
the core. The core synchronizes the level and, once initialization has
ended, performs the access once, holds the read data and raises its
acknowledge level. The cfg side synchronizes the acknowledge, captures the
read data and raises ``cfg_ack``. When ``cfg_req`` falls it drops its
request, and ``cfg_ack`` falls in the next cycle. It starts no new access
until the core's acknowledge, as synchronized, has fallen too.

The core first copies the access into its own registers, so the held
words reach no further than one register. Plain registers then answer in
the next cycle. Counting core edges from the clk_cfg edge that raises the
cfg side's request level (edge 1 is the first core edge after it), the two
synchronizer flops take the level at edges 1 and 2, the core's request
register at edge 3, the copy at edge 4, and a plain register is written at
edge 5. ``in_xoff`` follows a write to XOFF_FORCE, a threshold or H at
edge 6. If edge 1 falls inside the first synchronizer flop's resolution
window, every count is one edge later. This is the bound that the
interface states, and the testbench checks it to the cycle on writes
launched clear of the core edges. An access to an ONU entry is a pipeline operation, so it
waits for an odd slot, within the bounds under Dequeue-slot arbitration,
and answers after its T2. A channel write to an ONU that has a migration
slot is refused at once, without a pipeline operation.

Each side reads the other's level falling out of turn as a reset of that
side:

* If the request falls while the core still has the access in the register
  file, which a cfg reset causes, the core raises its acknowledge at once
  and keeps it high until the register file has finished. The cfg side
  cannot load a new access into the held registers while the old one still
  uses them.
* If the acknowledge falls while the cfg side is acknowledged, which a core
  reset causes, the cfg side withdraws its request at once, so that the
  core does not take the same access again, and keeps ``cfg_ack`` high
  until the host drops ``cfg_req``.

So an acknowledge already given stays high through a core reset until the
host releases ``cfg_req``, and no new request is acknowledged while the
core is in reset or initializing.


Clocks and modes
================

.. list-table::
   :header-rows: 1
   :widths: 14 22 18 46

   * - Clock
     - Pin
     - Period
     - Domain
   * - clk_core
     - south edge, middle
     - 1.0717 ns
     - everything but the items below
   * - clk_tx
     - south edge, under the east strip
     - 1.6075 ns
     - FIFO read sides, accepted counts, egress ports
   * - clk_cfg
     - south edge, 14 um west of the middle
     - 8.0 ns
     - cfg side of the register port
   * - scan_clk
     - south edge, middle, 2 um from clk_core
     - 10.0 ns
     - test only

Each fast domain has its own ``dqb_occ`` at the root of its tree. In
functional mode (``scan_mode`` low) it passes the PLL clock. In shift
(``scan_mode`` and ``scan_en`` high) its mux passes ``scan_clk``. In
capture (``scan_mode`` high, ``scan_en`` low) its clock gate lets exactly
two PLL pulses through after ``scan_en`` falls, if the domain's bit of
``scan_domain`` is set (bit 0 clk_core, bit 1 clk_tx). ``scan_en`` reaches
the controller's counter through a two-flop synchronizer on the PLL clock.
The controller's own flops run on the raw PLL clock and are not scanned.
The cfg domain has only a mux (``dqb_clock_mux``), which passes
``scan_clk`` in both test modes. After shift or capture, all three resets
must be applied before functional use.

The three modes have a constraint file each, with case analysis on
``scan_mode`` and ``scan_en``. Clocks are created on the ports under the
names above, and there are no generated clocks. In capture, clk_core and
clk_tx run at full rate and the cfg domain runs on ``scan_clk``, and timing
is reported per domain. The 16 scan chains take the tx, core and cfg flops
in that order, each domain along a serpentine of vertical stripes, and a
lockup latch sits wherever a chain passes from one domain to the next,
because the three trees do not arrive together in shift. With that order
each lockup path follows a crossing that the constraints already bound (the
FIFO pointers into the core, and the register port out of it).

Insertion delay
---------------

Each fast domain must reach every sink 350 ps after its clock pin at SS, in
every mode, with at most 80 ps skew, so that it matches the chip's spine.
The controller sits in that path, and in shift the same controller is fed
from ``scan_clk``. Both feeds must therefore take the same time, including
the clock gate that only the PLL path passes through. This is why
``clk_core`` and its controller sit beside ``scan_clk`` at the middle of
the south edge, and the clk_tx controller at the south end of the east
strip, about 95 um from ``scan_clk``. Each controller's cells are kept in a
small region right above its pin.

The budget below splits the 350 ps by segment. The cell delays come from
the kit's LVT libraries at SS: ICGx1 about 25 ps into the mux, AO22x2 about
38 ps into the first trunk buffer, and a BUFx16f about 26 ps driving 100 um
of M7 with 9 ps more in the wire. These are the targets for the tree, and
the insertion and skew script measures the real figures on the routed
layout in every mode at SS and FF.

.. list-table:: clk_core, ps at SS
   :header-rows: 1
   :widths: 40 20 20 20

   * - Segment
     - func
     - shift
     - capture
   * - Feed, pin to controller
     - 5
     - 30 (padded)
     - 5
   * - Controller (gate and mux, or mux alone)
     - 63
     - 38
     - 63
   * - Trunk, up to about 300 um
     - 170
     - 170
     - 170
   * - Leaves, two buffer levels
     - 100
     - 100
     - 100
   * - Balance
     - 12
     - 12
     - 12
   * - Total
     - 350
     - 350
     - 350

.. list-table:: clk_tx, ps at SS
   :header-rows: 1
   :widths: 40 20 20 20

   * - Segment
     - func
     - shift
     - capture
   * - Feed, pin to controller
     - 15 (padded)
     - 40 (95 um)
     - 15
   * - Controller
     - 63
     - 38
     - 63
   * - Root delay after the controller
     - 147
     - 147
     - 147
   * - Trunk up the east strip, up to 190 um
     - 70
     - 70
     - 70
   * - Leaves
     - 55
     - 55
     - 55
   * - Total
     - 350
     - 350
     - 350

The clk_tx domain has only a few hundred flops in a strip 20 um wide, so
its natural insertion is about 200 ps. The missing delay is a buffer chain
right after the controller, common to all modes. Tree buffers are LVT, and
clock nets route on M4 to M7. The cfg tree has no insertion target.

The spine is matched at the port registers, the flops on the paths of the
``in_*`` ports for clk_core and of the ``tx*`` ports for clk_tx, since
those are the ones the neighbours time against. Both trees get such a
chain, which the tree stage sizes until the port registers' mean late
arrival is 350 ps at SS, and which the layout's last stage trims by
threshold on the extracted wires. The clock report fails a domain whose
port registers' mean lies more than 5 ps from 350 ps in any mode, early or
late, and one whose sinks spread over more than 80 ps at either corner.

Clock gates (release 1.3)
-------------------------

Release 1.3 keeps 1.2's function and clocks, and stops the clock of the
register groups that load in few cycles. A group's registers load on a
gated clock with no hold multiplexer in front of them. Each gate is the
clock-gate wrapper ``dqb_clock_gate`` (ICGx1 in the RTL), and its test
enable is the ``scan_en`` pin, so every gate is open in shift and follows
its functional enable in capture.

Each enable is the group's own 1.2 load condition. Groups whose registers
have a reset value also open while the core reset is asserted, since that
reset acts through the clock. Groups without one open only on their load.
In particular the FIFO entries must never be written during a core reset,
because the tx side reads them until it sees the clear request. No enable
is computed a cycle early, so every register of 1.3 has the same next state
as in 1.2.

.. list-table:: Gated groups
   :header-rows: 1
   :widths: 30 12 12 46

   * - Group
     - Registers
     - Gates
     - Enable
   * - Prefetch cell registers, per channel and slot
     - 3,240
     - 280
     - ``cell_valid`` and the slot's write pointer
   * - Egress FIFO storage, per entry
     - 1,728
     - 128
     - ``write_valid`` and the entry's write count
   * - Per-ONU scheduler flags, per range of 8 ONUs
     - 1,280
     - 64
     - a T2 update in the range, or reset
   * - Ingress write-data staging
     - 512
     - 50
     - ``accept``
   * - Migration request, slot request, report and tick registers
     - 347
     - 46
     - ``request_valid``, the slot's start, its report match, its tick step
   * - Migration stop flags, per range of 32 ONUs
     - 256
     - 16
     - a stop write in the range, or reset
   * - Enqueue and dequeue counters
     - 165
     - 10
     - their own count strobes, or reset
   * - Register fields
     - 95
     - 9
     - the field's write decode, or reset

The RTL splits a wide register behind several gates of one enable by bit
range, up to 40 registers to a gate. The placer spreads those bits, so
the layout regroups the registers of each enable by place, at most 24
registers within 40 um to a gate, and copies gates as needed. The counts
above are the layout's (run 22). The gates are ICGx2 to ICGx5 in LVT, sized
for their load and then for a slew of at most 35 ps at SS at their
registers. The double-width ICG sizes are not used, because the router
closes a ring through their split clock pin.

Ungated are the ingress and egress port registers, whose enables would come
from a port inside its budget, the reset and crossing synchronizers, the
clock controllers' own flops, the registers that load in nearly every cycle
(``in_xoff_q``, ``error_q``, the register access flops, the table pipeline,
the scheduler search stage, the allocator and the FIFO pointers), the
scan lockup latches and the ten macros.

The tree builder passes through the gates and balances the gated registers
against the rest, so each gate takes the place of a leaf buffer. The gate
stage is slower than a leaf buffer, and the builder delays the whole domain
to match it. To win that back, the clk_core buffers above the leaves are
SLVT in release 1.3. The 350 ps budget then splits as follows for a
register behind a gate, on the routed layout at SS (run 22).

.. list-table:: clk_core behind a gate, ps at SS, func
   :header-rows: 1
   :widths: 60 20

   * - Segment
     - Delay
   * - Pin, controller gate and mux
     - 68
   * - Trunk, four SLVT levels
     - 148
   * - Buffer above the gates
     - 33
   * - Gate and its net
     - 40
   * - Balance and derate
     - 61
   * - Total
     - 350

The enable of a gate must be stable while the clock is high, which the
latch in the gate ensures, and it must arrive before the rising edge at the
gate, which sits one stage earlier than its registers. An enable path thus
has the period less the gate's lead of about 40 ps, its setup and the
uncertainty. The sign-off command checks this gating setup and hold in every
mode at SS and FF. In shift, ``scan_en`` holds every gate open; the
timer's case analysis then passes no clock through a gate, so the layout
flow's own sessions hold the gates' test enables at 0 in shift to time the
registers behind them, and sign-off times them from the shift constraints.


Speed grade (release 1.4)
-------------------------

Release 1.4 is release 1.3's function with clk_core at 1,088.64 MHz
(918.6 ps). Its sources are release 1.3's with ``eco/core_tick.patch`` and
``eco/speed_grade.patch``, which sets ``CORE_CYCLES_PER_US_X100`` to 108,864
and makes two changes for timing. Neither adds a cycle to any path that the
testbench measures, so the first beat of an empty queue on an idle channel
reaches its egress FIFO at the same edge as in release 1.3.

The egress FIFO's write side takes its room from a register. In each cycle
the flag for the next cycle is computed from the write count after this
cycle's write and the synchronized read count, and it shows room while
fewer than 16 entries are taken. By the next cycle the read count may have
moved on, which can only free entries, so the flag never shows room that
is not there. A flag computed from the write count before this cycle's
write would miss that write: with 15 entries taken and ``txC_tready`` low,
a beat written in one cycle would leave the flag showing room in the next,
and the 17th beat would overwrite the oldest unread entry. ``write_ready``
is the flag, held low while the clear handshake is under way and while the
core is in reset.

The count strobes of the enqueue and dequeue counters (``ENQUEUE_COUNT``
and ``DEQUEUE_COUNT``) are registered before they open the counters' clock
gates, so each count steps one core cycle after its event. The strobe
registers are cleared in a core reset, so an event in the cycle before a
reset is not counted after it.


Resets
======

``rst_core_n``, ``rst_tx_n`` and ``rst_cfg_n`` are asynchronous at the
pins. Each passes two flops in its own domain (``dqb_reset_sync``) and is
then used synchronously, because no ASAP7 scan flop has an asynchronous
reset. Asserting a reset therefore needs its clock to run, and all three
clocks must run during any reset. No port accepts a transfer while the
logic behind it is in reset.

The core logic takes its reset from a third flop. The gate on
``in_tready`` takes the synchronizer's second flop, so ``in_tready`` is
already low in the cycle before the core logic enters reset, and no
transfer completes at an edge where the logic behind the port is in reset.

In the test modes the pin bypasses the two flops. The bypass multiplexer
is built in the RTL from kit cells (INVx2 and AO22x2) and kept through
synthesis, because synthesis otherwise builds a hazard-free multiplexer
whose redundant term joins the pin to the domain around the synchronizer
in functional mode. The gate on ``in_tready`` does not use the bypass, so
in shift and capture the reset pin does not reach ``in_tready`` through
logic alone.

What each reset does alone
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Reset
     - Effect
   * - ``rst_core_n``
     - Queues, free lists, release queues, migration slots, counters and
       registers return to their reset values, and every buffered cell is
       lost. Each FIFO's ``write_ready`` falls in the first reset cycle,
       and the FIFO is cleared by the clear handshake. Until the tx side
       sees the clear request it goes on sending beats already written.
       After that only the beat in its output register leaves, and that
       beat is not counted as accepted. ``cleared`` pulses once. On the
       register port, a request not yet acknowledged is served once after
       initialization, and an acknowledged access is not repeated. After
       the reset the core initializes (below)
   * - ``rst_tx_n``
     - ``txC_tvalid`` falls in the first reset cycle. Each FIFO is cleared
       by the clear handshake and loses the beats in it, including any
       that the core wrote in the few cycles before it saw the tx side's
       request (about 3 clk_tx and 3 core cycles). ``cleared`` pulses
       once. In the core, the serializers wait during the clear, and slots
       draining on a cleared FIFO take their recorded beats as gone.
       Nothing else in the core changes, and cells in the prefetch
       registers are sent after the clear
   * - ``rst_cfg_n``
     - ``cfg_ack`` falls and ``cfg_req`` is ignored during the reset. An
       access the core had not taken is not carried out. One it had
       taken finishes once, without an acknowledge. A new request may start
       in the first cycle after the reset. Registers in the core keep their
       values

Minimum length
--------------

Every handshake that a reset starts keeps its state in flops until it
ends, so from any state that the block can reach, a reset of a few cycles
of its own clock leaves the block correct. The minimum length comes from
what must happen while the reset is held. With
*T*\ :sub:`core` = 1.072 ns, *T*\ :sub:`tx` = 1.608 ns and
*T*\ :sub:`cfg` = 8.0 ns, a level takes at most three cycles of the
receiving clock to pass a two-flop synchronizer (two stages, plus the edge
at which a metastable first stage resolves to the old value). We derive
each figure for the crossing units alone, without counting on the 256
cycles of initialization that follow a core reset.

.. list-table::
   :header-rows: 1
   :widths: 14 56 30

   * - Reset
     - What must happen while it is held
     - Minimum
   * - ``rst_tx_n``
     - The pin must be low across two clk_tx edges, so that the
       synchronizer gives at least one reset cycle. That cycle resets the
       output registers and sets the tx side's clear request, which its
       flop then holds until the core echoes it
     - 2 *T*\ :sub:`tx` = 3.2 ns
   * - ``rst_core_n``
     - The core's acknowledge falls in the first reset cycle. If the cfg
       side had an acknowledged access, it must see the fall
       (3 *T*\ :sub:`cfg`) and withdraw its request (1 *T*\ :sub:`cfg`)
       before the core can accept a request again, or the core would take
       the same access a second time. The clear request of the FIFOs is
       set in the first reset cycle and held until the echo. The reset
       must also last four rounds of a core edge followed by a tx edge,
       which the proof of the FIFO's room flag found: a core reset of one
       cycle that lands while the core waits for an earlier echo to fall
       lets the core take the old echo as the answer, and the two sides
       then leave the clear out of step, with beats lost and entries read
       that were never written
     - 4 *T*\ :sub:`cfg` = 32 ns
   * - ``rst_cfg_n``
     - The cfg side drops its request in the first reset cycle. The core
       sees it fall within 3 *T*\ :sub:`core` and, if it still has the
       access, raises its acknowledge in 1 *T*\ :sub:`core`, together
       less than one clk_cfg cycle. The cfg side must see that acknowledge
       (3 *T*\ :sub:`cfg`) before it leaves reset, or it could load a new
       access into the held registers under the old one
     - 5 *T*\ :sub:`cfg` = 40 ns

At power-on all three start from an unknown state, and each synchronizer
must also flush what it held, three cycles of its clock, which the cfg
figure already covers. The largest figure is 40 ns, for ``rst_cfg_n``. The
specification's minimum for all three resets is **200 ns**, five times
that. The resets runs of the testbench hold every reset for 200 ns.

The release half of the clear handshake runs after the reset ends. After
``rst_core_n`` it ends, and ``cleared`` pulses, well within initialization.

Known weakness
--------------

A tx reset that lands just as a clear started by a core reset is ending
runs a second handshake after the first. ``cleared`` then pulses twice,
and ``write_ready`` is high for about one core cycle between the two
handshakes. Beats written in that cycle are lost with the tx side's FIFO.
No run of the testbench has shown the case.

Core initialization and resume-all
----------------------------------

After ``rst_core_n`` ends, a counter runs from 0 to 255. In each step *i*
it writes row *i* of all four link memories (next free cell *i* + 1) and the
table entry of ONU *i*, and it sends a resume event for ONU *i*. So ONUs 0
to 255 are resumed in order in 256 consecutive cycles. Initialization ends
after 256 cycles (275 ns). The last resume leaves in the first cycle after
it, and ``in_tready`` can rise in the cycle after that. The register port
and STATUS.ready follow the end of initialization.

The resume-all is the fix for the last case of the second review. A core
reset during a migration loses the slot that would have resumed the ONU,
and the traffic manager would keep that ONU paused for good. A resume for
an ONU that is not paused has no effect at the traffic manager, so sending
all 256 is safe.


Floorplan
=========

Area and die
------------

.. list-table::
   :header-rows: 1
   :widths: 40 12 24 24

   * - Item
     - Count
     - Each, um2
     - Total, um2
   * - fakeram7_256x256 (33.25 x 84.0)
     - 4
     - 2,793.0
     - 11,172.0
   * - fakeram7_256x32 (8.36 x 42.0)
     - 4
     - 351.1
     - 1,404.5
   * - fakeregfile_128x64 (8.36 x 33.6)
     - 2
     - 280.9
     - 561.8
   * - **Macros**
     -
     -
     - **13,138.3**
   * - Scan flops (SDFHx1)
     - 10,000
     - 0.3645
     - 3,645
   * - Logic cells (average)
     - 30,000
     - 0.08
     - 2,400
   * - Tap and end cells
     - 8,000
     - 0.029
     - 233
   * - Tree, hold and repair buffers
     - 2,000
     - 0.11
     - 220
   * - **Standard cells**
     -
     -
     - **about 6,500**
   * - **Total**
     -
     -
     - **19,638**

The table is the budget at a prefetch depth of 2. The flops break down as
ingress 850, queue pipeline and allocator 800, schedulers 1,800, prefetch
about 2,200, FIFOs 1,850, migration 300, registers and counters 1,000, and
1,200 others, about 10,000 in all, and synthesis should give about 40,000
cells and placement about 50,000 instances without the taps. At 53%
utilization the core needs 19,638 / 0.53 = 37,050 um2, about 200 x 186 um,
in a die of about 204 x 190 um.

The first synthesis and placement at each depth (runs/01) showed that one
step of ``PREFETCH_DEPTH`` moves about 1,090 flops and 4,400 placed
instances, more cells than the 2,500 budgeted, and took the depth to 3. On
the first die that gave 55.4% utilization, so runs/02 sized the core from
the measured placed area (20,584 um2, over 0.53): a core of 3,788 sites by
704 rows, 204.552 x 190.080 um, inside a die of 208.872 x 194.400 um with a
2.16 um margin (aspect 1.07). The placement at commit 881a55f (runs/06) has
50,596 instances with taps aside and 9,932 flops, at 53.2% utilization.
The check of the placed design holds the utilization within 3 points of
53%.

Placement
---------

* The four cell banks form a 2 x 2 block of about 95 x 168 um, centred in
  height, with its east side 20 um from the core's east edge. The left
  column is mirrored (MY), so all four pin edges face one vertical channel
  of 28 um. The write bus, the bank addresses, the crossbar and the
  prefetch registers sit in that channel.
* West of the block, a strip of 24 um along the west edge takes the ingress
  port flops, which a region 8 um wide holds against the edge. The ingress
  pins span 90 um of that edge in bit order, centred on the height of the
  M6 bus bands so that the write bus runs straight east, and the
  traffic-manager feedback pins sit just below them. Then come two columns
  of memories, each a table macro between two link memories (117.6 um
  tall), 22 um apart. The west column is mirrored so that both pin edges
  face the channel between them, where the queue pipeline sits. The
  allocator, the schedulers and the migration unit fill the rest of the
  west region.
* East of the block, a strip 20 um wide holds the FIFOs, the synchronizers
  and the egress flops along the east edge, each channel in its own slice,
  channel 0 at the top down to the clk_tx controller. The clk_tx tree stays
  in this strip.
* The register port, scan, resets and the four clock pins are on the south
  edge, and each fast clock's controller stands next to its pin. Pins use
  M4 on the west and east edges and M5 on the south edge.

Beside every macro pin edge, a band 5 um wide is kept at half density, so
that the hold buffers of the macro inputs find room next to the pins. The
write bus crosses the left bank column from the ingress side. Over a macro
only M6 runs east to west, since M5 and M7 are vertical and the macros
block M1 to M4. So a band of M6 25 um tall, centred where the two bank
rows meet, is kept free of power straps from the core's west edge to the
east side of the bank block. It carries the write bus across both memory
columns and both bank columns, and the cells under it are fed by M5 straps
from the M6 straps above and below it. M5 and M7 carry the routes along the
stack.

Tall outline (release 1.5)
--------------------------

Release 1.5 puts release 1.3's design in a slot 1.5 times as tall as it is
wide, for a chip that stacks its four per-port blocks in one column. Both
the die and the core must stay within an aspect of 1.5, the die within
40,605 um2, and the utilization at 53% within the check's 3 points. With
1.3's margin of 2.16 um, a core of 2,980 sites by 893 rows is 160.92 x
241.11 um (aspect 1.498, 38,799 um2), in a die of 165.24 x 245.43 um
(aspect 1.485, 40,556 um2). 1.3's cells, taps and macros (20,607 um2) fill
53.1% of that core. No taller core under the area cap brings them to
exactly 53.0%, and a core of 2,966 sites by 897 rows, whose die is inside
1.5, is itself 1.512.

The width decides the arrangement. The east strip (20 um) and the bank
block (two 33.25 um columns and the 28 um channel, 98.5 um with its side
halos) leave about 42 um to the west, too little for 1.3's two memory
columns and the ingress strip (about 67 um). The height has room under the
banks, so the link and table memories move there:

* The bank block stands against the east strip and the north edge, with
  1.3's orientations. The upper banks' top is the highest multiple of the
  2.16 um macro grid under the core's top (1.59 um below it), and the two
  bank rows meet at 157.5 um, where the M6 bus band crosses both columns.
* The link and table memories form one row of three facing pairs under the
  block: the left column's link memories, the table halves, then the right
  column's link memories. In each pair the west macro is mirrored, so both
  pin edges face the pair's 20 um channel, and the table pair's channel is
  centred on the die's middle (x = 82.62 um). Neighbouring pairs stand back
  to back, one halo apart, so the row is 122 um long with its halos and
  46 um high. The queue pipeline sits in the table pair's channel and the
  free lists in the link pairs' channels.
* The row stands on a south strip of 10 um (its halo at 13.1 um above the
  die's bottom), which takes the register port, test and reset port cells
  and both clock controllers. About 12 um between the row's halo and the
  bank block's carries the pipeline's connections north.
* The west region, about 42 um wide north of the row, holds the ingress
  strip and its port region, the staging registers, the allocator, the
  schedulers and the migration unit. The ingress pins span 90 um centred on
  the bus band (112.6 to 202.6 um) and the feedback pins the 16 um below.
* The four egress groups and their slices of the east strip share the
  bank block's height (73.4 to 243.3 um, 42.5 um a slice, channel 0 at the
  top), so no prefetch beat runs further along the strip from the bus band
  than in 1.3. The clk_tx controller stays at the strip's south end, east
  of the row.

Every edge keeps 1.3's pin order. The pins of release 1.3's table are
mapped onto the new edges: the west edge moves with the bus band, each
framer's group is centred on its slice, and the south edge is stretched
between the clock pins, which stand by the rules above (clk_core and
scan_clk at the middle, clk_cfg 14 um west of it, clk_tx over the east
strip). Neighbours are then pushed apart to six tracks.

The rails beside the table halves' long edges get no M5 strap within the
table grid's halo, so release 1.5's table grid reaches no further than the
macros.

Bank pairs (release 1.6)
------------------------

Release 1.6 is for a chip whose memory library has no 256-word macro wider
than 128 bits. Each cell bank is built from two 256x128 memories (16.72 x
84.0 um) that share the address, enables and clock, the low half holding
cell bits 127:0 and the high half bits 255:128. The die, core, rows, pins
and pin order are release 1.3's, so every port keeps its place, and the
block has 14 macros instead of ten.

The 256x128 has every signal pin on M4 along one long edge, at the same
heights as the 256x256 (read data 0.05 to 36.65 um, write data 39.22 to
75.82 um, address 78.38 to 80.42 um, enables and clock at 83.0 to
83.6 um). With pins on one edge only the inner half of a bank could face
1.3's central channel, so each bank becomes a facing pair:

* The low half is mirrored on the west and the high half stands in R0 on
  the east, both pin edges facing the pair's own 16 um channel.
* Banks 0 (lower) and 1 (upper) form the left pair column and banks 2 and
  3 the right one, as 1.3 numbers them. The two columns stand back to
  back, one 2 um halo each, and the right one against the 20 um east
  strip. The rows are centred on the core as in 1.3 (12.96 to 181.20 um),
  so the bus band keeps its height where they meet.
* The block is 4 x 16.72 + 2 x 16 + 4 = 102.88 um wide against 1.3's
  94.5 um, and starts 81.67 um from the core's west edge instead of
  90.05 um. The link and table columns keep 1.3's places, so 14.9 um lies
  between their halos and the block's (23.3 um in 1.3). The floorplan check
  reports that gap and fails below the 12 um that the release's settings
  require. Channels of 20 um would leave 7 um.

A pair channel takes 534 pins per 84 um of height, two edges of 267,
where 1.3's channel took 1,046. Banks 0 and 1 send their 512 read bits
east over the left pair's high half, the halos and the right pair's low
half, about 53 um from channel to channel, and the write data of banks 2
and 3 cross the same way from the west. Over the middle of the block only
M6 runs east to west, and about 790 wires cross there.

The plan put the crossbar and the prefetch registers in the right channel
and along the east strip, since prefetch to the egress FIFOs is 1.3's
tightest class. Held there by a region, the 3,520 prefetch and crossbar
cells could not be wired: placement ended at -96 to -209 ps with about
152,000 overflowing tracks, because every slot's 4-to-1 read mux takes
all four banks' data. The placer puts them by their connections instead.
In release 1.6, 41% of the slot registers stand in the right channel,
27% in the left channel and 25% in the south strip under the block, the
crossbar's select registers in the left channel, and the prefetch into
the FIFOs closes at +28.0 ps against 1.3's +33.1 ps (run 30).

The prefetch logic is about 1,270 um2 of cells. With 1.3's pin-side
keep-outs (5 um at half density beside each pin edge) a 16 um channel
keeps about 6.6 um of placeable width, and the prefetch spilled south and
west of the block (run 30). Release 1.6's keep-outs are 2 um wide, which
leaves about 9.6 um per channel, and the two channels hold 3,220 um2
against 3,120 um2 in 1.3's channel. The keep-outs made room for the macro
hold cells of release 1.3, which fixing hold at its cause no longer needs.

The macro grid applies to the new master, and each half joins the M5
straps through its own M4 supply pins. The stated macro power rises from
17.2 to 21.2 mW (2.0 mW per 256x128, above the 1.74 mW that the 256x32's
and 256x256's figures give on a straight line, since each half repeats a
whole macro's decoder, control and clock). The power check also adds each
instance's own clock energy and leakage from its view, which are the same
for every memory size in the kit, so the reported power of 1.6 is
70.8 mW against 1.3's 55.8 mW, most of the difference an artifact of the
views (run 30).

Power grid
----------

The grid uses M1 and M2 rails, and M5 and M6 straps, which also pass over
the macros and join their M4 supply pins. The block's supply pins are on
M6, and signals route on M2 to M7. Static IR drop must stay within 3% of
0.63 V (18.9 mV) per rail at SS. The analysis takes 3.0 mW per cell bank,
0.8 mW per link memory and 1.0 mW per table macro (17.2 mW for the ten),
and the standard cells' power from the workload run's activity. The 3% is
this block's share, and the chip's own grid drop adds to it.


Timing budgets
==============

At SS with a 5% derate and a setup uncertainty of 3% of the period:

.. list-table::
   :header-rows: 1
   :widths: 26 18 18 18 20

   * - Boundary
     - Period, ps
     - Outside, ps
     - Uncertainty, ps
     - Inside, ps
   * - Ingress and TM feedback, clk_core
     - 1,072
     - 697
     - 32
     - 343
   * - Egress, clk_tx
     - 1,608
     - 640
     - 48
     - 920
   * - Register port, clk_cfg
     - 8,000
     - 4,000
     - 240
     - 3,760
   * - Test ports, scan_clk
     - 10,000
     - 5,000
     - 300
     - 4,700

The budgets count from the spine-matched clock, so a port register whose
clock arrives early or late by some amount gains or loses exactly that
much. With 343 ps inside, every ``in_*`` input goes straight into a flop
beside its pin with at most a buffer between, and ``in_tready`` and
``in_xoff`` are flops computed a cycle ahead. Egress outputs leave from
flops at the east edge.

The cell bank's clock-to-output is 218 ps in the typical view, 240 ps with
the 10% derate that the constraints give the macros, and its setup is
50 ps. That leaves about 700 ps for the T1 leg of the table-to-link loop
and for the crossbar in its cycle. These figures are estimates, because
the macro views are typical only. Hold into the macros needs 25 to 35 ps
of padding on each input at FF.

The crossings between clk_core and clk_tx and between clk_core and clk_cfg
are bounded to one core period, shorter than either clock's period, so no
two steps of a Gray count can reach a synchronizer out of order and a held
word settles before the level that qualifies it. Hold between the unrelated
clocks is not checked. Resets, ``scan_en`` and ``scan_in`` are bounded the
same way.


Verification
============

Models
------

``make model`` runs two Murphi models, which check the protocols beside
the RTL at two ONUs and two channels. Each model's header says what it
leaves out.

The migration model covers the messages of a migration (slot states, pause
and resume, stop, hold, drain, FIFO clear and move) with core and tx resets
at any point, and takes any message that a state does not expect as an
error. It checks that no cell of an ONU overtakes an older one on another
channel, that no frame is split across channels, that the channel counts
and HELD_CELLS match the queues and HELD_CELLS stays within HELD_LIMIT,
that each paused ONU has a resume coming, and that once the traffic
settles all ONUs are resumed and the block drains. To stay small it holds
at most three cells, treats a cell as one beat, a FIFO as one entry, each
transfer as one atomic step and the tuning time as one tick. It holds an
ONU only after the traffic manager has finished its frame, which is
stricter than the RTL: the RTL holds at a dequeue boundary and lets the
unfinished frame join the held queue, which the full run of the testbench
covers.

The queue-pipeline model runs the pipeline cycle by cycle at four cells in
two link banks: the table read, forwarding, the link words, the free lists
with their pre-read cells, and the link banks' release queues with the
overflow guard. It checks that each cell is free, queued or in flight,
and in one place only, that each queue holds its cells in order, and that
the queues drain and all cells return to the free lists. Its release queues
hold two entries, refills included, and it has no starved channels, so it
checks the guard in a reduced form rather than the RTL's four-entry rule.

``make -C model/murphi bad`` puts back ten faults, one at a time, and each
must give a counterexample. They are the fixes of the second review and
the four holes that the migration model found (see Migration), plus the
pipeline's write forwarding.

Assertions
----------

The RTL asserts in simulation that no release queue overflows
(``overflow_check``), that no cell is allocated while no bank has a
pre-read address ready (``allocate_check``), that no dequeue finds an
empty or held queue or a queue on another channel, that a channel reserves
a prefetch register only while one is free (``reservation_check``), and
that an urgent register operation or migration step loses at most 4 more
slots (``side_wait_check``). The
assertions are disabled while the ``rst_core_n`` pin is low and while the
synchronized core reset is low. The pin reaches them through an input
``check_reset_n`` that nothing else reads, so that the random start state
of the synchronizer flops cannot trip them.

Testbench
---------

The self-checking testbench checks each beat against the cells that its
ONU was sent, and each register access against the port's rules. It
takes the register table, the expected round-robin order and the
held-limit case from the reference model (``model/dqb_model.py``), whose
case files ``model/make_cases.py`` writes. The testbench and model of
release 1.1 are those of release 1.0 with the ECO patch
(``eco/xoff_hysteresis.patch``) applied to a copy, and those of release
1.2 have ``eco/xoff_force.patch`` applied after it. Their register tables
are ``tests/cases/registers_1_1.hex`` and
``tests/cases/registers_1_2.hex``. Its runs are selected by the plusarg
``test=``, and the design review lists which run covers each finding. The
runs below are those of release 1.3, whose patch (``eco/clock_gating.patch``)
adds the last four to the bench of release 1.2.

The bench takes the core clock's period (``+period_ns``, 1.0717 by default)
and the core cycles in 1 us (``+core_cycles_per_us``, 933.12 by default)
from plusargs, and derives every core-clock bound from them. Latency is
judged in core cycles, so the same runs hold any speed grade to the same
targets. With the macro ``DQB_CORE_CYCLES_PER_US_X100`` defined, the block
is built with its tick parameter at that value. ``make grade-bench`` runs
every entry of release 1.3's design description on the grade's sources at
918.6 ps and 1,088.64 cycles per us, and ``make grade-bench-bad`` checks that
the tuning-time check catches a block left at 933.12 under that clock. The
netlist and four-state benches take ``+period_ns`` as well
(``CORE_PERIOD_NS`` in make).

Release 1.4's design description (``eco/design_1_4.json``) runs exactly
these runs on its own sources, each with ``+core_cycles_per_us=1088.64``,
and sign-off adds its period of 0.9186 ns (``make rel14-bench`` runs them
the same way). A second bench, ``tests/grade/cotinga_dqb_grade_tb.sv``,
tests the grade's new logic, and the grade's sign-off configuration lists
it as an extra bench:

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Run
     - What it does
   * - stalled_framer
     - One ONU's framer holds ``txC_tready`` low while its queue holds more
       than the FIFO takes, at clk_tx periods of 1.6077, 0.6917 and
       1.0123 ns. DEQUEUE_COUNT must stay still while the framer stalls,
       single-cycle readies must each let exactly one more cell out, and
       after an irregular, seeded release every beat must leave exactly
       once and in order
   * - count_strobes
     - ENQUEUE_COUNT and each DEQUEUE_COUNT after a known workload, then
       a core reset with its pin falling in each cycle from two before to
       14 after a transfer: every count must read 0 after it, and the
       cells taken before it must leave as a prefix of what was buffered

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Run
     - What it does
   * - workload
     - Four channels at line rate through one migration with a 20 us
       tuning time, with ``in_xoff`` in use
   * - latency
     - Single cells on an idle channel, alone and with the other three
       channels at line rate. A trial fails if its first beat cannot have
       been written into the FIFO by edge 10 after its transfer
   * - resets_core
     - Core resets mid-traffic, during a MIGRATE write, in each cycle of a
       cell's way to the framer and in each state of a migration. Then a
       core reset while a stalled framer holds a beat, a cell and a register
       read in the first cycle after the release, and a migration on that
       channel whose drain must wait for its own last beat, not count the
       stale one. Last, all three resets together. XOFF_HYSTERESIS and
       XOFF_FORCE, set to 0x7FF and 0x9 before a core reset, must read 0
       after it, and ``in_xoff`` must stay low from the end of the reset.
       Seed 1 starts from a random state
   * - resets_tx_cfg
     - The tx and register-port resets alone, a tx reset in each cycle of
       a crossing and in each state of a migration, a register-port reset
       in each half cycle of a write, then all three. XOFF_FORCE, set to
       0x6, must survive a register-port reset, and ``in_xoff`` must show
       it in every core cycle through the reset. Seed 2 starts from a
       random state
   * - migrate
     - Eight migrations and a ninth, refusals, the current channel, an empty
       queue, mid-frame, tuning times 0 and 25,000 us, a core reset while
       tuning, a tx reset while two slots drain, and a framer stalled for
       30 us. Then a tx reset and four slots tuning while an ONU on a
       stalled channel takes the fifth slot; eight held queues (ONUs 240 to
       247, tuning times 32 to 35 us), each depth read while held and
       checked against the cells that leave on each channel; and a stop in
       mid-stream of short cells, checked the same way. Run with seeds 1
       and 2
   * - regs
     - First a short capture test: with no domain selected no domain's
       outputs change, two clk_tx pulses let the framer take exactly two
       beats, two clk_core pulses change ``in_tready`` exactly twice, and
       one ``scan_clk`` pulse resets the register port alone. Then reset
       values and access types of all registers (XOFF_FORCE and the ID of
       1.2 included, and unmapped addresses that differ from 0x014 in one
       bit), and a read of every read-write register after the writes to
       every address. Then XOFF_FORCE on idle channels, 0x1, 0x2, 0x4,
       0x8, 0x5, 0xA and 0xF in turn, an H write with a bare value and a
       threshold write while forced, and the clear. Each of these writes is
       timed: ``in_xoff`` must keep its old value up to the fifth core edge
       after the clk_cfg edge that samples the request and take the value
       of the rule at the sixth. Then refusals, access during a core reset
       and counters read while they count
   * - full
     - A full buffer, ``in_xoff`` against CHANNEL_DEPTH, the held limit,
       and eight ONUs held against a small limit while their frames go on
   * - review
     - Every byte count in round robin, link-bank pressure on the release
       queues, one ONU streaming alone and three loaded channels beside
       single cells on the fourth. Then the XOFF hysteresis to the cycle:
       bursts on an idle channel at thresholds 1, 2 and so on with H = 0
       give the count in every cycle, and each burst with H > 0 (H = 3,
       H = 0, thresholds 0 and 0x7FF, H above the threshold, H = 0x7FF) is
       held to the rule on that count. With the framers stalled so that the
       counts stay still, threshold and H writes while a bit is high, and
       an H write while a channel lies between threshold - H and the
       threshold, with the bit high and with it low. Then XOFF_FORCE, each
       write timed as in regs. Four channels held still lie below
       threshold - H, between it and the threshold with the bit low and
       with it high, and at the threshold, and FORCE goes through 0x1 to
       0xF over them, with H and threshold writes while forced. On an idle
       channel with threshold 100 and H = 10, bursts at H = 0 and
       thresholds 90 and 95 give the count, and a burst with the bit forced
       and FORCE cleared at a count of 95 or more must keep it high until
       the count drops to 89. Behind a loaded framer (16-beat budgets with
       the FIFO full, so that dequeues follow clk_tx) a read of
       CHANNEL_DEPTH must give 89 at the edge that computes the fall and 90
       at the edge before, after a rise by FORCE and after one by the
       count. FORCE held while such a channel drains past 89 falls
       at the clear. Last, FORCE on a channel while ONUs held with cells
       migrate out of it and into it
   * - stop_reset
     - Four ONUs in four ranges of 32 are stopped in mid-frame, then a core
       reset comes alone. The slots, STATUS and ERROR must read clear and the
       ONUs must be back on their reset channels. The rest of each frame and
       new frames must leave on the reset channel, and each ONU must then
       migrate again with its held queue whole
   * - held_limit_write
     - With every framer stalled, ONU B's hold waits for room until ONU A's
       move frees it, which gives the edges from a change of room to a hold
       (12). ONU C's hold then waits for a timed HELD_LIMIT write, and C's
       ``in_xoff`` fall must place the landing at the fifth core edge, as
       for the other register writes
   * - loaded_drains
     - Behind a loaded framer at threshold 100 and H = 10, 14 drains of one
       cell from 100 past the fall at 89, then 14 from 95 with FORCE set,
       then FORCE cleared. Each drain's CHANNEL_DEPTH is read and must be
       one less, ``in_xoff`` may change at most once between reads and only
       after the release, and at the edge that the read decides it must
       follow the rule on the value read
   * - release_1_3
     - stop_reset, held_limit_write and loaded_drains in turn in one
       simulation, which is how the design description runs them. Between
       two tests the bench makes the end checks of the first, stops the
       clocks low, puts the block in reset and returns to its own state of
       time 0, so that each test runs exactly as it does alone

The count can't be watched at the ports, so the bench times ``in_xoff``
where it knows the count: behind stalled framers, where it stands still,
and in bursts of one-byte cells on an idle channel, which repeat cycle for
cycle. A loaded channel does not repeat, and there the review run checks
the drains at one read of CHANNEL_DEPTH, while loaded_drains reads the
count after every drain. A read at the edge that computes the fall
rules out a fall that comes early, and one at the edge before rules out a
late one, so the run makes both, after each kind of rise. The bench aims
the reads with numbers it learns from the earlier drains, which only cost
a drain when they are wrong. In every run ``in_xoff`` may change only at
a clk_core edge.

Two smaller benches run on the RTL in the four-state simulator: one
checks that no control output is unknown once a reset has acted
(``make reset-x``), and the other that each clock controller gives its
two capture pulses and no more (``make occ-pulse``).

A third bench, ``tb/ingress_rate_tb.sv``, checks the ingress rate while an
empty buffer fills behind stalled framers. No cell is released during such
a fill, so the free lists run down only by allocation. With the four banks
used in turn they run down evenly, a pre-read address is ready to the last
cell, and ``in_tready`` must be high in every odd cycle until 1,023 cells
are queued and one is free (section Flow control). A rotation that
favoured some banks would empty one of them about half way and then lose
accept slots with hundreds of cells still free. The bench first gives each
stalled channel the four cells that it takes (DEQUEUE_COUNT rises by four),
so that their release falls before the fill. It drives the ports alone,
and the sign-off configurations of 1.3 to 1.6 list it as an extra bench.
``make ingress-rate-check`` runs it on release 1.3's RTL in the four-state
simulator, and ``rel14-ingress-rate`` and ``rel16-ingress-rate`` on those
of 1.4 and 1.6. ``make ingress-rate-check-bad`` applies each fault of
``tb/ingress_rate.faults`` to a copy of 1.3's sources and passes only when
every run fails on every copy with the failure that the table names.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Run
     - What it does
   * - fill
     - One fill of 32-byte cells for random ONUs, offered back to back.
       The gap between accepted cells must be exactly two core cycles, and
       1,023 cells must be taken, with ENQUEUE_COUNT, the CHANNEL_DEPTH
       registers and STATUS (one cell free) in agreement and no dequeue
       during the fill
   * - refill
     - A fill, a drain that checks every beat in order per ONU and leaves
       1,024 cells free, then a second fill from the drained lists, with
       the same checks, and a second drain
   * - one_onu
     - A fill with every cell for one ONU, chosen by the seed

Layout checks
-------------

The sign-off command judges the design. These checks cover what it does
not measure, and ``make signoff`` runs them all on the final layout. Each
has a target that must fail on a bad input.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Target
     - What it checks
   * - ``scan-shift``
     - Shifts a pattern through all 16 chains of the final netlist and
       checks each chain's length and inversion, and that ``scan_out``
       stays 0 in functional mode. ``scan-shift-bad`` gives one chain a
       wrong length
   * - ``occ-pulse-netlist``
     - On the final netlist, each clock controller gives exactly two
       full-period pulses between shifts, at its mux and at a register of
       its domain, and none reach the other domain.
       ``occ-pulse-netlist-bad`` expects three
   * - ``clock-report``
     - Port registers' mean arrival and skew of each fast domain on the
       routed layout, per mode and corner, against 350 ps at SS within
       5 ps either way and 80 ps of skew. ``clock-report-bad`` moves the
       spine 50 ps either way and expects every domain off in every mode
   * - ``check-floorplan-final``
     - The floorplan check on the final layout. The pin-side keep-outs are
       not judged there, because the route stage removes them before fill.
       ``check-floorplan-bad`` runs the check on a bad floorplan
   * - ``check-slvt-bad``
     - Synthesis and the final stage fail when SLVT cells exceed 28% of
       the cells. This target runs synthesis with a limit of 0.1%

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 46 30 24

   * - Result
     - Value
     - Run
   * - Ingress latency, as printed (``ingress_latency_cycles``)
     - 11 core cycles
     - test=latency
   * - Ingress latency, trials placed exactly
     - 10 core cycles
     - test=latency
   * - Line rate, lowest channel (``line_rate_pct``)
     - 100.00%
     - test=workload
   * - Gap at the ports for a tuning time of 20 us
     - 20,357 ns
     - test=workload
   * - Migration model
     - 1,049,712 states, no error
     - ``make model``
   * - Queue-pipeline model
     - 374,872 states, no error
     - ``make model``
   * - Faults put back into the models
     - 10 of 10 caught
     - ``make -C model/murphi bad``
   * - Sign-off of the spare base against release 1.1, [frozen] applied
     - PASS, 30 checks passed (antenna, levels, faults and rebuilt not
       applicable)
     - run 18
   * - Sign-off of release 1.2, the metal-only ECO, [frozen] with
       base_layers applied
     - PASS, 29 checks passed (antenna, levels, faults, rebuilt and record
       not applicable)
     - run 19 with ``--record``
   * - Setup slack, SS
     - +39.3 ps (clk_core, func and capture), +787.3 ps in shift
     - run 19
   * - Hold slack, FF
     - +8.7 ps
     - run 19
   * - Static IR drop, fed from the M7 supply pins
     - 0.94% (5.9 mV)
     - run 19
   * - Power on the workload, SS
     - 63.8 mW, 48.7 mW of it the macros' share (their views and the
       stated figures, an estimate)
     - run 19
   * - Clock insertion at SS, func and capture (shift)
     - clk_core 318.1 ps (307.2), clk_tx 301.6 ps (294.8)
     - run 19, ``make rel12-clock-report``
   * - Clock skew at SS, every mode
     - clk_core 30.9 ps, clk_tx 5.2 ps
     - run 19, ``make rel12-clock-report``
   * - Die, placed cells, utilization routed
     - 208.872 x 194.400 um, 55,936 cells (904 spares and 571 ties among
       them), 54.9%
     - run 19
   * - SLVT share
     - 1.3% of cells
     - run 19
   * - Router markers, drc, lvs
     - 0, pass, pass
     - run 19
   * - Scan shift
     - 16 chains of 620 to 635 flops, 16,607 bits compared
     - run 19, ``make rel12-checks``
   * - Capture pulses on the final netlist
     - two from each controller
     - run 19, ``make rel12-checks``
   * - Mutants caught, all and control
     - 96.7%, 100%
     - run 19
   * - Coverage, lines and branches
     - 99.5%, 99.0%
     - run 19
   * - Surviving mutant invisible at the ports
     - three proofs pass, each fails without its safeguard
     - ``make mutant-proof``, ``mutant-proof-bad``

Release 1.1's own figures (run 16) are setup +100.9 ps, hold +8.9 ps,
54,461 placed cells, 54.5%, SLVT 1.4% and 16 chains of 620 to 631 flops,
and release 1.0's (run 15) setup +101.1 ps, hold +9.0 ps, 54,094 placed
cells, 54.4%, SLVT 1.1%, 16 chains of 620 to 621 flops, branch coverage
98.9%. The metal-only ECO costs the hysteresis path into ``in_xoff_q[0]``
61.6 ps of setup, because the spare OR that now ends it lies off the
path's wire (run 19).

Release 1.4, the speed grade, gives setup +6.1 ps at 918.6 ps (an ingress
input, func and capture), hold +5.7 ps (FF), 42,250 placed cells, 52.2%,
SLVT 2.2%, 16 chains of 621 to 622 flops and 450 hold cells, with line
rate 100.00%, latency 11 cycles and mutants and coverage as above (run
26, rebuilt unchanged in run 27). The README compares it with release
1.3.

Release 1.5, release 1.3's design on the tall outline, gives setup
+40.4 ps (func and capture), hold +6.4 ps (FF), 41,976 cells, 52.3%,
aspects of 1.485 (die) and 1.498 (core), SLVT 1.1%, 16 chains of 621 to
622 flops and 363 hold cells, and runs release 1.3's RTL, so its bench,
mutant and coverage figures are 1.3's (run 28).

Release 1.6, release 1.3's function with two 256x128 memories per cell
bank, gives setup +27.9 ps (func and capture), hold +7.0 ps (FF), 42,979
cells, 52.7%, SLVT 0.7%, 16 chains of 621 to 622 flops, 527 hold cells,
line rate 100.00%, latency 11 cycles, mutants 96.7% (control 100%) and
coverage 99.8% of lines and 99.2% of branches on its own RTL (run 30).
Its RTL is proved equal to 1.3's outside the bank wrapper, and the wrapper
gives 1.3's read data on 200,000 random accesses in lockstep (``make
rel16-rtl-equiv``, ``make rel16-wrapper-check``).

The current layouts of releases 1.3 to 1.6, with the drain held through a
FIFO clear and both fast trees at the spine, give setup +38.5, +2.9, +33.2
and +32.1 ps (func and capture), hold +9.9, +1.1, +6.6 and +2.5 ps, and
45,065, 42,123, 42,273 and 43,047 placed cells, with the port registers
within 2.2 ps of 350 ps at SS in every mode, line rate 100.00%, latency 11
cycles, mutants 96.7% (control 100%) and coverage 99.8% of lines and
99.2% of branches (run 32). The paragraphs above give the first layouts.

The line rate is the lowest channel's share of framer-ready clk_tx cycles
that carried a beat. Every bench run above passes with the testbench and
RTL of release 1.2, the sources of release 1.0 (RTL of commit 881a55f,
testbench of commit 93f652f) with ``eco/xoff_hysteresis.patch`` and
``eco/xoff_force.patch`` applied. The hold margin at FF
and every path through a macro rest on the macros' typical-only views, so
those figures are estimates.

Surviving mutant
----------------

One mutant survives in every sign-off run (runs 10 to 19): a clock
inversion at the write clock of a queue-table macro, in
``rtl/dqb_sram_table.sv``. No test can catch it, because its only effect is
invisible at the ports, and ``make mutant-proof`` shows that with three
proofs (``formal/README.rst``). The write pins of the table come from core
flops, so a table with an inverted write clock stores the same word half a
cycle early, and only a read of the same entry at the edge where the write
lands returns a different word. A k-induction miter of the queue pipeline
proves that the pipeline never uses the table's word in that case, and a
PDR proof on the whole block shows that no queue operation enters while
the table is initialized, which is the one time that writes are not
forwarded. ``make mutant-proof-bad`` shows each proof failing on a copy
without its safeguard. From release 1.2 the step from the macro model to
the miter's second table is proved too: a miter of two copies of the macro
model that sign-off uses, one with the inverted write clock, with every pin
driven from core-clock flops, shows by k-induction that the copies differ
only on a read of the entry being written at that edge, and its two bad
tasks fail. That the table's write pins come from core-clock flops, how
the miter's second table matches this result, and the conditions under
which the rest of the block reads each pipeline output are still taken
from the RTL by reading.

On release 1.3's sources the same proofs pass (``make rel13-mutant-proof``).
The clock gates of 1.3 are read through the kit's latch model and each
gated register is moved onto the free-running clock with the gate's enable
taken before the edge, which holds as long as the enables meet setup and
hold at the gates (``make rel13-gating``).

A second survivor was seen in one draw on release 1.3: the channel bit of
slot 7's ``fifo_cleared`` index inverted in the migration controller. It
is equivalent. Every egress FIFO clears on the shared core and tx resets
alone, and ``make fifo-cleared-proof`` shows by PDR on the whole block,
from any start state and at any ratio of the two clocks, that the four
channels' ``fifo_cleared`` agree in every cycle once the core reset has
been held for one core edge, three tx edges and two core edges. The proof
models each synchronizer as two flops, so in silicon two channels could
pulse a few cycles apart. The design reads only its own channel's bit, so
this does not affect it.

Release 1.4's registered room flag has a proof of its own (``make
egress-room-proof``, ``formal/egress_room.sby``). On the grade's
``dqb_egress_fifo`` alone, with both clocks free so that every clock ratio
is covered, it shows by k-induction that no write loads an entry that holds
an unread beat or while the tx side sees a clear request, and that no read
takes an entry that has not been written since it was last read. A shadow
bit per entry tracks the beats, and the beats left unread at a clear are
dropped when the tx side sees the request, as *Clear handshake* says. The
proof starts from any state after a first reset of both sides, holds
``scan_en`` at 0, lets ``write_valid`` rise only with ``write_ready`` as
the prefetch drives it, and leaves the beat, ``read_ready``,
``port_accept`` and ``rst_tx_n`` free. A later core reset must last at
least four rounds of a core edge followed by a tx edge: with three the
proof fails on a real trace (see *Resets*, section Minimum length). A copy
whose flag takes the write count before the cycle's write fails it at step
59, where the 17th write lands on the oldest unread beat (``make
egress-room-proof-bad``). The proof models each synchronizer as two ideal
flops and leaves out beat values and order, the counts for the migration,
``cleared`` and the test modes, which the benches cover.
