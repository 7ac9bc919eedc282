Hold 1: banks clocked ahead, hold repaired once on the routed database
=====================================================================

Measurement 1 found that the release 1.1 base carried 9,611 hold cells where most ends needed
little or nothing: the bank pins read +80.7 ps of hold at FF in the median and the inputs +46.8
ps, against a need of a few ps, because of the layout's pads, the late bank clocks and three hold
passes. This run changes the clock tree, the hold repair and the output constraints. Each build
below ran from the synthesized netlist of release 1.1 (82,445 cells) with the placement of run
place_11 unchanged, on 8 threads, in 2 to 3 minutes; the last one is commit 8d9030e, whose
``make gds`` gave the same DEF byte for byte.

Attempts
--------

Figures at SS from the clock tree check (``checks/clock_tree.py``) on the routed layout, and hold
cells from ``scripts/hold_buffers.py``. The bound on the registers is 300 ps of insertion and
49 ps of skew.

.. list-table::
   :header-rows: 1

   * - Build
     - Change
     - clk registers (ps)
     - Banks ahead of the mean (ps)
     - Hold cells
   * - 1
     - bank rows on the core's centre buffer, hold to 0 ps on the global routes and to 3 ps after routing
     - 265 to 323.6, skew 77.8 with the banks
     - not read
     - 6,811
   * - 2
     - bank rows on a third centre buffer
     - to 324.5
     - not read
     - 6,608
   * - 3
     - a root of the banks' own at the pin
     - 265.4 to 313.0
     - 42.7 to 56.2
     - 7,115
   * - 4
     - bank buffers on the nearest top branch of the core
     - 261.0 to 313.3
     - 32.5 to 65.5
     - 6,329
   * - 5
     - as 4, through feed buffers
     - 262.0 to 309.1
     - 5.6 to 52.9
     - 7,258
   * - 6
     - bank buffers split with their regions, then moved to feeds on the top branches' outputs
     - 260.4 to 297.2
     - 14.6 to 51.7
     - 7,882
   * - 7
     - as 6, no hold repair on the global routes
     - not read
     - not read
     - 6,182
   * - 8
     - as 7, input registers' leaves aimed at their mean
     - 256.4 to 293.9
     - 16.7 to 50.7
     - 5,747
   * - 9 (8d9030e)
     - feeds on the top branches' inputs, input leaves 15 ps ahead
     - 260.2 to 297.1, skew 37.0
     - 47.3 to 66.6
     - 4,664

What each one showed:

- Builds 1 and 2 loaded the trunk with the banks' long wires, and every register leaf came 17 to
  24 ps later, over the 300 ps bound.
- Build 3's second root shared the clock pin, whose driver is a BUFx2 by the constraints, so the
  main root's output came 10 ps later (39.4 to 49.4 ps at SS). Its banks were early at SS but not
  at FF: their tree's long wires do not speed up there, and the worst bank input was clocked at
  185.6 ps against its launching register's 172.0 ps.
- Builds 4 and 5 hung the north row's banks on branches of the core 115 um away, which made the
  registers behind those branches 5 ps later, or took the banks out of the north strip's split
  and left one of its leaves at 317 ps.
- Build 6 keeps every branch where it stood and so the registers where they were, but its feeds,
  on the top branches' outputs, put the north row only 15 ps ahead.
- Build 7 showed that the hold passes on the global routes added cells that routing did not need:
  1,700 fewer with one pass after routing.
- The inputs still took about 4,300 cells, because their registers were clocked 33 ps after the
  inputs' data at FF in the median. Build 8 aimed those leaves at their mean, 6.5 ps earlier, and
  build 9 at 15 ps ahead of the other leaves' target.

The change
----------

- Bank clocks (``flow/clock_trunk.tcl``). The bank buffers are split and placed with their
  region's leaves as before. Each then moves to a feed buffer beside the top branch buffer above
  it, which takes that buffer's own input: the north row's eight behind the north strip's
  repeater, the south row's behind the core's top branches. The balance
  (``flow/clock_balance.tcl``) aims the bank leaves 60 ps ahead of the register leaves' target.
- Input registers. The 8,472 registers within four cells of a data input get their own balance
  target, 15 ps ahead of the others'.
- Hold repair. The clock tree stage and the global routes no longer repair hold. A new stage,
  ``flow/hold.tcl``, extracts the routed database, repairs hold to 3 ps with the delay cells,
  repairs slew and load with the usual margin, repairs hold again, legalizes only the changed
  cells and routes their nets again.
- Pads. The input pad (20 ps) and the bank pad (30 ps) are gone from the constraints and the
  settings; measurement 1 showed that they covered no difference between the timers.
- Bus outputs. The layout's constraints check the bus outputs' hold 25 ps earlier
  (``BUS_OUTPUT_HOLD_CREDIT_PS``), under the 27.8 ps that its timer read them below sign-off.
  Sign-off reads the constraints with it at 0.
- The clock tree check judges the registers' insertion and skew, and the bank pins' advance
  against a window of 20 to 100 ps ahead of the registers' mean (``checks/limits.toml``).

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure, flow's own reading
     - Release 1.1 (place_11)
     - Build 9
   * - hold cells (scan, input, bank, output, other)
     - 9,611 (254, 636, 3,945, 162, 4,614)
     - 4,664 (237, 1,130, 235, 3, 3,059)
   * - standard cell area, instances
     - 16,579.0 um2, 114,740
     - 16,059.5 um2, 108,084
   * - setup at SS, hold at FF after routing
     - +25.2 ps, -13.4 ps
     - +26.0 ps, +4.9 ps
   * - global route overflow
     - 6
     - 0
   * - clk registers at SS, skew
     - 258.1 to 297.0 ps, 38.9 ps
     - 260.2 to 297.1 ps, 37.0 ps
   * - bank pins at SS
     - 283.5 to 302.8 ps
     - 218.5 to 237.8 ps, 47.3 to 66.6 ps ahead of the mean
   * - axi_clk at SS, means apart
     - 264.3 to 277.1 ps, 10.6 ps
     - 266.1 to 278.7 ps, 9.4 ps
   * - ECO round at 940 ps
     - 1,934 instances (1.77%)
     - 1,369 instances (1.33%)

The flow's hold of -13.4 ps in release 1.1 was its reading of a bank pin with the 30 ps pad on;
sign-off read +8.6 ps there. ``make hold-paths`` on build 9 read, at FF with sign-off's timer:

.. code-block:: text

   class        ends  cells slack min    p10 median delay med without min median    p90 skew med
   bank pin      239    455      17.3   21.8   41.8      34.9        -6.7    6.7   34.2    -38.5
   input        7668   3778       9.7   20.6   30.5      38.2       -31.2   -9.0    8.4     28.9
   other         151    184      14.7   20.1   26.2      12.2        -9.1    9.8   15.6      3.1
   output          2      4      60.1   60.1   60.5      36.4        24.0   24.1   24.0      0.0
   scan link     202    236      10.5   16.7   22.7      14.6       -13.7    7.0   10.7     -1.1

The bank pins need at most 6.7 ps from cells now, against 32.6 ps. The inputs still hold most of
the cells, a median 9 ps short without them: their registers are still clocked 29 ps after their
data at FF in the median, which is the derates' spread on the tree and the registers' place in
it. On the same parasitics both timers read the same hold at the bank, input, scan and register
ends (median 0.0 ps). Whether sign-off's own extraction agrees is read by the whole sign-off run
of this layout (run signoff_07).
