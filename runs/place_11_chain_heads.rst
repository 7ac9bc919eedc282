Placement 11: chain 0 begins at a core flop
===========================================

The whole sign-off of the route 4 layout read its thinnest hold margin at FF as +3.4 ps, from
``scan_in[0]`` into the first flop of chain 0, ``u_bus_pipe.stage2_data[0]``. Release 1.0 read
+16.4 ps on the same kind of path, and its worst hold was +8.1 ps on a scan link. This run moves
chain 0's head out of the south bus band by changing where the scan order starts. The layout was
built with ``make gds`` on 8 threads from the synthesized netlist of route 4 (82,445 cells), at
commit c5bcf19.

Cause
-----

Sign-off's path, from its FF report:

.. code-block:: text

   181.4 ^ u_prefix_network.stage_3[496]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
     0.0  181.4 v input external delay
    12.2  193.6 v scan_in[0] (in)
    30.7  224.3 v input12235/Y (HB1xp67_ASAP7_75t_L)
     4.7  229.0 v u_bus_pipe.stage2_data[0]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
          213.6 ^ u_bus_pipe.stage2_data[0]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
     3.4   slack (MET)

The input delay counts from the register of the clk ports, which is the register nearest the mean
clock arrival. The capturing flop is a stage two register of the south strip, whose leaves sit
behind the strip feed's repeater and are clocked 32 ps after that register at FF. The scan order
follows a snake of 16 um strips that starts at the south edge, and the lowest strip holds the
south band (23 leaves, 558 flops, 526 of them band members). Chain 0 therefore always began in the
band. The other fifteen heads are core flops, and sign-off read the nearest of them at +36.2 ps
(``scan_in[2]``).

The input pad of 20 ps did not cover the band head. Hold is repaired on the global routes, where
the route stage read every hold end at +10.3 ps or more with the pads on, so this path at
+30.3 ps or more without its pad. After routing the flow's extraction read it at -6.4 ps with the
pad (+13.6 ps without it), with the capturing clock at 201.9 ps. Sign-off's extraction put that
clock a further 11.7 ps later and the reference register only 4.5 ps later.

Fix
---

``flow/scan_stitch.tcl`` now starts the snake in the lowest strip above the south edge's (the
third, from 32 to 48 um, since the second holds no leaf). It runs that strip from east to west,
turns down into the south strip at its west end and then goes on as before. Chain 0 keeps its
1,277 flops, and chains 1 to 15 keep their order flop for flop. Chain 0 now begins at
``u_parent_link.u_totals.tx_data[37]`` (145.3, 44.8), under a leaf of the ``core_1`` branch. The
band is entered from ``u_parent_link.queue_data[10][2]`` (134.8, 48.1), a core flop, into
``u_bus_pipe.stage2_data[0]`` (2.3, 6.5). The stitch log reports the heads that lie in a bus band:

.. code-block:: text

   scan chains: 1149 clock leaves in the scan order
   scan chains: 0 chains begin in a bus band
   scan chains: 16 chains over 20446 flops, 1277 to 1278 each, 4 lockup latches

The pads, margins and the rules of the chains (clk flops first, axi_clk behind one lockup latch,
no chain ending on a synchronizer's first stage, equal lengths) are unchanged.

Results
-------

Hold was measured in a timing session in OpenROAD at FF alone. It reads ``final.v``, the FF
Liberty (LVT, SLVT and the bank) and ``constraints/cse_func.sdc`` at a period of 980 ps with both
pads at 0. Session A reads the flow's ``final.spef``. Session B reads an extraction set up as
sign-off's, that is OpenROAD's extraction of ``final.def`` with the kit's rules and sign-off's
via resistances. On route 4, session B gave +3.404 ps at the band head and +9.472 ps at the worst
link, as sign-off did, and so did the same session on sign-off's own FF parasitics. Sign-off's
slack items alone (``signoff run --only slack``, 20 minutes on 4 cores) then passed all 36 items
on the new layout, with the same figures as session B.

.. list-table::
   :header-rows: 1

   * - Figure
     - Route 4 (e9c419f)
     - Placement 11 (c5bcf19)
   * - ``scan_in[0]`` to chain 0's head, hold at FF, sign-off
     - +3.404 ps
     - +44.768 ps
   * - worst hold at FF, sign-off
     - +3.404 ps
     - +8.623 ps (a scan link)
   * - worst setup at SS, sign-off
     - +37.2 ps
     - +33.5 ps
   * - ``scan_in[0]`` to chain 0's head, hold at FF, session B
     - +3.4 ps
     - +44.8 ps
   * - the same, session A
     - +14.0 ps
     - +46.9 ps
   * - nearest other chain head, session B
     - +36.2 ps (``scan_in[2]``)
     - +37.9 ps (``scan_in[7]``)
   * - worst scan link hold at FF, session B
     - +9.5 ps
     - +8.6 ps
   * - the same, session A
     - +10.1 ps
     - +8.9 ps
   * - worst hold at FF, session B
     - +3.4 ps
     - +8.6 ps
   * - routed setup at SS, flow
     - +31.7 ps
     - +25.2 ps
   * - routed hold at FF, flow, pads on
     - -8.2 ps
     - -13.4 ps
   * - clk insertion and skew, clock tree check
     - 255.2 to 295.5, 40.3 ps
     - 258.1 to 297.0, 38.9 ps
   * - axi_clk insertion, means apart
     - 265.0 to 277.7, 7.2 ps
     - 264.3 to 277.1, 10.6 ps
   * - hold cells: scan link / input / bank pin / output / other
     - 252 / 597 / 3,953 / 1 / 4,690
     - 254 / 636 / 3,945 / 162 / 4,614
   * - hold cells in all
     - 9,493
     - 9,611
   * - instances at global route, cell area
     - 113,772, 16,558.9 um2
     - 114,740, 16,579.0 um2

The new head took three hold cells (HB3xp67, HB2xp67 and BUFx2, 58 ps in session A) behind its port
buffer, because an input path has no clock-to-output and the pad still applies. The link into the
band, 174 um long, reads +63.0 ps in session B. Repair put two inverters on it and no hold cell.
The worst link in both sessions is now ``g_child[5].u_ingress.g_slot[1].data[68]`` to
``g_slot[4].data[15]`` in chain 12, whose order did not change. Sign-off read it at +9.9 ps on
route 4, so the 1.3 ps that it lost come from the rebuilt tree and repair, not from the order. The
worst routed setup path is the same family as in route 4, ``g_child[7].u_ingress.read_pointer[0]``
into a context table gate enable (``g_context[11]`` now, ``g_context[15]`` before). The flow's
worst routed hold with the pads is a bank pin (``u_scheduler.partial_addr[36]`` to
``g_child[4].u_partial_bank.u_macro``), which session B reads above +8.6 ps.

The clock tree check, the floorplan check (164 items), ``make equiv-final``, ``make
check-scan-shift`` (16 chains, no mismatch) and ``make check-scan-shift-case`` passed on the new
layout.

What failed or stayed unchecked
-------------------------------

- The routed setup at SS fell from +31.7 to +25.2 ps. It is still above the 10 ps margin, and the
  path is not a scan path.
- The bus outputs took 162 hold cells, on 84 of the ``bus_out_data`` nets, where route 4 took 1.
  Placement 10 saw the same swing (27 to 269). The cause was not traced.
- Only sign-off's slack items were run on this layout. The rest of sign-off (electrical, clocks,
  crossings, drc and the others) and the ECO revision were not run.
