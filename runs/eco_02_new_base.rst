ECO 2: the round on the base of the designed clock tree
=======================================================

The round of ECO 1 (``make eco``, eco/round.tcl) was run unchanged on the routed base that
sign-off 4 passed, the layout of commit f03121a, from a checkout of commit 4e0b779 whose base
stamps matched that layout, so the base was not rebuilt. The base's own clock tree cells are
SLVT now, and the round reads the SLVT views with the rest of the flow rather than on top of it.

At 940 ps the flow's extraction read the base 2.4 ps short, where the base of sign-off 3 had been
22.4 ps short. One pass was enough:

.. code-block:: text

   eco: 26171 cells of the clock trees and bus bands kept
   eco: pass 0, 106 paths under 15.0 ps, 881 cells swapped to SLVT in all, worst 15.1 ps
   eco: 881 cells swapped to SLVT, 2 resized or added, 0 removed: 0.74% of 118879 start instances; 4 nets routed again
   eco: slow setup 15.1 tns 0 hold 28.8 tns 0, fast setup 215.3 tns 0 hold 1.7 tns 0

The fast corner's hold of 1.7 ps is read with the layout's bank pad of 30 ps on. The same ECO
layout came out of two builds (the trial in the working build and this one), byte for byte in its
DEF.

Own checks and equivalence
--------------------------

``make own-checks-eco`` passed every check on the ECO layout, and ``make eco`` proved its netlist
equal to the RTL in the two parts of runs/cts_03.

.. list-table::
   :header-rows: 1

   * - Figure
     - ECO 1 (previous base)
     - ECO 2
   * - instances touched, against the base's
     - 1,979 (1.51%)
     - 883 (0.78% of 113,383 logic instances, ``checks/eco_touched.py``)
   * - SLVT share of the standard cells
     - 1.58%
     - 1.98%, 1.21% of it the base's clock tree
   * - clk insertion and skew, own check
     - not run
     - 257.1 to 297.8 ps, 40.6 ps (base 257.3 to 297.9 ps, 40.7 ps)
   * - mean of clk minus mean of axi_clk
     - not run
     - 2.1 ps
   * - setup at SS, flow's extraction
     - +15.2 ps
     - +15.1 ps

The clock tree's figures moved by 0.1 to 0.2 ps although its cells and wires are the base's.
The cause was not traced; the round re-routed 4 nets and replaced the fill beside the swapped
cells, and either can change what the extraction reads.

Sign-off
--------

The whole run of ``signoff/cse_eco.toml`` (``--record``) judged this layout. Its slack check
passed at 940 ps with +17.3 ps of setup at SS (+153.0 ps at TT, +215.8 ps at FF) and +28.2,
+17.0 and +8.1 ps of hold, its drop check at 1.06% and 1.07%, and frozen (ports, logic, clock
tree, pins, pin order and outline those of the base), electrical, drc, lvs and equiv passed.
Four checks failed:

.. code-block:: text

   FAIL  exceptions   3 of 4 items passed, 4491 s
           fail pending/*: nothing fails under the pending row cse_eco:exceptions: remove the row
   FAIL  clocks       16 of 17 items passed, 4492 s
   FAIL  constrained  19 of 20 items passed, 4492 s
   FAIL  sdc          21 of 22 items passed, 4495 s

The timing audit finished this time, within the patience of five, and every item of the four
checks passed except the one that judges signoff/pending: the four rows left from ECO 1's
time-out were still in the checkout that the run read, and sign-off fails a row under which
nothing fails. The rows are removed, so the ECO revision is not signed off until a whole run
passes without them. The run took 86 minutes and wrote the cse_eco rows of runs/signoff.csv
(141.1 mW at TT, against 136.7 mW for the base):

.. code-block:: text

   SIGNOFF FAIL cse_eco (not signed off): 25 passed; failed: clocks, sdc, constrained, exceptions;
   not applicable: antenna, rebuilt, levels, faults, record
