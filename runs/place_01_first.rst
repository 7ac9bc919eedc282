Placement 1: the first full-size placement
==========================================

The netlist was the first full synthesis of the RTL (74,838 cells, 17,970 flops, 10,680 um2 of
standard cells before the scan swap). The floorplan came out at 45.97% of the 241.596 x 314.28 um
core with cells and banks, every flop was swapped for its scan twin, and the placer ran timing-driven
at the slow corner with ideal clocks. Sixteen chains of 1,123 or 1,124 flops were stitched after
global placement, with three lockup latches.

The offset bank read and combine path (D3) failed first, by up to 65 ps:

.. code-block:: text

   slack   start                                end
   -63.3   g_child[0].u_offset_bank.u_macro     g_child[0].u_egress.tx_data[63]
   -62.7   g_child[0].u_offset_bank.u_macro     g_child[0].u_egress.tx_data[30]
   -51.5   g_child[0].u_ingress.read_pointer[1] g_child[5].u_partial_bank.u_macro

Following the worst path cell by cell showed the cause. Child 0's read data leave the bank's pins
in the channel beside it, go to the first cell of the combine unit, which the placer had put at
x = 90 um, y = 19 um in the middle gap, and come back to the rest of the combine at x = 18 um,
y = 108 um. The bank's output reaches that cell 25 ps after the read, and its output reaches the
next cell 82 ps later. The channels hold no rows, so a cell that is pulled toward a bank pin is
pushed out of the channel, often to the far side of the bank row. Buffers that placement put on
bank outputs went the same way. Run 2 takes those buffers out and brings such cells back to their
loads before repair.

The congestion map showed no overflow after the router's extra rounds. The fullest gcells (about
120% of what detailed routing can fill) are in the south strip at the channel mouths, where the
bus's second stage meets the banks' pin wires, on 0.7% of the die.

.. list-table::
   :header-rows: 1

   * - Figure
     - Placement
     - Global route
   * - WNS at SS
     - -63.3 ps
     - -35.6 ps
   * - TNS at SS
     - -3,478 ps
     - -622 ps
   * - cell area without taps
     - 13,013 um2
     -
   * - overflow
     -
     - 0

The first run of this configuration read -64.8 ps and -2,754 ps. The figures above come from the
same scripts run again on the final floorplan of run 3, whose only change is the upper supply grid.
Hold, the clock tree and detailed routing were not run at this stage.
