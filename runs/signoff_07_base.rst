Sign-off 7: the first whole run of the release 1.2 base, failed on slew
=======================================================================

The first whole run judged the base that commit 8d9030e builds (run hold_01), built by ``make
gds eco`` on 8 threads. ``signoff run signoff/cse.toml --record`` ran from 15:17 to 16:35 UTC
(78 min). A first start of this run at 14:58 was stopped after 16 minutes, because a make target
started beside it rebuilt ``build/cse`` while a flow setting was changed for a trial; the layout
was then built again from the commit, the DEF checked byte for byte against the trial build, and
the run started afresh. The ECO revision had a partial run beside it, ``--only
slack,power,clocks,frozen`` with its own ``--out``.

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 1535 s
           fail slew/func/SS: 6 pins over; worst hold39054/Y 0.395 ns (at most 0.32), hold39052/Y 0.3895 ns (at most 0.32)
           fail slew/shift/SS: 6 pins over; worst hold39054/Y 0.395 ns (at most 0.32), hold39052/Y 0.3895 ns (at most 0.32)
   PASS  slack        36 of 36 items passed, 1537 s
   PASS  clocks       16 of 16 items passed, 3866 s
   PASS  ir           2 of 2 items passed, 4166 s
   PASS  routing      6 of 6 items passed, 4659 s
   SIGNOFF FAIL cse (not signed off): 27 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every other check passed, among them bench, mutants, coverage, gatesim, equiv, rtl, drc, lvs,
slack, clocks, sdc, ir and routing. The run wrote its figures to ``runs/signoff.csv``; that change
was not kept, because a release run compares with the record and this layout is not the one to
release. The record stays that of sign-off 6.

Cause
-----

The six pins are HB1xp67 delay cells that the new hold stage put on partial bank write data
(``wd_in``). Each stands in the band just south of its bank, at y 211 to 230 um, and drives a
wire up the bank's channel to a pin on the bank's west edge; ``hold39054`` drives
``g_child[6].u_partial_bank.u_macro/wd_in[71]``. The stage repaired slew with a margin right after
its first hold pass, while the new cells still stood where repair had put them, inside the
channel next to their pins. Legalization then took them to the nearest free rows, outside the
channel, and nothing looked at their wires again. The flow's own final report had listed five of
them over the limit (``final_drv.rpt``), but no stage failed on it.

Fix
---

- ``flow/hold.tcl`` (commit 8fb97fd) legalizes the changed cells after each repair pass, so that
  slew repair sees the wires of their real places: hold, slew and load, hold again, slew and load
  again, and last a hold pass with plain buffers. A trial that ended with a pass of delay cells
  put one more cell over the limit.
- The hold stage, the final stage and the ECO round now end with the layout tool's ``limits``
  check (commit 0b862be), which failed that trial on its one pin.

The fixed layout has 4,697 hold cells (239 bank, 1,148 input, 239 scan, 3 output, 3,068 other),
16,062.3 um2 of cells, and the flow reads setup +26.0 ps at SS and hold +4.9 ps at FF as before,
with no slew or load miss in its final report. Its whole run is sign-off 8.

Figures of this layout
----------------------

The base from this run, the ECO revision from its partial run. Power is at TT on the workload run
(estimates, since the bank view is typical only), split with ``make power-groups``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base, 0.98 ns
     - ECO revision, 0.94 ns
   * - setup at SS, TT, FF
     - +33.4, +204.7, +259.9 ps
     - +18.0, +183.1, +238.4 ps
   * - hold at SS, TT, FF
     - +25.0, +13.2, +4.9 ps
     - +25.0, +13.2, +4.9 ps
   * - worst setup path
     - ``g_child[7].u_ingress.read_pointer[0]`` to a context table clock gate enable
     - ``g_child[3].u_partial_bank.u_macro`` read to ``u_prefix_network.stage_1[254]``
   * - worst hold path
     - scan link ``u_bus_pipe.stage2_data[431]`` to ``[432]``
     - the same
   * - power
     - 134.42 mW
     - 138.64 mW
   * - of which clock network, hold cells
     - 13.07, 1.32 mW
     - 13.63 mW, the same cells
   * - compare points left to random cycles by the rtl check
     - 283 of 65,404
     - not run

The thinnest hold, 4.9 ps at FF, is what the flow read on its own extraction, so sign-off agrees
with the flow there to 0.1 ps. It is a scan link between two neighbours of the south band. The
ECO revision's worst path is a bank read as at release 1.1, at +18.0 ps against +10.7 ps, since
the banks are now clocked earlier.

Power misses the release 1.2 targets of 133.6 and 138.0 mW. Against release 1.1 the hold cells
took 2.39 mW less and the other logic 0.47 mW less, but the clock network took 1.10 mW more:

.. list-table::
   :header-rows: 1

   * - Base, mW
     - Release 1.1
     - This layout
   * - clock trunk and branches, with the four bank feeds
     - 6.18
     - 6.75
   * - clock gate copies
     - 3.48
     - 3.88
   * - clock leaf buffers
     - 1.62
     - 1.76

The bank feeds drive about 250 um of clock wire each along the bank rows, and the gate copies and
leaf buffers of the input registers are stepped down less by the balance, since they now aim 15
ps earlier. A trial with leaves of up to 40 sinks (800 gate copies against 980) left the latest
register at 302.6 ps, over the 300 ps bound, and its clock slew at 82.6 ps, so it was not kept.
