Release 1.1: both revisions built and judged by one make signoff
================================================================

The release run was ``make signoff SIGNOFF_FLAGS=--release`` in a clean checkout of commit
6ee2260, with an empty build folder, started at 07:16 UTC on 2026-12-27 with the layout tools
pinned at 8 threads (``tools/tools.mk``). The target built both revisions from the RTL to GDS and
their hand-off views, ran the whole sign-off of ``signoff/cse.toml`` and of
``signoff/cse_eco.toml`` as release runs, and then the project's own checks on both layouts and
the two-part equivalence of both routed netlists with the RTL. A release run runs every check,
fails on anything open, and compares its figures with the record in ``runs/signoff.csv``, so it
writes none. The record's rows are those of sign-off 6 (``runs/signoff_06_whole.rst``), and the
release run's final DEFs of both revisions are those of sign-off 6, byte for byte.

Build
-----

The builds took 22 min, from the start to the last view:

.. list-table::
   :header-rows: 1

   * - Step
     - Ended (UTC)
     - Result
   * - synthesis
     - 07:16:34
     - 82,445 cells, 20,446 registers (82,429 cells in sign-off's own count)
   * - base layout to GDS
     - 07:19:43
     - the same final DEF as the base of sign-off 6, byte for byte
   * - ECO round and its GDS
     - 07:20:38
     - 1,930 cells swapped to SLVT, 4 resized or added; +15.1 ps at 940 ps on the flow's
       extraction; the same final DEF as the ECO revision of sign-off 6, byte for byte
   * - views of both revisions
     - 07:38:08
     - every view of *Mahogany-CSE integration notes, Hand-off views*, with the stand-alone
       SDC of each mode and corner; 1,353 SLVT cells in the base, 3,283 in the ECO revision,
       1,934 instances in the ECO cell list

.. code-block:: text

   eco: 1930 cells swapped to SLVT, 4 resized or added, 0 removed: 1.69% of 114740 start instances; 7 nets routed again
   eco: slow setup 15.1 tns 0 hold 30.5 tns 0, fast setup 177.6 tns 0 hold 3.6 tns 0, clock slew 66.2 at u_parent_link.u_offsets.g_slot[1].data[4]$_DFF_P_/CLK

Sign-off of the base at 980 ps
------------------------------

The base's release run took 114 minutes (07:38:09 to 09:31:52). Its longest part was the timing
audit behind exceptions, constrained, clocks and sdc, which ended 5,369 s in:

.. code-block:: text

   PASS  rtl          7 of 7 items passed, 1152 s
   PASS  slack        36 of 36 items passed, 1980 s
   PASS  sdc          21 of 21 items passed, 5369 s
   PASS  ir           2 of 2 items passed, 5991 s
   PASS  routing      6 of 6 items passed, 6822 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS cse: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

   setup/func/SS: 0.033527 ns (at least 0), g_child[7].u_ingress.read_pointer[0]$_DFFE_PP_/QN to
                  u_context_table.g_context[11].u_gate.u_cell/ENA
   setup/func/TT: 0.14707 ns, setup/func/FF: 0.20339 ns
   hold/func/SS: 0.030658 ns, hold/func/TT: 0.01788 ns
   hold/func/FF: 0.008623 ns (at least 0), g_child[5].u_ingress.g_slot[1].data[68]$_DFF_P_/QN to
                 g_child[5].u_ingress.g_slot[4].data[15]$_DFF_P_/SI
   output_hold/func/FF: 0.0366 ns (at least 0), g_child[2].u_egress.tx_beat[2]$_DFF_P_/QN to ch2_tx_beat[2]
   port_skew/func/SS/clk: 0.0238 ns (at most 0.049), 0 of 10321 port registers over
   drop/VDD: 1.1784 % (at most 3), drop/VSS: 1.1714 % (at most 3)
   power: 136.2 mW on the run test=workload, mode func, corner TT

The lock check is not applicable in a checkout that has no lock beside it. The rtl check noted
that 287 of 65,404 compare points rest on 20,000 random cycles, the same 287 as sign-off 6
(*Compare points* below).

Sign-off of the ECO revision at 940 ps
--------------------------------------

The ECO revision's release run took 116 minutes (09:32:16 to 11:28:01) and passed every check
that applies, frozen among them (the base's ports, logic, clock tree, pins, pin order and
outline):

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 707 s
   PASS  rtl          7 of 7 items passed, 1338 s
   PASS  slack        36 of 36 items passed, 2091 s
   PASS  sdc          21 of 21 items passed, 5772 s
   PASS  ir           2 of 2 items passed, 6289 s
   PASS  routing      6 of 6 items passed, 6943 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS cse_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

   setup/func/SS: 0.010673 ns (at least 0), g_child[3].u_partial_bank.u_macro/rd_out[1] to
                  u_prefix_network.stage_1[236]$_DFF_P_/D
   setup/func/TT: 0.12845 ns, setup/func/FF: 0.18478 ns
   hold/func/SS: 0.030658 ns, hold/func/TT: 0.01788 ns, hold/func/FF: 0.008623 ns
   output_hold/func/FF: 0.037274 ns (at least 0), g_child[2].u_egress.tx_beat[2]$_DFF_P_/QN to ch2_tx_beat[2]
   frozen/clock_tree: 0 changes
   port_skew/func/SS/clk: 0.023787 ns (at most 0.047), 0 of 10321 port registers over
   drop/VDD: 1.2276 % (at most 3), drop/VSS: 1.2194 % (at most 3)
   power: 140.6 mW on the run test=workload, mode func, corner TT

The worst setup path at SS is a bank read into the network's first stage, which rests on the
macro's typical-only view. The worst hold path at each corner is the base's, with the same slack.

Own checks and equivalence
--------------------------

After the two runs the target ran the own checks of both layouts and the equivalence of both
routed netlists, and all passed. ``make signoff`` exited 0 after 17,162 s (4 h 46 min), at 12:02 UTC.

.. list-table::
   :header-rows: 1

   * - Check
     - Base
     - ECO revision
   * - four-state reset check (RTL, synthesized, routed)
     - pass, pass, pass (10,908 checks, 0 unknown)
     - routed: pass
   * - scan shift through the 16 chains of the routed netlist
     - pass
     - pass
   * - clock trees at SS, clk
     - 258.1 to 297.0 ps, skew 38.9 ps
     - 258.0 to 296.9 ps, skew 38.9 ps
   * - clock trees at SS, axi_clk
     - 264.3 to 277.1 ps
     - 264.3 to 277.1 ps
   * - means of the two trees apart
     - 10.6 ps
     - 10.5 ps
   * - SLVT share of the standard cells
     - 1.24%
     - 3.01%
   * - instances touched against the base
     - not applicable
     - 1,934 (1.77% of 109,244): 1,930 swapped or resized, 4 added
   * - downsweep bound
     - 4 cycles (at most 5)
     - not run (the same RTL)
   * - hand-off SDC of each mode and corner against the constraints
     - pass, no endpoint differs (91,844 in func, 15,210 in shift)
     - pass, the same
   * - equivalence with the RTL, copies merged (replace mode)
     - EQUIVALENT
     - EQUIVALENT
   * - equivalence of the copies' enables, register by register (strict mode)
     - EQUIVALENT
     - EQUIVALENT

``scripts/hold_buffers.py`` counted the hold repair's cells on both layouts of the run: 9,611 in
the base (254 on scan links, 636 behind inputs, 3,945 at bank pins, 162 at bus outputs and 4,614
on other paths) and 9,615 in the ECO revision (one more at a bank pin and three more on other
paths), as in sign-off 6.

Every check's failing case failed as it must in the same run: the reset check without a reset,
SLVT over its limit and a short DEF, the clock trees against bounds tighter than they meet, a
chain with one link moved, a downsweep of 6 cycles and a log without its figure, a hand-off SDC
with one output delay changed and one that sources sign-off's procedures, and an ECO that
touches 30% and a short DEF.

Compare points
--------------

The ``rtl`` check of both revisions passed with the note

.. code-block:: text

   not a full proof: 287 of 65404 compare points rest on 20000 random cycles (u_context_table.err_ctx[0],
   u_context_table.err_ctx[1], u_context_table.err_ctx[2] and 284 more)

The check compares the routed netlist with the RTL register by register in one SAT sweep with
a conflict limit. It proved every output (1,841), every register's clock and reset (20,446),
every macro input pin (2,224) and 20,160 of the 20,447 registers' next states. The other 287
next states rest on the random runs, which found no difference; the sweep stopped at its limit
without a counterexample, so they are undecided, not disproved. The base's list is the list of
sign-off 6, line for line, and the ECO revision's run left the same number.

These are the registers that take their next state from the context table's beat checks, where
each child's buffer head is checked against the context it names and against the heads of all
lower-numbered children on that context in the same cycle: 249 bits of the contexts' fields
(``arrival_reg``, ``length_reg``, ``op_reg``, ``root_reg``, ``state_reg``, ``stopped_reg``,
``done_reg``, ``length_valid_reg``), the 16 bits of the error capture, and the scheduler's
``held``, ``partial_ce`` and ``partial_we`` (22 bits). The undecided bits grow with the child
number, which fits a proof that runs out of effort on the longest chains of comparisons. At
sign-off 5 the check's own comparison of the routed netlist with the synthesized one
(``equiv``) proved every register, so the open part lies between the RTL and the synthesized
logic of that cone; ``equiv`` passed again in both release runs.

The project's two-part equivalence (``make equiv-final``, ``make equiv-eco``) proves each
routed netlist against the RTL at the block's outputs, the 16 banks' pins and the clock gates'
pins, with registers free rather than paired. The 287 registers are therefore proved as far as
they act on those points, which is the only way they reach the outside, but not register by
register (*Sign-off 5, Compare points*; *Sign-off 6, Compare points*).

What is open
------------

Nothing is open in either configuration: signoff/pending is empty and both release runs passed
with nothing pending. The lock check is not applicable in a clean checkout, which has no lock
beside it. In the working checkout, which has one, ``signoff run --only lock`` passed on both
configurations on the day of the run, at commit 4f6abba, whose lock files are those of 6ee2260.
The known limits are listed in *Mahogany-CSE release notes, Release 1.1, Known limits*.

The release run does not run the pipeline model (``make model``) or the formal proof of the
room rule (``make formal``); both passed on the RTL of this release before its layouts were
built (*Model checking of the context protocol*), and the RTL has not changed since. The
hold-cell counts above came from ``scripts/hold_buffers.py`` run on the release run's layouts after it ended, not
from the target itself.
