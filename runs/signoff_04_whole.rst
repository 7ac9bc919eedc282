Sign-off 4: the whole run on the layout of the designed clock tree
==================================================================

The fourth whole run (``signoff run signoff/cse.toml --record``) judged the layout that
``make gds`` built from a clean checkout of commit f03121a in 2 min 35 s on 8 threads, synthesis
included: the frozen RTL with the clock structure of runs/cts_03 (gate copies at the leaves, the
scripted trunk and branches in SLVT, the leaf balance, the scan chains stitched leaf by leaf)
and the bank hold pad. The layout equals the one that the record of that run calls C2, byte for
byte in its DEF and netlist. The run took 82 minutes, of which the timing audit behind
exceptions, constrained, clocks and sdc took about 43 with the SLVT Liberty loaded; the
configuration now allows five times the default (``patience = 5``). About 30 of those minutes
shared the machine with a second sign-off of the same layout that was started by mistake and
stopped.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 1681 s
   PASS  clocks       16 of 16 items passed, 4271 s
   PASS  sdc          21 of 21 items passed, 4274 s
   PASS  routing      6 of 6 items passed, 4916 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PASS cse: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

   hold/func/FF: 0.008109 ns (at least 0), g_child[5].u_ingress.g_slot[2].data[68]$_DFF_P_/QN to
                 g_child[5].u_ingress.g_slot[0].data[82]$_DFF_P_/SI
   port_skew/func/SS/clk: 0.020858 ns (at most 0.049), 0 of 10321 port registers over
   slew/func/TT: 45.886 ps (at most 60), 0 of 20450 pins over
   drop/VDD: 1.0173 % (at most 3), 7.12 mV at hold39577 (90.477, 315.09)
   drop/VSS: 1.0331 % (at most 3), 7.23 mV at clock_branch_clk_core_3_3_7 (241.542, 223.02)

.. list-table::
   :header-rows: 1

   * - Figure
     - Sign-off 3
     - Sign-off 4
   * - setup WNS, func, SS, TT and FF
     - 25.6, 153.3, 220.5 ps
     - 46.7, 174.3, 235.0 ps
   * - hold WNS, func, SS, TT and FF
     - 22.2, 12.1, 5.6 ps
     - 28.2, 17.0, 8.1 ps
   * - worst hold at the bank inputs, FF
     - not listed
     - met (the first slack run on C1 read -13.1 ps there)
   * - port skew of clk at SS, sign-off's clocks check
     - 24.0 ps
     - 20.9 ps
   * - static drop, VDD and VSS
     - 0.88%, 0.90%
     - 1.02%, 1.03% (estimates: the SRAM view is typical only)
   * - power at TT, workload run
     - 131.0 mW
     - 136.7 mW (estimate)
   * - standard cell area
     - 17,279 um2
     - 16,956 um2
   * - wire length
     - 1.464 m
     - 1.485 m

The worst hold is now a scan link where the chain passes from one leaf to the next, at the fast
corner. The bank inputs, which failed by 13.1 ps before the pad, no longer appear among the
worst paths. Power rose by 5.8 mW, most likely with the SLVT tree and its 1,003 gate copies,
whose clock pins all toggle; the run does not split power by cell group, so that was not
checked.

The project's own checks ran on the same layout (``make own-checks``, 5 min 30 s) and all
passed, the clock tree check among them:

.. code-block:: text

   clock         pins   min ps   max ps  mean ps  skew ps
   clk          20391    257.3    297.9    281.0     40.7
   axi_clk         71    275.3    281.7    278.8      6.4
   FIGURE clock_tree_offset_ps 2.2
   CLOCK TREE PASS
   SCAN SHIFT PASS
   SLVT PASS: 1.21% of the standard cells are SLVT, at most 28%
   own-checks: 0 failed

The clock tree row in signoff/pending is therefore closed.

A clean checkout of commit 5c63e9f, whose flow differs only in comments of flow/settings.tcl,
rebuilt the layout in 3 min 0 s with the same final DEF, byte for byte; the GDS differed in 786
bytes, the time stamps of its library and cell records.
