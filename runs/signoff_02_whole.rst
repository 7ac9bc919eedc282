Sign-off 2: the whole run on the frozen RTL
===========================================

The second whole run (``signoff run signoff/cse.toml``) judged the layout that
``make gds`` built from a clean checkout of commit e2b58bc: the RTL frozen at
bdb1d4a (82,600 cells after synthesis), the outline of 246.186 by 320.22 um,
port buffers on every pin, and the hold margin of 30 ps of route 3. The layout
took 2 min 43 s on 8 threads. The run took 84 minutes, of which the
timing audit of exceptions, port budgets and clocks took about 50 minutes in
one thread per mode.

.. code-block:: text

   PASS  slack        36 of 36 items passed
   FAIL  electrical   11 of 13 items passed
     fail slew/func/SS: 4 pins over; worst scan_out_buffer_13/Y 0.3889 ns (at most 0.32),
          scan_out_buffer_11/Y 0.3876 ns (at most 0.32)
     fail slew/shift/SS: the same 4 pins
   PASS  ir           2 of 2 items passed
   PASS  routing      6 of 6 items passed
   ERROR record       0 of 1 items passed
     error run: runs/signoff.csv has no row for cse: run once with --record, and commit it
   SIGNOFF FAIL cse (not signed off): 27 passed; failed: electrical, record;
     not applicable: frozen, antenna, rebuilt, levels, faults

Every other check passed: lock, size, design, structure, bench, placement,
coverage, crossings, mutants, equiv, rtl, gatesim, grid, lvs, drc, macros,
parasitics, corners, power (136.5 mW), exceptions, clocks, constrained, sdc,
ir, routing and goals (``bench_scan_cycles`` 16). The run was made without
``--record``, so the record check had no row to compare with. The kit
has no antenna rules, and nothing is frozen yet, so antenna and frozen are
N/A.

.. list-table::
   :header-rows: 1

   * - Figure
     - Sign-off 1 (first RTL and outline)
     - Sign-off 2
   * - setup WNS, func, SS
     - 27.4 ps
     - 22.5 ps
   * - hold WNS, func, SS and FF
     - -0.3 ps, -2.2 ps
     - 45.9 ps, 15.2 ps
   * - electrical misses
     - 1 slew pin, 44 ports without a buffer
     - 4 slew pins (scan output buffers)
   * - static drop, VDD and VSS
     - 0.69% on VDD, VSS not reported
     - 0.84%, 0.95% (estimates: the SRAM view is typical only)

The four slew misses are the buffers behind the scan output gates. Each stands
at its chain's tail and is kept from repair so that the gate stays in place,
and it drives a long wire to its pin on the south edge. The fix is to place
each buffer at its port in the stitching script and let repair size it; it is
listed in signoff/pending.

The project's own checks ran on the same layout (``make own-checks``, 4 min
39 s). The four-state reset check passed on the RTL, the synthesized netlist
and the routed netlist (no control output unknown over 400 cycles, 56 credit
pulses), the SLVT share was 0% (153,369 standard cells, all LVT), the scan
shift passed through all 16 chains of the routed netlist (1,277 to 1,278 flops
each), and the downsweep bound held at 4 cycles. The clock tree check failed
on its own bounds:

.. code-block:: text

   clock         pins   min ps   max ps  mean ps  skew ps
   clk          20391    315.0    387.6    356.1     72.6
   axi_clk         71    361.1    363.9    362.3      2.8
   clock tree: clk insertion delay 387.6 ps is above 300 ps
   clock tree: clk skew 72.6 ps is above 49 ps
   clock tree: axi_clk insertion delay 363.9 ps is above 300 ps

The two trees agree in mean within 6.2 ps, inside the 30 ps that the paths
between them are budgeted for, and sign-off's own clocks check (slew at the
typical corner and skew at port registers) passed.
