Route 3: scan output buffers, a wider hold margin, and the resized outline
=========================================================================

Route 2's sign-off missed hold on child link inputs by up to 12.4 ps and found the scan outputs
without a buffer. Each scan output gate is now followed by a BUFx2, and both are kept from
repair. The hold margin of the repairs went from 15 to 35 ps first (run C). That run's hold
repair stopped at its own cap on buffers (after 23,021 buffers at global route) and
ended with less hold than route 2 (7.6 ps at SS and 3.4 ps at FF, extracted). The margin was then
set to 30 ps, with room for hold buffers up to half the instance count (run D, 49,860 hold
buffers at the tree stage). Run D gave 40.7 ps at SS and 18.2 ps at FF. While it ran, the outline
was sized again for the netlist with registered bank pins (250.506 by 324.540 um), so the last
run (E) repeats run D's settings on that outline. Sign-off was not run on C or D, because E
replaced them.

.. list-table::
   :header-rows: 1

   * - Figure
     - Route 2
     - Run C
     - Run D
     - Run E (this database)
   * - outline
     - 245.916 x 318.600
     - 245.916 x 318.600
     - 245.916 x 318.600
     - 250.506 x 324.540
   * - hold margin
     - 15 ps
     - 35 ps
     - 30 ps, cap 50%
     - 30 ps, cap 50%
   * - setup WNS at SS, first global route
     - -11.2 ps
     - -16.2 ps
     - -11.6 ps
     - -7.9 ps
   * - setup WNS at SS, final
     - 11.2 ps
     - 16.0 ps
     - 20.5 ps
     - 27.7 ps
   * - hold WNS at SS, final
     - 10.5 ps
     - 7.6 ps
     - 40.7 ps
     - 40.7 ps
   * - hold WNS at FF, final
     - 7.3 ps
     - 3.4 ps
     - 18.2 ps
     - 16.8 ps
   * - standard cell area, final
     - 18,251 um2
     - 19,368 um2
     - 20,140 um2
     - 20,026 um2
   * - router violations
     - 0
     - 0
     - 0
     - 0

In run E the clk registers are clocked from 307.3 to 443.6 ps at SS (early to late derated) and
193.2 to 296.8 ps at FF, and axi_clk from 329.4 to 375.1 ps and 195.8 to 225.0 ps. The latest
clk registers are still those of the first bus stage. The worst clock slew in the flow's own
timing is 67.9 ps at SS, at a bank clock pin. Detailed routing took 34 s (peak 3.7 GB), and the
whole run from synthesis to GDS took 5 min 9 s on 8 threads. The floorplan check passed on its
placement (164 items), and a fresh check of the router's rules found nothing in final.def.

The routed netlist (build/cse/final.v, without fill) was proven equal to the RTL in 38 s, with
``scan_en`` held at 0 and the scan outputs taken off both sides (the equivalence stage of the
Makefile, pointed at final.v).
