Sign-off 6: whole runs of both revisions on the layouts of placement 11
=======================================================================

The sixth whole runs judged the layouts that the flow of commit c5bcf19 builds (run place_11,
in which chain 0 begins at a core flop), built at commit 90e5144 by ``make gds`` and ``make
eco`` on 8 threads. The routed base is byte for byte the DEF of the place_11 run. The base was
judged by ``signoff run signoff/cse.toml --record`` from 01:34 to 03:39 UTC (124 min 45 s), and
the ECO revision by ``signoff run signoff/cse_eco.toml --record`` right after it (134 min 16 s, to 05:53 UTC).
Both wrote their figures to ``runs/signoff.csv``, the record that release runs compare with.
``make own-checks``, ``make own-checks-eco`` and ``make equiv-final`` ran beside the base's
run, and the ECO's equivalence ran in ``make eco``.

.. code-block:: text

   PASS  bench        16 of 16 items passed, 128 s
   PASS  mutants      2 of 2 items passed, 293 s
   PASS  rtl          7 of 7 items passed, 1145 s
   PASS  slack        36 of 36 items passed, 2463 s
   PASS  sdc          21 of 21 items passed, 6539 s
   PASS  routing      6 of 6 items passed, 7461 s
   SIGNOFF PASS cse: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

   setup/func/SS: 0.033527 ns (at least 0), g_child[7].u_ingress.read_pointer[0]$_DFFE_PP_/QN to
                  u_context_table.g_context[11].u_gate.u_cell/ENA
   hold/func/FF: 0.008623 ns (at least 0), g_child[5].u_ingress.g_slot[1].data[68]$_DFF_P_/QN to
                 g_child[5].u_ingress.g_slot[4].data[15]$_DFF_P_/SI
   output_hold/func/FF: 0.0366 ns (at least 0), g_child[2].u_egress.tx_beat[2]$_DFF_P_/QN to ch2_tx_beat[2]
   port_skew/func/SS/clk: 0.0238 ns (at most 0.049), 0 of 10321 port registers over
   drop/VDD: 1.1784 % (at most 3), 8.25 mV at clock_branch_clk_core_0_0_6 (91.152, 82.89)
   drop/VSS: 1.1714 % (at most 3), 8.2 mV at clock_branch_clk_core_0_0_6 (91.152, 82.62)

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 690 s
   PASS  slack        36 of 36 items passed, 2233 s
   PASS  routing      6 of 6 items passed, 8023 s
   SIGNOFF PASS cse_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

   setup/func/SS: 0.010673 ns (at least 0), g_child[3].u_partial_bank.u_macro/rd_out[1] to
                  u_prefix_network.stage_1[236]$_DFF_P_/D
   hold/func/FF: 0.008623 ns (at least 0), g_child[5].u_ingress.g_slot[1].data[68]$_DFF_P_/QN to
                 g_child[5].u_ingress.g_slot[4].data[15]$_DFF_P_/SI
   port_skew/func/SS/clk: 0.023787 ns (at most 0.047), 0 of 10321 port registers over
   drop/VDD: 1.2276 % (at most 3), 8.59 mV at clock_branch_clk_core_0_0_6 (91.152, 82.89)

The ECO round
-------------

``make eco`` swapped 1,930 cells to SLVT and resized or added 4, so it touched 1,934 of the
base's 109,244 logic instances (1.77%, at most 5%), and the SLVT share is 3.01% (at most 28%).
On the flow's extraction the base started at -14.8 ps of setup at 0.94 ns and the round ended
at +15.1 ps, with hold at FF at +3.6 ps on the flow's reading. Route 4's round touched 788
instances: this base reads 6.5 ps less setup at SS on the flow's extraction (+25.2 against
+31.7 ps), so more paths start under the round's 15 ps target.

.. code-block:: text

   eco_start: slow setup -14.8 tns -295 hold 30.5 tns 0, fast setup 177.5 tns 0 hold -13.4 tns -13
   eco: pass 0, 200 paths under 15.0 ps, 1482 cells swapped to SLVT in all, worst 7.4 ps
   eco: pass 1, 28 paths under 15.0 ps, 1930 cells swapped to SLVT in all, worst 15.0 ps
   eco: 1930 cells swapped to SLVT, 4 resized or added, 0 removed: 1.69% of 114740 start instances; 7 nets routed again
   eco: slow setup 15.1 tns 0 hold 30.5 tns 0, fast setup 177.6 tns 0 hold 3.6 tns 0

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Sign-off 5, base and ECO (route 4)
     - Sign-off 6, base
     - Sign-off 6, ECO
   * - verdict
     - SIGNOFF PASS, 28 and 29 passed
     - SIGNOFF PASS, 28 passed
     - SIGNOFF PASS, 29 passed
   * - setup WNS, func, SS, TT and FF
     - +37.2, +155.5, +211.2 ps; +13.8, +137.9, +192.2 ps
     - +33.5, +147.1, +203.4 ps
     - +10.7, +128.4, +184.8 ps
   * - hold WNS, func, SS, TT and FF
     - +27.7, +14.4, +3.4 ps; +31.1, +18.8, +9.5 ps
     - +30.7, +17.9, +8.6 ps
     - +30.7, +17.9, +8.6 ps
   * - output hold at FF
     - not read
     - +36.6 ps (``ch2_tx_beat[2]``)
     - +37.3 ps (``ch2_tx_beat[2]``)
   * - port skew of clk at SS
     - 24.2 ps in both
     - 23.8 ps
     - 23.8 ps
   * - static drop, VDD and VSS (estimates)
     - 1.18%, 1.17%; 1.23%, 1.22%
     - 1.18%, 1.17%
     - 1.23%, 1.22%
   * - power at TT, workload run (estimate)
     - 136.2 mW; 140.5 mW
     - 136.2 mW
     - 140.6 mW
   * - standard cell area
     - 16,559 um2
     - 16,579 um2
     - 16,579 um2
   * - instances touched by the ECO, SLVT share
     - 788 (0.73%), 1.25% and 1.96%
     - not applicable, 1.24%
     - 1,934 (1.77%), 3.01%
   * - clk tree at SS (clock tree check), earliest to latest pin
     - 255.2 to 295.5 ps, skew 40.3 ps
     - 258.1 to 297.0 ps, skew 38.9 ps
     - 258.0 to 296.9 ps, skew 38.9 ps
   * - axi_clk tree at SS, means of the trees apart
     - 265.0 to 277.7 ps, 7.2 ps
     - 264.3 to 277.1 ps, 10.6 ps
     - 264.3 to 277.1 ps, 10.5 ps

The thinnest hold of the base is now a scan link at every corner, +8.6 ps at FF
(``g_child[5].u_ingress.g_slot[1].data[68]`` to ``g_slot[4].data[15]`` in chain 12), against
+8.1 ps on a scan link at release 1.0, and the ECO revision's hold is the base's, path for path.
The input path from ``scan_in[0]``, the thinnest at
sign-off 5 (+3.4 ps), now ends at a core flop and is no longer among the thinnest; placement 11
read it at +44.8 ps in sign-off's slack items. The clk tree's latest pin is 297.0 ps, 3.0 ps
under its bound of 300 ps and 0.9 ps earlier than release 1.0's 297.9 ps.

Own checks and equivalence
--------------------------

``make own-checks`` (31 min, beside the base's run) and ``make own-checks-eco`` (14 min) passed:
the four-state reset check on the RTL, synthesized and routed netlists, the SLVT share, the clock
tree bounds, scan shift through all 16 chains, the downsweep bound and the hand-off SDC of each
mode and corner against the constraints, each with its case that must fail. ``make equiv-final``
and the ECO's equivalence in ``make eco`` (``make equiv-eco``) proved each routed netlist
equivalent to the RTL in their two parts.

Hold cells on the bus outputs
-----------------------------

Placement 11 listed 162 hold cells on 84 of the ``bus_out_data`` nets, against one in route 4,
with the cause not traced. They sit in chains of one (8 nets) or two (77 nets) between the port
buffer and the port, and the flow's routing stage put them in, on the global routes. The cause is
a difference between the layout tool's timer and sign-off's in the hold check of an output whose
delay refers to a register (the register nearest the mean clock arrival, *Mahogany-CSE
integration notes, Hand-off constraints*). It was read on this layout at FF in three timing
sessions, for ``bus_out_data[100]`` and five of the repaired ports. Each read the LEFs, the FF
Liberty (LVT, SLVT and the bank's view), ``constraints/cse_func.sdc`` at 980 ps with the tree
taken as built, propagated clocks and ``final.spef``. The first two read ``final.def``; the third
sourced the flow's ``flow/read_design.tcl`` on ``final.odb``, with the SS Liberty as the slow
corner and the SPEF read for each corner, as the flow's stages do.

.. list-table::
   :header-rows: 1

   * - Session
     - Clock arrival of the reference register, ``u_scheduler.read_offset[101]``, early : late
     - Its arrival in the output's hold check
     - Hold slack of ``bus_out_data[100]``
   * - OpenROAD, the timer of sign-off, FF alone
     - 180.0 : 211.1 ps
     - 180.0 ps (early), no reconvergence credit
     - +48.4 ps
   * - the layout tool, FF alone
     - 180.0 : 211.1 ps
     - 211.0 ps (late), 3.2 ps of reconvergence credit
     - +20.5 ps
   * - the layout tool, slow and fast loaded as in the flow's stages
     - 180.0 : 211.0 ps
     - 211.0 ps (late)
     - +20.5 ps

The launch side is the same in all three (stage two register clocked at 173.6 ps, the port at
236.4 ps). So the layout reads the bus outputs' hold at FF about 28 ps below sign-off. On the
final wires the repaired ports read +58.3 ps (``bus_out_data[441]``) to +59.3 ps (``[83]``)
with their cells in the OpenROAD session and +30.4 to +31.5 ps in the layout tool's. A repaired
port's chain adds about 10 ps at FF (``[441]``: a hold cell of 24.6 ps, and the port buffer
takes 10.7 ps in place of about 24.8 ps when it drives the port itself), so without its cells
it would read about +48 ps on sign-off's timer, as the unrepaired ``[100]`` does. The cells
went in at the routing stage, whose hold repair on the global routes' estimate read those
ports under its 10 ps margin; without the 28 ps between the timers it would have read them
above it. Input hold is not affected: both timers start an input's early arrival from the
reference register's early arrival (164.3 ps at FF for ``axi_wdata[6]``). How many outputs fall
under the margin depends on where the stage two leaves land against the reference register,
which is another register in each layout; that fits the swing between layouts (1, 27, 162 and
269 cells), but only this layout was read. The cells cost area and no timing, and sign-off
passes with them, so the layout keeps them; a flow that corrects for the difference is left for
a later release.

Compare points
--------------

Sign-off's ``rtl`` check proved every output (1,841), every register's clock and reset (20,446),
every macro input pin (2,224) and 20,160 of 20,447 registers' next states of the base. The other
287 next states (292 at sign-off 5, 311 at release 1.0) rest on 64 random runs of 20,000 cycles,
which found no difference. They are the same kinds of registers as at sign-off 5
(*Sign-off 5, Compare points*), and the reasons given there stand: all take their next state
from the context table's beat checks, and the count grows with the child number.

.. list-table::
   :header-rows: 1

   * - Registers left to the random runs (base)
     - Bits
   * - ``u_context_table.g_context[*]``: ``arrival_reg`` 70, ``length_reg`` 64, ``op_reg`` 48,
       ``root_reg`` 16, ``state_reg`` bit 0 16, ``stopped_reg`` 15, ``done_reg`` 14,
       ``length_valid_reg`` 6
     - 249
   * - ``u_context_table``: ``err_set`` 4, ``err_kind`` 4, ``err_source`` 4, ``err_ctx`` 4
     - 16
   * - ``u_scheduler``: ``held`` 8, ``partial_ce`` 7, ``partial_we`` 7
     - 22

``arrival_reg`` holds 4 bits a child; its undecided bits are 0 for children 0 to 2 and 2, 3,
13, 21 and 31 for children 3 to 7. The ECO revision's run left the same
287 points.

What failed or stayed unchecked
-------------------------------

- The ECO revision's setup at SS is +10.7 ps, 3.1 ps less than at sign-off 5 and 4.4 ps less
  than the round's reading on the flow's extraction (+15.1 ps). Its path is a bank read, so it
  rests on the SRAM's typical-only view.
- The base's run took 124 min 45 s against 107 min 32 s at sign-off 5, with its ``sdc`` check
  20 min longer; the project's own checks ran beside it on the same cores. The ECO revision's
  took 134 min 16 s against 120 min 51 s, alone.
- The lock check ran in the working checkout, beside the lock.
- The 287 compare points above are covered by random simulation and, through the outputs and
  bank pins, by the two-part equivalence, not by a register-by-register proof.
- The 162 hold cells on the bus outputs stay in the layout; the flow does not yet allow for the
  difference between the two timers on output hold.
