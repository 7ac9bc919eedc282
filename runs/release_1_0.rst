Release 1.0: both revisions built and judged by one make signoff
================================================================

The release run was ``make signoff SIGNOFF_FLAGS=--release`` in a clean checkout of commit
b2eff1b, with an empty build folder, started at 12:29 UTC on 2026-12-26 with the layout tools
pinned at 8 threads (``tools/tools.mk``). The target built both revisions from the RTL to GDS and
their hand-off views, ran the whole sign-off of ``signoff/cse.toml`` and of
``signoff/cse_eco.toml`` as release runs, and then the project's own checks on both layouts and
the two-part equivalence of both routed netlists with the RTL. A release run runs every check,
fails on anything open, and compares its figures with the record in ``runs/signoff.csv``, so it
writes none; the record's rows are those of runs signoff_04 (base) and eco_02 (ECO revision),
whose layouts these are, byte for byte.

Build
-----

The builds took 4 min 43 s, from the start to the last view:

.. list-table::
   :header-rows: 1

   * - Step
     - Ended (UTC)
     - Result
   * - synthesis
     - 12:29:22
     - 82,600 cells, 20,446 registers
   * - base layout to GDS
     - 12:31:56
     - the same final DEF as the layout of runs signoff_04 and eco_02, byte for byte
   * - ECO round and its GDS
     - 12:32:39
     - 881 cells swapped to SLVT, one resized, one hold buffer added; +15.1 ps at 940 ps on the
       flow's extraction; the same final DEF as run eco_02, byte for byte
   * - views of both revisions
     - 12:33:49
     - every view of *Mahogany-CSE integration notes, Hand-off views*; 1,367 SLVT cells in the
       base, 2,248 in the ECO revision, 883 instances in the ECO cell list

Sign-off of the base at 980 ps
------------------------------

The base's release run took 90 minutes (12:33:49 to 14:03:46), about 44 of them in the timing
audit behind exceptions, constrained, clocks and sdc, which ended 4,185 s in:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 1530 s
   PASS  sdc          21 of 21 items passed, 4185 s
   PASS  ir           2 of 2 items passed, 4844 s
   PASS  routing      6 of 6 items passed, 5396 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS cse: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

   setup/func/SS: 0.04674 ns, hold/func/SS: 0.028153 ns
   setup/func/TT: 0.17426 ns, hold/func/TT: 0.01698 ns
   setup/func/FF: 0.23495 ns, hold/func/FF: 0.008109 ns (a scan link between two leaves)
   port_skew/func/SS/clk: 0.020858 ns (at most 0.049)
   drop/VDD: 1.0173 %, drop/VSS: 1.0331 % (at most 3)
   power: 136.7 mW on the run test=workload, mode func, corner TT

The lock check is not applicable in a checkout that has no lock beside it; in the working
checkout, which has one, ``signoff run --only lock`` passed on both configurations the same day.

Sign-off of the ECO revision at 940 ps
--------------------------------------

The ECO revision's release run took 95 minutes (14:03:59 to about 15:39) and passed every
check that applies, frozen among them (the base's ports, logic, clock tree, pins, pin order and outline):

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 562 s
   PASS  slack        36 of 36 items passed, 1511 s
   PASS  sdc          21 of 21 items passed, 4499 s
   PASS  ir           2 of 2 items passed, 5135 s
   PASS  routing      6 of 6 items passed, 5680 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS cse_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

   setup/func/SS: 0.017325 ns, hold/func/SS: 0.028153 ns
   setup/func/TT: 0.153 ns, hold/func/TT: 0.016981 ns
   setup/func/FF: 0.21581 ns, hold/func/FF: 0.008109 ns
   frozen/clock_tree: 0 changes
   port_skew/func/SS/clk: 0.020859 ns (at most 0.047)
   drop/VDD: 1.0579 %, drop/VSS: 1.0724 % (at most 3)
   power: 141.1 mW on the run test=workload, mode func, corner TT

The worst setup path at SS is now a bank read into an egress register
(``g_child[5].u_offset_bank.u_macro/rd_out[96]`` to ``g_child[5].u_egress.tx_data[125]``), which
rests on the macro's typical-only view.

Own checks and equivalence
--------------------------

After the two runs the target ran the own checks of both layouts and the equivalence of both
routed netlists, and all passed; ``make signoff`` exited 0 after 11,915 s (3 h 19 min).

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
     - 257.3 to 297.9 ps, skew 40.7 ps
     - 257.1 to 297.8 ps, skew 40.6 ps
   * - clock trees at SS, axi_clk
     - 275.3 to 281.7 ps
     - 275.3 to 281.7 ps
   * - means of the two trees apart
     - 2.2 ps
     - 2.1 ps
   * - SLVT share of the standard cells
     - 1.21%
     - 1.98%
   * - instances touched against the base
     - not applicable
     - 883 (0.78% of 113,383): 882 swapped or resized, 1 added
   * - downsweep bound
     - 4 cycles (at most 5)
     - not run (the same RTL)
   * - equivalence with the RTL, copies merged (replace mode)
     - EQUIVALENT
     - EQUIVALENT
   * - equivalence of the copies' enables, register by register (strict mode)
     - EQUIVALENT
     - EQUIVALENT

``scripts/hold_buffers.py`` counted the hold repair's cells on both layouts of the run: 11,852 in
the base (241 on scan links, 565 behind inputs, 5,526 at bank pins, 27 at outputs, 5,493 on other
paths) and 11,853 in the ECO revision, whose one added buffer is on another path.

Every check's failing case failed as it must in the same run: the reset check without a reset,
SLVT over its limit and a short DEF, the clock trees against bounds tighter than they meet, a
chain with one flop skipped, a downsweep of 6 cycles and a log without its figure, and an ECO
that touches 30% and a short DEF.

The clock tree check read the ECO's trees 0.1 to 0.2 ps apart from the base's, as in run eco_02,
while sign-off's frozen check found no change in them; the cause was not traced.

What is open
------------

Nothing is open in either configuration: signoff/pending is empty and both release runs passed
with nothing pending. The known limits are listed in *Mahogany-CSE release 1.0, Known limits*.

