Placement 10: repeaters at the band edges, and the strip feeds' repeaters
=========================================================================

The two bus stages are fenced into the strips north and south of the macro rows, and
legalization keeps every member of a band's group inside its band and every other cell out of
it. Release 1.0 placed at -210.8 ps at SS, because one inverter of the bus hop was a member of
the wrong band. This run finds how it got there, changes the group of such cells before each
legalization, and then follows the clock tree's thin insertion margin, which the new placement
broke, to the strip feeds' repeaters. All runs are ``make gds`` from the synthesized netlist of
release 1.0 (82,600 cells) on 8 threads. The release figures below come from a rebuild of commit
423c640, whose final DEF is that of the release run byte for byte.

How a hop inverter joins the north band
---------------------------------------

The release placement's worst path is bit 52 of the hop:

.. code-block:: text

   u_bus_pipe.stage1_data[52] (26.6, 320.5) -> rebuffer3187 (90.3, 316.4) -> rebuffer3186 (27.1, 214.7)
     -> u_bus_pipe._1221_ (27.3, 144.7) -> rebuffer3185 (27.2, 317.8) -> u_bus_pipe.stage2_data[52] (27.0, 5.1)
     54.7  356.8  301.1  810.6 ^ rebuffer3185/Y (INVx2_ASAP7_75t_L)
                       -210.8   slack (VIOLATED)

We read the group of every cell of that chain on the saved databases of the placement stage. In
the floorplan the bit is one inverter, ``_1221_``, between the two registers. After the
timing-driven global placement (``2_global.odb``) 326 repair cells are members of
``bus_stage1``, and every one of them is driven by a stage one register and drives a cell outside
the band: the placer's last repair, which keeps its buffers, gives a new buffer its driver's
group. For bit 52 that cell is ``rebuffer3185``, at (27.8, 320.1) next to its register, where it
belongs. The placement's setup repair then rebuilt the hop (644 cones rebuilt, 1,757 buffers
taken out and 1,714 put in) and reused the instances in another order. In a copy of the stage
stopped before legalization, ``rebuffer3185`` stands at the far end, in front of the stage two
register at (27.2, 92.9), still a member of ``bus_stage1``. Legalization took it 225 um north
into the strip. The new head of the chain, ``rebuffer3187``, stood inside the north band but was
no member, so legalization pushed it 66 um sideways to the nearest row outside the band.

Our own scripts did not add these cells. ``pull_into_fences`` only takes buffers whose driver and
loads all lie in one band, and ``pull_bus_outputs`` only the cells between a bus output and its
register. The copy held 328 repair cells in the bands before legalization: 316 inverters and
buffers at their stage one registers, one in the south band, and 11 members outside their band,
5 of them in front of a stage two register.

Fix
---

Before each legalization that follows a repair (placement, tree and route stages),
``regroup_band_repeaters`` in ``flow/fence_buffers.tcl`` looks at every buffer and inverter on a
data net. One that joins a band's cells to cells outside the band, or that is a member without
any neighbour in its band, is a member of a band exactly while the repair has placed it inside
that band's region. It leaves or joins the group to match. Cells whose driver and loads all lie
in one band stay with ``pull_into_fences``, which now runs after it. The rule asks the database,
not names, so it applies to any new synthesis. It changes no connection, and the placed netlist
is the release's byte for byte. At placement it moved 11 cells out of the bands and 69 in:

.. code-block:: text

   repair: 11 repeaters left the bus bands, 69 joined them
   repair: 6 buffers moved into the bus bands
   placement: worst slack max -26.15 tns max -214.38

The legalization's largest move fell from 225.1 to 88.8 um. Bit 52 now reads +505.3 ps at
placement (``rebuffer3185`` drives 15.8 fF at 122.6 ps of slew), and the worst hop end +342.3 ps.
The placement's worst path is now a bank read into an egress register
(``g_child[6].u_offset_bank.u_macro`` to ``g_child[6].u_egress.tx_data[121]``, -26.2 ps), which
the tree stage repairs.

The clock insertion margin
--------------------------

With the new placement the routed layout failed the clock tree check at 300.3 ps, and at
304.2 ps in the first run of the fix, which pulled before regrouping. We listed the latest sinks
of that run with their leaves and the buffers above them (OpenROAD on the check's own
extraction):

.. code-block:: text

   304.2 u_bus_pipe.stage1_data[184]$_DFF_P_/CLK (90,322)
       u_bus_pipe.u_stage1_gate.u_cell_leaf_6 ICGx8DC_SL (86,319) in 278.8 out 303.2 fo 28
       clock_branch_clk_north_0 BUFx24_SL (123,319) in 177.6 out 204.7
       clock_branch_clk_north_0_repeater BUFx24_SL (123,319) in 142.3 out 177.5
       clock_centre_clk_north_south_0 BUFx24_SL (122,163) in 71.0 out 112.7

The latest sinks are the strips' leaves, all of them at the fastest size of their ladder, so the
balance could not speed them up. ``clock_trunk.tcl`` puts each strip feed's repeater halfway, at
(122.6, 240.6) and (122.6, 84.3), but ``pull_into_fences`` also moved every clock buffer whose
loads all lie in one band, and a repeater's one load is the strip's top branch buffer. It was put
beside that buffer, so the centre buffer drove the 156 um feed alone (29.6 ps of wire) and the
repeater added 35 ps. The release layout is the same: its 297.9 ps sink is
``u_bus_pipe.stage2_data[432]``, under the south strip's repeater at (123, 5). The pull now leaves
clock buffers where the tree scripts put them (commit ac8d92e), and the latest leaves of each top
branch now lie within 5 ps of one another:

.. list-table::
   :header-rows: 1

   * - Top branch (leaves)
     - Latest and mean, first run of the fix
     - Latest and mean, B below
   * - north strip, repeater (28)
     - 304.2, 298.7 ps
     - 295.3, 287.3 ps
   * - south strip, repeater (22)
     - 302.3, 299.1 ps
     - 290.9, 286.4 ps
   * - core_3, repeater (282)
     - 297.6, 285.1 ps
     - 295.3, 285.0 ps
   * - core_1, repeater (281)
     - 294.7, 284.7 ps
     - 295.1, 284.2 ps
   * - core_0 (281)
     - 295.9, 276.0 ps
     - 295.1, 278.6 ps
   * - core_2 (281)
     - 292.7, 275.1 ps
     - 294.6, 280.1 ps

The insertion is now set by the balance target (the arrival that nine leaves in ten reach before
balance, 321.5 ps on the placement estimate) and no longer by the strips. Note that core_1 and
core_3 lie 107 and 109 um from the centre, over the 100 um repeater span, so half of the band's
leaves also sit behind a repeater and one buffer more than core_0 and core_2. We left that
alone, because without those repeaters the strips would again be a stage behind the rest.

Results
-------

Hold at FF on the flow's extraction has the bank pad of 30 ps on. Cells are the instances before
fill at the route stage.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - A: regrouped (217e21e)
     - B: A and repeaters halfway (ac8d92e)
   * - placed WNS, TNS at SS
     - -210.8, -1,049 ps
     - -26.2, -214 ps
     - -26.2, -214 ps
   * - placement's global route WNS
     - -24.7 ps
     - -12.7 ps
     - -12.7 ps
   * - setup after the tree stage
     - +11.6 ps
     - +16.6 ps
     - +7.8 ps
   * - setup at the route stage's first global route
     - +19.6 ps
     - +0.7 ps
     - +11.2 ps
   * - routed setup at SS
     - +37.6 ps
     - +29.3 ps
     - +26.9 ps
   * - routed hold at SS, FF
     - +28.8, -3.2 ps
     - +31.5, -11.4 ps
     - +30.3, -12.7 ps
   * - clk insertion and skew, own check
     - 257.3 to 297.9, 40.7 ps
     - 260.4 to 300.3, 39.9 ps (fails)
     - 260.4 to 295.4, 34.9 ps
   * - axi_clk insertion, means apart
     - 275.3 to 281.7, 2.2 ps
     - 274.9 to 281.1, 6.9 ps
     - 275.3 to 280.4, 6.2 ps
   * - cells, cell area
     - 118,879, 16,955.9 um2
     - 118,458, 16,895.0 um2
     - 116,976, 16,763.6 um2
   * - hold cells: scan link / input / bank pin / output / other
     - 241 / 565 / 5,526 / 27 / 5,493
     - 243 / 564 / 5,467 / 164 / 5,880
     - 235 / 684 / 5,004 / 269 / 5,979
   * - hold cells in all
     - 11,852
     - 12,318
     - 12,171
   * - router violations
     - 0
     - 0
     - 0

The routed setup fell by 10.7 ps, and not at the bands. In all three layouts the worst routed path
runs from an ingress read pointer into the context table, to a clock gate enable in the release
and in B and to a context register in A. In B it is ``g_child[7].u_ingress.read_pointer[2]`` to
``u_context_table.g_context[3].u_gate.u_cell``, launched at 283.7 ps with 795.8 ps of logic,
against 294.2 and 775.8 ps in the release. The route stage repairs that family on the global
routes from wherever its first reading puts it, and the first run of the fix read +15.6 ps on the
same family.

Scan link hold at FF
--------------------

The release's 8.1 ps at FF in sign-off is the link ``g_child[5].u_ingress.g_slot[2].data[68]`` to
``g_child[5].u_ingress.g_slot[0].data[82]``, which the flow reads at 9.0 ps (a session that reads
the final database and SPEF at both corners, as ``flow/final.tcl`` does). In sign-off's report the
link is the flop's clock-to-output (35.8 ps) and 0.9 ps of wire, at a leaf change of the scan
order. Both flops are on clk, so no lockup latch stands between them. The capturing leaf hangs from
the heavier branch end (``clock_branch_clk_core_3_2_6``, 66.4 fF against 42.6 fF), so its flops are
clocked 34.8 ps later, 14.3 ps after the common path is taken back. On layout B the worst link
reads 9.9 ps: ``g_child[2].u_ingress.g_slot[0].data[79]`` to ``g_child[2].partial_wdata[74]``, two
leaves of one branch end. The launching leaf is a gate copy with 6 sinks at ICGx4, the last step of
its ladder, and it switches 10.9 ps before the capturing leaf (ICGx5, 25 sinks) once the common
path is taken back. Neither link has a hold cell, so the repairs, which aim at 10 ps, read both
above that on their estimates. We did not change the order, because the chains are stitched at
placement, before the trunk and the balance give the leaves their arrivals.

What failed or stayed unchecked
-------------------------------

- The routed setup at SS (+26.9 ps) and the hold at FF on one bank pin (-12.7 ps with the pad,
  ``u_scheduler.partial_addr[41]`` to ``g_child[5].u_partial_bank.u_macro/addr_in[1]``) are worse
  than the release's. The global routes read that pin's wire at 58.6 ps at FF and extraction at
  34.0 ps, so the last hold repair saw no miss there. A timing session in OpenROAD at FF alone,
  on the clock check's extraction and without the pads, reads that pin at +6.7 ps, where it read
  the release's worst bank pin at +19.8 ps. The same session read the release's 8.1 ps link above
  10.8 ps, so it compares layouts and does not stand in for sign-off.
- The bus outputs took 269 hold cells where the release took 27. The cause was not traced.
- Sign-off, the equivalence of the routed netlist, the scan shift and reset checks, and the ECO
  revision were not run on layout B. The clock tree check and the floorplan check (164 items)
  passed.
