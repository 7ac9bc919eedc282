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

Sign-off with ``--only slack,electrical,clocks`` on run E passed all 36 slack items. The worst
setup slack is 22.5 ps at SS in functional mode, and the worst hold slack 15.2 ps at FF (31.8 ps
at TT, 45.9 ps at SS). Port buffering passed. One electrical item still fails:

.. code-block:: text

   fail slew/func/SS: 4 pins over; worst scan_out_buffer_13/Y 0.3889 ns (at most 0.32), scan_out_buffer_11/Y 0.3876 ns (at most 0.32)

The shift mode fails the same way. The scan output buffers stand at the chain tails, wherever
those are placed, and they are kept from repair, so nothing shortens their wire to the south
edge. The fix is to place each buffer at its port rather than at the chain tail, so that repair
can buffer the net from the gate to it, and it was not run before the end of this session. The
clocks item (clock slew at the typical corner and skew at the port registers) did not finish in
any of the sign-off runs of routes 1 to 3. Its check of the ports went on for over 35 minutes,
and the runs were stopped.
