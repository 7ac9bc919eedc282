Mahogany-CSE release notes
==========================

Release 1.2 (in progress)
-------------------------

Release 1.2 repairs two faults at the ports that releases 1.0 and 1.1 carry,
times ``scan_en`` in the shift mode, signs off the 940 ps revision with
exactly the base's testbench runs, and recovers area and power from the hold
cells and the clock network of release 1.1. The outline, floorplan, macros,
pins, bus stages and locked limits are unchanged. It is not released yet: main
builds its layouts, from synthesis of the repaired RTL. The base passed its
whole sign-off at 0.98 ns and the ECO revision at 0.94 ns, with the same bench
runs (sign-off 9, SIGNOFF PASS each, both at commit b4ca175). Neither revision has
had a release run, so release 1.1 stays the shipped release.

What changed and why
~~~~~~~~~~~~~~~~~~~~

- Register port. An access is taken only if its valids are still high at the
  edge that ends the slave's ready cycle, so a write or read whose valids fall
  with ``axi_aresetn`` before its handshake never acts and gets no response
  (*Mahogany-CSE interface, Clocks and resets*).
- Beat checks. Only an accepted beat of a lower-numbered child sets the op or
  the length that the other beats of its cycle are checked against
  (*Mahogany-CSE interface, Requests that meet*). The references rest on what
  a context holds in each state, so that the checks keep their depth.
- ``scan_en`` is timed in the shift mode with the other inputs' budget: a
  change at most 3.0 ns after a ``clk`` edge acts at the next edge of the
  tester's clock. The layout's hold stage repairs its hold as that mode reads
  it.
- The ECO revision's design description is written from the base's, so both
  revisions run the same twelve bench runs.
- Measurement first (runs/measure_01_release_1_1.rst). On the release 1.1
  base the bank inputs and the inputs read a median +80.7 and +46.8 ps of hold
  at FF against a need of a few ps. The layout's pads of 30 and 20 ps were
  exactly the difference between its timer and sign-off's, and the hold
  repair ran three times on estimates.
- Bank clocks. The banks are clocked 44 to 70 ps ahead of the registers' mean
  at SS, by feed buffers level with the top branches of the tree, so that the
  clock meets most of their 50 ps of input hold (*Mahogany-CSE design
  specification, Clock trees*).
- Input registers. The leaves of the registers within four cells of a data
  input aim 15 ps ahead of the other leaves, because an input's hold counts
  from the mean clock arrival.
- Hold repair. Hold is repaired once, on the routed database with the flow's
  extraction, to 3 ps, and the input and bank pads are gone. The layout checks
  the bus outputs' hold 25 ps earlier, which is its timer's measured
  difference from sign-off's less a margin. Before it repairs hold, the stage
  steps leaves that came out late after routing back up their ladder.

Before and after
~~~~~~~~~~~~~~~~

Release 1.1 figures come from its release run (runs/release_1_1.rst) and
measurement 1. The release 1.2 figures come from the layouts that commit
9918ecb builds, judged by sign-off 9 (runs/signoff_09_repair.rst).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2 layout (9918ecb)
   * - power at TT, base (ECO revision), estimate
     - 136.2 mW (140.6)
     - 134.8 mW (139.0)
   * - banks
     - 83.84 mW
     - 84.01 mW
   * - clock network (trunk and branches, gate copies, leaf buffers)
     - 11.97 mW (6.18, 3.48, 1.62)
     - 13.19 mW (6.84, 3.97, 1.69)
   * - registers
     - 17.71 mW
     - 17.65 mW
   * - hold cells
     - 3.71 mW
     - 1.49 mW
   * - other logic
     - 19.00 mW
     - 18.42 mW
   * - hold cells (scan, input, bank, output, other)
     - 9,611 (254, 636, 3,945, 162, 4,614)
     - 5,035 (222, 1,162, 316, 1, 3,334)
   * - standard cell area
     - 16,579 um2
     - 16,058.9 um2
   * - setup at SS, TT, FF, base
     - +33.5, +147.1, +203.4 ps
     - +32.5, +194.3, +248.3 ps
   * - setup at SS, TT, FF, ECO revision
     - +10.7, +128.4, +184.8 ps
     - +12.8, +176.9, +228.5 ps
   * - hold at SS, TT, FF, base
     - +30.7, +17.9, +8.6 ps
     - +26.2, +13.3, +6.0 ps (``scan_en`` in the shift mode)
   * - clk registers at SS, skew
     - 258.1 to 297.0 ps, 38.9 ps
     - 256.5 to 297.9 ps, 41.3 ps
   * - bank clock pins at SS
     - 283.5 to 302.8 ps
     - 44.0 to 70.2 ps ahead of the registers' mean
   * - SLVT share, base and ECO revision
     - 1.24%, 3.01%
     - 1.37%, 2.82%
   * - instances touched by the ECO
     - 1,934 (1.77%)
     - 1,509 (1.46%)

Known limits
~~~~~~~~~~~~

- Power misses its targets: 134.8 mW in the base against 133.6, and
  139.0 mW in the ECO revision against 138.0. The hold cells gave
  back 2.2 mW, but the clock network takes 1.2 mW more than in release 1.1:
  the bank feeds' wires and the input leaves, which the balance steps down
  less. Both stand in signoff/pending.
- The repaired RTL's layout has 5,035 hold cells, against release 1.2's
  target of 4,800 (4,697 on release 1.1's RTL). It stands in signoff/pending.
- The thinnest hold is 6.0 ps at FF, on ``scan_en`` to a bus stage's SE pin
  in the shift mode, and 7.3 ps in the functional mode, against 8.6 ps in
  release 1.1, because hold is now repaired to 3 ps on the flow's extraction.
  The chip's flat timing should check the block's hold paths again.
- The beat checks' same-cycle references rest on what a context holds in each
  state. The bench covers them; no formal proof shows it.
- The change to the bank clocks has not had its change review by a reviewer
  with no part in it.
- The limits of release 1.1 below stand, but for the hold cells on the bus
  outputs, which are gone, and the two port faults, the untimed ``scan_en``
  and the ECO revision's missing bench runs, which are repaired.

Release 1.1
-----------

Release 1.1 is commit 6ee226012f19 (6ee2260) of the main branch. It
changes one rule of the scheduler and closes both revisions again from the new
synthesis. Its figures come from one ``make signoff SIGNOFF_FLAGS=--release``
of a clean checkout of that commit with an empty build folder
(runs/release_1_1.rst), which built the layouts of sign-off 6
(runs/signoff_06_whole.rst) byte for byte and matched their record. Release
1.0 stays buildable from its commit: check out ``b2eff1b`` in a clean clone
with its own build folder and run ``make signoff SIGNOFF_FLAGS=--release``, or
``make gds eco`` for the layouts alone.

What changed and why
~~~~~~~~~~~~~~~~~~~~

- The room rule. Release 1.0 let a non-root scan enter the network only when
  the totals queue had room for all its totals, counting the totals of earlier
  scans still in the network. A stored 16-beat scan behind another therefore
  waited until the last totals of that scan had left, 5 cycles after its last
  beat was read, so stored scans started 21 cycles apart instead of 16, and
  one lane ran at 37 cycles a scan instead of 32. The engine now also counts
  each parent credit it holds as a free slot, because a held credit sends a
  total in every cycle in which one is queued or pushed (*Mahogany-CSE design
  specification, Totals queue room*). Stored scans now follow each other 16
  cycles apart when the parent holds five credits beyond the queued totals,
  and the queue still never overflows, whatever the parent does with its
  credits. The change adds no register.
- Its checks. The pipeline model checks the new rule (``make model``), a
  formal proof on the RTL shows the queue bound and the order of totals at
  both lane settings (``make formal``), a review by someone with no part in
  the change found three faults in the documents, all fixed, and the
  testbench's ``stored_burst`` now passes and is a sign-off run, with the new
  run ``room_credits`` beside it.
- The layout. The clock tree's scripts changed where the new layout failed
  the clock tree check: a register that placement repair moves away from its
  leaf is moved to a nearer leaf, and the trunk repeaters of the strips stay
  halfway up. Repair inverters of the bus hop leave or join a band's group as
  they are placed, so the placed timing predicts the routed one again
  (-10.2 ps at SS against -210.8 ps). The scan chains now start above the
  south strip, so no chain begins at a bus stage register: in the first
  layout of release 1.1 (sign-off 5) the input from ``scan_in[0]`` into such
  a register held only 3.4 ps of hold at FF, and it now holds 44.8 ps.
- The hand-off SDC. Each revision now hands off a stand-alone SDC for each
  mode and corner, written by the timer from the constraints, with every
  value literal and each exception's reason beside it (*Mahogany-CSE
  integration notes, Hand-off constraints*).

Results
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Base, 0.98 ns
     - ECO revision, 0.94 ns
   * - sign-off verdict (release run)
     - SIGNOFF PASS, 28 checks passed
     - SIGNOFF PASS, 29 passed, frozen included
   * - own checks and equivalence with the RTL (release run)
     - all passed
     - all passed
   * - setup slack at SS, TT, FF
     - +33.5, +147.1, +203.4 ps
     - +10.7, +128.4, +184.8 ps
   * - hold slack at SS, TT, FF
     - +30.7, +17.9, +8.6 ps
     - +30.7, +17.9, +8.6 ps
   * - static drop, VDD and VSS (estimates)
     - 1.18%, 1.17%
     - 1.23%, 1.22%
   * - power at TT, workload run (estimate)
     - 136.2 mW
     - 140.6 mW
   * - SLVT share of the standard cells
     - 1.24%
     - 3.01%
   * - instances touched by the ECO
     - not applicable
     - 1,934 (1.77%)
   * - clk tree at SS, earliest to latest pin
     - 258.1 to 297.0 ps
     - 258.0 to 296.9 ps
   * - hold cells
     - 9,611
     - 9,615

Known limits
~~~~~~~~~~~~

- A register access whose valids fall with ``axi_aresetn`` after the slave has
  raised ready, and before the edge that would complete the handshake, is
  still taken: a write then acts on the register file with whatever the
  payload lines carry, and a read is answered. Both resets' rules of AXI4 and
  of *Mahogany-CSE interface, Clocks and resets* are broken. Repaired in
  release 1.2.
- A beat dropped for its own error, in the same cycle as other children's
  beats on its context, still sets the op or the length that they are checked
  against, so ``ERR_STATUS`` can show ``OP_MISMATCH`` or ``LENGTH`` for
  children that broke no rule. The real error stops the context in that cycle,
  so no result is wrong. Repaired in release 1.2.
- ``scan_en`` is timed in neither mode: the functional mode holds it at 0 and
  the shift mode at 1 by case analysis, so nothing bounds how long a tester
  must wait after changing it. Repaired in release 1.2.
- The 940 ps revision was signed off without two of the base's testbench
  runs, ``stored_burst+age_order`` and ``room_credits``: its design
  description's testbench list was a copy from before they were added. Its
  testbench, netlist simulations, coverage and mutants were judged without the
  runs of the totals queue room rule, of stored scans 16 cycles apart and of
  the oldest-first order of stored scans. The two-part equivalence covers the
  ECO's logic.
- The thinnest hold margin is 8.6 ps at FF in the base, on a scan link in
  chain 12 (8.1 ps on a scan link at release 1.0). The chip's flat timing
  should check the block's hold paths again.
- The layout tool's timer checks an output's hold against the late clock
  arrival of the register that the port delays refer to, and sign-off's
  timer against its early arrival, so the layout reads every output's hold
  at FF about 28 ps below sign-off. The flow therefore put 162 hold cells on
  84 bus output nets that sign-off does not need. They cost area, not timing,
  and stay in the layout (runs/signoff_06_whole.rst, Hold cells on the bus
  outputs).
- The SRAM macro has a typical-only Liberty view and no layout, so every path
  through a bank, the power and the static drop are estimates, and DRC and
  LVS treat it as a black box.
- The simulator always lets a synchronizer take two edges, so the three-edge
  case is stood in for by moving the testbench's checks.
- Sign-off's ``rtl`` check proves 20,160 of 20,447 registers' next states of
  the base against the RTL and leaves 287 in the context table and the
  scheduler to random runs. The project's two-part equivalence proves them
  only through the outputs, bank pins and clock gate pins they drive
  (runs/signoff_06_whole.rst, Compare points).
- Progress of the room rule (no deadlock) rests on the pipeline model, not on
  the formal proof of the RTL.
- Nothing is left in signoff/pending for either revision.

Release 1.0
-----------

Release 1.0 is commit b2eff1b221c5 (b2eff1b) of the main branch. Its
figures come from one ``make signoff SIGNOFF_FLAGS=--release`` of a clean
checkout of that commit with an empty build folder (runs/release_1_0.rst).

What the release contains
~~~~~~~~~~~~~~~~~~~~~~~~~

- The RTL of ``cse_top`` (``rtl/``), frozen at commit bdb1d4a, with
  ``LANES`` = 2, and its simulation model of the SRAM macro (``sim/``).
- The constraints of both modes, ``func`` and ``shift`` (``constraints/``).
- The flow from the RTL to the routed, filled and merged layout (``flow/``,
  with the tool steps in ``tools/``): synthesis, floorplan and power grid,
  scan insertion and stitching, placement, the designed clock trees, routing
  and GDS.
- Two revisions of one layout. The base closes at 0.98 ns. The ECO revision is
  a scripted round on the routed base (``eco/``) that swaps thresholds and
  sizes cells to close at 0.94 ns, with the base's outline, pins, macros,
  clock trees, scan chains and bus stages.
- The hand-off views of each revision (``make views``, ``make eco-views``):
  routed database, GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, the SDC
  of each mode and the SLVT cell list, and for the ECO revision the list of
  the cells its round changed (*Mahogany-CSE integration notes, Hand-off
  views*).
- The sign-off configurations of both revisions (``signoff/``) and the
  project's own checks (``checks/``): the four-state reset check, scan shift
  through the 16 chains, the clock tree bounds, the SLVT share, the instances
  that the ECO touched and the downsweep bound, each with cases that must
  fail.
- The testbench (``tb/``), the Python reference model and its generated
  cases and the two protocol models (``model/``), the checks' failing cases
  (``tests/cases/``) and the documents in ``doc/``.
- The records of the runs that decided something (``runs/``), with the table
  of runs.

Results
~~~~~~~

Both revisions signed off in the release run, each in a whole release run of
sign-off that ran every check with nothing open, and the project's own checks
and the equivalence of both routed netlists with the RTL passed on both
layouts.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base, 0.98 ns
     - ECO revision, 0.94 ns
   * - sign-off verdict
     - SIGNOFF PASS, 28 checks passed
     - SIGNOFF PASS, 29 checks passed (frozen included)
   * - setup slack at SS, TT, FF
     - +46.7, +174.3, +235.0 ps
     - +17.3, +153.0, +215.8 ps
   * - hold slack at SS, TT, FF
     - +28.2, +17.0, +8.1 ps
     - +28.2, +17.0, +8.1 ps
   * - static drop, VDD and VSS (estimates)
     - 1.02%, 1.03%
     - 1.06%, 1.07%
   * - power at TT, workload run (estimate)
     - 136.7 mW
     - 141.1 mW
   * - SLVT share of the standard cells
     - 1.21%
     - 1.98%
   * - instances touched by the ECO
     - not applicable
     - 883 (0.78%)
   * - clk tree at SS, earliest to latest pin
     - 257.3 to 297.9 ps
     - 257.1 to 297.8 ps

Known limits
~~~~~~~~~~~~

- A register access whose valids fall with ``axi_aresetn`` after the slave has
  raised ready, and before the edge that would complete the handshake, is
  still taken: a write then acts on the register file with whatever the
  payload lines carry, and a read is answered. Both resets' rules of AXI4 and
  of *Mahogany-CSE interface, Clocks and resets* are broken. Repaired in
  release 1.2.
- A beat dropped for its own error, in the same cycle as other children's
  beats on its context, still sets the op or the length that they are checked
  against, so ``ERR_STATUS`` can show ``OP_MISMATCH`` or ``LENGTH`` for
  children that broke no rule. The real error stops the context in that cycle,
  so no result is wrong. Repaired in release 1.2.
- ``scan_en`` is timed in neither mode: the functional mode holds it at 0 and
  the shift mode at 1 by case analysis, so nothing bounds how long a tester
  must wait after changing it. Repaired in release 1.2.
- The SRAM macro ``fakeram_256x128`` has a typical-only Liberty view and no
  layout. Its own delays are derated by 10% in place of 5% at every corner, so
  every path through a bank, the power (16 macros at about 5 mW each) and the
  static drop are estimates. Its GDS cell is empty, so DRC and LVS treat it as
  a black box.
- The simulator always lets a synchronizer take two edges. The testbench
  stands in for the three-edge case by moving its checks (a late capture), not
  by simulating it (*Mahogany-CSE design review*, the reset findings).
- Stored scans that follow each other start 21 cycles apart at two lanes,
  against the 16 cycles that one crossing takes, because a non-root context
  waits for room for all its totals in the totals queue. The testbench run
  ``stored_burst`` fails on this and is kept as a listed miss, outside the
  sign-off runs; the RTL was left as frozen (runs/lanes1_sustained_rate.rst).
- The placed WNS at SS is -210.8 ps, against an aim of 5% of the period,
  because a repair buffer of the bus hop is kept in the north band's group
  during legalization; the route stage repairs that path
  (runs/cts_03_designed_tree.rst).
- The insertion of the ``clk`` tree at SS reaches 297.9 ps, 2.1 ps under the
  specification's bound of 300 ps.
- The thinnest hold margin is at the fast corner on a scan link, 8.1 ps, so
  the chip's flat timing should check the block's hold paths again.
- The equivalence checker gives no answer on the routed netlists as they are,
  with the clock gate copies, so the project proves them in two parts: the
  copies merged back against the RTL, and each copy's enable against its
  gate's, register by register.
- Nothing is left in signoff/pending for either revision.
