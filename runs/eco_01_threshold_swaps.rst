ECO 1: threshold swaps to 940 ps
================================

The ECO revision starts from the routed base database of commit 1c82575 (the layout of
runs/place_09 with the final flow). At a core period of 940 ps, with the port budgets scaled with
the period, the flow's own extraction read 62 endpoints under 0, the worst at -22.4 ps:

.. code-block:: text

   -22.4  g_child[0].u_egress.tx_data[61]/D
   -18.3  u_prefix_network.stage_3[773]/D
   -16.4  u_context_table.g_context[3].u_gate.u_cell/ENA
   -12.3  u_context_table.g_context[1].u_gate.u_cell/ENA

First tries
-----------

A plain setup repair on the routed database (sizes, buffers and pin swaps, with the clock trees
and bus bands kept) resized 83 cells and stopped at -11.1 ps, since each further step cost more
area than the repair's price allows. Its hold repair then padded 1,213 endpoints that met hold
narrowly with 832 buffers. The repair's own threshold swap did not use the SLVT cells that the
round reads. Neither try was kept.

The round
---------

``eco/round.tcl`` keeps every cell of the clock trees, every register and the bus bands, and then
walks the 200 worst paths under the margin of 15 ps, pass by pass, swapping each LVT cell on them
to its SLVT twin. A twin has the same footprint and pins, so the routes stay and only the fillers
beside SLVT cells change. Hold is repaired only where it fails.

.. code-block:: text

   eco: pass 0, 200 paths under 15.0 ps, 1615 cells swapped to SLVT in all, worst -10.2 ps
   eco: pass 1, 16 paths under 15.0 ps, 1960 cells swapped to SLVT in all, worst 14.2 ps
   eco: pass 2, 1 paths under 15.0 ps, 1979 cells swapped to SLVT in all, worst 15.2 ps
   eco: 1979 cells swapped to SLVT, 0 resized or added, 0 removed: 1.51% of 130638 start instances

.. list-table::
   :header-rows: 1

   * - Figure
     - Base at 940 ps
     - After round 1
   * - setup WNS at SS, flow's extraction
     - -22.4 ps (TNS -152 ps)
     - +15.2 ps
   * - hold WNS at SS and FF, flow's extraction
     - 20.9, 5.1 ps
     - 20.9, 5.1 ps
   * - instances touched
     - 
     - 1,979 (1.51%)
   * - SLVT share of the standard cells
     - 0%
     - 1.58% (``make check-slvt-eco``)

The netlist is equivalent to the RTL (``make equiv-eco``).

Sign-off
--------

A partial run (``--only slack,electrical,frozen,sdc``) passed slack, electrical and frozen. The
whole run (``signoff run signoff/cse_eco.toml --record``, on ``make eco`` at commit 83af630) then
passed every check that finished, with setup +13.9 ps at SS and hold +5.6 ps at FF, about 1.3 ps
under the flow's own reading. The frozen check found the ports, logic, clock trees, pins, pin
order and outline of the base layout. The timing audit behind four checks did not finish:

.. code-block:: text

   ERROR sdc          0 of 1 items passed, 5572 s
           error run: openroad had not finished after 60 minutes (patience = 3 triples every
           time-out); see .../cse_eco/timing/func/SS/audit.log
   ERROR exceptions   the same
   ERROR clocks       the same
   ERROR constrained  the same
   SIGNOFF FAIL cse_eco (not signed off): 25 passed; failed: clocks, sdc, constrained, exceptions

The run took 115 minutes and wrote the ECO's rows of runs/signoff.csv (power 135.1 mW at TT,
an estimate).

The base's audit took 53 minutes of the same 60 in sign-off 3, and the ECO's audit reads the SLVT
Liberty as well. The ECO configuration now sets ``patience = 5`` (100 minutes), and the four
checks stay open in signoff/pending until a whole run passes them. The ECO revision is not signed
off.
