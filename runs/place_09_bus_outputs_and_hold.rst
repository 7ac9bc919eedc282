Placement 9: bus outputs at their registers, setup repair at placement, and a hold plan
=====================================================================================

Placement 8 met the placed aim only with two changes that were left out: the bus output cells
pulled to their band registers, and a setup repair at placement. With both, the tree stage ran out
of hold buffers (RSZ-0060 after 50,913). This run takes up both changes and the hold plan that
they needed. All figures are at SS unless a corner is named, on 8 threads, from the netlist of the
frozen RTL (82,600 cells).

Where the hold buffers went
---------------------------

We saved the committed flow's layout right after the tree and read the hold slack of every
endpoint before repair. At the fast corner, with the old margin of 30 ps, the scan links alone
needed 346 ns of delay in all over 18,632 endpoints, and the inputs about 250 ns more:

.. code-block:: text

   margin  corner  scan links (SI)          other endpoints
   30 ps   FF      18,636 ends, 345,804 ps  11,634 ends, 358,454 ps
   10 ps   FF       8,387 ends,  62,287 ps   6,216 ends, 184,623 ps

Route 1, at a margin of 10 ps, had missed hold in sign-off only on inputs, so the margin on paths
inside the block went back to 10 ps and the inputs got 20 ps more of their own. The layout stages
set ``INPUT_HOLD_PAD_PS`` = 20, and the functional constraints take every input that much earlier
for hold. Sign-off reads the constraints without it.

The same reading showed why the input ports cost so much. An input's hold check compares the
early reading of the register named by the port budget (``-reference_pin``) with the late reading
of the capturing register, with no common path between them. At 380 ps of insertion the 5%
derates alone take about 37 ps from every input. It also showed that the route stage chose that
register from the first read of the constraints, before any wire was estimated. The route stage
now reads the constraints again on the global routes.

Changes
-------

- placement: the port buffer and inverter of each bus output are put at the second-stage register
  and join its band (1,026 cells), and setup is repaired after slew and load;
- the scan output gate and buffer of each chain stand at the port, and the link net in front of
  them is left to repair;
- hold repair aims at 10 ps, may use the kit's delay cells (``HB1xp67`` to ``HB4xp67``), and is
  followed by a slew and load repair with a 20% margin, a second hold pass with plain buffers, and
  a last slew and load repair with ``scan_en``'s case lifted;
- repair may spend more area on a picosecond (the layout tool's setting is in ``tools/``).

Two other ideas were tried and dropped. Feeding late clock gates from a net above their leaf moved
2 of 19 gates nearer the mean, the rest came out later. Telling placement that the clock gates
switch 150 ps before their registers (``set_clock_latency`` on the gate clock pins) took placement
to -138 ps and the tree stage to -187 ps, where the plain flow read -54 ps.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Committed flow (placement 8, route 3)
     - A: pull, setup repair, hold plan
     - B: A and the repair price
     - C: B and the slew margins
   * - WNS at placement
     - -167.5 ps
     - +35.6 ps
     - +22.7 ps
     - +22.7 ps
   * - WNS at the placement's global route
     - -64.6 ps
     - +40.1 ps
     - +29.9 ps
     - +29.9 ps
   * - setup after the tree and its repair
     - +10.3 ps
     - -15.9 ps
     - +9.6 ps
     - +9.6 ps
   * - setup on the routed layout, flow's extraction
     - +27.7 ps
     - -10.4 ps
     - +19.5 ps
     - +10.9 ps
   * - hold on the routed layout, SS and FF, flow's extraction
     - 40.7, 16.8 ps
     - 26.7, -2.7 ps
     - 22.4, 7.1 ps
     - 21.2, 5.0 ps
   * - hold buffers, tree and route stages
     - 50,311 at the tree stage alone
     - not counted
     - 23,725
     - 24,006
   * - router violations
     - 0
     - 0
     - 0
     - 0

A's tree-stage repair stopped on the clock gate enables of the context table. Each enable is
launched by a gated register at about 410 ps and must settle before its gate's clock at about
210 ps, so it has some 200 ps less than a register path:

.. code-block:: text

   -10.4  g_child[7].u_ingress.read_pointer[2]  ->  u_context_table.g_context[3].u_gate.u_cell/ENA
          launch clock 412.9 ps, gate clock 210.8 ps, gate setup 56.6 ps

Sign-off on B and C (``--only slack,electrical``):

.. code-block:: text

   B  PASS slack 36 of 36: setup +33.4 ps (func SS); hold +6.4 ps (FF), +12.8 ps (TT), +23.4 ps (SS)
      FAIL electrical: slew/func/SS 25 pins over; worst hold68487/Y 0.5551 ns (at most 0.32),
           a delay cell in front of a bank input that drove 127 um of wire; 2 pins over capacitance
   C  setup +26.0 ps (func SS), hold +22.4 ps (SS)
      slew/func/SS 5 pins over, all on scan_en's buffer tree; worst rebuffer8115/A 0.3667 ns

No scan output buffer is over its limit in either. ``scan_en`` is a constant in the functional
constraints, so repair had left its tree alone; the last slew and load repair of the route stage
now lifts the case. The committed flow is C with that change; its sign-off is recorded in
runs/signoff_03.

Not done here: the clock trees are as before (insertion 387.0 ps and skew 68.9 ps for clk on B,
by the project's own check, against its bounds of 300 and 49 ps).
