Clock tree 2: the tree of sign-off 3, read stage by stage
=========================================================

This record reads the clock trees of the layout that sign-off 3 passed (layout of commit
cb9c63b, build/cse/final.def with the flow's own final.spef). The report comes from
flow/clock_report.tcl, which walks each tree from its port and times it at the slow corner with
the functional SDC, so every figure below is a late rising arrival with the 5% derate on. The
project's clock tree check read the same layout at 318.6 to 387.1 ps (skew 68.5 ps) with its
own extraction.

The tree was the builder's stock tree for clk, built over all 20,380 register clock pins with
the 96 clock gates where synthesis had left them, then the 16 banks hung on leaf nets by a
buffer at each clock pin, and axi_clk delayed at its root by ten BUFx4 to meet clk's mean.

Levels of clk
-------------

.. code-block:: text

   level  cells  masters                                      input arrival min / mean / max
       1      1  BUFx24:1                                        10.3     10.3     10.3
       2      1  BUFx24:1                                        58.8     58.8     58.8
       3      4  BUFx12:3 BUFx8:1                               110.2    113.9    115.7
       4      9  BUFx12:3 BUFx4:1 BUFx8:4 ICGx1:1               143.8    164.0    174.0
       5     19  BUFx12:10 BUFx24:1 BUFx4:1 BUFx8:1 ICGx1:6     170.2    205.8    233.5
       6    104  BUFx12:7 BUFx24:6 BUFx4:10 BUFx8:6 ICGx1:75    212.2    262.1    289.6
       7    241  BUFx12:82 BUFx24:68 BUFx4:19 BUFx8:58 ICGx1:14   263.0    304.7    343.5
       8    981  BUFx12:139 BUFx24:14 BUFx4:101 BUFx8:727       294.7    332.4    355.9
       9    120  BUFx12:18 BUFx4:14 BUFx8:88                    332.3    339.1    350.3
   sinks by cells ahead and clock gates ahead: count, arrival min / mean / max
     bank     depth  5 gates 0       1    322.3    322.3    322.3
     bank     depth  6 gates 0       9    370.5    373.7    377.3
     register depth  7 gates 0    1269    364.1    380.8    389.0
     bank     depth  7 gates 0       6    345.2    362.7    394.0
     register depth  7 gates 1    1050    343.2    352.8    356.0
     register depth  8 gates 0    1893    365.3    381.2    390.8
     register depth  8 gates 1   14226    348.8    371.1    396.5
     register depth  9 gates 1    1942    368.2    377.8    390.1
   clock gates: 96, at levels 4:1 5:6 6:75 7:14, sinks behind each min / mean / max 72.0 179.4 1536.0,
   arrival at CLK 170.8 259.1 281.5

The 17,218 gated registers, 84% of the sinks, see a gate at level 4 to 7 and two or three
buffers behind it. The 3,162 free registers see seven or eight buffers. Each gate stands where
placement put it, next to the logic of its enable in the middle column, while its sinks spread
over up to 225 um (the network's gate 2 sits at (121, 140) and drives 1,536 registers from
x = 27 to 202 um). Each gate therefore heads a subtree of its own that the builder balances only
coarsely against the free branches.

What sets the insertion
-----------------------

The latest sink is a receive buffer register of child 0 at the west edge:

.. code-block:: text

   latest sink g_child[0].u_ingress.g_slot[1].data[60]$_DFF_P_/CLK at (3.3, 223.2): 396.5 ps
       clkbuf_0_clk/A                          BUFx24    (132.0,   7.2)     10.3
       clkbuf_1_0__f_clk/A                     BUFx24    (131.7, 134.1)     58.8
       clkbuf_2_0__f_clk/A                     BUFx12    ( 91.8, 164.3)    114.2
       clkbuf_leaf_1_clk/A                     BUFx12    ( 77.1, 165.9)    151.8
       clkbuf_leaf_8_clk/A                     BUFx12    ( 49.9, 206.7)    218.8
       g_child[0].u_ingress.g_slot[1].u_gate.u_cell/CLK   ICGx1   ( 42.4, 214.8)   277.3
       clkbuf_0_g_child_0__u_ingress__0012_/A  BUFx24    ( 42.4, 215.1)    306.9
       clkbuf_leaf_0_g_child_0__u_ingress__0012_/A   BUFx8   (  6.8, 225.3)    352.4

Nine cells lie between the pin and the register, and in LVT at the slow corner each costs 37 to
67 ps with its wire. The gate's ICGx1 cannot drive more than one input, so the builder puts a
BUFx24 straight behind it, and two more levels fan its 141 registers out over 110 um. The
insertion is set by the number of levels, not by the distance: the pin is 230 um from this
register, which an M7 wire crosses in about 30 ps.

What sets the skew
------------------

The registers behind a gate at level 7 arrive at 343 to 356 ps, the free registers at 364 to
391 ps, and the bank that the tree reaches at level 5 at 322 ps. The earliest sinks are the
lockup latches behind the scheduler's copy gate, at 343 ps:

.. code-block:: text

   earliest sink scan_lockup_4/CLK at (14.1, 116.0): 343.2 ps
       clkbuf_0_clk/A                          BUFx24    (132.0,   7.2)     10.3
       clkbuf_1_0__f_clk/A                     BUFx24    (131.7, 134.1)     58.8
       clkbuf_leaf_0_clk/A                     BUFx12    ( 98.4,  77.9)    115.7
       u_scheduler.u_copy_gate.u_cell/CLK      ICGx1     (123.9, 114.3)    170.8
       clkbuf_0_u_scheduler__0221_/A           BUFx24    (123.9, 115.2)    201.7
       clkbuf_2_0__f_u_scheduler__0221_/A      BUFx12    ( 13.2, 120.0)    256.1
       clkbuf_leaf_4_u_scheduler__0221_/A      BUFx4     ( 15.9, 113.0)    306.5

So the skew comes from the gated branches and the bank feeds, which sit at other depths than the
free registers, not from distance. The mean over a 6 x 6 grid of the die stays within 359 to
391 ps everywhere.

axi_clk
-------

Its 71 registers sit at the south end of the middle column. Three levels of its own tree take
40 ps; the ten delay buffers at its root add 261 ps so that its mean (381 ps) meets clk's.

.. code-block:: text

   sinks by cells ahead and clock gates ahead: count, arrival min / mean / max
     register depth 13 gates 0      71    380.5    381.1    381.6

Costs
-----

scripts/hold_buffers.py counts the hold repair's cells on this layout by what they protect:

.. list-table::
   :header-rows: 1

   * - Class
     - Tree stage
     - Routed layout
   * - scan link
     - 8,511
     - 12,869
   * - input
     - 532
     - 1,015
   * - bank pin
     - 1,956
     - 2,221
   * - output
     - 0
     - 6
   * - other
     - 4,948
     - 7,898
   * - all
     - 15,947
     - 24,009

The scan links are most of them. Chains were stitched by location before the tree, so that two
neighbours in a chain often hang off different gates' subtrees. The earlier count of 24,006 in
the record of placement 9 was taken another way; this script reads 24,009 hold cells on the same
layout.

What was not checked: the report uses the flow's SPEF, not sign-off's extraction, and reads only
the rising edge at the slow corner.
