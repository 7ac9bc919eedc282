Placement 5: the one-lane netlist
=================================

The netlist synthesized at ``LANES = 1`` (67,023 cells, 17,461 flops, 9,690 um2 of standard
cells) was taken through the same floorplan and placement scripts, on an outline sized from it
by the outline script (core 238.086 x 309.69 um at 45.96%) with the pin order generated for that
outline. Neither was committed, since the committed outline and pin order follow the two-lane
netlist. The outline and pin order scripts wrote their files to a scratch folder, and the stage
scripts read them there through ``OUTLINE_FILE`` and ``PIN_ORDER_FILE``, with the one-lane netlist
as ``NETLIST``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Two lanes, run 4
     - One lane
   * - WNS at SS, placement
     - -51.4 ps
     - -167.0 ps
   * - TNS at SS, placement
     - -515 ps
     - -49,808 ps
   * - WNS at SS, global route
     - -31.6 ps
     - -140.9 ps
   * - failing D3 endpoints, placement
     - 3
     - 655
   * - cell area without taps
     - 12,978 um2
     - 12,018 um2

With one lane the combine of the downsweep sits in ``u_egress`` behind a select of the element,
and its 64-bit sum came out as a chain of about 20 alternating AOI21 and OAI21 cells, so the read
and combine take about 850 ps of cells after the 240 ps read:

.. code-block:: text

   slack    start                              end
   -167.0   g_child[3].u_offset_bank.u_macro   g_child[3].u_egress.tx_data[55]
   -162.6   g_child[3].u_offset_bank.u_macro   g_child[3].u_egress.tx_data[51]

The one-lane setting therefore misses the clock by far more at placement than the two-lane one,
in the path that the downsweep bound holds. The drop was 2.12% on VDD and 2.48% on VSS. Hold, the
clock tree and detailed routing were not run.
