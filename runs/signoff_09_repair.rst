Sign-off 9: the repaired RTL laid out again, both revisions
==========================================================

Sign-off 9 judged the layouts of the RTL with its two port faults repaired and with ``scan_en``
timed in the shift mode. The outline, pins, macros, floorplan, bus stages and flow are those of
sign-off 8 (commit 8fb97fd), and the layout is a new run from synthesis: there is no functional
patch on the old routed database, so no ECO script or metal change of the old layout is left
behind. Every figure below was read on this machine in the session of 2026-12-28, on 8 threads
for synthesis and layout.

The repairs
-----------

- Register port (commit a8b532d). The slave raised ready for one cycle and then took the access
  at the next edge without looking at the valids. It now goes back to idle unless the valids are
  still high at that edge, and captures the payload only then.
- Beat checks (commits a8b532d and 64ebefd). Only an accepted beat of a lower-numbered child now
  sets the op or the length that the other beats of its cycle are checked against.
- ``scan_en`` (commit 2e08089). The shift mode gives it the input delay of the other inputs in
  place of case analysis.
- The ECO revision's design description (commit 3c6a912) is written from the base's by
  ``make eco-design``, and ``make check-eco-design`` fails when the committed copy differs; the
  copy that release 1.1's ECO revision was signed off with is the case that must fail it, and did.

Tests
-----

Two bench tests were added. On the RTL before the repair every case failed; on the repaired RTL
both pass at two lanes and at one lane (``make bench``, ``make bench-lanes1``, seed 1):

.. code-block:: text

   old RTL: FAIL cycle 137: case 0: child 0's beat dropped beside higher children's beats on
            context 0: ERR_STATUS 00000005, expected bits 001 (allowed 000)   (42 of 42 cases)
   old RTL: FAIL cycle 95: step 0: ROOT reads 0000745a after a write whose valids fell with the
            register port reset, expected 8ba5
   new RTL: BENCH same_cycle_drops: 19339 checks, 0 failures, 6763 cycles
   new RTL: BENCH axi_reset_valids: 2548 checks, 0 failures, 827 cycles

``same_cycle_drops`` covers an illegal op, a beat out of order, op bits 2:0 and op bit 3 on a
gathering context with no length, and an illegal op and a beat out of order on a free context,
each with child j = 0 to 6 taking child 0's part and every higher child sending a correct beat
in the same cycle, 42 cases; it checks that the flits left the pins in one cycle. On the old RTL
the print limit of 40 was reached. ``axi_reset_valids`` makes 12 accesses, writes and reads,
with the reset pin falling in the first or the second clk cycle after ready rose, for 9 to 11
cycles, and checks that ROOT keeps its value and that no response rises. The sign-off's bench
list runs them after ``errors`` and ``reset_access``; all twelve runs pass at both lane
settings.

Synthesis
---------

.. list-table::
   :header-rows: 1

   * - RTL
     - Cells
     - Estimate's worst path
   * - before the repair (commit 3ef97f0)
     - 82,445
     - -127.0 ps, into a context's ``sent_reg``
   * - first form of the beat check repair (commit a8b532d)
     - 83,511
     - -415.9 ps, from an ingress read pointer into a context's ``length_reg``
   * - references from the beats' own fields (commit 64ebefd)
     - 82,056
     - -190.6 ps, in the parent link (a net of fanout 141 before any repair); no context table
       path among the five worst

The first form put every lower beat's whole check in front of each beat's references. The
second rests on what a context holds in each state: a free context has no arrivals, done flags
or length, and a done flag is set only with the length. The bench covers both forms; no formal
proof shows that the two agree on every reachable state.

Builds
------

.. list-table::
   :header-rows: 1

   * - Build
     - Commit
     - Result
   * - 1
     - 64ebefd
     - setup +25.2 ps at SS and hold +8.6 ps at FF on the flow's figures, 16,057.7 um2 of cells,
       5,095 hold cells; the clock tree check failed, 300.5 ps against 300, and a partial
       sign-off run failed shift-mode hold (below)
   * - 2
     - 32f7923
     - the hold stage steps late leaves back up: 101 leaves stepped, clock tree check 256.5 to
       297.8 ps, skew 41.2 ps
   * - 3
     - cf641e1
     - the hold stage also repairs ``scan_en``'s hold; setup +25.2 ps at SS, hold +28.0 ps at SS
       and +8.6 ps at FF on the flow's figures, 16,058.9 um2, 5,035 hold cells, global route with
       no overflow, detailed route with no violation

Each build ran ``make gds eco`` on 8 threads in five to six minutes. Build 1's latest leaf was an
ICGx4DC of 28 prefix network registers (``u_prefix_network.u_gate_1.u_cell_leaf_36``) that the
balance had stepped down on the placement's estimate: its branch buffer's output read 253.9 ps
and its own 298.1 ps.

Build 1's partial run, ``--only slack`` with its own ``--out``:

.. code-block:: text

   fail hold/shift/SS: -0.044191 ns (at least 0), scan_en to u_bus_pipe.stage2_data[294]$_DFF_P_/SE;
        1 of 65635 endpoints miss, by 0.04419 ns in all
   fail hold/shift/FF: -0.033375 ns (at least 0), scan_en to u_bus_pipe.stage2_data[294]$_DFF_P_/SE

The SE pin hung on ``scan_en``'s own port net, which starts at the registers' mean clock arrival
(253.6 ps) in the shift mode, and its register was clocked at 297.8 ps. The functional
constraints hold ``scan_en`` at 0, so the hold stage had never seen the path. The first whole run
of build 3's base was stopped after its ``crossings`` check failed in the shift mode (the reset
pins' capture paths into their synchronizers, seen now that ``scan_en`` is free there); commit
9918ecb lists them, and a partial run of ``crossings`` then passed.

The ECO revision of build 3 swapped 1,509 cells to SLVT (1.46% of the base's instances), SLVT
2.82%, proved equivalent to the RTL in both parts (``make eco``). Its partial run
``--only slack,frozen`` passed: setup +12.8 ps at SS at 0.94 ns, hold +6.0 ps.

The base's whole run
--------------------

``signoff run signoff/cse.toml --record`` at commit 9918ecb ran from 01:36 to 03:10 UTC (94 min;
the timing audits of the two modes at SS took most of the last 45) and gave SIGNOFF PASS:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 757 s
   PASS  rtl          7 of 7 items passed, 872 s
           note: not a full proof: 315 of 65404 compare points rest on 20000 random cycles
   PASS  mutants      2 of 2 items passed, 1572 s
           note: survivor 103 (control): rtl/cse_context_table.sv:151: bit 5 of 'exclusive[ctx]'
                 stuck at 1 in 'head_op[i][3] == exclusive[ctx][i]', in the logic of
                 u_context_table.length_candidate
           note: survivor 107 (control): rtl/cse_context_table.sv:113: 'head_beat[i] > length[ctx]'
                 stuck at 0, in the logic of u_context_table.own_bad_length
   PASS  slack        36 of 36 items passed, 2101 s
   PASS  ir           2 of 2 items passed, 4991 s
   PASS  clocks       16 of 16 items passed, 5042 s
   PASS  routing      6 of 6 items passed, 5618 s
   SIGNOFF PASS cse: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: ... power_mw=134.77 period_ns=0.98 setup_slack_ns=0.032531 hold_slack_ns=0.005967

Setup at SS, TT and FF: +32.5, +194.3 and +248.3 ps in the functional mode. Hold: +27.2, +16.7
and +7.3 ps in the functional mode (at FF, ``axi_awaddr[10]`` into the register port), and +26.2,
+13.3 and +6.0 ps in the shift mode, each on ``scan_en`` to an SE pin of
``u_bus_pipe.stage2_data[295]`` or ``[296]``. Port skew 25.4 ps at SS, clock skew 45.2 ps as
sign-off reads it, static drop 0.75% on VDD and 0.99% on VSS, cell area 16,058.9 um2.

Power by group (``make power-groups`` on this run's table), in mW, against sign-off 8's layout of
release 1.1's RTL: banks 84.01 (83.80), clock trunk and branches 6.84 (6.75), gate copies 3.97
(3.88), leaf buffers 1.69 (1.76), gates 0.40 (0.39), bank clock buffers 0.30 (0.30), registers
17.65 (17.69), hold cells 1.49 (1.33), other logic 18.42 (18.54); 134.77 in all (134.43).

The two survivors are mutants of the repaired beat checks. Commit 6f5e503 added a test for each;
CI's mutant run on that commit still left 107, because the mutant sits on one child's copy of the
compare and the new test sent its long contribution on child 5 alone, and commit b4ca175 sends it
on every child. With the mutants applied by hand (103 on child 5, 107 on child 0, 3 and 7), each
fails its test. This whole run was made with the testbench of commit 9918ecb, before both.

Own checks and equivalence
--------------------------

``make own-checks`` and ``make own-checks-eco`` passed on these layouts: the four-state reset
check on the RTL, synthesized and routed netlists, the SLVT share (1.37% and 2.82%), the clock
tree check (clk 256.5 to 297.9 ps, skew 41.3 ps; banks 44.0 to 70.2 ps ahead; axi_clk 271.2 to
282.8 ps; means 5.9 ps apart), scan shift through all 16 chains, the downsweep bound, the ECO's
instances touched (1.46%) and the hand-off SDC of each mode and corner, each with its case that
must fail. ``make equiv-final`` and ``make equiv-eco`` proved both routed netlists equivalent to
the repaired RTL in their two parts. CI (``.ci/run`` on a clean clone of commit 6f5e503, empty
HOME) passed its ten steps in 718 s.

The ECO revision's whole run
----------------------------

``signoff run signoff/cse_eco.toml --record`` at commit b4ca175 ran from 03:12 to 04:50 UTC
(98 min) with exactly the base's twelve bench runs, the two new tests among them, and gave
SIGNOFF PASS:

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 500 s
   PASS  mutants      2 of 2 items passed, 886 s
   PASS  slack        36 of 36 items passed, 1441 s
   PASS  clocks       16 of 16 items passed, 5142 s
   SIGNOFF PASS cse_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   figures: ... power_mw=139.01 period_ns=0.94 setup_slack_ns=0.012825 hold_slack_ns=0.005971

Setup at SS, TT and FF: +12.8, +176.9 and +228.5 ps; the worst path at SS is a read of
``g_child[1].u_offset_bank`` into ``g_child[1].u_egress.tx_data[124]``, so it rests on the SRAM's
typical-only view. Hold: +27.2, +16.7 and +7.3 ps in the functional mode and +26.6, +15.6 and
+6.0 ps in the shift mode, on the base's ends. Port skew 25.4 ps, static drop 0.78% and 1.02%,
power 139.01 mW (banks 86.06, clock network 13.75, registers 18.40, hold cells 1.56, other logic
19.24). No mutant survived (control mutants 100%, against 90% in the base's run of commit 9918ecb
with its two survivors).

A partial run of the base at commit b4ca175, ``--only lock,design,bench,coverage,mutants,gatesim``
with its own ``--out`` beside the ECO revision's whole run, passed all six checks with no
survivor. Both whole runs wrote their figures to ``runs/signoff.csv``. The base's rows were undone
in the checkout by a ``git checkout`` of the file before the ECO revision's run, and were put back
by hand from the values that the base's run had written, as the file's diff showed them then.

The base's second whole run
---------------------------

``signoff run signoff/cse.toml --record`` at commit b4ca175, with the final testbench, ran from
04:50 UTC, with ``make hold-paths`` beside it for its first ten minutes, and gave SIGNOFF PASS with 28 checks passed (ended at 06:19 UTC, 89 min; no mutant survived; the same setup, hold and power as the first run: +32.5 ps, +6.0 ps and 134.77 mW). Its figures
are those of the first run, so ``runs/signoff.csv``, where the first run's rows had been put back by hand, did not change.
