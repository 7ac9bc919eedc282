Model checking of the context protocol
======================================

The context protocol is the part of the engine where many requests meet on
shared state. Eight children fill a context, the scheduler streams it
through the network, the parent answers its totals, and software may stop
and clear it at any time. We checked it in two small Murphi models
before relying on the scheduler's RTL. Both are in ``model/murphi`` and run
with ``make model`` (outside CI), which takes under two minutes. The room rule
of the totals queue is also proved on the RTL itself (see Formal proof of the
room rule below).

The models are explicit-state and exhaustive at their size. The size is the
smallest at which requests collide: two children, two contexts and two-beat
scans, with every buffer cut to one or two slots. A fault that needs sixteen
contexts or sixteen beats to show is out of their reach, and the testbench
covers those sizes.

Message model
-------------

``messages.m`` has children, the engine and a parent exchanging flits over
credited links. Each step is one message taken or sent, in any order, so it
checks the protocol and not the timing. A message that the receiver's state
does not expect fails the run.

.. list-table::
   :header-rows: 1

   * - Part
     - Modelled as
   * - children
     - each child sends a two-beat contribution on a context, waits for its
       two results, and then starts again on that context
   * - child links
     - two-slot receive buffer with its credits, one per child
   * - context table
     - free, gathering, ready, streaming, waiting and stopped, with arrival
       counts, totals sent and offsets taken
   * - prefix network
     - one scan at a time, one beat per step, oldest ready context first
   * - totals queue
     - two slots, and a non-root scan enters only with room for both beats
       in the queue itself, because steps in this model do not force a
       queued total to leave while a credit is held
   * - parent
     - a one-slot receive buffer that it always drains, and answers sent in
       beat order for each context, in any order across contexts
   * - downsweep
     - an offset beat is taken when every child has a credit, or at once for
       a stopped context
   * - errors
     - one error in a run stops a busy context in any state
   * - software
     - writes ``CTX_CLEAR`` and restarts the children of a stopped scan

Each scan carries an epoch bit, and every stored word carries the epoch of
the scan that wrote it. That gives the checks below.

.. list-table::
   :header-rows: 1

   * - Property
     - Check
   * - ownership
     - a beat accepted on a context belongs to the scan that owns it, and no
       partial or offset word is overwritten before it is read
   * - data
     - every result combines the child's own scan's prefix with that scan's
       offset (the identity for a root context)
   * - order
     - contribution, total and result beats arrive in beat order
   * - no loss
     - no total is pushed into a full totals queue
   * - expected messages
     - every offset is one that the context expects (no ``EARLY_OFFSET`` from
       an honest parent), and no total leaves for a free context
   * - progress
     - no deadlock, and from every state each context can become free again

Root contexts are covered by two start states, one with both contexts
non-root and one with context 1 root.

Pipeline model
--------------

``pipeline.m`` steps the engine one ``clk`` cycle per rule, following the
cycle tables of the Mahogany-CSE pipeline description: ingress P0 to P2, the
pick in U0, the partial bank read in U1, the network stages, the offset bank
write and totals push in U5, the totals queue and its bypass, the parent
credits, and the downsweep D0 to D4 with the root issue. Every register is
updated from its value at the start of the cycle, and credit pulses take one
cycle on their wire. In each cycle the model chooses freely whether each
child sends, whether the children drain their result buffers, whether the
parent drains its buffer and whether it answers, so children and parent can
be as slow as they like.

Context 0 runs two-beat non-root scans. Context 1 runs scans of one or two
beats, root or not, chosen at reset. The checks are these:

- a partial bank is never read by the network and written by a child in one
  cycle, and an offset bank is never written by the network and read by the
  downsweep in one cycle,
- the downsweep never reads an offset word that the network has not written,
  and the network never overwrites a word that is still unread,
- no total is pushed into a full totals queue and no total is sent into a
  full parent buffer, whatever the parent's pace, with the room rule of the
  RTL, which counts each parent credit held at the start of the cycle as a
  free slot,
- totals and results of a context arrive in beat order,
- every offset at D1 is one that the context expects,
- no deadlock, every context can become free again, and every child can
  finish its scans.

Cover properties show that each stall and bypass of the pipeline description
happens in the explored states: the totals queue bypass, back-to-back
streams, D1 waiting for a network write and for a child credit, a buffer
head waiting for a network read, a ready context waiting for queue room, a
pick that only the held parent credits let in, a full totals queue and a
root downsweep beat.

What the models leave out
-------------------------

- Sixteen contexts, sixteen beats, eight children and the full buffer depths.
  The pipeline model checks the room rule with a queue as deep as the
  longest scan, which is the ratio the RTL has.
- The data values. Scans are told apart by an epoch bit, and the arithmetic
  is checked by the reference model and the testbench.
- ``LANES`` = 1. The pipeline model has two lanes only.
- A parent with more than one slot. The parent's one slot is the smallest size
  at which a held credit and a waiting pick meet: a pick can count the one
  credit as room while the parent withholds the next. A trial run with two
  slots found no error, but no pick waited for room in any of its states,
  since each context starts again only after the parent has answered it.
- The message model's room check counts the queue alone. Counting credits
  is only safe where a held credit sends a queued total in the same cycle,
  which only the pipeline model's cycle steps enforce.
- Errors and ``CTX_CLEAR`` in the pipeline model. The message model covers
  them, at most one error in a run.
- The sideband checks of single flits (op, length, order, last), which the
  reference model covers, and bad partners. Children and parent follow the
  link rules, so a break of those rules shows up as a failed check.
- Resets, the register port and the pass-through bus.
- Slow children in the pipeline model drain their result buffers together.
  Letting each child choose on its own gave 311,335 states and a liveness
  check that ran past five minutes.

What we had to decide
---------------------

- When a stopped context may be freed. The model frees it once its scan has
  left the network and, for a non-root scan, an offset has arrived for every
  beat of the scan, including totals that were still queued when it
  stopped. The two weaker rules fail (see below).
- What software does around a stop. The model writes ``CTX_CLEAR`` only when
  no child link holds a beat of the context, and restarts the children only
  once the context reads free and their links hold nothing of the stopped
  scan. A stopped scan's children never get their results, so without a
  restart they would wait for ever.
- A stopped context that is ready is taken out of the pick order, and one that
  is streaming finishes its stream and sends all its totals.
- The engine's tx credits toward a child are the child's buffer slots, and
  each child returns a credit as it drains a slot.

Results
-------

These are from one ``make model`` run with ``MODEL_THREADS`` = 2, on the
room rule that counts held parent credits. The variants change constants of
a model with ``sed`` and must fail with the message shown, so each property
is seen to catch the fault it is there for. ``pipeline_short_queue`` cuts the
queue to one slot and counts no credits, since with the credits counted a
one-slot queue still passes (a two-beat scan enters while a credit is held).
``pipeline_room_extra_credit`` counts one credit more than the engine holds.

.. list-table::
   :header-rows: 1

   * - Run
     - Outcome
     - States
     - Time
   * - ``messages``
     - no error
     - 334,944
     - 6 s
   * - ``messages_clear_at_once``
     - result combines an offset of another scan
     - 71,691
     - under 1 s
   * - ``messages_clear_sent_totals``
     - total leaves for a context that is already free
     - 4,721
     - under 1 s
   * - ``messages_clear_in_network``
     - context freed while its scan is in the network
     - 11,239
     - under 1 s
   * - ``messages_clear_with_beats_in_flight``
     - first beat of a scan is not beat 0
     - 953
     - under 1 s
   * - ``messages_no_room``
     - total lost at a full totals queue
     - 36,489
     - under 1 s
   * - ``messages_short_queue``
     - deadlock
     - 20,537
     - under 1 s
   * - ``pipeline``
     - no error, every cover hit
     - 69,395
     - 45 s
   * - ``pipeline_no_network_count``
     - total lost at a full totals queue
     - 6,020
     - under 1 s
   * - ``pipeline_d1_same_cycle``
     - offset bank accessed twice in one cycle
     - 1,703
     - under 1 s
   * - ``pipeline_short_queue``
     - deadlock
     - 831
     - under 1 s
   * - ``pipeline_room_extra_credit``
     - total lost at a full totals queue
     - 6,043
     - under 1 s

Counterexamples and their testbench cases
-----------------------------------------

Clear frees at once (``messages_clear_at_once``). Scan A on context 0 sends
both totals, and the parent answers total 0. The context is stopped before
that offset is taken, and ``CTX_CLEAR`` frees it at once. The children start
scan B on context 0, B's total 0 leaves, and the waiting offset of A is taken
as B's offset 0, so every child gets B's prefix combined with A's offset.
Testbench case: a non-root scan whose parent holds back its offsets, a child
beat on the waiting context to stop it, ``CTX_CLEAR``, then the held offsets,
then a new scan on the context. ``CTX_STOPPED`` must read 1 until the last
held offset has arrived, and the new scan's results must match the reference
model with its own offsets.

Clear counts only totals that have left (``messages_clear_sent_totals``).
Scan A's two totals sit in the totals queue because the parent holds its
credit. The context is stopped and cleared, and since no total has left, no
offset is owed and it is freed. The queued totals then leave for a free
context, and their offsets would reach the next scan on it. Testbench case:
a parent that grants no credits while a non-root 16-beat scan crosses the
network, a stop and ``CTX_CLEAR`` while its totals are queued, then credits.
The context must stay busy until all 16 offsets have been taken, and no
``EARLY_OFFSET`` may be raised.

Clear during the stream (``messages_clear_in_network``). A context stopped
while its scan streams through the network, and cleared before any total has
left, is freed while the network still reads its beats. Testbench case: a
stop in the cycles in which the scan streams (a child beat on that context
right after the last contribution beat), ``CTX_CLEAR`` at once, for a root
and a non-root context. Neither may be freed before its last beat has been
written into the offset banks, and the non-root one not before its last
offset.

Clear with beats in flight (``messages_clear_with_beats_in_flight``). A child
has sent both beats, the first is taken, the context is stopped and cleared,
and the second beat then reaches a free context as the first beat of a new
scan. This one is a rule for software, not for the RTL. Testbench case: none
for the engine. The integration notes must carry the rule.

No room check (``messages_no_room``) and a room check that counts only queue
entries (``pipeline_no_network_count``). Two non-root scans follow each
other while the parent holds its credit, and the second scan's totals reach
a full queue. Testbench case: two non-root 16-beat scans ready together, a
parent that grants one credit and answers slowly. All 32 totals must arrive,
in order, and the second scan must not start before the queue has room.

One credit too many (``pipeline_room_extra_credit``). Scan A on context 0
sends total 0 with the engine's only credit while total 1 is in U5, and the
parent holds that total without returning the credit. Scan B on context 1
is picked in the same cycle as if two credits were held, so A's total 1 and
both of B's fill the two-slot queue and the third is lost. Testbench case:
stored 16-beat scans behind a parent that grants a few credits at a time and
then withholds them, including the cycle of a pick at the exact bound. No
total may be lost or reordered, the queue may never hold more than 16, and a
pick must follow each scan within a cycle once the parent holds five credits.

D1 looks at the wrong stage (``pipeline_d1_same_cycle``). If D1 holds back an
offset only for a network write in its own cycle, its D2 read lands on the
write of the next beat. Testbench case: a parent that answers every total
in the next cycle while another scan streams, so that offset beats reach D1
in every phase of a stream. A collision shows as a wrong or lost result
beat, so every result must match the reference model.

Findings for the specification
------------------------------

The clearing rule in the Mahogany-CSE interface (Errors) counts owed offsets
only for totals that have left. Two of the counterexamples above follow that
wording and fail. The pipeline description's rule (freed when waiting and
every offset of its scan has been taken) is safe, and the context table's
RTL is written to it. The interface should say the same.

A stopped scan never sends its results, so the child rule "a child may start
on a context again only after it has received every result beat" leaves the
children of a stopped scan with no way back. The software steps that the
message model needed belong in the interface and the integration notes.

Formal proof of the room rule
-----------------------------

The pipeline model checks the room rule on a two-slot queue. We also proved
it on the RTL, with the queue's 16 slots and the credit counter's 15. The
harness ``formal/room.sv`` instantiates ``cse_scheduler``,
``cse_prefix_network`` and ``cse_parent_link`` (with its ``cse_egress`` and
``cse_ingress``) and wires them as ``cse_top`` does. Everything that the
context table, the children and the parent drive is a free input in every
cycle, so any sequence of ready, stopped and root contexts, scan lengths and
parent credits is covered. Reset is asserted in the first cycle and is free
after it. Each total pushed into the queue carries its sequence number in
place of its data, which shows a lost or reordered total on ``par_tx``.
``make formal`` (outside CI) runs every task with SymbiYosys, four at a time,
and needs Yosys with its slang front end, Yices and ABC beside it.

What is proved
~~~~~~~~~~~~~~

The first three assertions are the goals. The others are the lemmas that make
the induction close, and each is a result in its own right.

.. list-table::
   :header-rows: 1

   * - Assertion
     - Holds in every cycle
   * - ``queue_depth``
     - the totals queue holds at most 16 totals
   * - ``queue_store``
     - no total is stored into a full queue
   * - ``send_order``
     - ``par_tx`` carries the totals in the order in which they were pushed,
       with none missing
   * - ``reserved_totals``
     - ``reserved`` equals the totals in the queue plus those still to come
       out of U1 to U5
   * - ``reserved_room``
     - ``reserved`` is at most 16 plus the credits held
   * - ``reserved_bound``
     - ``reserved`` is at most 21
   * - ``queue_credits``
     - while the queue holds a total, the engine holds at most one credit
   * - ``gapless_reserved``, ``gapless_credits``
     - a 16-beat pick in the last beat of a 16-beat stream, with the queue
       empty, finds ``reserved`` at 5 (3 with one lane) and at least as many
       credits held
   * - ``stream_beat``, ``queue_count``, ``queue_pointers`` and 16 slot checks
     - the stream's beat never passes its length, and the queue's count, its
       pointers and every queued total agree with the sequence numbers

Each proof holds at ``LANES`` = 2 and 1, for a parent that keeps to the link
rules (it never takes the engine past 15 credits) and for one that grants
past 15, when the counter stays at 15 (Mahogany-CSE interface, Credits).

A proof over inputs that are not really free can pass with nothing
happening, so cover tasks in the proofs' own setting show a stored pick, a
pick that only the held credits let in, a total stored in the queue and one
sent on the bypass. Two deeper states are covered with only context 0 ever
ready, which narrows the inputs, so a state reached there is reachable with
all of them. The first is the gapless pick with exactly 5 credits (3 with one
lane), which makes that bound exact, and the second is a full queue with no
credit held.

Two mutants of ``cse_scheduler`` must fail on ``queue_store``:
``mutant_depth`` counts 17 slots plus the credits, and ``mutant_late`` reads
the credit count of the cycle before. They are checked against the goals
alone, so that each fails on a goal rather than on a lemma, and with only
context 0 ready. Both are ``sed`` edits of the RTL made at run time, and the
target stops if an edit no longer matches.

Abstractions
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Part
     - Modelled as
   * - data widths
     - ``FLIT_WIDTH`` = 8 and ``ELEMENT_WIDTH`` = 4, in a copy of the package
       made at run time, since no control decision reads the data
   * - totals
     - 8-bit sequence numbers in place of the network's totals
   * - context table, children, parent
     - free inputs, which allow more than the context table can do
   * - clock gates
     - the ungated clock
   * - scan mode
     - ``test_enable`` low

The clock gate stand-in is sound because only data registers sit on gated
clocks in these modules, and of those the checks read only the link
register's data, with ``tx_valid``, in the cycle after its load. In that cycle
the gated and the ungated register hold the same value. We checked this with
Yosys at both lane settings, using a stand-in that gates. The link register's
data is the only register on a gated clock in the input cone of any
assertion, assumption or cover.

Tasks and results
~~~~~~~~~~~~~~~~~

The proofs (k-induction) and the covers run on Yices. The mutants run on
ABC's ``bmc3``, which reaches their counterexamples several times sooner.
Every solver is single-threaded and takes one of ``FORMAL_JOBS`` job slots.
These are from one ``make formal`` run with ``FORMAL_JOBS`` = 4, which took
105 s.

.. list-table::
   :header-rows: 1

   * - Task
     - Setting
     - Engine
     - Result
     - Time
   * - ``prove_rules_lanes2``
     - two lanes, parent within the link rules
     - ``smtbmc yices``, depth 8
     - proved, 28 assertions
     - 5 s
   * - ``prove_rules_lanes1``
     - one lane, parent within the link rules
     - ``smtbmc yices``, depth 8
     - proved, 28 assertions
     - 5 s
   * - ``prove_free_lanes2``
     - two lanes, over-granting parent
     - ``smtbmc yices``, depth 8
     - proved, 28 assertions
     - 5 s
   * - ``prove_free_lanes1``
     - one lane, over-granting parent
     - ``smtbmc yices``, depth 8
     - proved, 28 assertions
     - 6 s
   * - ``cover_lanes2``
     - two lanes, as ``prove_rules_lanes2``
     - ``smtbmc yices``, depth 12
     - all four reached, by step 6
     - 3 s
   * - ``cover_lanes1``
     - one lane, as ``prove_rules_lanes1``
     - ``smtbmc yices``, depth 12
     - all four reached, by step 7
     - 2 s
   * - ``reach_lanes2``
     - two lanes, context 0 only
     - ``smtbmc yices``, depth 48
     - gapless pick with 5 credits at step 17, full queue with no credit at
       step 22
     - 4 s
   * - ``reach_lanes1``
     - one lane, context 0 only
     - ``smtbmc yices``, depth 48
     - gapless pick with 3 credits at step 33, full queue with no credit at
       step 38
     - 7 s
   * - ``mutant_depth``
     - 17 slots plus the credits, goals only
     - ``abc bmc3``, depth 30
     - fails ``queue_store`` at step 22
     - 61 s
   * - ``mutant_late``
     - credit count one cycle late, goals only
     - ``abc bmc3``, depth 30
     - fails ``queue_store`` at step 23
     - 105 s

A task that fails, times out (``FORMAL_TIMEOUT``, 300 s each), ends
undecided or, for a mutant, passes or fails on another assertion, fails the
target.

What the proof leaves out
~~~~~~~~~~~~~~~~~~~~~~~~~

- Liveness. No run shows that a waiting pick is ever made or that the engine
  cannot deadlock. Progress rests on the pipeline model at its size and on
  the argument in the specification (Totals queue room).
- The full data width and the arithmetic, which the reference model and the
  testbench cover.
- The context table, the downsweep and the offset path, whose outputs or
  inputs are free here.
- Whether ``reserved`` ever reaches 21. The bound is proved, but no cover
  shows it reached.
