Mahogany-CSE release 1.0
========================

Release 1.0 is commit b2eff1b of this repository, tagged ``release-1.0``. Its
figures come from one ``make signoff SIGNOFF_FLAGS=--release`` of a clean
checkout of that commit with an empty build folder (runs/release_1_0.rst).

What the release contains
-------------------------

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
-------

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
------------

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
