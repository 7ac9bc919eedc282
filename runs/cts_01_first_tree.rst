Clock tree 1: the first trees on placement 6
============================================

The clock tree stage (``make cts``, flow/cts.tcl) was run on the netlist that placement 7
started from (74,416 cells after synthesis), with the scan outputs now gated by ``scan_en``. It builds the clk and axi_clk trees with BUFx12, BUFx8 and
BUFx4 under a BUFx24 root, prices the clock wires on M5, puts the banks back on the register
tree, balances axi_clk to clk, reads the SDC again so that the port budgets follow the tree, and
repairs setup and hold at the slow and the fast corner. It writes build/cse/4_cts.odb, .def and
.v. The first four runs each failed on one thing, and each fix stayed in the script.

Bank clocks. With the banks hung straight on the nearest leaf, all eight partial banks landed on
one leaf and were clocked at 817 ps against about 380 ps at the registers, which gave -392 ps of
hold at the bank inputs and 17,890 hold buffers before the repair gave up. The bank clock pin is
at the far top corner of the bank, 100 to 165 um from the nearest ungated register of a partial
bank, so a leaf cannot drive it directly. Each bank now gets its own BUFx4 at the pin, fed from
the leaf's parent net or one of the three nets above it, whichever brings the bank nearest the
registers' mean latency. The sixteen banks came within 1 to 43 ps of that mean.

.. code-block:: text

   clock tree: g_child\[4\].u_offset_bank.u_macro fed from clknet_leaf_20_clk, 1.3 ps from the registers' mean of 380.4 ps
   clock tree: g_child\[1\].u_partial_bank.u_macro fed from clknet_leaf_7_clk, 42.6 ps from the registers' mean of 380.4 ps

Bus bands. The tree builder left the sixteen leaf buffers of each bus band near x = 96 um in the
middle column, up to 90 um from their registers, because legalization keeps cells that are not
in the band's group out of the band. That gave 178 to 198 ps of clock slew at the bus registers
and -101 ps of hold on the bus inputs. Clock buffers whose loads all lie in one band are now put
at the centre of their loads and join the band's group (flow/fence_buffers.tcl). A first version
also moved data buffers (1,684 in all, the repeaters of the bus hop among them), so it is limited
to clock nets, which moves 43. The partial banks' pin buffers, which sit just
under the north band, join that band as well.

axi_clk. Its 71 registers had a tree of 117 to 121 ps against 336 to 386 ps for clk. Ten BUFx4
are put in front of its root until the mean latencies are within half a buffer (375.9 ps against
375.5 ps of clk at the slow corner).

.. list-table::
   :header-rows: 1

   * - Figure, slow corner unless named
     - After the tree
     - After repair
   * - setup WNS
     - -150.8 ps
     - 0.2 ps
   * - setup TNS
     - -16,049 ps
     - 0
   * - hold WNS
     - -127.3 ps
     - 7.2 ps
   * - hold WNS, fast corner
     - -102.6 ps
     - 2.2 ps
   * - clock slew at registers and banks
     - 66.1 ps
     - 68.3 ps
   * - clk latency, early to late
     - 
     - 300.6 to 436.2 ps
   * - clk latency at the fast corner
     - 
     - 184.8 to 292.4 ps
   * - axi_clk latency, early to late
     - 
     - 333.3 to 381.5 ps
   * - standard cell area
     - 12,986 um2 at placement
     - 15,182 um2

Before repair the hold misses are almost all scan links (a flop's QN straight into the next SI)
and the bus inputs. Hold repair added 708 and then 17,618 buffers, which is most of the growth in
area. The latest clk registers are still those of the first bus stage (436.2 ps late-derated at
the slow corner), because their clock gate is fed from a leaf. The skew limits at the port
registers were not measured here.

The stage took 1 min 50 s on 8 threads with a peak of 1.97 GB. Its end checks (legal placement,
connected supplies, every register clocked) passed. The slew figure is at the slow corner. The
sign-off limit of 60 ps is at the typical corner, which this stage does not load.
