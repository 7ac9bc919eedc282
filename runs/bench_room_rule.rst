Bench runs for the room rule that counts parent credits
=======================================================

The scheduler now picks a non-root context when reserved + length <= 16 + credits, where credits
is the number of parent credits that the engine holds (*Mahogany-CSE design specification, Totals
queue room*). A stored 16-beat scan should then follow the scan before it with no gap when the
engine holds five credits in that scan's last U1 cycle, three with one lane. We checked this on
the RTL of commit da2edc0 with the bench of this run. ``stored_burst`` now passes at both lane
settings and is one of the sign-off runs, and the new run ``room_credits`` takes the case that the
pipeline model asks for (*Model checking of the context protocol, Counterexamples and their
testbench cases*).

Sign-off takes at most twelve bench runs, and all twelve were in use:

.. code-block:: text

   fail bench/runs: 14 runs (at most 12)

A run can therefore chain tests (``+test=credits+credit_loop``), each from its own power-up with
the partners, parent and feeder set back to their defaults, and the links are checked at rest
after each test. credits shares a run with credit_loop, and bus with axi.

The room_credits run
--------------------

The run has two parts. In the handover cases two stored 16-beat scans become ready one cycle
apart. The engine starts with all 15 parent credits, and the parent returns the credits of the
first scan's earliest 0 to 9 totals at once. The second scan is picked, if there is room, in the
first scan's last U1 cycle, 10 cycles after the first scan's first total is on ``par_tx`` (25 with
one lane, from the cycle tables of *Mahogany-CSE pipeline*). The bench keeps what the engine held
in every cycle from the credits it granted and the totals it saw, and checks that it held 4 to 13
credits at the handover (2 to 11 with one lane). After the handover the parent either returns the
rest at once or withholds them for 100 quiet cycles, and in that case a one-beat root scan stored
behind the second scan shows whether the second one entered, since no scan passes an older one.

.. list-table::
   :header-rows: 1

   * - Case
     - Two lanes
     - One lane
   * - credits held at the handover
     - 4, 5, ... 13
     - 2, 3, ... 11
   * - parent returns the rest: first totals apart
     - 17 with 4 held, 16 from 5 on
     - 33 with 2 held, 32 from 3 on
   * - parent withholds: second scan
     - waits with 4 held (1 total queued), enters from 5 on (16 totals queued with 5)
     - waits with 2 held, enters from 3 on (16 queued with 3)

In the chains, 4 to 12 stored scans of one or 16 beats, root or not, wait on a parent that
withholds every credit and grants a few at a time: one short of the next scan's room and then the
last one, or 1 to 5 at random. The first chain is fixed, with a root scan behind every 16-beat
scan after the first. Each time the links have been quiet for 100 cycles the engine must have let in exactly the
oldest scans whose lengths add up to at most 16 plus the credits granted since the chain began,
which is the room rule summed over the scans that entered. It must have sent one total for each
credit, and root scans that entered must have finished. The seed 1 run in the sign-off build
reported:

.. code-block:: text

   room credits: 15 grants of exactly the room (12 seen to let a scan in), 10 one credit short,
   16 full queues, largest 16

The queue is read at the pins, because sign-off refuses a bench that reaches inside the design
(``bench/inside``). Once the links are quiet nothing is left in the network, so every total that
entered and has not left is in the totals queue. Its occupancy is the sum of the lengths of the
non-root scans seen to have entered, by their own totals or by any output of a scan stored after
them, less the totals seen on ``par_tx``. The run checks that it is at most 16, and 0 whenever a
credit is held. Between quiet points the queue is not read. An overfill there shows as a queued
total overwritten by a later one, which the reference check catches, as the scratch runs below
show. Every total and result is also checked against the reference as in the other runs.

Runs
----

All runs are ``make bench`` and ``make bench-lanes1`` in the simulator with ``SEED=1``, and the
Verilator build of ``signoff run signoff/cse.toml --only design,bench,coverage,mutants`` (commit
c0bf25b), whose bench check passed all twelve. The same Verilator command with the one-lane
package, built outside the sign-off, was run by hand.

.. list-table::
   :header-rows: 1

   * - Run
     - Simulator, two lanes
     - Simulator, one lane
     - Verilator, two lanes
     - Verilator, one lane
   * - workload
     - pass
     - pass (``sustained_cycles`` 32)
     - pass
     - pass
   * - downsweep
     - pass
     - pass
     - pass
     - pass
   * - mixed, seeds 1 and 2
     - pass
     - pass
     - pass
     - pass
   * - credits+credit_loop
     - pass
     - pass
     - pass
     - pass
   * - errors
     - pass
     - pass
     - pass
     - pass
   * - resets
     - pass
     - pass
     - pass
     - pass
   * - reset_access
     - pass
     - pass
     - pass
     - pass
   * - bus+axi
     - pass
     - pass
     - pass
     - pass
   * - cases
     - pass
     - pass
     - pass
     - pass
   * - stored_burst, seeds 1 to 6
     - pass, 16 cycles apart
     - pass, 32 cycles apart
     - pass
     - pass
   * - room_credits, seeds 1 to 6
     - pass (10,155 cycles with seed 1)
     - pass (10,519 cycles)
     - pass
     - pass

credits, credit_loop, bus and axi also pass alone at both settings.

Failure cases
-------------

Two scratch copies of the RTL in the build folder change only the room in ``cse_scheduler.sv``:
one ignores the credits (reserved + length <= 16, the rule of release 1.0), the other counts one
credit too many (reserved + length <= 17 + credits). Both ran with seeds 1 and 2 at both settings.

.. list-table::
   :header-rows: 1

   * - Scratch RTL
     - stored_burst
     - room_credits
   * - credits ignored
     - fails: 21 cycles apart (37 with one lane)
     - fails, 9 failures: in every handover with 5 or more held (3 with one lane) in which the
       parent returns the rest, the scans are 21 cycles apart (37)
   * - one credit too many
     - passes
     - fails, 47 and 58 failures, then the watchdog

.. code-block:: text

   FAIL cycle 271: stored context 2 sent its first total 21 cycles after context 1, expected 16
   FAIL cycle 116: handover with 0 credits returned early: with 4 credits held the second scan
     followed at once (16 cycles), though 5 totals were reserved
   FAIL cycle 365: handover with 0 credits returned early and the rest withheld: with 4 credits
     held the second scan entered the network though its totals did not fit
   FAIL cycle 365: handover with 0 credits returned early and the rest withheld: 17 totals wait in
     the engine with 0 credits held
   FAIL cycle 368: total context 14 beat 15, expected beat 0

stored_burst cannot tell the second copy from the RTL, since its parent always holds credits in
hand. With the handover cases taken out of a scratch copy of the bench, the chains alone still
fail the copy with one credit too many at both settings (``scan 1 of the chain (context 10)
entered the network with 15 credits granted, 1 short of its room`` and ``17 totals wait in the
engine``), and pass the copy that ignores the credits. When the links are quiet the two rules
agree, so only the handover cases see the lost cycles.

Mutants and coverage
--------------------

The sign-off draw of commit c0bf25b caught every mutant:

.. code-block:: text

   mutants all pass 100 % (at least 85), 30 of 30 caught (1 others proved equivalent, 1 set aside)
   mutants control pass 100 % (at least 70), 20 of 20 caught (2 others proved equivalent)

None of them lies in the new logic (``allowance``, ``room`` and ``reserved`` in
``cse_scheduler.sv``, ``credit_count`` in ``cse_egress.sv`` and ``cse_parent_link.sv``). Draws
with ``--seed`` 2 to 5, on the bench of commit 149eba5, drew two there, both caught by
stored_burst: bit 0 of ``reserved`` stuck at 0 (line 166) and ``room`` stuck at 0 (line 152).

We also made 17 mutants of the new logic by hand, in the style of the draw: each bit of the credit
count at the room stuck at 0 and at 1, the queue depth with bit 0 or bit 4 inverted, ``<`` as
``<=``, the root term of ``room`` stuck at 1, bit 4 of ``reserved`` stuck at 0, the reservation
without its ``+ 1``, and the egress ``credit_count`` with bit 0 inverted, bit 3 stuck at 1, or
tied to 0. Every one fails room_credits at both settings, and several fail other runs too. The first version of room_credits held only 4 to 6 credits at a handover, and bit 3 of the
credit count stuck at 0 passed every run at two lanes, so the handover cases were widened to 4 to
13 credits.

Coverage is unchanged by the new runs and the RTL change:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 RTL, CI of commit 3b7c2cd
     - Commit da2edc0, previous bench
     - Commit c0bf25b
   * - lines
     - 100% (580 of 580)
     - 100% (580 of 580)
     - 100% (580 of 580)
   * - branches
     - 99.593% (245 of 246)
     - 99.593% (245 of 246)
     - 99.593% (245 of 246)

The branch not reached is still the ``else`` at line 117 of ``cse_axi_slave.sv``.

What failed or went unchecked
-----------------------------

The draw with ``--seed 3`` fails the control bar, 12 of 20 caught, with exactly the same
survivors on the previous bench of commit da2edc0. They lie in the context table's checks, the
register port and the scheduler's age order, none in the new logic, and were left for their own
work. Draws 2, 4 and 5 pass both bars, with 4, 5 and 6 survivors, also outside the new logic.

The netlist runs of sign-off (gatesim) were not run, and the synthesized netlist was not rebuilt
for this change. The queue's occupancy is read only when the links are quiet, and the handover
cases rest on the pipeline's cycle tables to find the handover cycle, which the check of the
credits held in that cycle confirms in every case. The one-lane Verilator build was made by hand
from the sign-off's command and is not part of any sign-off.
