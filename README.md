# Mahogany-CSE

Mahogany-CSE is the collective prefix-scan engine of one port group of a
supercomputer switch. Eight children (hosts or downstream switches) send
contributions of up to 16 beats of two 64-bit elements over credit-based links.
Once all eight have arrived, the engine runs an MPI inclusive or exclusive scan
in rank order (sum, signed min, signed max, AND, OR, XOR), sends the group total
to its parent, and combines the parent's offset with each child's stored prefix
on the way back down. The 512-bit return bus of the crossbar passes through the
block in two fixed pipeline stages. The block is one flat ASAP7 level, `cse`
(top module `cse_top`), with sixteen 256x128 SRAM macros, delivered in two
revisions of one layout: the base at 980 ps and the ECO revision at 940 ps.

<img src="doc/routed.png" width="280" alt="Routed layout of the released base">

The routed base of release 1.0 (`make routed-picture`). The placement is in
`doc/layout.png` (`make layout-picture`) and the clock tree's trunk and branches
in `doc/clock_tree.png` (`make clock-picture`). All three were drawn from the
layout of commit f03121a, which the release run rebuilt byte for byte in its
DEF.

## Targets and results

Release 1.0 is commit b2eff1b (tag `release-1.0`). Every figure below comes
from its release run: one `make signoff SIGNOFF_FLAGS=--release` of a clean
checkout of that commit with an empty build folder, which built both
revisions from the RTL to GDS and their views, ran the whole release sign-off
of each, and the project's own checks and equivalence on both layouts
(`runs/release_1_0.rst`), unless the source column names another run. Later
commits change documents and records only.

| Target (specification) | Base, 980 ps | ECO revision, 940 ps | Source |
|---|---|---|---|
| Whole sign-off, every check, nothing open | SIGNOFF PASS, 28 passed | SIGNOFF PASS, 29 passed | release runs |
| Setup slack >= 0 at SS, 0.63 V, 100 C, 5% OCV | +46.7 ps (TNS 0); +174.3 ps at TT, +235.0 ps at FF | +17.3 ps (TNS 0); +153.0 ps at TT, +215.8 ps at FF | release runs, `slack` |
| Hold >= 0 at SS and FF | +28.2 ps at SS, +17.0 ps at TT, +8.1 ps at FF | +28.2, +17.0, +8.1 ps | release runs, `slack` |
| ECO: at most 5% of instances; outline, pins, macros, clock trees and bus stages kept | not applicable | 883 touched (0.78%): 881 SLVT swaps, 1 resize, 1 hold buffer; `frozen` passes | `make own-checks-eco`, release run |
| Equivalence of the routed netlist with the frozen RTL | EQUIVALENT (two parts around the clock gate copies) | EQUIVALENT (two parts) | `make equiv-final`, `make equiv-eco` |
| `axi_clk` = `clk` / 2, synchronous; shift at 100 MHz | as constrained; `sdc`, `constrained` and `clocks` pass | as the base | release runs |
| Setup uncertainty 3%, hold 8 ps; port budgets 45/50/55-45/40% | as constrained; `sdc` passes | as the base | release runs |
| Port skew at SS at most 5% of the period | clk 20.9 ps (at most 49) | clk 20.9 ps (at most 47) | release runs, `clocks` |
| Die area at most 81,299.3 um2 (outline fixed at RTL freeze) | 250.506 x 324.54 um (core 246.186 x 320.22 um) | the base's | release runs, `goals` |
| Signals on M1 to M7, M8 and M9 for power | no violation, open or short; no signal above M7 | as the base | release runs, `routing` |
| Static IR drop at most 3% per rail, 5 mW per SRAM | 1.02% VDD, 1.03% VSS (estimate: the SRAM view is typical only) | 1.06% VDD, 1.07% VSS (estimate) | release runs, `ir` |
| Power at TT, workload run (no limit) | 136.7 mW (estimate) | 141.1 mW (estimate) | release runs, `power` |
| SLVT at most 28% of cells | 1.21% (the clock tree's cells) | 1.98% | `make check-slvt`, `make check-slvt-eco` |
| Clock trees at SS: insertion at most 300 ps, skew at most 49 ps, trees within 30 ps in mean | clk 257.3 to 297.9 ps (skew 40.7), axi_clk 275.3 to 281.7 ps, means 2.2 ps apart | clk 257.1 to 297.8 ps (skew 40.6), axi_clk 275.3 to 281.7 ps, 2.1 ps apart | `make check-clock-tree` on each layout |
| Four-state reset check and scan shift through all 16 chains | pass on the RTL, synthesized and routed netlists; shift passes | pass on the routed netlist; shift passes | own checks |
| Downsweep at most 5 cycles pin to pin | 4 cycles | the same RTL | `make check-downsweep`, bench |
| Stored scan crosses the network in 16 cycles (`bench_scan_cycles` <= 16) | 16 cycles; sustained 32 cycles per 16-beat scan; stored scans that follow each other start 21 cycles apart (the failing run `stored_burst`) | the same RTL | release runs, `runs/lanes1_sustained_rate.rst` |
| About 50,000 cells (planned size 100,000 in the limits) | 82,584 after synthesis, `LANES` = 2 | the same netlist | release runs, `size` |
| Placed WNS at SS within 5% of the period (-49 ps) | -210.8 ps (missed: a repair inverter of the bus hop belongs to the north band's group; the route stage repairs the path) | not applicable | release run's placement log, `runs/cts_03_designed_tree.rst` |
| Hold buffers under half of the previous layout's 24,009 | 11,852 (241 on scan links, 565 behind inputs, 5,526 at bank pins, 27 at outputs, 5,493 on other paths) | 11,853 (5,494 on other paths) | `scripts/hold_buffers.py` on the release run's layouts |

## Status

**Release 1.0 (commit b2eff1b) is signed off in both revisions.** One `make
signoff SIGNOFF_FLAGS=--release` of a clean checkout of that commit with an
empty build folder exited 0 after 3 h 19 min on 2026-12-26
(`runs/release_1_0.rst`):

- base at 980 ps: SIGNOFF PASS, 28 checks passed, none failed (lock, frozen,
  antenna, rebuilt, levels and faults not applicable), as a release run,
- ECO revision at 940 ps: SIGNOFF PASS, 29 checks passed, none failed (lock,
  antenna, rebuilt, levels and faults not applicable), as a release run,
- `make own-checks`, `make own-checks-eco`, `make equiv-final` and
  `make equiv-eco`: all passed.

Its layouts equal, byte for byte in their DEF, those of runs signoff_04 and
eco_02, whose figures are the ones in `runs/signoff.csv` that both release
runs compared theirs with. The lock check is not applicable in a checkout
without the lock beside it; in the working checkout `signoff run --only lock`
passed on both configurations. signoff/pending is empty.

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
- floorplan, power grid to M9, scan (16 chains with lockup latches, stitched
  leaf by leaf), placement, the designed clock trees (`flow/clock_leaves.tcl`,
  `flow/clock_trunk.tcl`, `flow/clock_balance.tcl`), routing with 11,852 hold
  buffers and GDS, from a clean checkout in under 3 minutes on 8 threads,
- the timing ECO to 940 ps (`make eco`, one round of 883 changed instances),
- the hand-off views of both revisions (`make views`, `make eco-views`;
  *Mahogany-CSE integration notes, Hand-off views*),
- the traced cause of the one-lane rate of 37 cycles: the totals queue's room
  check (`runs/lanes1_sustained_rate.rst`),
- CI (`make ci`), which passed on a clean clone of the release commit b2eff1b
  in 635 s beside the release run, and on one of commit 3b7c2cd, which changes
  documents only, in 487 s.

Open (known limits of release 1.0, in `doc/release_notes.rst`):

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
| `make eco` | the timing ECO round to 940 ps on the routed base, its GDS, its equivalence with the RTL, its SLVT share and the instances it touched, in `build/eco/` |
| `make views`, `make eco-views` | each revision's hand-off views, in `build/cse/views/` and `build/eco/views/` |
| `make signoff` | both revisions from the RTL up with their views, each judged by its whole sign-off (writing `runs/signoff.csv`), its own checks (`make own-checks`, `make own-checks-eco`) and the equivalence of its routed netlist (`make equiv-final`, `make equiv-eco`); it fails if any of the six fails. `SIGNOFF_FLAGS=--release` makes both whole runs release runs |
| `make signoff-eco` | the ECO revision's whole sign-off alone |
| `make model` | the two Murphi protocol models (outside CI) |
| `make formal` | the formal proofs of the totals queue room rule on the RTL, with their covers and mutants, in `build/formal/` (outside CI) |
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

- `doc/release_notes.rst`: what release 1.0 contains and its known limits
- `doc/specification.rst`: the design specification (scan semantics,
  contexts, pipelines, clocks, resets, floorplan, power grid and budgets)
- `doc/interface.rst`: the ports, registers and link rules, fully enough to
  verify from
- `doc/pipeline.rst`: the upsweep and downsweep pipelines and bank port rules
- `doc/model_checking.rst`: the protocol models, the formal proof of the room rule, and what they found
- `doc/design_review.rst`: the review findings and the test or run for each
- `doc/integration.rst`: what chip integration needs, the hand-off views of
  both revisions among it
- `runs/`: the table of runs and the records of the runs that decided something
