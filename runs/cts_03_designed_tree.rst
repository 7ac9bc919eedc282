Clock tree 3: a designed tree, and the scan chains behind it
============================================================

Clock tree 2 found that the stock tree's insertion came from its depth (nine cells, each 37 to
67 ps at the slow corner) and its skew from the gated branches, which sit at other depths than
the free registers. This record follows the designs that were tried on the same RTL, outline and
floorplan, each judged at the tree stage and most of them after routing. Figures are late rising
arrivals at the slow corner, from flow/clock_report.tcl at the tree stage (placement estimate,
clock wires priced on M5) and from the project's clock tree check on the routed layout.

Designs
-------

A. Gate copies at the leaves, the builder above them. The sinks of each clock gate are cut into
clusters of at most 28 sinks by location, and each cluster gets its own copy of the gate at its
centre (flow/clock_leaves.tcl). The free registers get a leaf buffer per cluster and each bank a
buffer at its pin. The builder then only builds the tree from the ports to the leaf cells. With a
span of 24 um the interleaved receive buffer slots gave 1,358 leaf gates of 13 sinks on average.
The builder made nine levels above them, with detours to balance their loads:

.. code-block:: text

   CTS-0901  Latency 336.5 - 417.0 ps, skew 80.5 ps, largest slew at a register 139.9 ps
   clkbuf_5_0_0_clk (39.6, 231.3) -> clkbuf_6_1__f_clk (96.0, 315.5) -> clkbuf_leaf_14_clk (36.1, 227.2)

With ``-no_insertion_delay`` and clusters of 8 it reached 346.5 to 428.8 ps. Both are worse than
the stock tree, so the builder was dropped above the leaves.

B. A scripted tree in LVT. flow/clock_trunk.tcl puts a root buffer at the pin, splits the leaf
cells into equal counts across the longer side of their area, and puts each buffer at the centre
of what it drives, so every leaf sits behind the same number of buffers. Splits of 2, 4, 4 and 4
gave 355 to 474 ps. Two faults showed in the paths: buffers whose centre fell on a macro row were
legalized up to 100 um away (the script now moves them to the nearest free row), and one branch
served leaves of the north strip and of the band across the partial bank row. Every stage, a
BUFx24 driving one branch, took 41 to 60 ps in LVT.

C. The same tree with regions and SLVT cells. The strips north and south of the macro rows get
branches of their own (splits 1, 2 and 4) next to the band's (4, 4 and 8), with one centre
buffer for the band and one for both strips, so that no buffer drives the 550 um that a single
centre would. The tree's cells are SLVT. The requirements allow SLVT for up to 28% of the cells,
and the tree uses 1,348 of 116,000 (1.2%). On B's layout the swap alone moved the mean from
385 to 335 ps. Before balance the sinks spread over 315 to 367 ps.

Balance. flow/clock_balance.tcl then steps each leaf down in size while its sinks' mean arrival
lies more than 6 ps ahead of its clock's target (the arrival that nine leaves in ten reach), and
back up while it lies behind. A first version chased the latest leaf, which rose as the others
shrank, and took 921 gates down to ICGx2 at 131 ps of clock slew. With a fixed target and
ladders that end at ICGx4 and BUFx4f it gave 297.5 to 352.4 ps at the tree stage. Smaller leaves
also load the branches less, which took the leaves' input arrival down by 14 ps on the mean.

D. Variants of C that were rejected:

- two centre buffers for the band: the trunk had to reach two points 45 um off the middle, and
  the leaves arrived at 314 to 366 ps before balance, against 289 to 337 ps,
- bank buffers in the band below each partial bank, so that the banks join the band's branches:
  the buffer's 90 um wire across the bank took the banks to 339 to 395 ps and raised the bank
  pins' hold cells from 2,521 to 4,156.

Routed results
--------------

C was routed in the flow. Its trunk runs on M7 up the middle column with M6 jogs, which the
router chose within the clock nets' M5 to M7. The first routed layout (C1) passed the clock tree
check for clk at 247.0 to 294.1 ps, and a first sign-off slack run on it failed hold at the fast
corner on 29 bank inputs:

.. code-block:: text

   fail hold/func/FF: -0.013126 ns (at least 0), u_scheduler.partial_addr[15]$_DFF_P_/QN to
        g_child[1].u_partial_bank.u_macro/addr_in[7]; 29 of 44104 endpoints miss
   clock at the launching register  0.1681 ns (band branch)
   clock at the bank               0.2185 ns (north strip branch)

The strips' branches carry 150 um wires from the centre, whose delay the fast corner hardly
shortens, so the partial banks were clocked 50 ps after the band's registers there while the
two were balanced at the slow corner. The flow had read that path at -0.8 ps on its own
extraction and at +10 ps on the global routes that hold is repaired on. Three changes followed:

- a repeater halfway on every branch wire over 100 um, the two strip feeds,
- a hold pad of 30 ps on the bank clock pins in the layout's constraints (``BANK_HOLD_PAD_PS``,
  which sign-off leaves at 0), for the 32 ps that the global routes and the flow's extraction
  read those paths better than sign-off,
- the last hold repair of the route stage after the last slew repair, because the slew repair
  had sized up the bank inputs' hold cells and undone 19 ps of hold.

axi_clk. Its delay buffers are set on the placement estimate, which prices clk's long wires at
M5. On the global routes clk came out 20 to 37 ps faster, so axi_clk was late and its insertion
reached 326 ps (302.8 ps after a rebalance that rounded to the nearest buffer). The route stage
now takes out or adds buffers on the global routes' reading and leaves axi_clk up to one buffer
early.

.. list-table::
   :header-rows: 1

   * - Figure
     - Stock tree (sign-off 3)
     - C1
     - C2 (layout of commit f03121a)
   * - clk insertion, routed, own check
     - 387.1 ps
     - 294.1 ps
     - 297.9 ps
   * - clk skew, routed, own check
     - 68.5 ps
     - 47.2 ps
     - 40.7 ps
   * - axi_clk insertion, routed
     - 376.9 ps
     - 279.9 ps
     - 281.7 ps
   * - mean of clk minus mean of axi_clk
     - 14.1 ps
     - -1.4 ps
     - 2.2 ps
   * - clock tree cells (clk)
     - 1,480
     - 1,348
     - 1,352
   * - hold cells: scan link / input / bank pin / output / other
     - 12,869 / 1,015 / 2,221 / 6 / 7,898
     - 233 / 1,444 / 2,521 / 412 / 5,639
     - 241 / 565 / 5,526 / 27 / 5,493
   * - hold cells in all
     - 24,009
     - 10,249
     - 11,852
   * - setup and hold at SS, flow's extraction
     - +11.2, +20.9 ps
     - +33.5, +28.4 ps
     - +37.6, +28.8 ps
   * - hold at FF, flow's extraction (C2 with the bank pad on)
     - +5.1 ps
     - -0.8 ps
     - -3.2 ps, a bank pin
   * - cell area without fill
     - 17,278.8 um2
     - 16,554.6 um2
     - 16,955.9 um2

Scan chains
-----------

The chains are now stitched after the leaves exist: the leaves follow a snake over the die in
16 um strips and the flops of each leaf a finer snake, and the order is cut into 16 chains of
1,277 or 1,278 flops. Consecutive flops share their leaf except where the order passes from one
leaf to the next, about 1,160 times. The lockup latches went from 5 to 4 in C2, and the
floorplan check and the scan shift check still find every chain intact.

The hold need was read as in placement 9: a copy of the tree stage, stopped before its repair on
C2's placement, read the hold slack of every register input at the fast corner.

.. code-block:: text

   margin  corner  scan links (SI)          other register inputs
   stock tree, placement 9
   10 ps   FF       8,387 ends,  62,287 ps   6,216 ends, 184,623 ps
   30 ps   FF      18,636 ends, 345,804 ps  11,634 ends, 358,454 ps
   designed tree, C2
   10 ps   FF         127 ends,     705 ps  10,298 ends, 415,577 ps
   30 ps   FF      17,971 ends, 199,651 ps  11,847 ends, 632,484 ps

At the 10 ps that the flow aims at, the scan links now need almost nothing: a flop's own
clock-to-output covers a link within one leaf. At 30 ps nearly every link would still need
delay, so the margin stays at 10 ps. The other register inputs need more than before. On an
earlier layout of design C most of their hold cells fed data inputs of registers under
``g_child`` (5,754 of 8,965 at the tree stage), which suggests the receive buffer slots, but the
cause was not traced. Scan-link hold cells fell from 12,869 to 241 on the routed layout.

Equivalence
-----------

Sign-off's equivalence check passed C1's and C2's routed netlists (6 of 6 items). The project's
own checker gave no answer (exit 2, after 16 to 17 minutes) on C1's routed netlist with its gate
copies, in every job setting tried: mode replace as before, with ``cloned_gates: allow``, with
clock gates read as enables, and without the synthesis hints. A scratch copy of the netlist with
every gate copy merged back into its gate, its registers moved to the gate's output, was proved
equivalent in 34 s. That merge takes each copy's enable as equal to its gate's without proof,
and it cannot be made structurally: the placement's repair rebuilt the enable logic of some
copies or gates (one gate's enable became an AND2 of the synthesized AND3 and a new AND2, where
its copies keep the synthesized net), so their enables differ in structure, not in function.

The proof of a layout netlist is therefore made in two parts (``scripts/gate_copies.py``). The
netlist with the copies merged is proved against the RTL, after the script has checked that every
copy takes its clock and test enable from its gate's sources through buffers. Two further copies
of the netlist carry one new output per gate copy, the copy's enable in one and its gate's enable
in the other, and are proved equal register by register. On C2 both parts passed for the placed
netlist (37 s for both), the routed one and the ECO trial's. With one output given another
gate's enable the second part fails (NOT-EQUIVALENT), and a copy whose clock was moved to
``axi_aclk`` stops the merge.

Placement
---------

C2's placement reads -210.8 ps at SS (TNS -1,049 ps), against +22.7 ps in placement 9, while its
global route reads -24.7 ps and the routed layout +37.6 ps. The miss is one bit of the bus hop:

.. code-block:: text

   u_bus_pipe.stage1_data[52] (26.6, 320.5) -> rebuffer3187 (90.3, 316.4) -> rebuffer3186 (27.1, 214.7)
     -> u_bus_pipe._1221_ (27.3, 144.7) -> rebuffer3185 (27.2, 317.8) -> u_bus_pipe.stage2_data[52] (27.0, 5.1)
   rebuffer3185 INVx2, 54.7 fF, 356.8 ps of slew, member of the group bus_stage1

The placement's setup repair ended at -7.2 ps, and the legalization after it moved one cell by
225 um. The repair's inverter ``rebuffer3185``, which drives the stage two register at the south
edge, is a member of the north band's group, and legalization keeps a group's members inside its
band, so it stands in the north strip. 329 repair buffers are members of a band's group in C2, and 330 were in the
layout of sign-off 3, so the mechanism is older than the tree. The route stage repairs the path.
The fix, taking repair buffers that lie outside their band out of its group before legalization,
changes the placement and was not made in this closure.

What failed or stayed unchecked: C2's insertion of 297.9 ps leaves 2 ps under the bound, so a
change to the netlist or placement can undo it. The margins are the flow's and the own check's
extraction, not sign-off's. The hold cell count of C2 is 1.3% under half of the stock tree's.
