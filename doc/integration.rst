Mahogany-CSE integration notes
==============================

Mahogany-CSE is delivered to chip integration as one hardened ASAP7 block,
``cse_top``, with sixteen ``fakeram_256x128`` macros inside. The switch places
eight of them, one per group of eight ports. Each one connects eight child
links, one parent link, a register port and the crossbar's return bus that
passes through it toward the next port group. Two revisions are delivered, the
base at 0.98 ns and the ECO revision at 0.94 ns, with the same outline, pins,
macros and clock tree. The behaviour at the ports is defined in
*Mahogany-CSE interface* and the design in *Mahogany-CSE design
specification*.

Outline and pins
----------------

The block is a rectangle 1.3 times taller than wide, 250.506 by 324.54 um,
fixed at RTL freeze.
Signals use M1 to M7 inside it, and M8 and M9 carry power only. The exact edge,
layer and position of every port bit is in ``flow/pin_order.txt``, generated
from the outline.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Layers
   * - west
     - child links 0 to 3, child 0 at the north end
     - M4, M6
   * - east
     - child links 4 to 7, child 4 at the north end
     - M4, M6
   * - north
     - ``bus_in_data``, ``bus_in_valid``
     - M7
   * - south
     - ``bus_out_data``, ``bus_out_valid``
     - M7
   * - south, middle
     - parent link, ``clk``, ``rst_n``, register port, scan
     - M5

The child pins occupy the middle of each side edge, between the two macro
rows. ``bus_out_data[k]`` leaves the south edge at the same x as
``bus_in_data[k]`` enters the north edge, with bit 0 at the west end. Blocks of
neighbouring port groups stacked north to south therefore connect the bus with
straight vertical wires.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Port
     - ``func``
     - ``shift``
   * - ``clk``
     - 0.98 ns (0.94 ns for the ECO revision)
     - 10 ns
   * - ``axi_aclk``
     - twice the ``clk`` period
     - 10 ns, in phase with ``clk``

Both ports must come from one source, with every rising edge of ``axi_aclk``
on a rising edge of ``clk`` at the block's pins. The block times the paths
between the two as synchronous, so skew between the two pins at the boundary
comes straight out of the setup and hold margins of those paths. The two trees
inside the block are balanced to each other. There are no asynchronous clocks.

The trees take the clock from each pin to the registers and banks in about
280 ps at the slow corner. The chip's clock planning should use the figures
below, which the project's clock tree check read on the routed base layout of
release 1.1 (run place_11, judged by sign-off 6); on the ECO layout it read
0.1 ps less for ``clk`` and the same for ``axi_clk``. The tree's cells are SLVT, so flat timing of the block needs
the kit's SLVT views besides the LVT ones.

.. list-table::
   :header-rows: 1

   * - Clock, slow corner
     - Earliest pin
     - Mean
     - Latest pin
   * - ``clk``
     - 258.1 ps
     - 284.6 ps
     - 297.0 ps
   * - ``axi_clk``
     - 264.3 ps
     - 274.0 ps
     - 277.1 ps

In ``shift`` both clocks run at 100 MHz and ``scan_en`` is high for shift and
low for capture. ``scan_en`` is timed in that mode as an input on ``clk``: a
change that reaches the pin between 0 and 3.0 ns after a ``clk`` rising edge
(30% of the 10 ns period) acts at the next rising edge, so the tester needs
no wait beyond that edge. It is not timed at the functional period, so a
change of ``scan_en`` needs a whole 10 ns ``clk`` cycle before the edge that
uses it. In functional operation ``scan_en`` must be low. There are 16 chains on
``scan_in[15:0]`` and ``scan_out[15:0]``.

The constraints of the two modes are ``constraints/cse_func.sdc`` and
``constraints/cse_shift.sdc``, and the flow and sign-off read these files.
They derive the port budgets from the period, read the period of the ECO
revision from a Tcl variable, and take the reference of every port delay from
the clock trees through SDC procedures of the sign-off command, so they can
only be read where that command is installed. The chip gets stand-alone copies
written from them, which neither the flow nor sign-off reads (Hand-off
constraints, below).

Resets and link partners
------------------------

``rst_n`` and ``axi_aresetn`` are asynchronous, active low, and are
synchronized inside the block by two stages in their own clock domain. Their
minimum lengths, derived in *Mahogany-CSE interface, Clocks and resets*, are:

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
   * - ``rst_n``
     - 8 ``clk`` cycles
   * - ``axi_aresetn``
     - 4 ``axi_aclk`` cycles (8 ``clk`` cycles)

A shorter reset has an undefined effect. The two may be asserted and released
in any order and in any cycle relative to each other. A core reset is a reset
of all nine links, so the chip must apply these rules to the partners.

- Every link partner (the eight children and the parent) is reset with the
  engine's core.
- A partner stays in reset for at least the core reset's minimum length, and
  leaves reset within 8 cycles before or after ``rst_n`` rises at the engine's
  pin. Its transmit credit counters start at zero.
- A partner, like the engine, waits 12 cycles after its reset ends before it
  returns its receive buffer as credits, so that no credit reaches a sender
  that is still in reset.
- The crossbar holds ``bus_in_valid`` low for two cycles after power-up,
  because the bus valid stages are not reset.

The bus ignores both resets, so the return bus keeps passing through while the
engine is in reset.

Software
--------

The driver must follow the recovery steps for a stopped context in
*Mahogany-CSE interface, Errors*. A stopped scan sends no results, so its
children never finish it on their own. The driver stops every child of the
scan from sending on the context, waits until each child has had every flit
that it sent on the context credited back, writes ``CTX_CLEAR``, and restarts
the children only once ``CTX_BUSY`` reads 0 for the context. Clearing earlier
lets a beat still on a link start a new scan in the middle of a contribution.

Pass-through bus
----------------

The return bus passes through in exactly two ``clk`` cycles, bit for bit. Its
two stages sit at the pins, stage one along the north edge and stage two along
the south edge, and the hop between them takes a whole cycle. The crossbar's
side gets 55% of the period to deliver ``bus_in`` to the north pins, and the
next port group gets 45% from the south pins. The stages are frozen with the
floorplan, and the ECO does not move them.

Power
-----

The block has two supplies, ``VDD`` and ``VSS``, with a grid that ends in an
M8 and M9 mesh. It takes its power from the chip's bumps over it, at a 50 um
pitch on each rail, each bump fed onto the M9 straps under its footprint. The
block's own static drop from the bumps to its cells is held to 3% of the supply
on each rail. Any drop in the chip's package and bump stack comes on top, so
the chip's budget must leave that share to the block.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - SRAM macros
     - 16 at about 5 mW each (estimate from the typical model)
   * - block power at sign-off, typical corner, workload run
     - 136.2 mW for the base, 140.6 mW for the ECO revision (sign-off 6,
       estimates)
   * - static drop at sign-off
     - 1.18% on VDD and 1.17% on VSS for the base, 1.23% and 1.22% for the ECO
       revision (sign-off 6, estimates)

Hand-off views
--------------

The Makefile builds every view from a clean checkout, for both revisions:
``make views`` writes the base revision's into ``build/cse/views/`` and
``make eco-views`` the ECO revision's into ``build/eco/views/``. ``make
signoff`` builds both sets before it runs the two whole sign-offs. The views of
release 1.1 come from its commit, 6ee2260, and were built and judged by
its release run from a clean checkout (runs/release_1_1.rst): the base's by the
run of ``signoff/cse.toml`` at 0.98 ns, the ECO revision's by the run of
``signoff/cse_eco.toml`` at 0.94 ns. Their layouts are those that sign-off 6
judged (runs/signoff_06_whole.rst), byte for byte. The views of release 1.0
come from its commit, b2eff1b (runs/release_1_0.rst). The repository that
integration receives holds the main branch without tags, so a release is
built by checking out its commit (``git checkout 6ee2260``) in a clean clone
with its own build folder.

.. list-table::
   :header-rows: 1

   * - View
     - File in each views folder
     - Content
   * - routed database
     - ``cse_top.odb``
     - the routed block with fill, as the flow's last stage saved it
   * - GDS
     - ``cse_top.gds``
     - the routed block, LVT and SLVT cells merged, the SRAM cell empty
   * - LEF
     - ``cse_top.lef``
     - outline, pins and blockages
   * - Liberty
     - ``cse_top_slow.lib``, ``cse_top_typical.lib``, ``cse_top_fast.lib``
     - the port timing of the routed block at SS, TT and FF, each written in a
       session with only that corner's libraries loaded, from the functional
       SDC without its port driving cells (which would otherwise enter every
       arc)
   * - netlist
     - ``cse_top.v``
     - the routed Verilog netlist, with the scan chains stitched
   * - SPEF
     - ``cse_top.spef``
     - parasitics of the routed block from the flow's extraction
   * - SDC
     - ``cse_func_slow.sdc``, ``cse_func_typical.sdc``, ``cse_func_fast.sdc``,
       ``cse_shift_slow.sdc``, ``cse_shift_typical.sdc``, ``cse_shift_fast.sdc``
     - the constraints of each mode for the corner of the same name, with
       literal values, at 980 ps for the base and 940 ps for the ECO revision
       (Hand-off constraints, below)
   * - SLVT cell list
     - ``slvt_cells.csv``
     - every SLVT standard cell of the layout with its master
       (``scripts/cell_lists.py``)
   * - ECO cell list
     - ``eco_cells.csv`` (ECO revision only)
     - every instance that the ECO round changed against the base, with its
       master in each layout

The ECO revision's scripts and records go with it: ``eco/round.tcl`` and
``eco/settings.tcl`` (the round on the routed base), ``eco/eco.mk`` (its
targets), ``signoff/cse_eco.toml`` (its sign-off configuration) and the round
records in ``runs/`` (ECO 1 on an earlier base, ECO 2 on the base of release
1.0, and the ECO round of sign-off 6 on the base of release 1.1).

Hand-off constraints
~~~~~~~~~~~~~~~~~~~~

Each hand-off SDC holds what the timer holds after it has read the mode's
constraints on the routed block: both clocks with their period and waveform,
the clock uncertainty, the derates, the driving cells and loads, every port
delay, the case analysis on ``scan_en`` in ``func`` and the bounds and false paths of the
resets. Every value is a literal in ps or fF. The file sources nothing and has
no variables, expressions or conditions, so any SDC reader takes it alone.

``make views`` and ``make eco-views`` write the files with OpenROAD, the timer
that sign-off runs, in one session for each mode and corner. The session loads
the corner's Liberty files with the routed netlist and SPEF of the views,
reads the mode's constraints as sign-off reads them and saves them with
``write_sdc`` (``flow/handoff_sdc.tcl``). The layout-only correction of the
bus outputs' hold, ``BUS_OUTPUT_HOLD_CREDIT_PS``, is then at its sign-off
value of 0, and the ECO revision's files get ``CLK_PERIOD_PS`` at 940. The script
adds the waveforms, which ``write_sdc`` leaves out where they are the default,
and a line ``set_units -time ps -capacitance fF``.

The port budgets count from the mean clock arrival at the registers, and the
SDC names the register nearest that mean as the reference pin of each port
delay. At every corner a different register is nearest, so each corner has a
file of its own, which must be used with that corner's Liberty view and the
handed-off SPEF. The files of one mode differ only in these reference pins. In
the base revision's functional mode, for example, the ``clk`` ports count from
``u_prefix_network.stage_1[961]`` at SS and from
``u_prefix_network.stage_1[878]`` at FF. Timed at FF with the SS file, 21,547
endpoints moved, by up to 3.1 ps. The register names from
synthesis contain ``$``, which stands inside braces and is not substituted.
Sign-off extracts its own parasitics, so its sessions can name other
registers.

The exceptions keep their written reasons. Each case analysis, false path,
path bound and derate has the comment that stands above it in
``constraints/`` right above it in the hand-off file, word for word. An
integrator reviews an exception where it stands and may not have this
repository, so the reason goes with the line rather than into a pointer to a
section of ``constraints/``.

``make check-handoff-sdc`` and ``make check-handoff-sdc-eco`` prove that the
hand-off files time the block as the constraints do. At each corner and in each
mode the check loads the routed netlist and SPEF once with the constraints and
once with the hand-off file, and compares the worst slack, the total negative
slack and the counts of failing and timed endpoints of every path group, and
the slack of every endpoint, for setup and hold. It fails on any difference
above 0.001 ps, on a missing or unreadable file or session, and on a hand-off
line that sources a file, uses ``expr`` or ``info``, or has a ``$`` outside
braces. ``make check-handoff-sdc-case`` gives it a copy with one output delay
10 ps longer and a copy that sources a file, and passes only when both fail. On
the layouts of release 1.0, and again on those of release 1.1 (sign-off 6),
every endpoint of both revisions had the same slack under both files at all
three corners.

Main after release 1.1
----------------------

Main now builds the layouts of release 1.2, which is in progress and not
released (*Mahogany-CSE release notes, Release 1.2*). Its RTL repairs two
faults at the ports that releases 1.0 and 1.1 carry: a register access whose
valids fall with ``axi_aresetn`` before its handshake was still taken, and a
beat dropped for its own error set the op or the length that other children's
beats of its cycle were checked against. Its shift mode times ``scan_en``. Its
ports, pins, pin order, outline and macros are those of release 1.1, but its
layout is new, and its thinnest hold at the fast corner is 6.0 ps, on
``scan_en`` to a bus stage's SE pin in the shift mode (7.3 ps in the
functional mode), against 8.6 ps. Integration should take the views of
release 1.1, built from its commit, until release 1.2 has its release run, and
should know that release 1.1 carries both faults.

What differs between the revisions
----------------------------------

The two revisions share the outline, pins and pin order, macros, clock trees,
scan chains and bus stages; sign-off's ``frozen`` check holds the ECO layout to
the base's ports, logic, clock tree, pins, pin order and outline. The ECO
revision differs only in the threshold and size of the cells on its late paths
(1,934 of 109,244 logic instances in release 1.1: 1,930 swapped to SLVT and
4 resized or added, none moved), in 7 nets routed again and in the fill
beside the changed cells. It is timed at 0.94 ns, the base at 0.98 ns. The chip may use either
one; a chip clocked at 0.94 ns needs the ECO revision.

Open
----

The views of both revisions come from the Makefile (``make views`` and
``make eco-views``). What stays open for integration:

- The SRAM macro has only a typical timing view and no layout, so every path
  through it, the power and the drop are estimates, and the GDS holds an empty
  cell for it.
- Hold at the fast corner is the thinnest margin, 8.6 ps in the base
  (sign-off 6) on a scan link in chain 12, so the chip's flat timing should
  check the block's hold paths again.
- The hand-off SDC refers each port delay to a register's clock pin. Sign-off's
  timer checks an output's hold against that register's early clock arrival,
  and the layout tool's timer against its late one, which reads every output's
  hold at the fast corner about 28 ps lower (run record of sign-off 6, *Hold
  cells on the bus outputs*). The outputs' worst hold at the fast corner is
  36.6 ps on sign-off's timer (``ch2_tx_beat[2]``, sign-off 6); a timer of
  the second kind would read about 9 ps there if the difference is the same
  (it was read on bus outputs only).
- The ECO revision's worst setup path at the slow corner, +10.7 ps, runs from
  ``g_child[3].u_partial_bank.u_macro/rd_out[1]`` to
  ``u_prefix_network.stage_1[236]$_DFF_P_/D`` (sign-off 6), a bank read, and so
  rests on the SRAM's typical-only view.
- The ``clk`` tree's latest pin, 297.0 ps at the slow corner, is 3.0 ps under
  the specification's bound of 300 ps.
