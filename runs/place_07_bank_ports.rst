Placement 7: registered bank ports and copies at the long fan-outs
==================================================================

Runs 4 and 6 were limited by one RTL path, from a receive buffer's read pointer through the head
check of all eight children to a partial bank's enable. We first placed the unchanged RTL again
with the current floorplan and placement scripts (the bank pairs now parted), so that before and
after share the flow. It missed by more than run 6, and it showed that the D3 read and combine
and level 3 of the network were the next in line:

.. code-block:: text

   slack   start                                  end
   -77.4   g_child[4].u_ingress.read_pointer[0]   g_child[4].u_partial_bank.u_macro/ce_in
   -61.9   g_child[6].u_offset_bank.u_macro       g_child[6].u_egress.tx_data[30]
   -41.6   u_prefix_network.stage_2[717]          u_prefix_network.stage_3[862]

The RTL was changed in four steps, each placed:

1. Every partial bank pin (``ce``, ``we``, ``addr``, ``wdata``) now comes from a register. The
   scheduler loads the port one cycle ahead from the next value of its stream register, and a
   write that meets the first read of a stream is held until the stream ends.
2. Each child has its own D2 copy of the offset and of the op, in place of one offset register
   for each side and one op register for all eight.
3. Each east level 3 combine reads its own copy of the west total.
4. The sums that follow a bank read (level 1 of the network and D3) add the upper half both ways
   and select it with the carry of the lower half.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - Step 1
     - Steps 1, 2
     - Steps 1 to 3, and 4 in D3 only
     - Steps 1 to 4
   * - cells after synthesis
     - 74,416
     - 78,097
     - 79,530
     - 81,946
     - 82,600
   * - WNS at SS, placement
     - -77.4 ps
     - -125.0 ps
     - -73.4 ps
     - -50.0 ps
     - -23.7 ps
   * - TNS at SS, placement
     - -979 ps
     - -7,503 ps
     - -4,427 ps
     - -458 ps
     - -337 ps
   * - WNS at SS, global route
     - -22.3 ps
     - -111.6 ps
     - -58.5 ps
     - -9.5 ps
     - -21.2 ps
   * - TNS at SS, global route
     - -303 ps
     - -9,701 ps
     - -4,006 ps
     - -113 ps
     - -687 ps

Step 1 removed the bank pin path for good (its worst slack is now +602 ps, at a ``we`` pin), but
it moved the lead to D3, which fell to -125 ps. The D3 sum came out of synthesis as a chain of
about twelve full adders after the 240 ps read, and its length changed from one netlist to the
next while its RTL did not. The carry select of step 4 fixed that shape, and D3 then stayed
within -5 to -21 ps. Level 1 of the network has the same read in front of its sum and led run
"steps 1 to 3" at -50.0 ps from child 0's bank, so step 4 was extended to it.

The decisive run is the last. Its worst paths by class at placement:

.. code-block:: text

   slack    start                                   end
   -23.7    g_child[0].u_partial_bank.u_macro       u_prefix_network.stage_1[590]
   -23.3    u_prefix_network.stage_1[192]           g_lane[0].g_east[4].west_total[22]
   -21.4    g_child[7].u_offset_bank.u_macro        g_child[7].u_egress.tx_data[63]
    +7.5    g_child[3].u_ingress.read_pointer[2]    u_context_table.g_context[8].op_reg[2]
   +27.9    u_prefix_network.stage_2[453]           u_prefix_network.stage_3[508]
   +99.4    u_scheduler.result_offset[928]          g_child[7].u_egress.tx_data[63]
   +323.3   u_scheduler.result_op[11]               g_child[3].u_egress.tx_data[117]
   +602.0   u_scheduler.partial_we[4]               g_child[4].u_partial_bank.u_macro/we_in

The west total now crosses the middle in U3, into its copies, and the level 3 path that used to
carry the crossing has +27.9 ps. After global route the worst paths are the same copies
(-21.2 ps) and the context table's length registers (-20.0 ps from another context's
``length_valid``). Synthesis still reports the head check, from a read pointer to a context's
length register, as its worst path before repair (-202 ps, against -149 ps before the change),
because step 1 moves only the bank pins off its end. At placement it has +7.5 ps.

The bench still measures 16 cycles for a stored scan, 32 cycles of sustained spacing and a
downsweep of 4 cycles.

The bench, coverage and mutant checks passed on the RTL of every committed step. Overflow stayed
at 0, and the drop rose from 1.45% and 1.57% to 1.76% and 2.06% on VDD and VSS. The standard cells
grew by 8,184 cells (2,477 flops) and 1,366 um2 at placement. The floorplan check therefore fails
on the outline: the cells and macros fill 47.73% of the committed outline, which was sized for 46%
with a tolerance of 0.5 points. Step 1 alone gives 46.76%, because of the 1,024 write data
registers. The check's four keep-out failures at the pin channels come from the floorplan scripts
and appear in the run before the change as well. The placed netlist, with its chains stitched, was
proven equal to the committed RTL in about 23 s (scan enable held low, scan outputs left out).
Sign-off's early run on the placed DEF passed (placement taps, constraints and exceptions). Hold,
the clock tree and detailed routing were not run.
