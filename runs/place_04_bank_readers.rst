Placement 4: bank readers followed through buffers
==================================================

After run 3 the worst D3 path still took a detour. Child 6's read data went to a repair buffer at
x = 155 um, y = 54 um in the middle gap and on to a combine cell beside it, and only then to the
rest of the combine unit near x = 199 um, y = 102 um. Each of the two stood next to the cell that
it drives, so neither counted as out of reach, while the pair was 90 um from where it belonged.

The readers of each bank are now gathered through buffers and inverters, up to four levels, and
moved from the last one back: each one further than 20 um from its own loads goes next to them, so
a chain comes back whole (171 cells in this run).

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 3
     - Run 4
   * - WNS at SS, placement
     - -52.9 ps
     - -51.4 ps
   * - TNS at SS, placement
     - -894 ps
     - -515 ps
   * - WNS at SS, global route
     - -34.4 ps
     - -31.6 ps
   * - TNS at SS, global route
     - -436 ps
     - -309 ps
   * - worst D3 path, placement
     - -52.9 ps
     - -29.1 ps

The placed WNS is now set by one RTL path, 2.4 ps past the -49 ps aim:

.. code-block:: text

   slack   start                                end
   -51.4   g_child[0].u_ingress.read_pointer[1] g_child[5].u_partial_bank.u_macro/ce_in
   -29.1   g_child[3].u_offset_bank.u_macro     g_child[3].u_egress.tx_data[62]
   -26.8   g_child[4].u_ingress.read_pointer[0] g_child[4].u_partial_bank.u_macro

The first starts in child 0's receive buffer on the west side and crosses about 630 ps of
top-level logic to child 5's bank enable on the east side, whose pin lies near the top of the
north row, 80 um up the channel from the band. After global route the worst path is the offset
copy of the downsweep (``u_scheduler.result_offset_east`` to child 7's combine and egress
register, -31.6 ps), whose one register drives the combine units of four children.

The placed netlist, with its chains stitched, was proven equal to the RTL in 19 s (scan enable held
low, scan outputs left out). Overflow stayed at 0, the fullest gcells at 118% in the south strip, and the drop at 1.85% on VDD
and 2.28% on VSS. Hold, the clock tree and detailed routing were not run.
