Sign-off 5: whole runs of both revisions on the layouts of the room rule
=========================================================================

The fifth whole runs judged the layouts of run route_04, built by ``make gds`` and ``make eco``
on 8 threads from the synthesis of the room rule that counts held parent credits. The base was
judged by ``signoff run signoff/cse.toml --record`` from 21:02 to 22:50 UTC (107 min 32 s), and
the ECO revision by ``signoff run signoff/cse_eco.toml --record`` right after it (120 min 51 s). Both
wrote their figures to ``runs/signoff.csv``, the record that release runs compare with. The
testbench was that of commit 6e0f4ef, with ``stored_burst`` and ``room_credits`` among its twelve
sign-off runs.

.. code-block:: text

   PASS  bench        16 of 16 items passed, 106 s
   PASS  mutants      2 of 2 items passed, 277 s
   PASS  rtl          7 of 7 items passed, 1145 s
   PASS  slack        36 of 36 items passed, 2002 s
   PASS  sdc          21 of 21 items passed, 5309 s
   PASS  routing      6 of 6 items passed, 6435 s
   SIGNOFF PASS cse: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

   setup/func/SS: 0.037218 ns (at least 0), g_child[7].u_ingress.read_pointer[0]$_DFFE_PP_/QN to
                  u_context_table.g_context[15].u_gate.u_cell/ENA
   hold/func/FF: 0.003404 ns (at least 0), scan_in[0] to u_bus_pipe.stage2_data[0]$_DFF_P_/SI
   port_skew/func/SS/clk: 0.024245 ns (at most 0.049), 0 of 10321 port registers over
   drop/VDD: 1.1771 % (at most 3), 8.24 mV at clock_branch_clk_core_0_0_6 (91.152, 82.89)
   drop/VSS: 1.1704 % (at most 3), 8.19 mV at clock_branch_clk_core_0_0_6 (91.152, 82.62)

.. code-block:: text

   SIGNOFF PASS cse_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

   setup/func/SS: 0.013753 ns (at least 0), g_child[3].u_partial_bank.u_macro/rd_out[9] to u_prefix_network.stage_1[249]$_DFF_P_/D
   hold/func/FF: 0.009472 ns (at least 0), g_child[3].u_ingress.g_slot[3].data[103]$_DFF_P_/QN to g_child[3].u_ingress.g_slot[2].data[5]$_DFF_P_/SI

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0, base and ECO
     - Sign-off 5, base
     - Sign-off 5, ECO
   * - verdict
     - SIGNOFF PASS, 28 and 29 passed
     - SIGNOFF PASS, 28 passed
     - SIGNOFF PASS, 29 passed
   * - setup WNS, func, SS, TT and FF
     - 46.7, 174.3, 235.0 ps; 17.3, 153.0, 215.8 ps
     - 37.2, 155.5, 211.2 ps
     - +13.8, +137.9, +192.2 ps
   * - hold WNS, func, SS, TT and FF
     - 28.2, 17.0, 8.1 ps in both
     - 27.7, 14.4, 3.4 ps
     - +31.1, +18.8, +9.5 ps
   * - port skew of clk at SS
     - 20.9 ps in both
     - 24.2 ps
     - 24.2 ps
   * - static drop, VDD and VSS (estimates)
     - 1.02%, 1.03%; 1.06%, 1.07%
     - 1.18%, 1.17%
     - 1.23%, 1.22%
   * - power at TT, workload run (estimate)
     - 136.7 mW; 141.1 mW
     - 136.2 mW
     - 140.5 mW
   * - cells after synthesis, sign-off's count
     - 82,584
     - 82,429
     - 82,429
   * - standard cell area
     - 16,956 um2
     - 16,559 um2
     - 16,559 um2

The thinnest hold
-----------------

Hold at every corner is thinnest on one path, from ``scan_in[0]`` into the first flop of chain
0, a bus stage two register in the south strip. The port's input delay counts from the register
nearest the mean clock arrival (181.4 ps at FF), the pin and its buffer take 47.6 ps, and the capturing
register's leaf arrives at 213.6 ps, 32 ps late, because the strips' leaves sit behind one
buffer more. The scan chains follow a snake that starts at the south edge, so chain 0 begins in
the south strip in every layout. Release 1.0 read 16.4 ps on the same kind of path, with a
larger port buffer, and its thinnest margin was a scan link at 8.1 ps. The scan links now read
9.5 ps at worst at FF, and the ECO revision's thinnest hold at FF is that link, at 9.5 ps. The flow repairs input hold on the global routes with a margin of 20 ps.
Its final report after detailed routing read this path at -6.4 ps with that margin, so 13.6 ps
without it, against sign-off's 3.4 ps.

Compare points
--------------

Sign-off's ``rtl`` check compares the routed netlist with the RTL register by register, from
matching start states, in one SAT sweep with a conflict limit. On the base it proved every
output (1,841), every register's clock and reset (20,446), every macro input pin (2,224) and
20,155 of 20,447 registers' next states. The other 292 next states rest on 64 random runs of
20,000 cycles, which found no difference. The sweep stopped at its limit without a
counterexample, so those points are undecided, not disproved. Release 1.0 left 311 of the same
kind, and its base and ECO runs left the same list.

.. list-table::
   :header-rows: 1

   * - Registers left to the random runs (base)
     - Bits
   * - ``u_context_table.g_context[*]``: ``arrival_reg`` 68, ``length_reg`` 64, ``op_reg`` 48,
       ``done_reg`` 19, ``state_reg`` bit 0 16, ``root_reg`` 16, ``stopped_reg`` 15,
       ``length_valid_reg`` 7, ``exclusive_reg`` 1
     - 254
   * - ``u_context_table``: ``err_set`` 4, ``err_kind`` 4, ``err_source`` 4, ``err_ctx`` 4
     - 16
   * - ``u_scheduler``: ``held`` 8, ``partial_ce`` 7, ``partial_we`` 7
     - 22

Every one of them takes its next state from the beat checks of the context table, where each
child's buffer head is checked against the context it names and against the heads of all
lower-numbered children on that context in the same cycle, and the error capture keeps the
lowest-numbered child that failed. The bank port registers take the accepted heads that they
write. The undecided bits grow with the child number (``arrival_reg`` has none for children 0 to
2 and 2, 3, 9, 24 and 30 for children 3 to 7), which fits a proof that runs out of effort on the
longest chains of comparisons rather than a structural difference. Synthesis kept all of these
registers under their own names, without merging or retiming, and the check's comparison of the
routed netlist with the synthesized one (``equiv``) proved every register, so the open part lies
between the RTL and the synthesized logic of that cone.

The project's own two-part equivalence (``make equiv-final``, ``make equiv-eco``) proves the
routed netlist against the RTL at the block's outputs, the 16 banks' pins and the clock gates'
pins, with registers free rather than paired: every behaviour of the netlist from any power-up
is one of the RTL's, with ``scan_en`` at 0 and the scan outputs left out. The 292 registers are
therefore proved as far as they act on those points, which is the only way they reach the
outside (the bank enables directly, the error capture through ``ERR_STATUS`` and ``ERR_FIRST``,
the context fields through the results and totals), but not register by register. A paired run
of the checker against the RTL on release 1.0's base gave no answer (30,216 registers without a
partner), so no register-by-register proof of these points is to be had from it as set up.

What failed or stayed unchecked
-------------------------------

- The hold margin of 3.4 ps at FF is thinner than release 1.0's 8.1 ps. Its cause is the order
  of the scan chains, and it is not yet fixed.
- The lock check ran in the working checkout, beside the lock.
- The 292 compare points above are covered by random simulation and, through the outputs and
  bank pins, by the two-part equivalence, not by a register-by-register proof.
