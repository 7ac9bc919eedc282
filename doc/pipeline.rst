Mahogany-CSE pipeline
=====================

The engine moves a scan through two pipelines. The upsweep takes the stored
contributions of a ready context through the prefix network, writes each
child's prefix into its offset bank and pushes the group total toward the
parent. The downsweep takes one parent offset beat at a time, reads the eight
stored prefixes of that beat and sends every child its result. Both share the
sixteen single-port banks, so the scheduler decides every bank access.

Cycles below are ``clk`` cycles. A register loaded at the end of cycle N
drives its outputs in cycle N+1. Unless stated otherwise the tables assume
``LANES`` = 2.

Contributions
-------------

.. list-table::
   :header-rows: 1

   * - Cycle
     - Unit
     - What happens
   * - P0
     - ``cse_ingress``
     - the flit is at the ``chN_rx`` pins and is written into the receive
       buffer at the end of the cycle (dropped if the buffer is full)
   * - P1
     - ``cse_ingress``, ``cse_context_table``
     - the buffer head is checked against the context table and popped; if
       it is accepted, the scheduler registers its bank write
   * - P2
     - ``cse_ingress``, ``cse_context_table``, ``cse_scheduler``
     - the beat is written into the child's partial bank at ``{ctx, beat}``;
       the credit for the popped slot is at the ``chN_rx_credit`` pin; the
       context turns ready if every child had delivered its last beat by P1
   * - P3
     - ``cse_scheduler``
     - the context can be picked (upsweep cycle U0)

A head is examined only in a cycle in which the network does not read the
partial banks. A flit that breaks a rule is popped and dropped in P1 and its
credit is returned as usual.

The bank write is one cycle behind the check, so that every bank pin is
driven straight from a register. If a stream read starts in P2, the read
takes the port and the write is held until the stream lets it go (see Bank
ports). The credit is not held back for it, because the beat has already
left the receive buffer.

Upsweep
-------

.. list-table::
   :header-rows: 1

   * - Cycle
     - What happens to beat 0 of the picked context
   * - U0
     - the scheduler picks the oldest ready context and loads its stream
       register with ``{ctx, 0}``
   * - U1
     - the stream register is the read address of all eight partial banks
   * - U2
     - bank read data; network level 1 on each side; registered
   * - U3
     - network level 2 on each side; registered, and the west total also
       into one copy for each east child
   * - U4
     - level 3 on the east side adds the west total; each child's prefix
       P(i) or P(i-1) is selected by its op bit 3; registered
   * - U5
     - offset bank write of all eight prefixes at ``{ctx, 0}``; the total is
       pushed into the totals queue (not for a root context)
   * - U6
     - the total is in the ``par_tx`` register, on the pins

A bank's read data arrives about 240 ps into U2, which leaves level 1 about
690 ps for its combine at 0.98 ns. Its 64-bit sum adds the upper 32 bits both
with and without a carry and picks one by the carry of the lower half. The
downsweep combine in D3 follows a bank read too and is built the same way.

The west total is the one value that crosses the middle of the block. Each
east level 3 combine reads its own copy, so each copy can be placed beside
its combine and the crossing is shared between U3 and U4.

Beat b follows beat 0 by b cycles at every stage, so a 16-beat scan occupies
U1 for 16 consecutive cycles. The last contribution beat at the ``chN_rx``
pins (P0) gives the first total at the ``par_tx`` pins 9 cycles later.

With ``LANES`` = 1 each beat takes two cycles. The partial banks are read in
the first of them (phase 0). Element 0 goes through the network in phase 0
and element 1 one cycle later, from a copy of the upper half of the read data
that is taken in U2, because a child write may change the bank's read data in
phase 1. The prefixes of element 0 are held at U5 and written together with
those of element 1 one cycle later. The first total then reaches the pins 10
cycles after the last contribution beat.

Exclusive child 0 takes the identity of the op as P(-1). A root context runs
the same upsweep and pushes nothing into the totals queue.

Downsweep
---------

.. list-table::
   :header-rows: 1

   * - Cycle
     - What happens to one offset beat
   * - D0
     - the beat is at the ``par_rx`` pins and is written into the parent
       receive buffer at the south edge
   * - D1
     - the buffer head is checked and issued if no network write lands on
       the offset banks in the next cycle and every child transmit counter
       holds a credit; it is popped, every child counter gives up one credit
   * - D2
     - ``{ctx, beat}`` is the read address of all eight offset banks; the
       offset and op are copied into one register for each child
   * - D3
     - each child's downsweep combines its bank read data with its own
       offset copy, both elements at once; registered in the egress register
   * - D4
     - the egress register drives ``chN_tx``

A result is therefore at the child pins 4 cycles after its offset was at the
parent pins, against the specification's bound of 5. The credit for the
popped parent slot is at the ``par_rx_credit`` pin in D2. A root context
issues its beats at D1 from the context table in beat order, with the
identity as offset, once its last beat has been written into the offset
banks.

Bank ports
----------

Every bank has one port and the scheduler owns it.

.. list-table::
   :header-rows: 1

   * - Bank
     - Rule
   * - partial bank
     - the network read (U1, phase 0 only with one lane) takes the port; the
       receive buffer head is examined only in a cycle without it, and
       written in the next cycle that has no network read
   * - offset bank
     - the network write lands exactly 4 cycles after its read (U5), and a
       downsweep read issues at D1 only into a D2 cycle without a network
       write

All eight banks of one kind see the same read address. A network write never
waits, so the upsweep never stalls once a stream has started.

The partial bank ports (``ce``, ``we``, ``addr`` and ``wdata``) come straight
from registers. The scheduler loads ``ce``, ``we`` and ``addr`` one cycle
ahead from the next value of its stream register, so it knows in U0 whether
U1 reads. The write data register beside each bank takes every popped head.
A write that was accepted in the cycle of a pick (U0) meets the first read of
that stream and is held, with its address, until the stream ends. While a
write is held, no head is popped, so the held data stays in place, and the
next pick waits one cycle. The held write then lands in that cycle, before
any stream can read its beat. This costs one idle cycle between two streams
in that case only.

With one lane a head accepted in phase 1 of a stream meets the next phase 0
read, and its write lands in the following phase 1.

Context table
-------------

The table holds 16 contexts. A context is in one of five states.

.. list-table::
   :header-rows: 1

   * - State
     - Entered when
     - Left when
   * - free
     - reset, the last result beat issues at D1, or a clear completes
     - a beat is accepted on it
   * - gathering
     - the first beat is accepted, in P1
     - all eight children have delivered their last beat (one cycle later)
   * - ready
     - every child's contribution is stored
     - the scheduler picks it (U0)
   * - in network
     - it is picked
     - its last beat is written into the offset banks (U5 of that beat)
   * - waiting for offsets
     - the network is done with it
     - its last result beat issues at D1

Beside the state, each context holds these fields.

.. list-table::
   :header-rows: 1

   * - Field
     - Width
     - Meaning
   * - stopped
     - 1
     - an error named the context; it is not picked, and produces no results
   * - clear pending
     - 1
     - ``CTX_CLEAR`` was written while stopped, and the context waits to be
       freed
   * - root
     - 1
     - ``ROOT`` bit, latched when the first beat is accepted
   * - op
     - 3
     - op bits 2:0 of the first beat
   * - length
     - 4 and a valid bit
     - number of beats minus one, set by the first completed contribution
   * - totals sent
     - 5
     - total beats that have left on ``par_tx``
   * - offsets taken
     - 5
     - offset beats consumed at D1, and for a root context the beats issued
   * - arrival, for each child
     - 4
     - the next beat index expected from that child
   * - done, for each child
     - 1
     - the child's beat with ``last`` has been accepted
   * - exclusive, for each child
     - 1
     - op bit 3 of the child's first beat

The owed offset count is totals sent minus offsets taken. An offset beat is
taken at D1 only if the context is in network or waiting, is not root, its
beat equals offsets taken and is below totals sent. Any other offset is an
``EARLY_OFFSET`` error, and it stops its context.

A clear of a stopped context sets clear pending. One cycle later the context
is freed if it has not entered the network, if it is root and waiting, or if
it is waiting and every offset of its scan has been taken. Otherwise it
stays stopped until the last offset has been taken and discarded. A clear of
a context that is not stopped is ignored.

Stalls
------

.. list-table::
   :header-rows: 1

   * - Where
     - Waits for
   * - receive buffer head (P1)
     - a cycle without a network read of the partial banks
   * - scheduler pick (U0)
     - no stream in progress, or the last beat of the current stream in U1,
       no held partial bank write, and, for a non-root context, room in the
       totals queue for all its beats: queue entries plus totals still in
       the network, less the parent credits held, plus the new scan's beats,
       at most 16
   * - oldest ready context
     - nothing passes it: a younger ready context waits while the oldest
       waits for room
   * - totals queue head
     - a parent credit
   * - parent buffer head (D1)
     - no network write in the next cycle and a credit for every child,
       unless it is dropped as ``EARLY_OFFSET`` or discarded for a stopped
       context, which takes one cycle and needs neither
   * - root downsweep beat (D1)
     - an empty parent receive buffer, and the same bank and credit
       conditions

Contexts that are stopped are left out of the pick. A context that is
stopped in the network still sends all of its totals.

Room in the totals queue
~~~~~~~~~~~~~~~~~~~~~~~~

The scheduler's ``reserved`` count holds the totals of non-root scans that are
in the network or in the totals queue. A pick in U0 adds the scan's length in
the next cycle, and a total loaded into the ``par_tx`` register takes one off
in the next cycle. The pick reads ``reserved`` and the parent link's credit
counter as they stand in its cycle, and needs ``reserved`` plus the new
scan's length to be at most 16 plus the credits held (*Mahogany-CSE design
specification, Totals queue room*). For example, with two lanes and an empty
queue, scan A's beat 15 is in U1 while beats 11 to 14 are in U2 to U5, so
``reserved`` is 5 and a stored 16-beat scan B is picked in that cycle if the
engine holds five credits or more.

.. list-table::
   :header-rows: 1

   * - Cycle
     - U1
     - ``reserved``
     - Totals loaded into ``par_tx``
   * - t
     - A beat 15, pick of B
     - 5
     - A beat 11
   * - t + 1
     - B beat 0
     - 20
     - A beat 12
   * - t + 4
     - B beat 3
     - 17
     - A beat 15
   * - t + 5
     - B beat 4
     - 16
     - B beat 0

If the parent stops returning credits at cycle t and the engine holds exactly
five, they are used by A's beats 11 to 15, and B's 16 totals fill the queue
to exactly 16. Each further credit held at cycle t sends one of B's totals
and leaves one slot free. B never waits once it has been picked, and the next
scan waits until the parent returns credits.

Bypasses
--------

.. list-table::
   :header-rows: 1

   * - Where
     - Bypass
   * - totals queue
     - when the queue is empty and a parent credit is held, a total goes from
       the network straight into the ``par_tx`` register in U5
   * - scheduler
     - a pick in the cycle in which the current stream's last beat is in U1
       starts the next stream in the following cycle, with no gap
   * - context table
     - when beats of several children reach a free context in one cycle, the
       lowest-numbered child's accepted beat sets the op that the others are
       checked against, and the lowest-numbered child whose accepted beat ends
       its contribution sets the length; a dropped beat sets neither

The receive buffers have no bypass: a flit always spends P0 being written.
