Mahogany-CSE design review
==========================

The plan was reviewed before design work by reviewers who had no part in it and
worked from the requirements and the plan alone. Each of them worked concrete
cases through the plan and reported only faults that they could show. A second
review of the context protocol and the lane rule followed. Every finding is
listed below with its fix as it now stands in the design specification, and the
test or run that covers it. Findings R1 to R10 and S1 and S2 are serious, R11
to R17 minor.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - Case
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - An inclusive sum over a group of hosts and a downstream switch. If the
       switch sends op 0 with its total, the parent returns an inclusive
       prefix and every rank under the switch is high by the switch's own
       total. If it sends op 8 beside hosts with op 0, the parent stops the
       context on an op mismatch.
     - serious
     - Op bit 3 is each child's own choice and only bits 2:0 must agree. Offset
       bank ``i`` takes ``P(i)`` or ``P(i-1)`` by child ``i``'s bit, and totals
       always go up with bit 3 set.
     - test=cases (the review's host and switch group), test=mixed,seed=1 and
       test=mixed,seed=2 (random inclusive and exclusive children)
   * - R2
     - A core reset that a partner does not share. The engine's transmit
       counters clear while a child still holds its buffer, so the downsweep
       waits for credits forever, or the engine returns fresh credits to a
       child that still holds old ones. Two synchronizers of one pin can
       release a cycle apart and lose the first credit.
     - serious
     - A core reset is a reset of all nine links, partners leave reset within
       8 cycles of each other, and a receiver waits after its reset before it
       returns its buffer (12 cycles since S3).
     - test=resets (core reset in mid-traffic, partners released up to 8
       cycles before or after the engine, at varied places in the clock
       period)
   * - R3
     - A parent of this design grants few credits over a loop of about seven
       cycles, and the network cannot stall once a read has issued, so a
       16-beat scan either loses totals or takes about 25 cycles.
     - serious
     - A 16-beat totals queue in the parent link, and a non-root scan enters
       the network only when the queue has room for all its beats, counting
       the totals of earlier scans still in the network.
     - model runs messages_no_room and pipeline_no_network_count (must fail),
       test=mixed,seed=1 and test=mixed,seed=2 (parent with four slots and a
       seven-cycle loop)
   * - R4
     - A child that is one credit ahead sends into a full buffer. The flit is
       dropped but its credit is returned, so the excess never clears and
       every later full burst loses a beat.
     - serious
     - A credit is returned only for a flit that took a slot.
     - test=credits (over-credited child loses one beat once, then the link
       is exact)
   * - R5
     - The bus stages were in the core reset domain, so a core reset of this
       engine alone lost beats of the crossbar's return bus for a port group
       that was never reset.
     - serious
     - The bus stages are not reset and keep passing through. Their valids are
       flushed by ``bus_in_valid``, held low for two cycles after power-up.
     - test=resets and test=bus (the bus runs through every reset)
   * - R6
     - With single-port banks every beat costs a write and a read on each bank,
       so a sustained stream runs at one 16-beat scan per 32 cycles with
       either lane setting, not the 16 that the plan claimed.
     - serious
     - Both figures are stated. ``scan_cycles`` (a stored scan's crossing) is
       the goal and ``sustained_cycles`` is reported beside it.
     - test=workload (prints both figures)
   * - R7
     - A parent that answers each total beat at once returns offset 0 while the
       context is still in the network. The plan called that an error and
       stopped the context, which hung all eight children.
     - serious
     - Offset beat ``b`` is accepted once total beat ``b`` has left.
     - test=workload and test=downsweep (parent that answers every beat at
       once)
   * - R8
     - Sign-off adds its macro setting to the macro's own Liberty power of
       about 2.9 mW, so a setting of 5 mW charged 7.9 mW a macro and about 3.5%
       drop over the macro rows.
     - serious
     - The locked setting is 2.1 mW, which gives the specification's 5 mW.
     - run place_03 (drop fed at the bumps, 2.28% on VSS at placement), then
       sign-off's drop check in run signoff_02 on the routed layout (0.84% on
       VDD, 0.95% on VSS, an estimate on the typical SRAM view)
   * - R9
     - Rows inside the 10 um pin channels are under 14 um long and get no taps,
       which leaves about two thirds of the rows out of tap reach and fails the
       early check from the first floorplan.
     - serious
     - Rows are cut from the channels and from any gap under 14 um beside a
       macro, and the macro pin buffers go to the channel mouths.
     - CI's floorplan check and early sign-off on every placed layout (taps
       judged on every cell), and the placement item of sign-off runs
       signoff_01 and signoff_02
   * - R10
     - By the plan's own parts two lanes come to about 60,000 to 65,000 cells,
       so the plan's rule of keeping the setting nearer 50,000 picks one lane.
     - serious
     - The estimate is restated as about 65,000 cells with two lanes and
       50,000 with one. The rule itself is replaced by S2.
     - run synthesis_lanes (74,604 cells with two lanes, 67,023 with one)
   * - R11
     - Offsets of a stopped context fill the parent receive buffer and block
       every other context.
     - minor
     - D1 takes and discards them without child credits.
     - test=errors (offsets of a stopped context taken without child
       credits)
   * - R12
     - Op codes 6 and 7 had no error, so a context of op 6 returned garbage
       without a flag.
     - minor
     - ``ILLEGAL_OP`` for codes 6, 7, 14 and 15.
     - test=errors (each illegal code)
   * - R13
     - A 17th beat without ``last`` wraps the 4-bit beat count, passes the
       order check and overwrites word 0.
     - minor
     - Beat 15 without ``last`` is a ``NO_LAST`` error.
     - test=errors (beat 15 without ``last``)
   * - R14
     - The root bit was read live, so a write while a context waited for
       offsets released it with the identity.
     - minor
     - The bit is latched when the context leaves the free state.
     - test=errors (``ROOT`` written during a scan)
   * - R15
     - Single-cycle pulses across the 2:1 clock boundary can be missed or seen
       twice.
     - minor
     - A four-phase handshake of levels, whose core side is also cleared by
       the AXI reset.
     - test=axi and test=reset_access (accesses in each phase, each reset in
       each cycle of the handshake and at each place in the clock period)
   * - R16
     - A generated clock on the ``axi_aclk`` port has no path from its master,
       and the timer warns in its setup check.
     - minor
     - ``axi_clk`` is a clock of its own on its port, at twice the period with
       the same rising edge, listed as related to ``clk``.
     - run synthesis_lanes (early sign-off on the netlist, constrained item
       passed in both modes), and the constrained item of sign-off run
       signoff_01 on the routed layout
   * - R17
     - Four-slot child buffers only equal the fastest credit loop, so any extra
       cycle on the child's side costs link rate.
     - minor
     - Six child slots and eight parent slots.
     - test=credits (children that answer credits late keep the link full)
   * - S1
     - A stopped non-root context has sent all 16 totals, and software clears
       it before the parent answers. A new scan starts on it, and an old offset
       passes every check and combines with the new prefixes. The parent also
       sees a second contribution from this engine on one context.
     - serious
     - A scan that has entered the network always sends all its totals, and
       ``CTX_CLEAR`` frees the context only once every owed offset has arrived
       and been discarded.
     - model runs messages_clear_at_once, messages_clear_sent_totals and
       messages_clear_in_network (must fail), test=errors (clear with 16
       offsets owed, then a new scan)
   * - S2
     - The lane rule picks one lane, and one lane cannot meet the locked goal
       of 16 cycles, because its totals span at least 31.
     - serious
     - ``LANES`` = 2 is kept. One lane is taken only if the two-lane synthesis
       exceeds the specification's planned size of 100,000 cells.
     - run synthesis_lanes (74,604 cells with two lanes, under 100,000),
       test=workload (``scan_cycles``, held to 16 with two lanes and 31 with
       one)
   * - S3
     - The engine's internal reset releases up to 3 cycles after its pin. A
       partner that left reset 5 to 8 cycles earlier and waited only 8 cycles
       would return its credits while the engine is still in reset, and they
       would be lost until the next reset.
     - serious
     - Every receiver waits 12 cycles after its reset ends before returning
       its buffer, partners stay in reset for the core reset's minimum length,
       and they leave reset within 8 cycles before or after the engine's pin.
     - test=resets (partners released at random up to 8 cycles before or
       after, with up to 3 more cycles in their own synchronizer, then all 8
       before and all 8 after, each followed by a count of the credits that
       the engine uses), test=reset_access. Both edges of every reset fall at
       one place in the clock period, 3 ps before a ``clk`` or ``axi_aclk``
       rising edge among them. The simulator always lets a synchronizer take
       2 edges, so the 3-edge case is stood in for by a late capture: the pin
       rises 3 ps after an ``axi_aclk`` edge and the checks count from 3 ps
       before it. With the engine's wait at 8 every run fails on the first
       credit window. With the partners' wait at 8 the credit count fails
       after the partners that leave 8 cycles early, and with it at 10 only
       after the late capture.

One report was not a fault. The shift-mode port budgets (30% of 10 ns) seemed
to conflict with the functional ones, but each limit names its modes, so only
the shift entry applies in ``shift``.

Review of the room rule
-----------------------

The room rule that counts held parent credits (*Mahogany-CSE design
specification, Totals queue room*) was reviewed by someone who had no part in
it, from the specification and the change alone. The review built a formal
harness around the RTL's scheduler, prefix network and parent link, with every
input from the context table, the parent credit and the reset left free in
every cycle, so any mix of lengths, root picks, stops and ``CTX_CLEAR`` is
included at both lane settings. It proved by k-induction that the queue never
holds more than 16 and that totals leave in push order with none missing,
also with a parent that over-grants. Two mutants of the rule (one slot more,
and the credit count read a cycle late) overflowed the queue. No functional
fault was found. The three findings below are in the documents, and all three
are fixed there.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - The safety argument stated that the queue holds at most reserved minus
       credits totals. A total stored in the cycle in which a credit arrives
       leaves one queued total, one reserved and one credit held.
     - specification
     - The argument now rests on reserved <= 16 + credits, which holds in
       every cycle, and on the queue growing only in a cycle without credits.
     - ``make formal`` (reserved <= 16 + credits, queue bound)
   * - T2
     - The five credits that a back-to-back stored scan needs assume an empty
       queue, and the rule is the plain depth check only once the held
       credits are used up.
     - specification
     - Both sentences now say so: five credits beyond the totals still queued.
     - ``make formal`` (the pick behind a 16-beat scan), test=stored_burst
   * - T3
     - The pipeline description's example sent B's first totals with credits
       that A's last five totals had already used.
     - documentation
     - With five credits held they all go to A, and B's 16 totals fill the
       queue to exactly 16.
     - ``make formal`` (a full queue with no credits is reachable)

The review did not prove progress (deadlock freedom), which rests on the
pipeline model and on reasoning, and it left undecided whether the one-lane
case of exactly three credits is reachable. It ran no simulation.
