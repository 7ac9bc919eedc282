Placement 6: the netlist after the reset pins got their input delay
===================================================================

The constraints now give each reset pin an input delay at its clock's edge, and synthesis was
run again on them (74,604 cells, 17,969 flops, the same 11,127 um2 of standard cells). The
floorplan kept its outline at 45.97%, and the committed scripts of run 4 placed it. Each stage
now ends with the checks of legal placement, a connected grid, clocked registers and no
unconstrained endpoint, and both passed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 4
     - Run 6
   * - WNS at SS, placement
     - -51.4 ps
     - -67.7 ps
   * - TNS at SS, placement
     - -515 ps
     - -661 ps
   * - WNS at SS, global route
     - -31.6 ps
     - -33.6 ps
   * - TNS at SS, global route
     - -309 ps
     - -569 ps
   * - worst D3 path, placement
     - -29.1 ps
     - -28.1 ps
   * - VDD and VSS drop
     - 1.85%, 2.28%
     - 2.01%, 2.16%

The lead is the same RTL path as in run 4, from a receive buffer's read pointer through the
top-level logic to a partial bank's enable, now between other children:

.. code-block:: text

   slack   start                                end
   -67.7   g_child[2].u_ingress.read_pointer[0] g_child[4].u_partial_bank.u_macro
   -56.1   g_child[5].u_ingress.read_pointer[2] g_child[5].u_partial_bank.u_macro
   -28.1   g_child[3].u_offset_bank.u_macro     g_child[3].u_egress.tx_data[30]

Its slack moves by some 15 ps from one netlist to the next because it crosses the die, so
registering each bank's enable, write enable and address stays the fix. Three bank pins fail
by more than the -49 ps aim, all on this path. Overflow stayed at 0, the placed netlist was
proven equal to the RTL in 23 s, and the floorplan check passed. Hold, the clock tree and
detailed routing were not run.
