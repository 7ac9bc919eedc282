# Mahogany-CSE

Mahogany-CSE is the collective prefix-scan engine of one port group of a
supercomputer switch. Eight children (hosts or downstream switches) send
contributions of up to 16 beats of two 64-bit elements over credit-based links.
Once all eight have arrived, the engine runs an MPI inclusive or exclusive scan
in rank order (sum, signed min, signed max, AND, OR, XOR), sends the group total
to its parent, and combines the parent's offset with each child's stored prefix
on the way back down. The 512-bit return bus of the crossbar passes through the
block in two fixed pipeline stages. The block is one flat ASAP7 level, `cse`
(top module `cse_top`), with sixteen 256x128 SRAM macros.

![Placement](doc/layout.png)

The picture shows the placement of the base revision (`make layout-picture`).
The routed layout is in `doc/routed.png` (`make routed-picture`) and the clock
tree's trunk and branches in `doc/clock_tree.png` (`make clock-picture`), all
three drawn from the layout of commit f03121a.

## Targets and results

Figures come from the layout that `make gds` built from a clean checkout of
commit f03121a (RTL frozen at bdb1d4a), judged by one whole `signoff run`
(run `signoff_04`) and by `make own-checks` on the same layout, unless the
source column names another run. A clean checkout of commit 5c63e9f, whose flow
differs from f03121a's only in comments, rebuilt the same layout, byte for byte
in its DEF (its GDS differs only in the time stamps of its records). Later
commits change documents, records, pictures, tools/, the equivalence checks, the
ECO revision's own checks and the `signoff` target.

| Target (specification) | Measured | Source |
|---|---|---|
| Core clock 980 ps at SS, 0.63 V, 100 C, 5% OCV: setup slack >= 0 | +46.7 ps at SS (TNS 0); +174.3 ps at TT, +235.0 ps at FF | signoff_04 |
| Hold >= 0 at SS and FF | +28.2 ps at SS, +17.0 ps at TT, +8.1 ps at FF | signoff_04 |
| Timing ECO to 940 ps, at most 5% of instances | 883 instances touched (0.78%); setup +17.3 ps at SS, +153.0 ps at TT, +215.8 ps at FF; hold +28.2, +17.0, +8.1 ps; drop 1.06% and 1.07%; the whole run failed only on four stale pending rows (not signed off) | eco_02 |
| `axi_clk` = `clk` / 2, synchronous; shift at 100 MHz | as constrained; `sdc`, `constrained` and `clocks` pass | signoff_04 |
| Setup uncertainty 3%, hold 8 ps; port budgets 45/50/55-45/40% | as constrained; `sdc` passes | signoff_04 |
| Die area at most 81,299.3 um2 (outline fixed at RTL freeze) | 250.506 x 324.54 um (core 246.186 x 320.22 um, 45.97% starting utilization) | signoff_04 `goals`, outline at RTL freeze |
| Signals on M1 to M7, M8 and M9 for power | no router violation, no open or short, no signal above M7 (`routing` passes) | signoff_04 |
| Static IR drop at most 3% per rail, 5 mW per SRAM | 1.02% on VDD, 1.03% on VSS, fed at bumps on a 50 um pitch (estimate: the SRAM view is typical only) | signoff_04 |
| SLVT at most 28% of cells | 1.21% in the base (the clock tree's cells), 1.98% in the ECO revision | `make check-slvt`, `make check-slvt-eco` |
| Clock trees at SS: insertion at most 300 ps, skew at most 49 ps, trees within 30 ps in mean (the specification's own bounds) | clk 257.3 to 297.9 ps (skew 40.7 ps), axi_clk 275.3 to 281.7 ps, means 2.2 ps apart | `make check-clock-tree` |
| Downsweep at most 5 cycles pin to pin | 4 cycles | bench run `test=downsweep` |
| Stored scan crosses the network in 16 cycles (`bench_scan_cycles` <= 16) | 16 cycles; sustained 32 cycles per 16-beat scan; stored scans that follow each other start 21 cycles apart (the failing run `stored_burst`) | bench runs, `runs/lanes1_sustained_rate.rst` |
| About 50,000 cells (planned size 100,000 in the limits) | 82,600 after synthesis, `LANES` = 2 | `runs/synthesis_lanes.rst`, placement 7 |
| Placed WNS at SS within 5% of the period (-49 ps) | -210.8 ps (missed: a repair inverter of the bus hop belongs to the north band's group; the route stage repairs the path) | `runs/cts_03_designed_tree.rst` |
| Hold buffers under half of the previous layout's 24,009 | 11,852 (241 on scan links, 565 behind inputs, 5,526 at bank pins, 27 at outputs, 5,493 on other paths) | `runs/cts_03_designed_tree.rst` |

## Status

The base revision at 980 ps is **signed off**: the whole run `signoff_04` on
the layout of commit f03121a ended SIGNOFF PASS with 28 checks passed and none
failed (frozen, antenna, rebuilt, levels, faults and record not applicable),
and wrote the cse rows of `runs/signoff.csv`. The project's own checks passed
on the same layout, the clock tree check among them, so nothing is pending for
the base.

The ECO revision at 940 ps is **not signed off**. The whole run `eco_02` of
`signoff/cse_eco.toml`, on the round that `make eco` made on that base, passed
frozen, slack, electrical, ir, drc, lvs and equiv among its checks, and failed
sdc, exceptions, clocks and constrained. Every item of those four passed but
one each: the rows of `signoff/pending` left from run `eco_01`, which sign-off
fails once nothing fails under them. The rows are now removed, and the
revision needs a whole run again. `make own-checks-eco` passed on the same
layout.

Closed:

- the specification, interface, pipeline description, two Murphi models of
  the context protocol (`make model`) and a Python reference model with
  generated directed cases,
- the RTL at full size with `LANES` = 2, frozen at commit bdb1d4a, with the
  outline of 246.186 by 320.22 um (die 250.506 by 324.54 um) at 45.97%
  starting utilization,
- the testbench of twelve sign-off runs, all passing, with 100% of lines and
  99.6% of branches covered and every drawn mutant caught; resets release at
  several places in the clock period, and a scratch build with the credit wait
  set back to 8 fails every run,
- synthesis at both lane settings (82,600 cells at the kept two lanes); the
  bench passes all twelve runs with one lane,
- equivalence of the placed and routed netlists with the RTL, proved in two
  parts around the clock gate copies (`make equiv`, `make equiv-final`),
- floorplan, power grid to M9, scan (16 chains with lockup latches, stitched
  leaf by leaf), placement, the designed clock trees (`flow/clock_leaves.tcl`,
  `flow/clock_trunk.tcl`, `flow/clock_balance.tcl`), routing with 11,852 hold
  buffers, GDS and the hand-off views (`make views`), from a clean checkout in
  about 3 minutes on 8 threads,
- the traced cause of the one-lane rate of 37 cycles: the totals queue's room
  check (`runs/lanes1_sustained_rate.rst`),
- CI (`make ci`), which passed on a clean clone of commit dff694e in 485 s,
- the project's own checks (`make own-checks`) on the base layout: four-state
  reset check on the RTL, the synthesized and the routed netlist, SLVT share,
  the clock tree bounds, scan shift through all 16 chains of the routed
  netlist, and the downsweep bound.

Open:

- the ECO revision's whole sign-off, to be run again without the stale pending
  rows (run `eco_02`),
- stored scans that follow each other start 21 cycles apart with two lanes,
  against the 16 cycles of a crossing; the RTL was left as frozen, and the run
  `stored_burst` fails, outside the sign-off runs,
- the placed WNS of -210.8 ps, from a repair buffer kept in a band's group,
- the clock tree's insertion of 297.9 ps leaves 2.1 ps under its bound,
- the SRAM macro has a typical-only timing view and no GDS: its paths, power
  and the IR drop are estimates, and it is a black box in DRC and LVS,
- the simulator always lets a synchronizer take two edges, so the bench stands
  in for the three-edge case by moving its checks, not by simulating it.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | the test command: the testbench with coverage and mutants, the reference model's tests, synthesis, floorplan to global placement, equivalence of the placed netlist with the RTL (in two parts around the clock gate copies, with a case that must fail), the early sign-off and the floorplan check |
| `make gds` | synthesis to the routed database, its DEF and the merged GDS in `build/cse/` |
| `make views` | the base revision's hand-off views in `build/cse/views/` |
| `make signoff` | both revisions from the netlist up, each with its whole sign-off and the project's own checks (`make own-checks`, `make own-checks-eco`); it fails if any of the four fails |
| `make eco` | the timing ECO round to 940 ps on the routed base, its GDS, its equivalence with the RTL, its SLVT share and the instances it touched, in `build/eco/` |
| `make eco-views`, `make signoff-eco` | the ECO revision's hand-off views, and its whole sign-off |
| `make model` | the two Murphi protocol models (outside CI) |
| `make bench TEST=NAME SEED=N`, `make bench-lanes1` | one testbench run in the simulator, at two lanes or one |
| `make clock-picture` | the picture of the clock tree's upper nets |

`.ci/run` installs what the build needs and calls `make ci`. The build needs
the installed sign-off command `signoff` (1.6d), which is the project's
sign-off, the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`,
OpenROAD, Verilator, KLayout with its Python module, Python 3 with pytest, and
the synthesis, layout, simulation and equivalence tools listed with their
versions in [tools/README.rst](tools/README.rst). Nothing else in the
repository names those four tools. `build/` is a link to a cache folder and is
never committed.

## Documents

- `doc/specification.rst`: the design specification (scan semantics,
  contexts, pipelines, clocks, resets, floorplan, power grid and budgets)
- `doc/interface.rst`: the ports, registers and link rules, fully enough to
  verify from
- `doc/pipeline.rst`: the upsweep and downsweep pipelines and bank port rules
- `doc/model_checking.rst`: the protocol models and what they found
- `doc/design_review.rst`: the review findings and the test or run for each
- `doc/integration.rst`: what chip integration needs
- `runs/`: the table of runs and the records of the runs that decided something
