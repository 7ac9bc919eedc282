Measurement 1: power and hold cells of the release 1.1 base
===========================================================

Release 1.2 recovers area and power from the hold cells and the clock network, and each fix is set
from what this run read first. The release 1.1 layouts were built again with ``make gds eco`` on 8
threads at commit 8fdbd0b, which builds the layout of release 1.1 (run place_11). Power was read by
``signoff run signoff/cse.toml --only power`` and split with ``scripts/power_groups.py``, and hold
by ``scripts/hold_paths.tcl`` in OpenROAD, the timer of sign-off, on the flow's ``final.spef`` at
each corner. A ``signoff run --only slack`` on the same layout read the release figures again
(setup +33.5 ps at SS, hold +8.6 ps at FF).

Power by group
--------------

TT, the workload run at 980 ps, 136.24 mW in all as at the release run. The banks include the
2.1 mW that sign-off adds to each macro.

.. list-table::
   :header-rows: 1

   * - Group
     - Cells
     - mW
   * - banks
     - 16
     - 83.84
   * - clock trunk and branches (SLVT BUFx24)
     - 187
     - 6.18
   * - clock gate copies
     - 885
     - 3.48
   * - clock leaf buffers
     - 169
     - 1.62
   * - clock gates of the RTL
     - 96
     - 0.39
   * - bank clock buffers
     - 16
     - 0.30
   * - registers
     - 20,450
     - 17.71
   * - hold cells
     - 9,611
     - 3.71
   * - other logic
     - 77,814
     - 19.00

The clock network takes 11.97 mW, half of it in the 187 large buffers above the leaves, whose
wires switch every cycle. The hold cells take 3.71 mW, 2.52 of it in switching, because most of
them sit on bank and input data nets that toggle with the traffic.

Hold cells by class
-------------------

``scripts/hold_buffers.py`` counts a cell by the pins it drives: 254 on scan links, 636 behind
inputs, 3,945 at bank pins, 162 at bus outputs and 4,614 on other paths. Read by endpoint, most
of the "other" cells sit behind the inputs' port buffers, which that script does not see through.
At FF, with the worst hold path of every end that passes a hold cell:

.. list-table::
   :header-rows: 1

   * - Class
     - Ends
     - Cells on their paths
     - Slack, least and median (ps)
     - Without the cells, least and median (ps)
     - Capture minus launch, median (ps)
   * - bank pin
     - 2,182
     - 4,151
     - +39.6, +80.7
     - -32.6, +6.2
     - -11.7
   * - input
     - 8,423
     - 4,744
     - +21.0, +46.8
     - -35.9, -9.8
     - +30.8
   * - scan link
     - 234
     - 248
     - +12.6, +22.7
     - -11.1, +7.8
     - -2.4
   * - output
     - 119
     - 196
     - +51.4, +59.5
     - +25.0, +35.8
     - 0
   * - other
     - 180
     - 258
     - +17.4, +26.9
     - -7.4, +10.9
     - +2.9

"Without the cells" is the slack less the delay of the hold cells' arcs on the path, so it leaves
out the shorter wire that a removed cell would give. The launch of an input is its data arrival.

Causes, read from the paths:

- Bank pins. The launching registers were clocked about 8 ps before the banks at FF, and the
  banks need 50 ps of hold. The layout then added its 30 ps pad and 10 ps aim, on the global
  routes. Sign-off's median slack of +80.7 ps is about 75 ps over the need, and half of the ends
  would pass with no cell at all.
- Inputs. An input's hold counts from the mean clock arrival, and its registers were clocked a
  median 31 ps after the data arrived, from the derates and their place in the tree. The layout
  added its 20 ps pad and 10 ps aim, and repaired hold three times (on the global routes, again
  after a slew repair, and once more with plain buffers), which stacked cells on shared nets.
- Outputs. Every bus output cell was unneeded: without them the least output read +25.0 ps. The
  layout's timer read those outputs 27.8 to 27.9 ps below sign-off's.
- Scan links and other register paths need up to 11 ps, from the skew between neighbouring leaves.

Correlation
-----------

On the same ``final.spef``, at FF, the layout tool's timer with both corners loaded as in the
flow's stages read the same hold as sign-off's timer at every register and scan end (median 0.0
ps, from -0.3 to +0.1 ps on scan links). Bank pins read 30.0 ps and inputs 20.0 ps lower in the
layout, which are exactly its pads. Outputs read 0 to 27.9 ps lower, by the reference register's
late arrival, 27.8 to 27.9 ps on every bus output. Sign-off's own extraction read the thinnest
end, the scan link into ``g_child[5].u_ingress.g_slot[4].data[15]``, at +8.6 ps against +8.9 ps
on the flow's parasitics. So the pads cover no difference between the timers, and the flow's
extraction is within 0.3 ps of sign-off's at the end that binds.

Banks and their paths
---------------------

At SS the bank clock pins were reached at 283.5 to 302.8 ps, among the latest pins of the tree. On
the ECO revision at 940 ps the bank inputs had 265.5 ps of setup or more at SS, and the bank
reads 17.4 ps or more into the network (OpenROAD on the flow's parasitics). Clocking the banks
earlier therefore costs the write paths nothing that they need, and gives the reads the same
amount.

What followed
-------------

- The banks are clocked ahead of the registers by the tree's structure, which takes their hold
  need to the clock (run hold_01).
- The input and bank pads and the 10 ps aim go, and hold is repaired once, on the routed database
  with the flow's extraction, to 3 ps.
- The bus outputs get a correction of 25 ps in the layout's constraints, under the 27.8 ps
  measured here.
- The input registers' leaves aim ahead of the others, because each picosecond that they lag the
  mean costs delay on every input.
