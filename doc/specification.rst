Mahogany-CSE design specification
=================================

Mahogany-CSE is the collective scan engine of one group of eight switch ports.
It runs MPI inclusive and exclusive scans in rank order for its eight children,
which can be hosts or downstream switches. Each child sends a contribution of up
to 16 beats on one of 16 contexts. Once every child has delivered, the prefix
network reads one beat position from all eight partial banks per cycle, sends
the group total to the parent, and writes each child's own prefix into that
child's offset bank. The parent answers every total beat with an offset beat,
which is combined with the eight stored prefixes of that beat position, so each
child gets its own result.

The block is one flat level (``cse``, top module ``cse_top``) in ASAP7 with
sixteen ``fakeram_256x128`` macros, closed at 0.98 ns and raised to 0.94 ns by a
timing ECO. What is seen at the ports and registers is fixed in the document
*Mahogany-CSE interface*. This specification explains how the engine produces
that behaviour, and how it is clocked and laid out. The stage-by-stage tables
are in *Mahogany-CSE pipeline*.

Scan semantics
--------------

Children are ranked by port index, so child 0 is the lowest rank. Each 64-bit
element of a beat is scanned on its own. For one element position with
contributions ``x0`` to ``x7`` we write ``P(i) = x0 op ... op xi`` for the
inclusive prefix of child ``i`` and take ``P(-1)`` as the op's identity. With
the parent offset ``O``, child ``i`` receives ``O op P(i)`` when its op bit 3 is
clear and ``O op P(i-1)`` when it is set. The total ``P(7)`` goes up with op
bit 3 set, whatever the children asked for, because the parent must return the
exclusive prefix of the ranks ahead of our group.

Inclusive or exclusive is chosen by each child, and the children of a context
agree only on op bits 2:0. This is what lets a downstream switch sit beside
hosts in one group. The switch always needs the exclusive prefix of the ranks
ahead of it, while the hosts next to it may ask for the inclusive one.

Inclusive and exclusive sum
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Take a context that is not root, with the offset ``O = 10`` from the parent and
one element shown.

.. list-table::
   :header-rows: 1

   * - Child
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - contribution
     - 3
     - 1
     - 4
     - 1
     - 5
     - 9
     - 2
     - 6
   * - prefix ``P(i)``
     - 3
     - 4
     - 8
     - 9
     - 14
     - 23
     - 25
     - 31
   * - result, every child inclusive (op 0)
     - 13
     - 14
     - 18
     - 19
     - 24
     - 33
     - 35
     - 41
   * - result, every child exclusive (op 8)
     - 10
     - 13
     - 14
     - 18
     - 19
     - 24
     - 33
     - 35

In both cases the parent receives the total 31 with op 8 before it sends the
offset.

A group of hosts and a downstream switch
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

An upper engine U has a host as child 0, a lower engine L (a downstream switch)
as child 1 and hosts as children 2 to 7. L has eight hosts. All fifteen hosts
ask for an inclusive sum and contribute 1, and the context is root in U. L
sends its total 8 upward with op 8, as every engine does.

.. list-table::
   :header-rows: 1

   * - U's child
     - 0 (host)
     - 1 (engine L)
     - 2
     - 3 to 7
   * - contribution and op
     - 1, op 0
     - 8, op 8
     - 1, op 0
     - 1, op 0
   * - result from U (offset 0, root)
     - 1
     - 1 (exclusive, ``P(0)``)
     - 10
     - 11 to 15

L takes 1 as its offset and returns 2 to 9 to its hosts. The fifteen hosts, in
rank order, receive 1 to 15, which is the inclusive sum over all ranks. If L
had passed op 0 upward, U would have returned 9 to L and every host under L
would have been 8 too high. If U required the children's full op codes to
agree, it would have stopped the context on an op mismatch.

A root context and the identities
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A context with its ``ROOT`` bit set has no parent. Its offset is the identity
of its op, and its downsweep starts as soon as its upsweep has written the
offset banks. Child 0 of an exclusive root scan therefore receives the
identity. The table shows this for every op, with ``x0 = 0x00f0`` and
``x1 = 0x0f0f``.

.. list-table::
   :header-rows: 1

   * - Op
     - Child 0 exclusive
     - Child 1 exclusive
     - Child 1 inclusive
   * - sum (0)
     - ``0``
     - ``0x00f0``
     - ``0x0fff``
   * - signed min (1)
     - ``0x7fff_ffff_ffff_ffff``
     - ``0x00f0``
     - ``0x00f0``
   * - signed max (2)
     - ``0x8000_0000_0000_0000``
     - ``0x00f0``
     - ``0x0f0f``
   * - and (3)
     - ``0xffff_ffff_ffff_ffff``
     - ``0x00f0``
     - ``0x0000``
   * - or (4)
     - ``0``
     - ``0x00f0``
     - ``0x0fff``
   * - xor (5)
     - ``0``
     - ``0x00f0``
     - ``0x0fff``

Signed boundaries
~~~~~~~~~~~~~~~~~

The min and max ops compare as signed 64-bit numbers. In a root inclusive min
with ``x0 = 5``, ``x1 = 0x8000_0000_0000_0000`` and
``x2 = 0xffff_ffff_ffff_ffff`` (-1), children 0, 1 and 2 receive 5,
``0x8000_0000_0000_0000`` and ``0x8000_0000_0000_0000``. An unsigned compare
would give 5 to all three, so this case must be in the testbench. The max
identity is also a legal contribution: a max prefix of
``0x8000_0000_0000_0000`` cannot be told apart from an empty one, which is
correct. The sum wraps without an error, so ``0x7fff_ffff_ffff_ffff + 1`` gives
``0x8000_0000_0000_0000``.

Links and credits
-----------------

The nine links share one format and one credit rule, both given in
*Mahogany-CSE interface, Links*. The receiver owns its buffer and returns a
pulse for each slot that it frees. A flit that arrives at a full buffer held no
slot, so it is dropped without a credit. Returning one for it would leave a
sender that was once over-credited with the excess forever.

The child receive buffers hold six flits. Four slots cover the fastest credit
loop of a partner that registers the credit it receives and the flit it sends,
as this engine does.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Engine
     - Child
   * - 0
     - flit at the ``chN_rx`` pins, registered at the end of the cycle
     -
   * - 1
     - flit written to its partial bank, slot freed, credit registered
     -
   * - 2
     - ``chN_rx_credit`` high at the pin
     - credit counted at the end of the cycle
   * - 3
     -
     - next flit registered
   * - 4
     - that flit at the pins, in the freed slot
     -

A slot is therefore reused every four cycles, and a link kept full needs four
slots. The two extra slots keep the link full when the child answers a credit
up to two cycles later than this, or when a bank write slips by a cycle. While
the network reads a partial bank the child's write waits in the buffer and its
credit is held back, so the link slows during a crossing by design (see Bank
ports and throughput).

The parent receive buffer holds eight flits. A slot there is freed at D1, when
the offset issues into the downsweep. An offset waits at D1 while the offset
banks take a network write or a child has no credit, and the four slots beyond
the loop keep the parent link full through short waits of that kind.

The engine's transmit counters hold up to 15 credits, so a partner may grant
at most 15 slots. The totals queue holds 16 beats, and a non-root scan enters
the network only when the queue is sure to have room for all of its totals,
so it never waits on parent credits once it has entered (see Totals queue
room). With a parent of this design, which grants six credits over a loop of about
seven cycles, a 16-beat scan still crosses the network in 16 cycles and its
totals drain from the queue at the parent's pace. The totals leave on
``par_tx`` in 16 consecutive cycles only when the parent grants at least as
many credits as its loop is long.

Totals queue room
~~~~~~~~~~~~~~~~~

The network has no back-pressure: a total that reaches U5 is either sent on
``par_tx`` or pushed into the totals queue in that cycle. The scheduler
therefore admits a non-root scan only when its totals are sure to fit. It
keeps a count of reserved totals, which a pick raises by the scan's length and
each total loaded into the ``par_tx`` register lowers by one. Reserved totals
are those still in the network and those in the queue. A non-root context is
picked only when

   reserved + length <= 16 + credits

where ``credits`` is the number of parent credits that the engine holds in
that cycle, and ``length`` is the new scan's length in beats. A root context
pushes no totals and needs no room.

Counting the held credits as free slots is safe because of the bypass. While
the engine holds a credit, a total is sent in every cycle in which one is
queued or pushed, so the queue cannot grow. It grows only in a cycle in which
no credit is held. A send lowers the reserved count and the credits together,
a credit that the parent returns only raises the credits, and a pick is made
only within the rule, so reserved <= 16 + credits holds in every cycle. In a
cycle without credits that bound is 16, and the queue never holds more than
the reserved totals, so it never holds more than 16. Note that the queue can
hold more than reserved minus credits: a total stored in the cycle in which a
credit arrives leaves one queued total, one reserved and one credit held. The
reserved count is at most 16 + 15 = 31 and needs five bits. A formal proof of
the RTL showed that it never exceeds 21 (Mahogany-CSE design review, room
rule).

When the parent withholds its credits at every cycle of the wait, the credits
already held are used up by the oldest totals, and from then on the rule is
the plain depth check. The queue fills to at most 16, and the next scan waits
until the parent returns credits. No total is lost or reordered, because totals leave
the queue in order and the network pushes them in order. The engine still
makes progress as long as the parent eventually returns a credit for every
total it takes, which the link rules require.

When the parent keeps credits in hand, stored scans follow each other with no
gap. With two lanes, a 16-beat pick in the cycle of the last beat of a 16-beat
scan before it finds that scan's last five totals still reserved, so it needs
five credits held beyond the totals still in the queue (three with one lane,
where totals arrive every other cycle). With an empty queue that is five
credits.
The rule depends only on the engine's own credit counter, so a parent that
breaks the link rules can stop the engine but cannot overflow the queue.

A totals queue of 21 slots would also remove the gap at two lanes, and one of
19 at one lane, as a scratch simulation showed (run lanes1_sustained_rate).
That costs five more 140-bit slots and a wider read multiplexer. Counting the
credits costs a four-bit connection from the parent link's credit counter to
the scheduler and a seven-bit comparison, and leaves the queue as it is, so we
chose it. It adds no register. Synthesized alone for area, the scheduler came
to 4,034 cells with the new rule and 4,094 with the old one. In the whole block the difference is lost among the
synthesis's other choices (82,445 cells against 82,600 at release 1.0).

Contexts
--------

Each of the 16 contexts is in one of five states, and a stopped flag beside
the state marks a context that an error has named. ``CTX_BUSY`` shows every
state but free, and every stopped context, and ``CTX_STOPPED`` shows the
flag.

.. list-table::
   :header-rows: 1

   * - State
     - Entered when
     - Left when
   * - free
     - after reset, when the last result beat issues, or when a cleared
       context has nothing left in flight
     - the first beat of a scan is accepted from any child
   * - gathering
     - that first beat
     - every child has stored its last beat, at one length
   * - ready
     - the last beat is stored
     - the scheduler picks it, oldest first, and a non-root context also
       needs room for all its beats in the totals queue, counting the totals
       of earlier scans still in the network and each held parent credit as
       a free slot
   * - in network
     - it is picked
     - its last beat is written into the offset banks
   * - waiting for offsets
     - the network is done with it
     - its last result beat issues

A child's op is latched at its own first beat, and the ``ROOT`` bit at the
context's first beat. A register write during a scan therefore applies to the
next scan on that context. Offset beat ``b`` is accepted as soon as total beat
``b`` has left, because a parent may answer each beat as it arrives, often
while later beats of the same context are still in the network. A root context
owes no offsets, so it is in the waiting state only while its results issue.

A stopped context produces no further results, and the beats that children
still send on it are dropped as ``NOT_GATHERING``. A scan that has already
entered the network still runs to the end and sends all of its totals, because
the parent is counting on them. Its offsets are taken from the parent receive
buffer at D1 and discarded without waiting for child credits, so they never
block offsets of other contexts.

``CTX_CLEAR`` frees a stopped context only once nothing of its scan is left in
flight. A context that never entered the network is freed at once. One that did
is freed when it has left the network, every total has left and every owed
offset has arrived and been discarded. Until then ``CTX_STOPPED`` stays set.

Consider a stopped context that is not root and has sent all 16 totals, and
suppose it were freed at once. The children start a new scan on it, and an old
offset that arrives now carries a context and beat that match the new scan,
passes every check and is combined with the new prefixes. The new totals also reach the parent while the parent is
still working on the old scan, so the parent sees a second contribution from
one child. Waiting for the owed offsets removes both.

A stopped scan never sends its results, so its children cannot finish it and
must be restarted by software in the steps given in *Mahogany-CSE interface,
Errors*. A beat of the old contribution that reached a freed context would be
taken as the start of a new scan.

The clearing rule, the room rule and these steps were model-checked, and the
weaker clearing rules each fail with a concrete case. The models, what they
leave out and the testbench cases taken from their counterexamples are in
*Model checking of the context protocol*.

Prefix network (upsweep)
------------------------

The scheduler picks a ready context and issues one beat position per cycle to
all eight partial banks, with address ``{ctx, beat}``. The network is a
Sklansky scan over the eight children, with ``LANES`` 64-bit lanes in each
position. Its first two levels combine children 0 to 3 on the west side and
children 4 to 7 on the east side. Level three, on the east side, combines the
west total with the four east prefixes, so only the west total (64 bits a lane)
crosses the middle of the block. Each level takes 4 combines, 12 in all for
each lane.

Each level is one pipeline stage, because one combine (a 64-bit compare and
select) takes about 0.45 ns at the slow corner. Level one works in the cycle of
the partial bank read, so it has the same budget as D3 below, with the wire
from the north macro row to the middle of the band in place of the wire to the
egress register. Level three's stage also carries the west total across the
middle column, which leaves it about 0.5 ns for that wire and its buffers.

The last stage writes ``P(i)`` or ``P(i-1)`` into offset bank ``i``, selected by
child ``i``'s own op bit 3, and pushes ``P(7)`` into the totals queue for a
scan that is not root. With two lanes both elements of a beat are scanned in
one cycle. With one lane they take two cycles and a beat issues every other
cycle. The stage tables, with the fixed distance from a read to its offset bank
write, are in *Mahogany-CSE pipeline*.

Downsweep
---------

An offset beat passes five stages, D0 to D4, counted from the cycle in which it
is at the ``par_rx`` pins. It is registered into the parent receive buffer at
the south edge (D0) and issues (D1) when the offset banks are free in its read
cycle and every child has a transmit credit. The offset banks are then
addressed and the offset is copied to both sides (D2), each bank is read and
combined with the offset in one cycle (D3), and the egress register drives the
child pins (D4). The stage table is in *Mahogany-CSE pipeline, Downsweep*.

The result is at the child pins four cycles after the offset was at the parent
pins. The requirements' bound is 5 cycles without contention, so there is one
cycle of margin, which we keep in case the D3 path has to be split. The
testbench checks the interface's figure of 4 cycles on every uncontended
offset beat.

For a root context the scheduler issues the downsweep itself with the identity
as offset, once the network has written the last beat of the context to the
offset banks.

D3 is the path that the bound holds against the clock.

.. list-table::
   :header-rows: 1

   * - Item
     - 0.98 ns
     - 0.94 ns
   * - period less setup uncertainty (29.4 ps)
     - 950.6 ps
     - 910.6 ps
   * - macro read, 218 ps with the 10% derate (estimate)
     - 240 ps
     - 240 ps
   * - one combine at the slow corner (estimate)
     - about 450 ps
     - about 450 ps
   * - left for the wire from the offset row, egress setup and skew
     - about 260 ps
     - about 220 ps

The macro read figure rests on the macro's typical-only Liberty view and is an
estimate. The egress registers sit in the side bands near the child pins, so
the wire from the south macro row must stay well under the remaining 220 ps at
0.94 ns. At placement the worst D3 path was not the read but the offset copy
of D2: one register on each side drives the combine units of four children,
and that path missed by 31.6 ps after global route at 0.98 ns (run place_04).

Bank ports and throughput
-------------------------

Every bank has one port, and the scheduler owns both kinds.

- On a partial bank the network read beats a child's write. The write waits in
  the receive buffer, and its credit is held back until it lands.
- On an offset bank the network write lands a fixed number of cycles after its
  read issued. A downsweep beat issues at D1 only into a read cycle with no
  network write, so the write always wins.

A scan whose contributions are already stored crosses the network in 16
consecutive cycles with two lanes (32 with one), and its totals leave in 16
consecutive cycles when the parent has enough credits. Under a sustained
stream every beat costs one write and one read on each partial bank, and one
write and one read on each offset bank. A 16-beat scan therefore occupies each
bank for 32 cycles, which bounds the sustained rate at one 16-beat scan every
32 cycles with either lane setting, and both lane settings reach it in the
workload run. Stored scans that follow each other start 16 cycles apart with
two lanes when the parent holds enough credits (the testbench run
``stored_burst``).

Release 1.0 checked room against the queue depth alone, so a 16-beat scan was
picked only once every total of the scan before it had left, 5 cycles after
that scan's last beat was read. That cost one lane 37 cycles a scan in the
workload run and put 21 cycles between stored scans with two lanes. The trace
is in run lanes1_sustained_rate, and the rule that replaced it is given in
Totals queue room.

The testbench's workload run is a sustained stream of non-root 16-beat scans
from all eight children over many contexts, with a parent that returns each
credit at once and grants enough of them to cover its loop. It reports two
figures.

.. list-table::
   :header-rows: 1

   * - Figure
     - Definition
     - Goal
   * - ``scan_cycles``
     - the largest number of cycles from a scan's first total beat on
       ``par_tx`` to its last, inclusive
     - at most 16 (the specification's limit)
   * - ``sustained_cycles``
     - the mean spacing of first total beats after the first 16 contexts have
       turned over
     - 32 expected, reported only

With one lane the totals of a stored scan leave every other cycle, so
``scan_cycles`` would be 31.

Errors
------

The error kinds, their bits and which of them stop a context are listed in
*Mahogany-CSE interface, Errors*. The ingress units check every child beat
against the context table before it is written to a partial bank, and flag a
flit that meets a full buffer as an overflow. The parent link checks every
offset beat against the totals that have left. The egress units and the parent
link check their credit counters. The context table captures the first error in
``ERR_FIRST``, sets the bits of ``ERR_STATUS`` and sets the stopped flag of the
named context. The offending flit is dropped, and a slot that it took is freed
and credited in the usual way.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - ``func``
     - ``shift``
   * - ``clk``
     - ``clk``
     - 0.98 ns (0.94 ns after the ECO)
     - 10 ns
   * - ``axi_clk``
     - ``axi_aclk``
     - twice the ``clk`` period
     - 10 ns, in phase with ``clk``

``axi_clk`` comes from the same source as ``clk`` and every one of its rising
edges meets a rising edge of ``clk``. It is created on its own port with twice
the period and its first rising edge at time zero, and the sign-off
configuration lists the two clocks as related. We do not use a generated
clock, because a generated clock on an input port has no path from its master
and the timer warns about it in ``check_setup``. Paths between the two domains
are timed as synchronous, so no synchronizers sit between them. A path from
``clk`` to ``axi_clk`` can be captured one ``clk`` period after launch, which
makes it as tight as a core path. The two clock trees are balanced to each
other in mean (see Clock trees).

``cse_axi_slave`` (on ``axi_clk``) and ``cse_regs`` (on ``clk``) exchange
requests and responses over a four-phase handshake of levels. A single-cycle
pulse from the fast side could fall between two ``axi_clk`` edges, and a pulse
from the slow side would be seen on two ``clk`` edges. Levels avoid both. The
``cse_regs`` side of the handshake is also cleared by the AXI reset, so a reset
of the register port alone cannot leave it waiting for a phase that never comes.

In ``func`` ``scan_en`` is low, held by case analysis. In ``shift`` the tester
drives both clock ports at 100 MHz, and ``scan_en`` is an input on ``clk`` with
the shift budget of the other inputs, 0 to 30% of the period after the clock
edge. That mode times the ``scan_en`` tree to the scan flops' SE pins, the
clock gate copies' test enables and the ``scan_out`` gates, and the paths it
selects both ways, shift and capture, at the tester's clock.


Clock trees
-----------

The tree is built from its leaves up. Every register clock pin is driven by a
leaf cell that stands among its sinks, and the cells above the leaves are
placed by a script rather than by the tree builder.

Leaves. The sinks of each clock gate are cut by location into clusters of at
most 28 pins within a half perimeter of 40 um, and every cluster gets a copy of
its gate at its centre. A gated register therefore sees exactly one gate and
no buffer behind it, and the gates stand next to their sinks rather than next
to the logic of their enables. The 96 gates of the RTL become 1,003 copies,
because the slots of a receive buffer and the context table's entries spread
their registers over the same areas. The free registers get a leaf buffer per
cluster (161), and each bank a buffer at its clock pin, which lies at the
bank's end next to a bus strip. A leaf with 28 sinks carries about 13 fF of pins
and 12 to 15 fF of wire. The placement's setup repair can still move a register
after the leaves are cut, so once the placement is legal every register that
lies farther from its leaf than 40 um is moved to the nearest leaf of the same
gate or clock, or gets a copy of its own (run route_04, one register).

Trunk and branches. ``clk`` enters at its pin in the middle of the south edge,
where a root buffer takes it from the port, and the trunk runs up the middle
column on M7 to two centre buffers at the middle of the die. One feeds the band
and the middle column, whose leaves are split into 4, 4 and 8 parts of equal
count, always across the longer side of their area, to 128 branch ends of about
nine leaves each. The other feeds the two bus strips, whose leaves are split
into 1, 2 and 4 parts. Every buffer stands at the centre of what it drives, so
every leaf sits behind the root, a centre buffer and three branch buffers. The
feeds of the strips are 150 um long and get a repeater halfway, because a wire
that long is slow mostly by its resistance, which the fast corner does not
shorten, so the strips' leaves sit behind one buffer more. The band pull that
keeps the bus bands' buffers in their groups leaves every clock buffer where
these scripts put it, because it had taken each repeater to its one load and
made the strips' leaves the latest (run place_10). The wires above the leaves
are routed on M5 to M7.

Bank clocks. The banks are clocked ahead of the registers that drive their
inputs, so that the clock rather than delay cells meets most of their 50 ps of
input hold. Each bank buffer is first split and placed with its region's
leaves, so every branch stands where it would without the banks. It then moves
to a feed buffer beside the top branch buffer above it, and the feed takes that
buffer's own input: the partial row's eight banks sit behind the north strip's
repeater, and the offset row's behind the core's top branches. The banks'
leaves are three levels above the register leaves. The bank write paths lose
that much setup and the bank reads gain it. On the layout of release 1.1 the
write paths had 265 ps of setup or more at 940 ps, and the reads 17 ps (run
measure_01).

Balance. Each leaf is then stepped down in size while its sinks lie more than
6 ps ahead of its target, and back up while they lie behind it. The register
leaves' target is the arrival that nine leaves in ten reach. The bank leaves
aim 60 ps ahead of it, and the leaves of the 8,472 registers within four cells
of a data input aim 15 ps ahead, because an input's hold counts from the mean
clock arrival and every picosecond that such a register lags the mean costs
delay on the input. The gates step from ICGx8DC through ICGx4DC and ICGx5 to
ICGx4, the buffers from BUFx12f through BUFx8 and BUFx6f to BUFx4f. No cell is
added, and smaller leaves load the branches less. The balance works on the
placement's estimate, so before it repairs hold on the routed database the
hold stage steps each leaf whose latest sink it reads above 297 ps one size
back up, up to three times (``flow/clock_routed.tcl``). That stage's timer
reads the latest sinks about 10 ps later than the clock tree check does.

``axi_clk`` has 71 registers in five leaves under one branch buffer, and delay
buffers between its pin and its root bring its mean to that of ``clk``. They
are set on the placement's estimate and set again on the global routes, where
``axi_clk`` is left up to one buffer early.

Every cell of the tree is SLVT. In LVT each of the seven cells from the pin to
a register took about 55 ps at the slow corner and the tree came to 385 ps at
placement. The tree's 1,367 SLVT cells are 1.2% of the standard cells, against
the 28% that the requirements allow.

.. list-table::
   :header-rows: 1

   * - Figure, slow corner
     - Bound
     - Routed layout of commit 9918ecb
   * - ``clk`` insertion delay, latest register or bank pin
     - 300 ps
     - 297.9 ps
   * - ``clk`` skew at the registers
     - 49 ps
     - 41.3 ps
   * - bank clock pins ahead of the registers' mean
     - 20 to 100 ps
     - 44.0 to 70.2 ps
   * - ``axi_clk`` insertion delay, latest pin
     - 300 ps
     - 282.8 ps
   * - mean of ``clk`` minus mean of ``axi_clk``
     - within 30 ps
     - 5.9 ps

The insertion bound keeps the 5% derate of the tree under 15 ps, the skew bound
is 5% of the base period, and the offset bound is the 30 ps that sign-off allows
registers at the ports. The banks are left out of the skew, since they are
early by design. Their window starts at 20 ps, below which the clock no longer
meets most of their hold, and ends at 100 ps, which leaves the bank writes over
165 ps of the setup that they had at 940 ps. The figures come from the
project's clock tree check, which extracts the routed layout itself.

Resets
------

``rst_n`` resets the core domain and ``axi_aresetn`` the register port. Both are
asynchronous and active low at the pins. Each passes through its own two-stage
synchronizer (``cse_reset_sync``) into a synchronous reset of its domain,
because the kit's scan flops have no asynchronous reset. What each reset does
at the ports, alone and with the other, is given in *Mahogany-CSE interface,
Clocks and resets*. In outline:

- A core reset alone clears every context, counter, buffer, the totals queue
  and every register. It is a reset of all nine links, so every link partner
  is reset with it. The register port stays alive but holds its ready outputs
  low, and an access it had already accepted completes with SLVERR.
- A reset of the register port alone clears the slave and the core side of the
  handshake. An access that the slave has accepted and not yet answered is
  lost, a write that was not accepted never acts, and the engine keeps
  running.
- The two resets may overlap in any order and any cycle. Each domain leaves
  reset on its own synchronizer, and the register port accepts no access until
  the core is out of reset too.
- The pass-through bus is in neither reset domain (see Pass-through bus).

The minimum lengths are those of the interface. They are derived as follows.

.. list-table::
   :header-rows: 1

   * - Reset
     - Derivation
     - Minimum
   * - ``rst_n``
     - 2 synchronizer stages, 1 edge that clears the core registers, and 4
       ``clk`` cycles (two ``axi_clk`` edges) for the register port to see the
       core reset: 7 cycles, rounded up to 8
     - 8 ``clk`` cycles
   * - ``axi_aresetn``
     - 2 synchronizer stages, 1 edge that clears the slave, and 1 ``axi_clk``
       cycle in which the core side of the handshake sees the reset
     - 4 ``axi_clk`` cycles (8 ``clk`` cycles)

After the core reset the engine waits ``CREDIT_START_DELAY`` (12 cycles) and
then returns its whole receive buffer on each link, one credit a cycle. A
partner may leave reset up to 8 cycles after our pin and takes up to 3 more
cycles in its own synchronizer, so the wait covers 11 cycles with one to
spare. The same wait on the partner's side covers our own synchronizer when the
partner leaves reset up to 8 cycles before us. The partners' side of this rule is in
*Mahogany-CSE integration notes*.

Scan and clock gating
---------------------

Every flip-flop is a scan flop. There are 16 chains, on ``scan_in[15:0]`` and
``scan_out[15:0]`` with ``scan_en``. The RTL declares them and ties
``scan_out`` low. The flops are swapped for scan flops after the floorplan and
stitched after the first global placement, once the clock leaves exist. The
leaves follow a snake of 16 um strips over the die and the flops of each leaf a
finer snake, and the order is cut into chains of 1,277 or 1,278 flops, so that
neighbours in a chain share a leaf and their link needs no hold delay. The
macros are not on the chains.

- A chain that passes from one clock domain to the other does so through a
  lockup latch, clocked by the launching domain and transparent while its clock
  is low. This gives the crossing half a cycle of hold margin against the skew
  between the two trees.
- The two stages of a reset synchronizer are stitched next to each other, first
  stage then second, and no chain ends on a first stage. The first stage's
  output then reaches only the second stage, as the crossing check expects.
- ``scan_en`` gets a buffer tree of its own, because it reaches every flop and
  every clock gate.

Clock gates are the kit's integrated gate (``ICGx1_ASAP7_75t_L``) behind the
``cse_clock_gate`` wrapper, with the test enable on ``scan_en`` so that every
gated flop shifts. The layout copies each gate to the leaves of its sinks and
sizes the copies (see Clock trees). Gated groups:

- the two data stages of the pass-through bus, enabled by the valid,
- the network stages,
- the receive buffers,
- the downsweep's offset registers and their side copies, and the egress
  registers,
- the context table.

The bus valid stages, the credit counters, the synchronizers and the register
port run on the free clock.

Size and lane setting
---------------------

``LANES`` in ``cse_pkg`` is 2. The requirements plan two lanes and accept one
only when the trial synthesis runs over. The specification's planned size is
100,000 cells, and the throughput goal of 16 cycles needs two lanes, because
one lane spans at least 31 cycles. One lane is taken only if the two-lane
synthesis comes to more than 100,000 cells.

The plan counted about 14,000 flip-flops (the receive buffers, the totals
queue, the network stages and the bus) and put most of the logic in the 64-bit
combine units of about 1,100 cells each, 12 for each network lane and 16 in
the downsweep. Synthesis found 17,969 flops and a second lane that costs only
about 7,600 cells, because the flops and the control logic hardly depend on the
lane count. The counts below include the 16 macros.

.. list-table::
   :header-rows: 1

   * - Setting
     - Estimate
     - Synthesis
     - ``scan_cycles``
   * - ``LANES = 2`` (kept)
     - about 65,000 cells
     - 74,604 cells (run synthesis_lanes)
     - 16
   * - ``LANES = 1``
     - about 50,000 cells
     - 67,023 cells (run synthesis_lanes)
     - 31

Floorplan
---------

The die is one rectangle, fixed at RTL freeze for 46% utilization of standard
cells and macros together and never grown afterwards.

Each side holds the eight banks of its four children in two rows: the partial
banks of that side form the north row and its offset banks the south row. A
``fakeram_256x128`` is 16.72 um wide and 84 um tall, with its pins on the
west long edge on M4 and blockages on M1 to M4 only. The macros face each other
in pairs across a 10 um channel, mirrored (MY) on the left of a pair and
unrotated on the right, so both pin edges open into the channel. Children 0
and 1 share a channel, as do 2 and 3, 4 and 5, and 6 and 7, with child 0 at
the west end and child 4 at the east end. A row of two pairs is
2 x (2 x 16.72 + 10) = 86.9 um wide and 84 um tall. The rows sit flush with
the side edges of the core and the two pairs of a row abut, so no short gap is
left between them.

From north to south the core holds an 8 um strip for bus stage one, the
partial bank row (84 um), the band of the side logic, the offset bank row
(84 um) and an 8 um strip for bus stage two. Across it holds the west rows, the
middle column of 45 um and the east rows.

The outline follows from the utilization and the aspect. The 16 macros take
16 x 16.72 x 84 = 22,472 um2, and the cell area is counted from the
synthesized netlist with the scan flops already swapped in, because they are
larger than the plain flops. The core area is the sum over 0.46, the width is
the square root of that area over 1.3, and the height is 1.3 times the width.
The figures below are those of the outline generated from the synthesis of the
RTL with registered bank ports at ``LANES = 2`` (82,600 cells). The RTL was
frozen at commit bdb1d4a with this outline (commit d14c6f4), and the outline
stays fixed from then on: the core is 246.186 by 320.22 um (78,835 um2) and
the die 250.506 by 324.54 um (81,299 um2), at a starting utilization of
45.97%. A later RTL change needs a reason from a report, a review or a failing
test.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - synthesized cells
     - 12,276 um2
   * - scan swap of 20,446 flops
     - 1,491 um2
   * - core area, (13,767 + 22,472) / 0.46
     - 78,780 um2
   * - core
     - 246.2 x 320.2 um
   * - die, with a 2.16 um margin
     - 250.5 x 324.5 um
   * - utilization
     - 45.97%

The band is the core height less 2 x (8 + 84) um, or 136 um, a little more
than the plan's 120 um because the cells came out above the plan's
10,000 um2. The rows and the column need 2 x 86.9 + 45 = 219 um of width, and
the 27 um left over goes to the two gaps beside the middle column, so the
column's rows run on into them. A netlist much smaller than planned would be
laid out at a lower utilization rather than in a narrower outline.

The channels carry wires only. Rows are cut from them and from any gap under
14 um beside a macro, because such short rows get no well taps. The buffers for
the macro pins are placed at the channel mouths, in the band and the strips. A
channel serves 2 x 267 signal pins. The 10 um hold about 640 vertical tracks on
M3, M5 and M7, and the routes can also leave over the macros on M5 to M7.

The band between the rows holds the side's receive buffers near the edge pins, its half of the prefix network in the middle, and the
combine units just above the offset row. The egress registers sit beside the
child pins. A column about 45 um wide in the middle of the die holds the
scheduler, the context table and level three's crossing, and toward the south
edge the parent link, the registers and the AXI slave.

Pins
~~~~

The pin order, with the edge, layer and position of every port bit, is
generated into ``flow/pin_order.txt`` from the outline.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Layers
     - Place
   * - west
     - ``ch0_`` to ``ch3_``, 1,144
     - M4, M6
     - beside the band, child 0 at the north end
   * - east
     - ``ch4_`` to ``ch7_``, 1,144
     - M4, M6
     - beside the band, child 4 at the north end
   * - north
     - ``bus_in_``, 513
     - M7
     - across the width, bit 0 at the west end, the valid in the middle
   * - south
     - ``bus_out_``, 513
     - M7
     - at the same x as the matching ``bus_in_`` pin
   * - south
     - ``par_``, ``clk``, ``rst_n``, ``axi_``, ``scan_``, about 440
     - M5
     - centred under the middle column, spreading beside it

A vertical edge takes horizontal layers, and a horizontal edge vertical ones.
The 1,144 child pins of one side fit into the band's edge, 128 um once the
macro halos and a small inset are taken off, at one pin every 0.22 um on each
of M4 and M6. Their closest spacing of 0.192 um is four tracks on M4 and three
on M6. The bus pins fall 0.448 um apart, seven M7 tracks, and the other south pins
two M5 tracks apart within the middle 45 um. Bits 255 to 0
lie over the west half and 511 to 256 over the east half, so the pass-through
wires run straight down the die.

Pass-through bus
~~~~~~~~~~~~~~~~

The crossbar's 512-bit return bus and its valid pass through in exactly two
stages. Stage one is placed as a band in the north strip under its pins, and
stage two as a band in the south strip over its pins. The long hop between
them, about 300 um, then gets one full cycle on M7 (with M5 where needed), over
the macro rows and across the side bands. The input and output budgets leave
441 ps from the north pins to stage one and 539 ps from stage two to the south
pins, which only a stage at the pins can meet. The bus also stays out of the
middle column, where the two halves of the network meet. The 513 wires take
about 14% of the M7 tracks across the die.

The bus stages are in neither reset domain, so the bus keeps passing through
during a core reset. The valid stages are flushed by ``bus_in_valid``, which the
crossbar holds low for two cycles after power-up.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - Layers
     - Use
   * - M1, M2
     - standard cell rails
   * - M5
     - straps across every macro, down to its M4 supply stripes
   * - M6, M7
     - straps that carry the grid up
   * - M8, M9
     - mesh, M9 the top supply layer

Signals are routed on M1 to M7. Power enters at the bumps of the chip above,
taken as a 50 um pitch on each rail and fed over each bump's footprint on M9.
The static drop limit is 3% on each rail, which is 21 mV at the typical 0.7 V
at which sign-off computes it and 18.9 mV at the slow corner's 0.63 V.

Each macro is taken at 5 mW. The macro's Liberty view already gives about
2.9 mW at this clock (1.345 pJ on each of the two clock edges, 2.75 mW at
1.02 GHz, and 0.13 mW of leakage), and sign-off adds the locked 2.1 mW on top.
Four macros fill a block of 87 x 84 um of a macro row, which then draws about
20 mW (29 mA at 0.7 V) over about three bump sites per rail. This sets the
M8 and M9 strap density over the rows. At 0.94 ns the Liberty share rises to
about 3.0 mW, so the ECO revision takes each macro at about 5.1 mW. These macro
figures rest on the typical-only model and are estimates.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - power of the block at placement, slow corner, default activity
     - 151 mW (run place_03, estimate)
   * - static drop at placement, VDD
     - 1.85% (run place_04, estimate)
   * - static drop at placement, VSS
     - 2.28% (run place_04, estimate)
   * - static drop at sign-off, typical corner, workload activity
     - run due at routing

Budgets
-------

.. list-table::
   :header-rows: 1

   * - Item
     - 0.98 ns
     - 0.94 ns
   * - setup uncertainty, ``clk``
     - 29.4 ps
     - 29.4 ps, kept from the base limits
   * - setup uncertainty, ``axi_clk``
     - 58.8 ps
     - 58.8 ps
   * - hold uncertainty
     - 8 ps
     - 8 ps
   * - child link input and output delay (45%)
     - 441 ps
     - 423 ps
   * - parent link input and output delay (50%)
     - 490 ps
     - 470 ps
   * - bus input delay (55%)
     - 539 ps
     - 517 ps
   * - bus output delay (45%)
     - 441 ps
     - 423 ps
   * - AXI4-Lite input and output delay (40% of ``axi_clk``)
     - 784 ps
     - 752 ps
   * - D3 read and combine
     - 240 ps and about 450 ps
     - the same
   * - SLVT cells
     - at most 28%
     - at most 28%, after every ECO round

Timing is signed off at SS (0.63 V, 100 C) for setup and at SS and FF for hold,
with 5% OCV and 10% on the macros, which have only a typical view. In ``shift``
every port is budgeted at 30% of the 10 ns period (3 ns), with 300 ps of setup
uncertainty. Port drivers are ``BUFx2_ASAP7_75t_L`` and loads 5 fF.

Layout margins
--------------

The layout stages repair setup to 10 ps on their own wire estimates. Hold is
repaired once, on the routed database with the flow's extraction, to 3 ps. On
the layout of release 1.1 the layout tool's timer and sign-off's read the same
hold on the same parasitics at every register, bank and input end (run
measure_01), and sign-off's own extraction read the thinnest end 0.3 ps below
the flow's, so the 3 ps covers extraction alone. The earlier pads on inputs
(20 ps) and bank inputs (30 ps) are gone, since they covered no difference
between the timers.

Outputs are the exception. The layout tool's timer checks an output's hold
against the late reading of the register that the port budget names, and
sign-off's timer against its early reading. On the layout of release 1.1 that
put every bus output 27.8 to 27.9 ps below sign-off at FF, and the layout put
hold cells on 85 of them that sign-off did not need. The layout stages
therefore check the bus outputs' hold 25 ps earlier
(``BUS_OUTPUT_HOLD_CREDIT_PS``), which sign-off leaves at 0. The other outputs
read 0 to 28 ps below sign-off and have over 36 ps of hold at FF at sign-off,
so they get no correction.

The functional constraints hold ``scan_en`` at 0, so the stage lifts that case
analysis and gives ``scan_en`` the shift mode's least input delay while it
repairs hold: the shift mode times ``scan_en`` to the scan flops, and an SE pin
on the port's own net missed by 44 ps there before the stage did so (run
signoff_09).

On the layout of commit 9918ecb the repair put in 5,035 hold buffers and delay
cells: 316 at bank inputs, 1,162 behind inputs, 222 on scan links, 1 at an
output and 3,334 on other paths, most of them behind the inputs' port buffers.
Release 1.1 had 9,611. The stage legalizes its cells after each
pass before it repairs slew, because a delay cell that legalization took out
of a bank's channel drove up to 80 um of wire at 0.395 ns of slew (run
signoff_07), and it ends with plain buffers. An input still needs a median 9 ps of
delay at FF, because its hold check sets the early reading of the register
that the port budget names against the late reading of the capturing register,
with no common clock path to take back. The scan chains start above the south
strip, so that no chain begins at a bus stage register (run place_11).

Timing ECO
----------

The 0.94 ns revision is made by scripted rounds on the routed base database.
The RTL, floorplan, macros, pins, clock tree and bus stages stay frozen. A round
may resize cells, swap their threshold voltage, insert buffers and move cells,
and all rounds together may touch at most 5% of the instances. The project's
check (``checks/eco_touched.py``) counts them against the base's logic
instances, leaving out fill, tap and decap cells: 109,244 in release 1.1, so at
most about 5,460. Each round is proved equivalent to the
frozen RTL and signed off with the same limits in its own configuration. Its
record gives the instances touched so far and the SLVT share, which must stay
at or under 28%.

At 0.94 ns the base layout of sign-off 3 missed setup by about 22 ps on a few
dozen paths, most of them clock gate enables of the context table, and the base
with the designed tree misses by 2.4 ps on the flow's extraction. The round
(``make eco``) therefore keeps every cell of the clock trees, every register
and the bus bands, and swaps the LVT cells of the late paths to their SLVT
twins. A twin has the same footprint and pins, so the routes stay. Hold is
repaired afterwards for the ends that miss, if any. One round was enough on the
base layout of sign-off 3: 1,979 cells (1.51% of the instances, 1.58% SLVT)
for +15.2 ps on the flow's own extraction (runs/eco_01). On the base with the
designed clock tree, whose own cells are SLVT, the round swaps 881 cells,
resizes one and adds one hold buffer (883 instances, 0.78% of the base's
113,383 logic instances, 1.98% SLVT) for +15.1 ps. In release 1.0 its whole
sign-off at 0.94 ns passed with +17.3 ps of setup at SS and +8.1 ps of hold at
FF (runs/release_1_0.rst). On the base of release 1.1 (run place_11) the round changes 1,934
instances (1.77% of 109,244 logic instances, 3.01% SLVT) for +15.1 ps on the
flow's extraction, and sign-off 6 read +10.7 ps of setup at SS and +8.6 ps of hold at FF (run
record of sign-off 6).
