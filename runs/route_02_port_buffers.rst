Route 2: port buffers, slew repair after hold, and the registered bank pins
==========================================================================

This run takes up the misses of route 1, on the netlist of placement 7 (82,600 cells after
synthesis, with the partial bank pins driven from registers). It was made from synthesis to GDS
by one ``make final gds`` in 6 min on 8 threads.

The changes were these:

- Placement now puts a BUFx2 on every port (``buffer_ports``), 1,145 on inputs and 1,839 on
  outputs. A buffer at a bus pin would be pushed out of the bus band past the macro rows, so a
  data buffer whose other connections are only one band's cells and ports now joins that band,
  as the bands' clock buffers already did. 513 port buffers went into the bands.
- Slew and load are repaired once more after hold repair, in the tree and the routing stages,
  because a hold buffer in front of a bank input had stood 100 um from its driver.
- The hold margin of the repairs went from 10 to 15 ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - Route 1
     - Route 2
   * - setup WNS at SS, after the tree
     - 0.2 ps
     - 0.4 ps
   * - hold WNS at SS and FF, after the tree
     - 7.2 ps, 2.2 ps
     - -5.6 ps, -7.4 ps
   * - hold buffers, tree stage
     - 18,326
     - 20,680
   * - setup WNS at SS, first global route
     - -32.7 ps
     - -11.2 ps
   * - setup WNS at SS, final, extracted
     - 18.7 ps
     - 11.2 ps
   * - hold WNS at SS and FF, final
     - 8.9 ps, 4.9 ps
     - 10.5 ps, 7.3 ps
   * - standard cell area, final
     - 15,823 um2
     - 18,251 um2
   * - overflow after global route
     - 0
     - 0
   * - router violations
     - 0
     - 0 (and 0 from a fresh check of final.def)
   * - clk latency at SS, early to late
     - 300.6 to 436.2 ps
     - 299.2 to 467.7 ps

The latest clk pin is now the clock pin of child 0's partial bank, and the bank of child 4 came
70.6 ps from the registers' mean. Detailed routing took 25 s (peak 3.4 GB).

Sign-off with ``--only slack,electrical,clocks`` on this database passed setup in every mode and
corner, and slew and capacitance. These items failed:

.. code-block:: text

   fail port_buffers: 16 ports meet logic with no buffer or pad between: scan_out[0], scan_out[10], ...
   fail hold/func/SS: -0.012384 ns, ch2_rx_data[124] to g_child[2].u_ingress.g_slot[0].data[124]$_DFF_P_/D; 54 of 43196 endpoints miss
   fail hold/func/TT: -0.011871 ns, the same path; 150 of 43196 endpoints miss
   fail hold/func/FF: -0.011341 ns, the same path; 305 of 43196 endpoints miss

The shift mode failed the same hold items. The scan outputs have no buffer because port buffering
leaves out a port that is constant in functional mode, and ``scan_en`` is 0 there. The hold
misses are child link inputs into receive buffer registers, which sit behind clock gates and are
clocked about 30 ps after the register that the input delays refer to:

.. code-block:: text

   0.1933   clock network delay, reference pin u_bus_pipe.stage2_data[237]$_DFF_P_/CLK (FF)
   0.1977 v ch2_rx_data[124] (in)
   0.2244 v g_child[2].u_ingress.g_slot[0].data[124]$_DFF_P_/D
   0.2253 ^ g_child[2].u_ingress.g_slot[0].data[124]$_DFF_P_/CLK
   -0.0113  slack (VIOLATED)

The flow's own timing had left 10.5 ps at SS and 7.3 ps at FF on these paths, so it reads hold
on the inputs some 20 ps better than sign-off does, and it does not load the typical corner that
sign-off also checks. The cause of the difference was not found. The next run puts a buffer after
each scan output gate and raises the hold margin to 35 ps.
