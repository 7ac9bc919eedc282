Sign-off 1: the first whole run
===============================

We ran the whole sign-off (``signoff run signoff/cse.toml``) once on a layout
built by ``make gds`` from a clean checkout of commit 5fcf049. That layout
still had the first RTL (74,416 cells after synthesis, bank ports driven by
logic) on the first outline of 245.916 by 318.6 um. It took 3.5 minutes from
synthesis to GDS on 8 threads.

The run was stopped after 77 minutes, with every check judged except ``ir``,
``routing``, ``goals``, ``record`` and ``faults``, because the layout folder
was rebuilt under it for the next revision. Those five items are not reported
here. The timing checks that hold each exception and port to real paths
(``exceptions``, ``constrained``, ``clocks``) took about 50 minutes of the 77,
in one thread each.

Passed: lock, size, design, structure, bench (16 of 16), placement, coverage,
crossings, mutants, equiv, grid, gatesim (24 of 24), lvs, macros, rtl, drc,
parasitics, corners, power, exceptions, constrained, clocks and sdc.

Failed:

.. code-block:: text

   FAIL  electrical   10 of 13 items passed
     fail slew/func/SS: 1 pins over; worst hold48388/A 0.3464 ns (at most 0.32)
     fail port_buffers: 44 ports meet logic with no buffer or pad between:
          axi_araddr[10], axi_araddr[11], axi_araddr[2], ... and 39 more
   FAIL  slack        32 of 36 items passed
     fail hold/func/SS: -0.000288 ns, par_rx_data[24] to
          u_parent_link.u_offsets.g_slot[4].data[24]; 1 of 38236 endpoints miss
     fail hold/func/FF: -0.00216 ns, ch3_rx_data[113] to
          g_child[3].u_ingress.g_slot[4].data[113]; 13 of 38236 endpoints miss

The shift mode showed the same slew and hold items. The hold misses are input
ports straight into receive buffer slots, where the flow's own timing read
hold about 20 ps better than sign-off, and the slew miss is a hold buffer in
front of a bank input that stood far from its driver. The port buffer miss
came from ports that fed logic directly.

What followed, in route 2 and route 3 (see their records): a buffer on every
port at placement, slew repair after hold repair, and a hold margin of 30 ps,
on the RTL with registered bank ports and the outline sized for it. The
second whole run, on that layout, is recorded in the next sign-off record.

Own figures seen in this run: the drop analysis of VDD finished before the
stop and read 0.69% (4.82 mV) of worst drop, which is not sign-off's verdict.
