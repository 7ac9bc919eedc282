Sign-off 3: the whole run on the layout of placement 9
======================================================

The third whole run (``signoff run signoff/cse.toml --record``) judged the layout
that ``make gds`` built from a clean checkout of commit cb9c63b in 3 min 12 s on
8 threads, synthesis included: the frozen RTL, the placement of runs/place_09
with the bus outputs at their registers and a setup repair at placement, the
scan output cells at their ports, and the hold plan of that record. The run
took 107 minutes, of which the timing audit of exceptions, port budgets and
clocks took about 53, and it wrote the first rows of ``runs/signoff.csv``. The
checkout had moved to commit 1c82575 before the run started, which changed only
the run records and signoff/pending.

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  ir           2 of 2 items passed
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS cse: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Sign-off 2
     - Sign-off 3
   * - setup WNS, func, SS
     - 22.5 ps
     - 25.6 ps
   * - hold WNS, func, SS, TT and FF
     - 45.9, 31.8, 15.2 ps
     - 22.2, 12.1, 5.6 ps
   * - electrical misses
     - 4 slew pins (scan output buffers)
     - none
   * - static drop, VDD and VSS
     - 0.84%, 0.95%
     - 0.88%, 0.90% (estimates: the SRAM view is typical only)
   * - power at TT
     - 136.5 mW
     - 131.0 mW (estimate, with 83.8 mW in the macros)
   * - standard cell area
     - 20,026 um2
     - 17,279 um2
   * - clock skew at port registers, sign-off's clocks check
     - passed
     - 50.3 ps of skew, 24.0 ps of port skew, passed

Hold at FF is now the thinnest margin, 5.6 ps on a parent link register. The flow's own timing
read 5.1 ps there, so the flow and sign-off agree on it.

The project's own checks ran on the same layout (``make own-checks``, 5 min 28 s). The four-state
reset check passed on the RTL, the synthesized and the routed netlist, the SLVT share was 0%, the
scan shift passed through all 16 chains of the routed netlist, which now run through hold
buffers and inverter pairs, and the downsweep bound held at 4 cycles. The clock tree check
failed on its own bounds again:

.. code-block:: text

   FIGURE clock_insertion_max_clk_ps 387.1
   FIGURE clock_skew_clk_ps 68.5
   FIGURE clock_insertion_max_axi_clk_ps 376.9
   FIGURE clock_tree_offset_ps -14.1
   CLOCK TREE FAIL

The trees agree in mean within 14.1 ps, inside the 30 ps bound. The insertion and skew bounds
are the project's own and stay open in signoff/pending.
