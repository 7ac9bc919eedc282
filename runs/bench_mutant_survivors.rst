Bench runs for the survivors of the seed 3 mutant draw
======================================================

The sign-off draw with ``--seed 3`` left ten survivors on the bench of commit e99cbe6, and it
failed the control bar:

.. code-block:: text

   pass all: 93.333 % (at least 85), 28 of 30 caught (3 others proved equivalent)
   fail control: 60 % (at least 70), 12 of 20 caught (0 others proved equivalent)

We went through each one against *Mahogany-CSE interface* and *Mahogany-CSE pipeline* and asked
what it changes at the pins. Six of them break a rule that the bench did not exercise, and we
added a check for each. Every check fails a scratch copy of the RTL with the mutant's change.
The draw with ``--seed 3`` on commit f864a35 caught five of the six (8, 29, 101, 103 and 107).
Survivor 99 acts on one pair of children only, and the draw catches it on commit a112509,
whose errors run takes every pair. Four survivors (92, 93, 104 and 109) cannot change anything
at the pins, for the reasons given below. The RTL, the sign-off configuration and the draw were
not changed.

What each survivor breaks
-------------------------

.. list-table::
   :header-rows: 1

   * - Survivor (line in rtl/)
     - Rule it breaks
     - Check that catches it
   * - 8, ``cse_egress.sv:63``, child 2 ``over``
     - A credit error is only a pulse past 15. The mutant reports a ``CREDIT`` error in every
       cycle in which the child 2 counter sits at 15 with no pulse, and freezes the counter.
     - ``age_order``: every child grants 15 credits, so each counter rests at 15, and the error
       registers must stay clear.
   * - 29, ``cse_scheduler.sv:107``, ``older``
     - Ready contexts enter in the order in which they turned ready. The mutant marks a context
       that turns ready as older than the ones already waiting.
     - ``age_order``: first totals of stored scans must leave in ready order.
   * - 104, ``cse_scheduler.sv:133``, ``oldest``
     - nothing at the pins
     - none, see below
   * - 107, ``cse_scheduler.sv:107``, ``become_ready[10]``
     - Same rule. Context 10 loses its age one cycle after a newer context turns ready, so a
       higher-numbered context passes it.
     - ``age_order``
   * - 101, ``cse_context_table.sv:260``, context 1 ``length_valid_reg``
     - ``LENGTH``: a beat at or past the length of an earlier contribution. Context 1 never
       learns its length, so a longer contribution is taken.
     - ``errors``: a two-beat and then a three-beat contribution on every context must stop all
       sixteen with ``LENGTH``.
   * - 99, ``cse_context_table.sv:108``, ``check_kind``
     - ``OP_MISMATCH`` between first beats of one cycle. For one pair of children j < i the
       mutant compares the op of child i with nothing when j is the lowest other child on the
       context in that cycle, or when the context is not free.
     - ``errors``: for every pair j < i, only children j and i send first beats in one cycle,
       on a free context and on one that a third child has opened. The error registers must
       name ``OP_MISMATCH`` from child i alone.
   * - 103, ``cse_axi_slave.sv:104``, ``rdata``
     - A read taken as the core enters reset is answered at once with SLVERR. The mutant leaves
       the previous read's data on ``axi_rdata`` instead of 0.
     - ``reset_access``: ID reads in each of 12 cycles next to a core reset, at two places in the
       clock period, must give OKAY with the ID or SLVERR with 0.
   * - 92, ``cse_context_table.sv:121``, ``check_kind``
     - nothing at the pins
     - none, see below
   * - 109, ``cse_context_table.sv:299``, context 15 ``op_reg``
     - nothing at the pins
     - none, see below
   * - 93, ``cse_axi_slave.sv:140``, ``req_wstrb``
     - nothing at the pins
     - none, see below

The interface does not say which data a SLVERR read returns when the core reset ends it. We
check 0, as for a read of an unmapped address, and the RTL returns 0 on both of its reset paths.

The age_order run
-----------------

Each round starts from a power-up with no parent credit. A 16-beat scan enters at once and
fills the totals queue, and one-beat scans on other contexts are then launched in a set order,
so they turn ready one after another and wait. The parent then grants 15 credits, and the first
totals of the stored scans must leave in the launch order. Rounds 0 to 3 use rising and falling
orders from contexts 0 and 8 (15 and 7 falling), and rounds 4 to 9 are shuffled from the seed.
The 30 rounds after them place every pair j < c once as an older j followed directly by c,
because only then does the pick rest on the one bit ``older[j][c]``: two contexts that do not
beat each other are both oldest, and the higher number wins. The run takes about 7,200 cycles
with seed 1. Every child partner grants 15 credits instead of 8 in this run, so the engine's
child counters rest at their maximum between results. The run is chained behind
``stored_burst`` (``+test=stored_burst+age_order``), so the sign-off still takes twelve runs.

The run was built in three steps, each drawn again with ``--seed 3``. The first (commit
f1299a2) had the four fixed rounds and the six shuffled ones. It caught survivors 8, 29, 101 and
103, but 104 and 107 still survived. We took it that each of them acts on one pair of the loop,
while our scratch copies changed every pair, and the second version (commit b626c78) put the pair
rounds in place of the shuffled ones. It caught 107 but lost 29, so the third (commit f864a35)
runs the shuffled rounds again, with the same orders as in the first, ahead of the pair rounds.
The same-cycle op case used MIN against MAX in the first version and runs each of MIN, MAX and OR
for the lowest child against SUM from the second on, so the two ops differ in one bit at a time.

Scratch mutants
---------------

Each scratch copy of rtl/ was made in the build folder with one change and run with seed 1 at
two lanes. Where a change of the draw acts on one instance or one net, the copy makes
the same change on that instance (the egress of child 2 is found by its instance name), or on
every pair of the loop, which is a larger change than the draw's.

.. list-table::
   :header-rows: 1

   * - Survivor
     - Scratch change
     - Run
     - Result, two lanes
   * - 8
     - ``over`` of child 2 with the pulse term inverted
     - age_order
     - fails, ``CREDIT`` from child 2 and the results stall
   * - 29
     - ``older[j][c] <= is_ready[c]`` for every pair
     - age_order
     - fails, no stored scan enters (16 open after 4000 cycles)
   * - 104
     - the ``beaten`` condition tied to 0 for every pair
     - age_order
     - fails, context 15 enters before 1 to 14
   * - 104
     - the same for the pair j = 3, c = 9 only
     - age_order, second version
     - fails in pair round 17, context 9 one cycle before 3
   * - 107
     - the ``older`` update taken every cycle for j = 10
     - age_order, first version
     - fails in rounds 0, 1 and 6, context 11 or 15 before 10
   * - 107
     - the same for c = 13 only
     - age_order, second version
     - fails in pair round 8, context 13 one cycle before 10
   * - 101
     - ``length_valid_reg`` of context 1 set only when already set
     - errors
     - fails, ``CTX_STOPPED`` reads fffd
   * - 99
     - the kind uses a mismatch that ignores the first beats of one cycle
     - errors
     - fails, ``ERR_STATUS`` reads 004 for every j
   * - 103
     - ``rdata <= '0`` moved from the reset branch to the other one
     - reset_access
     - fails at offsets 1 and 2, SLVERR with data 43534501

.. code-block:: text

   FAIL cycle 4127: age order round 0: register 00c reads 00000100, expected 00000000
   FAIL cycle 137: context 15, complete in cycle 92, entered the network before context 1, complete in cycle 65
   FAIL cycle 171: age order round 0: context 11, ready after context 10, sent its total in cycle 146, before cycle 151
   FAIL cycle 1327: contributions longer than the first on every context: register 014 reads 0000fffd, expected 0000ffff
   FAIL cycle 1431: first beats of one cycle from child 0 up: register 00c reads 00000004, expected 00000002
   FAIL cycle 2955: ID read across a core reset at offset 1: response 2, data 43534501

Every run passes on the real RTL. With seed 1 the new reads of ``reset_access`` end with SLVERR
ten times (``reset access: 10 reads ended with SLVERR by a core reset``).

Op mismatches of two children in one cycle
------------------------------------------

``check_kind`` walks the lower children of each checked child i, and a lower child j that sends
on the same context in that cycle gives the reference op while the context is free. Survivor 99
acts on one pass of that loop, so on one pair (i, j). In the draw's mutated netlist
(``mutants/mutated.v``) that pass sets ``reference_op_valid`` to 0 whenever child j sends on the
context, where the RTL keeps it, or sets it on a free context. A lower child on the same context
can set it again only while the context is free. Child i is then compared with nothing and its
``OP_MISMATCH`` is lost when j is the lowest other child sending on the context, or when the
context is already gathering.

The old same-cycle case had children j to 7 send together. The other children above j still
reported ``OP_MISMATCH``, so ``ERR_STATUS`` and ``CTX_STOPPED`` read as expected and the mutant
survived. Our earlier scratch copy ignored the first beats of one cycle on every pair, and it was
caught for that reason. We did not know which pair the draw had picked, so the errors run now
takes every one of the 28 pairs j < i in two cases.

.. list-table::
   :header-rows: 1

   * - Case
     - Beats
     - Expected
   * - free context
     - children j and i send beat 0 in one cycle, with ops that differ in one bit
     - ``ERR_STATUS`` 002, ``ERR_FIRST`` with ``OP_MISMATCH``, child i and the context,
       ``CTX_STOPPED`` with the context alone
   * - gathering context
     - a third child sends beat 0 with op X, and 6 cycles later children j (op X) and i
       (another op) send beat 0 in one cycle
     - the same, from child i

The op of child j is SUM or MIN, and the op of child i differs from it in bit 0, 1 or 2 in turn.
The free case of pair number n uses context n mod 16, and the gathering case uses context
(n + 8) mod 16. The third child is the one after i (child 0 after child 7), or the one after
that if it is j. Between cases the error bits and the context are cleared by two register
writes, because the exact reads of the next case would show anything left over. The clean
registers and ``CTX_BUSY`` are read once after the last pair. With seed 1 the errors run grew
from 8,877 to 12,539 cycles in the simulator.

A scratch copy of rtl/ in the build folder has the mutant's change in the pass that two plusargs
choose. A third plusarg limits the change to contexts that are not free, so that only the
gathering case can see it. The copy was built once in the simulator's cache and run 57 times,
with seed 1 at two lanes.

.. list-table::
   :header-rows: 1

   * - Scratch copy
     - Runs
     - Result
   * - no change
     - 1
     - passes
   * - one pair, every state
     - 28
     - every pair fails, in its own free and gathering cases. Pair j = 6, i = 7 first fails in the
       old case from child 6 up, and every other pair first fails in its own free case.
   * - one pair, contexts that are not free
     - 28
     - every pair fails first in its own gathering case, and none fails in its own free case

.. code-block:: text

   FAIL cycle 4519: first beats of children 1 and 3 on a free context: ERR_STATUS 00000000, expected bits 002 (allowed 000)
   FAIL cycle 4585: first beats of children 1 and 3 after child 4: ERR_STATUS 00000000, expected bits 002 (allowed 000)

In the draw with ``--seed 3`` on commit a112509 mutant 99 fails the errors run first at the pair
j = 3, i = 7, in both cases. A copy on one pair fails first at that pair, so this is the pair that
the draw changed.

.. code-block:: text

   FAIL cycle 7037: first beats of children 3 and 7 on a free context: ERR_STATUS 00000000, expected bits 002 (allowed 000)
   FAIL cycle 7047: first beats of children 3 and 7 on a free context: ERR_FIRST 00000000, expected 80010708
   FAIL cycle 7103: first beats of children 3 and 7 after child 0: ERR_STATUS 00000000, expected bits 002 (allowed 000)

Mutants that cannot be seen at the pins
---------------------------------------

Survivor 92 only changes the error kind, and only for a beat on a context that is not free or
gathering, not stopped, from a child that has not finished its contribution. A context reaches
ready only when all eight children are done, stays done through the network and waiting states,
and loses its done bits only when it is freed, which also sets it free. So the case never
arises, and ``not_gathering`` has the same value with and without the mutant.

Survivor 109 writes the op of context 15 on every accepted beat instead of on the first. A beat
on a context that is not free is accepted only when its op equals the stored one (otherwise it
is an ``OP_MISMATCH``), so the write puts back the value that is already there. The root bit
beside it keeps its own condition.

Survivor 93 captures ``req_wstrb`` on every ``axi_aclk`` edge instead of at acceptance. Every
``axi_aclk`` edge is also a ``clk`` edge and ``axi_aclk`` runs at half the rate, so the register
file serves the request on the ``clk`` edge half an ``axi_aclk`` cycle after acceptance, before
the next ``axi_aclk`` edge can change the strobe. It waits longer only while its core reset or
its port reset is asserted. The slave sees the same core reset and ends the access with SLVERR,
since the core reset lasts at least 8 ``clk`` cycles, and a port reset clears both sides. With
``axi_wstrb`` driven to the complement after the handshake, a scratch copy with this change
passed ``bus+axi``, ``errors`` and ``reset_access``, and the bench change was not kept.

For 92 and 109 scratch copies with an ``$error`` where the mutant's value would differ from the
RTL's passed ``errors``, ``cases``, ``mixed``, ``resets``, ``reset_access``, ``bus+axi`` and
``credits+credit_loop`` without reaching it. That supports the argument but does not prove it.

Survivor 104 removes one term from the ``beaten`` of context 0 in ``oldest``. In the draw's
netlist it is the AND of ``eligible[9]`` with the older bit of context 9 over context 0, so
context 9 alone no longer beats 0. Our earlier scratch copies removed every term, or the term
j = 3 of context 9, and the bench caught both. The pick can change only when 0 and 9 are
eligible, 9 is older than 0 and no other eligible context is older than 0. Among ready contexts
``older`` is a strict total order, because both halves of a pair are written whenever either
context turns ready, and a tie goes to the lower number. A context older than 9 would then be
older than 0 as well, so nothing is older than 9, and 9 is oldest. With the mutant 0 and 9 are
both oldest, and the loop takes the higher number, 9, as the RTL does. ``oldest`` feeds nothing
but ``candidate`` and ``candidate_ctx``.

To test the argument, a scratch copy of rtl/ computes the mutant's pick beside the real one and
raises ``$error`` in any cycle after reset in which ``candidate`` or ``candidate_ctx`` would
differ. It also counts the cycles in which the case above holds. All twelve sign-off runs (the
plusargs of ``design.json``) passed at both lane settings, and the ``$error`` was never reached.
The case arose 8 times in four runs and never in the other twenty. In every cycle of the case
the real candidate was 9, and each time the case ended with a pick of context 9.

.. list-table::
   :header-rows: 1

   * - Run
     - Case, two lanes
     - Case, one lane
   * - ``mixed``, seed 1
     - 1 time, 36 cycles
     - never
   * - ``mixed``, seed 2
     - 1 time, 24 cycles
     - 4 times, 100 cycles
   * - ``resets``
     - never
     - 2 times, 64 cycles
   * - the other nine
     - never
     - never

.. code-block:: text

   SURVIVOR 104: case in 100 cycles, 4 times, candidate 9 in 100, 4 picks (4 of context 9), 0 differences

We also checked that the comparison can fire. A copy without any term in the ``beaten`` of
context 15 reached the ``$error`` in 669 cycles of ``stored_burst+age_order``. A copy without any
term for context 0 reached it in none, since an extra oldest context 0 never has the highest
number. This is an argument and a simulation of twelve runs with fixed seeds, not a proof, and
no run builds the case on purpose. The bench was not changed for 104.

Sign-off mutants
----------------

.. list-table::
   :header-rows: 1

   * - Bench
     - Default draw, ``all`` and ``control``
     - ``--seed 3``, ``all``
     - ``--seed 3``, ``control``
   * - commit e99cbe6
     - not run here
     - 93.333 %, 28 of 30
     - 60 %, 12 of 20 (fails the bar of 70)
   * - commit f1299a2
     - 100 %, 30 of 30 and 20 of 20
     - 100 %, 30 of 30
     - 70 %, 14 of 20
   * - commit b626c78
     - not run
     - 96.667 %, 29 of 30
     - 75 %, 15 of 20
   * - commit f864a35
     - 100 %, 30 of 30 and 20 of 20, bench 16 of 16, lines 100 %, branches 99.593 %
     - 100 %, 30 of 30
     - 75 %, 15 of 20
   * - commit a112509
     - 100 %, 30 of 30 and 20 of 20, bench 16 of 16, lines 100 %, branches 99.593 %
     - 100 %, 30 of 30
     - 80 %, 16 of 20

.. code-block:: text

   seed 3, commit b626c78:
   pass all: 96.667 % (at least 85), 29 of 30 caught (3 others proved equivalent)
   pass control: 75 % (at least 70), 15 of 20 caught (0 others proved equivalent)
   survivors 29, 92, 93, 99, 104 and 109

   seed 3, commit f864a35:
   pass all: 100 % (at least 85), 30 of 30 caught (3 others proved equivalent)
   pass control: 75 % (at least 70), 15 of 20 caught (0 others proved equivalent)
   survivors 92, 93, 99, 104 and 109

   seed 3, commit a112509:
   pass all: 100 % (at least 85), 30 of 30 caught (3 others proved equivalent)
   pass control: 80 % (at least 70), 16 of 20 caught (0 others proved equivalent)
   survivors 92, 93, 104 and 109

The default draw on commit f1299a2 reported

.. code-block:: text

   PASS  bench        16 of 16 items passed, 92 s
   pass lines: 100 % (at least 90), 580 of 580 covered
   pass branches: 99.593 % (at least 90), 245 of 246 covered; not rtl/cse_axi_slave.sv:117 (else)
   pass all: 100 % (at least 85), 30 of 30 caught (1 others proved equivalent, 1 set aside)
   pass control: 100 % (at least 70), 20 of 20 caught (2 others proved equivalent)

and on commit a112509, with bench and coverage,

.. code-block:: text

   PASS  bench        16 of 16 items passed, 121 s
   PASS  coverage     3 of 3 items passed, 124 s
   pass lines: 100 % (at least 90), 580 of 580 covered
   pass branches: 99.593 % (at least 90), 245 of 246 covered; not rtl/cse_axi_slave.sv:117 (else)
   pass all: 100 % (at least 85), 30 of 30 caught (1 others proved equivalent, 1 set aside)
   pass control: 100 % (at least 70), 20 of 20 caught (2 others proved equivalent)

In the sign-off's Verilator build of commit a112509 the twelve runs took 3.9 s of wall time
together, the longest being ``resets`` (0.80 s) and ``errors`` (0.58 s, 12,381 cycles).

What failed or went unchecked
-----------------------------

Survivors 92, 93, 104 and 109 still survive the draw with ``--seed 3``, so they stay on the list
of misses. For each of them we give an argument that it cannot be seen at the pins and a scratch
simulation that agrees. No formal proof was run. Survivor 29 was caught on commit f1299a2,
survived on b626c78, and is caught again on f864a35 and a112509.

The scratch copies of 99, like the earlier ones, were run at two lanes only. The scratch copy
of 104 ran every sign-off run at both lane settings. Every sign-off run passes on the real RTL
at both lane settings in the simulator (``make bench`` and ``make bench-lanes1``), and in the
sign-off's Verilator build at two lanes. Other seeds were not run, and neither were the netlist
runs of sign-off.
