Route 4: both revisions again from the synthesis of the room rule
==================================================================

The room rule that counts held parent credits (*Mahogany-CSE design specification, Totals
queue room*) changed the scheduler, so both revisions were built again from a new synthesis,
with the outline, floorplan, pin order, macro places, power grid, clock structure and limits of
release 1.0. Two reports called for changes on the way, both in the clock tree's scripts, and the
placement's band groups were mended as placement 10 describes. All figures below come from
``make gds`` and ``make eco`` on 8 threads at commit cd4c6a7 (the layout files are unchanged
from there to the commit that the README names), unless a line names another source.

Synthesis
---------

The new synthesis has 82,445 cells and 20,446 registers, against 82,600 and 20,446 at release
1.0. The rule adds no register. The scheduler came to 3,820 cells in the block against 3,858,
and synthesized alone for area to 4,034 cells against 4,094, so its cost is lost among the
synthesis's other choices. The estimate's worst slack is -127.0 ps against -201.9 ps.

What the first layout showed
----------------------------

The first layout of the new netlist, on the release 1.0 flow with placement 10's regrouping,
failed the clock tree check:

.. code-block:: text

   clk          20391    253.5    307.9    280.8     54.3
   clock tree: clk insertion delay 307.9 ps is above 300 ps
   clock tree: clk skew 54.3 ps is above 49 ps

One sink stood 12 ps behind all others. ``u_prefix_network.stage_1[54]`` was at (29.4, 148.9)
next to its leaf gate copy ``u_prefix_network.u_gate_1.u_cell_leaf_11`` when the leaves were cut
after global placement, and the placement's setup repair took it to (90.3, 75.1), 135 um away,
where it drew 79 ps of clock slew. Since then ``flow/clock_leaves.tcl`` checks every register
after the placement's legalization and moves one that lies farther from its leaf than a leaf's
span to the nearest leaf of the same gate or clock with room, or gives it a copy of its own. On
this netlist that is one sink and one new copy:

.. code-block:: text

   clock leaves: 1 sinks moved to a nearer leaf, 1 new leaf cells

The next layout then read 305.4 ps, with the bus stage one registers of the north strip last.
Their leaves came down a feed whose repeater stood beside the strip's top buffer instead of
halfway up, because the band pull had moved it to its one load. That is the cause that placement
10 found on the release netlist, and its fix (the pull leaves clock buffers where the tree
scripts put them) took the latest pin to 295.5 ps. The new copy is named as the other copies
are, so the two-part equivalence merges it back, and ``make equiv-final`` passed.

Before and after
----------------

Hold at FF on the flow's extraction has the bank pad of 30 ps on, and sign-off reads it without
the pad. Cells are the instances before fill at the route stage.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1 layout
   * - synthesis: cells, registers
     - 82,600, 20,446
     - 82,445, 20,446
   * - placed WNS, TNS at SS
     - -210.8, -1,049 ps
     - -10.2, -51.3 ps
   * - placement's global route WNS
     - -24.7 ps
     - -13.2 ps
   * - setup after the tree stage, flow
     - +11.6 ps
     - +5.4 ps
   * - routed setup at SS, flow
     - +37.6 ps
     - +31.7 ps
   * - routed hold at SS, FF, flow
     - +28.8, -3.2 ps
     - +20.5, -8.2 ps
   * - clk insertion and skew, own check
     - 257.3 to 297.9, 40.7 ps
     - 255.2 to 295.5, 40.3 ps
   * - axi_clk insertion, means apart, own check
     - 275.3 to 281.7, 2.2 ps
     - 265.0 to 277.7, 7.2 ps
   * - cells, cell area
     - 118,879, 16,955.9 um2
     - 113,772, 16,558.9 um2
   * - hold cells: scan link / input / bank pin / output / other
     - 241 / 565 / 5,526 / 27 / 5,493
     - 252 / 597 / 3,953 / 1 / 4,690
   * - hold cells in all
     - 11,852
     - 9,493
   * - router violations
     - 0
     - 0
   * - ECO round at 0.94 ns, flow
     - 881 SLVT swaps, 1 resize, 1 hold cell, +15.1 ps
     - 766 SLVT swaps, 6 resized or added, +15.3 ps
   * - ECO instances touched, own check
     - 883 (0.78%)
     - 788 (0.73% of 108,276)
   * - SLVT share, base and ECO
     - 1.21%, 1.98%
     - 1.25%, 1.96%

The placed timing is again within 5% of the period (-49 ps), and the placement's worst path is a
bank read into the prefix network (``g_child[5].u_partial_bank.u_macro`` to
``u_prefix_network.stage_1[383]``), which the tree stage repairs. The bus outputs, which took 269
hold cells in placement 10's layout of the release netlist, take one here.

What failed or stayed unchecked
-------------------------------

- The flow reads hold at FF at -8.2 ps with the bank pad, 5 ps worse than release 1.0's, on a
  bank address pin. Sign-off reads bank pins without the pad.
- The scan link hold at FF was not changed. Placement 10 traces release 1.0's 8.1 ps link to a
  leaf change of the chain order behind the heavier of two branch ends. The chains are stitched
  at placement, before the tree gives the leaves their arrivals.
- The repeaters of core_1 and core_3, 107 and 109 um from the centre, were left as they are.
