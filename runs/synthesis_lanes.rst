First synthesis at two lanes and one lane
=========================================

We synthesized the complete RTL (commit 45fbc4a) at ``LANES = 2`` and ``LANES = 1`` to settle the
lane count before the floorplan is sized. Both runs use the functional SDC at 0.98 ns, the
slow-corner LVT cells, registers kept under their RTL names and polarity, and flops limited to
``DFFHQN`` cells that have scan twins. The one-lane run reads a copy of the package with only
``LANES`` changed, which make writes under ``build/synth_lanes1``. Each run took about 17 s on
8 threads (``make synth``, ``make synth-lanes1``).

Results
-------

.. list-table::
   :header-rows: 1

   * - Setting
     - Cells
     - Registers
     - Area (um2)
     - Standard cell area (um2)
     - Worst slack, estimate (ps)
   * - ``LANES = 2``
     - 74,604
     - 17,969
     - 33,141.6
     - 11,126.6
     - -16
   * - ``LANES = 1``
     - 67,023
     - 17,461
     - 32,160.5
     - 10,145.4
     - -14

Cell counts include the 16 macros, and the area includes their Liberty area of 1,375.9 um2
each (22,015.1 um2 in all). The worst slack is synthesis's own estimate of the layout (wires,
clock tree and port buffers). Its plain timing report, with ideal clocks, wires by fan-out and no
repair, reads -140 ps at two lanes, on a scheduler register (``result_op``) that drives 105 loads
through one inverter into every child's downsweep combine. Placement buffers such nets.

A build at high effort came out the same. Synthesis also built it at medium effort, rated its own
high-effort result 2.3% worse, and kept the medium one (FLOW-047), so we stay at medium effort.

We keep ``LANES = 2``. Its 74,604 cells lie under the planned size of 100,000 in the locked
limits, two lanes are the requirements' plan, and the 16-cycle crossing needs them. The design
description estimated about 65,000 cells with two lanes and 50,000 with one. The count comes out
15% above the first, and the second lane costs only 7,600 cells, because the flops (17,969, a
quarter of the cells) and the control logic barely depend on the lane count.

Breakdown by unit
-----------------

Logic is optimised across module borders, and synthesis then groups each cell into one module,
so cells on a border may land on either side. At one lane this moved the downsweep's combine
cells into ``u_egress``. Children's units are summed over all eight. ``top`` holds the cells that
synthesis made between modules, and 2,875 of its 7,178 cells at two lanes are INVx1 inverters.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells, 2 lanes
     - Flops
     - Area (um2)
     - Cells, 1 lane
     - Flops
     - Area (um2)
   * - ``u_prefix_network``
     - 23,893
     - 3,258
     - 3,070.3
     - 14,234
     - 2,749
     - 1,998.5
   * - ``u_downsweep``
     - 11,568
     - 0
     - 1,253.7
     - 0
     - 0
     - 0
   * - ``u_egress``
     - 1,313
     - 1,176
     - 358.8
     - 12,040
     - 1,176
     - 1,595.1
   * - ``u_ingress``
     - 7,429
     - 6,944
     - 2,080.7
     - 7,444
     - 6,944
     - 2,082.1
   * - ``u_parent_link``
     - 7,196
     - 3,512
     - 1,538.9
     - 9,418
     - 3,512
     - 1,564.0
   * - ``top``
     - 7,178
     - 0
     - 621.0
     - 7,994
     - 0
     - 695.8
   * - ``u_context_table``
     - 7,023
     - 1,173
     - 908.6
     - 7,220
     - 1,173
     - 922.7
   * - ``u_partial_bank`` (8 macros)
     - 3,286
     - 0
     - 11,449.9
     - 3,502
     - 0
     - 11,465.0
   * - ``u_offset_bank`` (8 macros)
     - 1,032
     - 0
     - 11,052.3
     - 520
     - 0
     - 11,029.9
   * - ``u_scheduler``
     - 2,646
     - 719
     - 404.2
     - 2,597
     - 720
     - 403.2
   * - ``u_bus_pipe``
     - 1,541
     - 1,026
     - 322.2
     - 1,541
     - 1,026
     - 322.2
   * - ``u_regs``
     - 296
     - 88
     - 47.3
     - 316
     - 88
     - 48.5
   * - ``u_axi_slave``
     - 197
     - 69
     - 32.6
     - 191
     - 69
     - 32.3
   * - ``u_core_reset``, ``u_axi_reset``
     - 6
     - 4
     - 1.3
     - 6
     - 4
     - 1.3

Checks
------

The two-lane netlist was proved equal to the RTL by the equivalence checker from any power-up
state, with ``scan_en`` held at 0, in 17 s (``make equiv-synth``). The same job on a copy of the
netlist with one AND gate changed into an OR gate ended NOT-EQUIVALENT (exit 1). The early
sign-off check on the netlist passed its lock, sdc, constrained and exceptions items in both
modes.

Synthesis warns that the ingress buffers of six slots are read at a 3-bit pointer (SV-276 at
``rtl/cse_ingress.sv`` lines 113 to 117), so a read past slot 5 gives x in simulation and any value
in the netlist. The equivalence job therefore lets an x of the RTL take any value. The one-lane
netlist was not checked for equivalence, since it is not the kept setting.
