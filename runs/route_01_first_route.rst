Route 1: the first routed database
==================================

The routing stage (``make route``, flow/route.tcl) reads the clock tree database of run cts 1,
routes it globally on M2 to M7, repairs setup, hold and slew on the global routes at both
corners, and starts detailed routing only when there is no overflow and setup at the slow corner
is better than -30 ps. The final stage (``make final``, flow/final.tcl) adds plain fillers,
extracts the wires and writes build/cse/final.def, final.v and final.odb. ``make gds`` streams
final.def with the kit's cell layouts into build/cse/final.gds. The netlist is the one that
placement 7 started from (74,416 cells after synthesis, 12,986 um2 placed).

Three runs stopped before the route was clean, each on something that the floorplan or the tool
line had to change.

Pin access. Detailed routing refused to start because none of the 4,272 bank pins had an access
point, and the router named them as lying on no track of their layer.

The banks were placed with ``place_macro -exact`` at y = 8.000 and 226.600 um, and their M4 pins
then fell between the M4 tracks (offset 0.012 um, pitch 0.048 um). Without ``-exact`` the banks
move up to 8.016 and 226.608 um and every pin is on a track. The floorplan check now allows a
bank half an M4 pitch off its row.

Bank backs. The next route ended with four violations that the router cannot mend, each between
the backs of two banks of neighbouring pairs (for example child 1 and child 2, 0.020 um apart on
M4, where 0.024 um is the least spacing). The two pairs of a side now stand 0.108 um apart before
the x position is put on the site grid.

Density rules. The router reports that no step holds the M5 and Pad density rules of the
technology LEF, and the stage line stopped on that message. The routing and final
stages now let it pass. The kit's KLayout deck has no density rule either.

.. list-table::
   :header-rows: 1

   * - Figure
     - First global route
     - After repair on it
     - Final, extracted
   * - setup WNS at SS
     - -32.7 ps
     - 8.1 ps
     - 18.7 ps
   * - setup TNS at SS
     - -213 ps
     - 0
     - 0
   * - hold WNS at SS
     - -1.2 ps
     - 17.4 ps
     - 8.9 ps
   * - hold WNS at FF
     - -5.6 ps
     - 10.0 ps
     - 4.9 ps
   * - setup WNS at FF
     - 220.7 ps
     - 223.7 ps
     - 240.5 ps
   * - standard cell area
     - 15,182 um2
     - 15,823 um2
     - 15,823 um2
   * - overflow
     - 0
     - 0
     - 
   * - router violations
     - 
     - 
     - 0

The global route had 24,369 tracks of overflow on its first pass and none after its own rounds.
Detailed routing closed in 14 s on 8 threads (5 rounds, 1,357,060 um of wire, 1,107,660 vias,
peak 3.3 GB), and the whole routing stage took 59 s. The router also lists 1,752 violations
among cells, supplies and blockages that it does not count (the first a metal spacing on M4).
Those were not looked at here, and the sign-off routing check was not run.

Sign-off was run with ``--only slack,electrical,clocks`` on this database. Setup passed in every
mode and corner. These items failed:

.. code-block:: text

   fail slew/func/SS: 1 pins over; worst hold48388/A 0.3464 ns (at most 0.32)
   fail port_buffers: 44 ports meet logic with no buffer or pad between: axi_araddr[10], axi_araddr[11], ...
   fail hold/func/SS: -0.000288 ns, par_rx_data[24] to u_parent_link.u_offsets.g_slot[4].data[24]$_DFF_P_/D
   fail hold/func/FF: -0.00216 ns, ch3_rx_data[113] to g_child[3].u_ingress.g_slot[4].data[113]$_DFF_P_/D; 13 of 38236 endpoints miss

The shift mode failed the same hold and slew items. The pin over its slew limit is a hold buffer
in front of a bank input. The channels beside the bank pins hold no rows, so the buffer stood
100 um from its driver, in the north band. The hold misses are input ports at the fast corner,
where the flow's own timing had left 4.9 ps. The clocks item did not finish, because the run was
stopped while it audited the tree. Route 2 takes up each of these misses.
