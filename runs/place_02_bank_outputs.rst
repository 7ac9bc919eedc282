Placement 2: buffers off the bank outputs
=========================================

Run 1 found the offset banks' read data detouring through buffers that the placer had left far
from the banks (see placement 1). Two steps now run between scan stitching and repair:

- every buffer that placement put on a bank output is removed (387 of them), and repair then
  buffers those nets again only where slew or load asks for it,
- every cell that reads a bank and stands more than 20 um from the cells that it drives is moved
  next to them before legalization (100 cells).

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 1
     - Run 2
   * - WNS at SS, placement
     - -63.3 ps
     - -52.8 ps
   * - TNS at SS, placement
     - -3,478 ps
     - -898 ps
   * - WNS at SS, global route
     - -35.6 ps
     - -33.1 ps
   * - TNS at SS, global route
     - -622 ps
     - -474 ps
   * - cell area without taps
     - 13,013 um2
     - 12,978 um2

The worst paths left, as run 3 reports them, are RTL paths rather than placement:

.. code-block:: text

   slack   start                                end
   -52.9   g_child[6].u_offset_bank.u_macro     g_child[6].u_egress.tx_data[62]
   -51.5   g_child[0].u_ingress.read_pointer[1] g_child[5].u_partial_bank.u_macro/ce_in
   -48.3   g_child[7].u_offset_bank.u_macro     g_child[7].u_egress.tx_data[30]

The first and third are D3, the offset bank read and combine. The read takes 240 ps with the 10%
derate and the combine about 600 ps of cells in the 64-bit adder and select, so even a perfect
placement leaves about 80 ps for the wire from the bank pins to the combine unit and on to the
egress register. The second runs from one child's receive buffer pointer through about 630 ps of
top-level logic to another child's partial bank chip enable, across the middle of the die. Both
are cheap to fix in the RTL now: register the read data before the combine (the downsweep then
takes 5 cycles, the specification's bound), and drive each bank's enable, write enable and
address from flops.

Tries that failed, on the same netlist: sending the cells that read a bank to the band's edge of
their bank row instead of next to their loads read -129.8 ps and -154.2 ps at placement. On an
earlier synthesis of the same RTL, placement without its own timing repair read -131 ps,
moving the bank output buffers to the channel mouths read -118 ps (they piled up and legalization
spread them up to 90 um), and regions holding each child's downsweep and egress cells above its
offset bank read -105 ps to -117 ps. None of these was kept.

The equivalence check of this run's placed netlist against the RTL ended without a verdict when
its 1,340 s search budget ran out, naming points in ``u_axi_slave``. The netlist after global
placement and stitching of the same run, and the netlist right after the bank output step, were
each proven equal in about two minutes, and run 4's placed netlist in 19 s.

Hold, the clock tree and detailed routing were not run.
