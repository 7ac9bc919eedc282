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

<img src="doc/routed.png" width="280" alt="Routed layout of the release 1.2 base">

The routed base of the release 1.2 layout after its hold repair
(`make routed-picture`). The placement is in `doc/layout.png`
(`make layout-picture`) and the clock tree's trunk and branches in
`doc/clock_tree.png` (`make clock-picture`). All three were drawn from the
layout of commit 8d9030e (run hold_01); commit 8fb97fd changed only where a
few hundred hold cells stand.

## Targets and results

Release 1.1, commit 6ee2260, is signed off in both revisions and is the
shipped release. Main carries the work of release 1.2, which recovers area
and power from the hold cells and the clock network with the RTL, outline,
floorplan, macros, pins, bus stages, testbench and limits unchanged. Release
1.2 is not released. The release 1.1 figures come from its release run
(`runs/release_1_1.rst`), a `make signoff SIGNOFF_FLAGS=--release` of a clean
checkout of that commit. The release 1.2 figures come from the layouts of
commit 8fb97fd, judged by sign-off 8 (`runs/signoff_08_base.rst`), whose base
gave SIGNOFF PASS at 980 ps, unless the source names another run.

| Target (specification, and release 1.2's own) | Release 1.1, base / ECO revision | Release 1.2 layout, base / ECO revision | Source of the release 1.2 figures |
|---|---|---|---|
| Whole sign-off, every check, nothing open | SIGNOFF PASS, 28 / 29 passed | **SIGNOFF PASS, 28 passed** / not run whole | sign-off 8; the ECO revision had `--only slack,power,electrical,frozen` |
| Setup slack >= 0 at SS, 0.63 V, 100 C, 5% OCV (TT, FF) | +33.5 (+147.1, +203.4) / +10.7 ps | +33.4 (+204.7, +260.1) / +18.1 ps (+184.2, +239.2) | sign-off 8 |
| Hold >= 0 at SS, TT and FF | +30.7, +17.9, +8.6 ps / the same | +25.0, +13.2, +4.9 ps (a scan link in the south band) / the same | sign-off 8 |
| ECO: at most 5% of instances; outline, pins, macros, clock trees, bus stages kept | 1,934 (1.77%) | 1,369 SLVT swaps (1.33%); `frozen` passes | `make eco`, sign-off 8 |
| Equivalence of the routed netlists with the RTL | EQUIVALENT / EQUIVALENT | EQUIVALENT / EQUIVALENT (two parts each) | `make equiv-final`, `make equiv-eco` |
| Die area at most 81,299.3 um2 (outline fixed at RTL freeze) | 250.506 x 324.54 um | the same | `goals` |
| Static IR drop at most 3% per rail, 5 mW per SRAM (estimate) | 1.18%, 1.17% / 1.23%, 1.22% | 1.13%, 1.13% / not run | sign-off 8 |
| Power at TT, workload run: base at most 133.6 mW, ECO at most 138.0 (estimate) | 136.2 / 140.6 mW | **134.4 / 138.7 mW, both over** | sign-off 8, `signoff/pending` |
| Hold cells at most 4,800 (`scripts/hold_buffers.py`) | 9,611 / 9,615 | 4,697 / the same | the layout of commit 8fb97fd |
| Standard cell area under 16,579 um2 | 16,579 um2 | 16,062.3 um2 | the layout of commit 8fb97fd |
| SLVT at most 28% of cells | 1.24% / 3.01% | 1.32% / 2.66% | `make own-checks`, `make own-checks-eco` |
| Clock trees at SS: insertion at most 300 ps, register skew at most 49 ps, means within 30 ps | clk 258.1 to 297.0 ps, skew 38.9 ps, 10.6 ps apart | clk 260.2 to 297.1 ps, skew 37.0 ps, 9.4 ps apart; banks 47.3 to 66.6 ps ahead of the registers' mean (window 20 to 100) | `make check-clock-tree` |
| Port skew at SS at most 5% of the period | 23.8 ps | 22.1 ps (at most 49) / not run | sign-off 8, `clocks` |
| Four-state reset check, scan shift through all 16 chains, hand-off SDC | pass / pass | pass / pass | `make own-checks`, `make own-checks-eco` |
| Downsweep at most 5 cycles; stored scan in 16 cycles | 4 and 16 cycles | the same RTL and testbench | bench |

## Status

**Release 1.1 (commit 6ee2260) is signed off in both revisions** and stays the
shipped release. Its release run exited 0 with SIGNOFF PASS in both revisions
and every own check passing (`runs/release_1_1.rst`). To build it, check out
its commit (`git checkout 6ee2260`) in a clean clone with its own build folder
and run `make signoff SIGNOFF_FLAGS=--release`, or `make gds eco` for the
layouts alone. Release 1.0 is commit b2eff1b (`runs/release_1_0.rst`) and is
built the same way.

**Release 1.2 is in progress on main.** Closed so far:

- the measurement of the release 1.1 base: power by group and hold cells by
  class, with the slack each class protects and its cause
  (`runs/measure_01_release_1_1.rst`, `make hold-paths`, `make power-groups`),
- the bank clocks, clocked 47 to 67 ps ahead of the registers' mean at SS by
  feed buffers level with the tree's top branches, and the input registers'
  leaves aimed 15 ps ahead, with the clock tree check extended to the banks'
  advance (*Mahogany-CSE design specification, Clock trees*, run hold_01),
- hold repaired once on the routed database with the flow's extraction, the
  input and bank pads removed, and the bus outputs' hold corrected in the
  layout, so no bus output gets a hold cell (*Layout margins*),
- 4,697 hold cells against 9,611 (target at most 4,800) and 16,062.3 um2 of
  cells against 16,579 (target lower), on the flow's figures of commit 8fb97fd,
- the timing ECO redone on the new base with `make eco`: 1,369 instances
  (1.33%), proved equivalent to the RTL, SLVT 2.66%,
- the six slew misses of sign-off 7 fixed in the hold stage, and the layout's
  hold, final and ECO stages now fail on any slew, load or fanout miss
  (`runs/signoff_07_base.rst`),
- releases named by commit in the README, release notes and integration notes,
- CI (`make ci`), which passed on a clean clone of commit f2c7828 in 356 s.

Open for release 1.2:

- the ECO revision's whole sign-off on the new layout; only its slack, power,
  electrical and frozen checks have run (all passed, sign-off 8), and
  `runs/signoff.csv` holds sign-off 8's figures for the base but still
  release 1.1's for the ECO revision,
- power at TT on the workload run misses its targets: 134.4 mW in the base
  against 133.6, and 138.7 mW in the ECO revision against 138.0 (sign-off 8).
  The hold cells gave back 2.4 mW, the clock network took 1.1 mW more (the
  bank feeds' wires, and the input registers' leaves, which the balance steps
  down less). Both misses stand in `signoff/pending`,
- the bank clock change has had no change review by a reviewer with no part
  in it; the cases such a review must cover are read in the run records
  (bank input hold at FF, bank setup both ways at both periods, port skew,
  scan shift, the trees' means), but that is not a review,
- the release run from a clean checkout.

Open, carried from release 1.1:

- sign-off's `rtl` check leaves 283 of 65,404 compare points of the base to
  random cycles (sign-offs 7 and 8); the project's two-part equivalence proves them
  only through the outputs and bank pins they drive,
- the SRAM macro has a typical-only timing view and no GDS: its paths, power
  and the IR drop are estimates, and it is a black box in DRC and LVS,
- the simulator always lets a synchronizer take two edges, so the bench stands
  in for the three-edge case by moving its checks, not by simulating it,
- mutant draws with other seeds than the sign-off's leave survivors outside
  the new logic; the seed 3 draw's four survivors (92, 93, 104 and 109) are
  argued to be invisible at the pins, with no formal proof
  (`runs/bench_mutant_survivors.rst`), and draws 2, 4 and 5 were not run
  again on the final testbench.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | the test command: the testbench with coverage and mutants, the reference model's tests, synthesis, floorplan to global placement, equivalence of the placed netlist with the RTL (in two parts around the clock gate copies, with a case that must fail), the early sign-off and the floorplan check |
| `make gds` | synthesis to the routed database (placement, clock trees, routing, hold repair on the routed database, fill), its DEF and the merged GDS in `build/cse/` |
| `make eco` | the timing ECO round to 940 ps on the routed base, its GDS, its equivalence with the RTL, its SLVT share and the instances it touched, in `build/eco/` |
| `make views`, `make eco-views` | each revision's hand-off views, in `build/cse/views/` and `build/eco/views/` |
| `make check-handoff-sdc`, `make check-handoff-sdc-eco` | the hand-off SDC of each mode and corner timed against the constraints, endpoint by endpoint |
| `make signoff` | both revisions from the RTL up with their views, each judged by its whole sign-off (writing `runs/signoff.csv`), its own checks (`make own-checks`, `make own-checks-eco`) and the equivalence of its routed netlist (`make equiv-final`, `make equiv-eco`); it fails if any of the six fails. `SIGNOFF_FLAGS=--release` makes both whole runs release runs |
| `make signoff-eco` | the ECO revision's whole sign-off alone |
| `make model` | the two Murphi protocol models (outside CI) |
| `make formal` | the formal proofs of the totals queue room rule on the RTL, with their covers and mutants, in `build/formal/` (outside CI) |
| `make bench TEST=NAME SEED=N`, `make bench-lanes1` | one testbench run in the simulator, at two lanes or one |
| `make clock-picture` | the picture of the clock tree's upper nets |
| `make hold-paths` | the hold cells of the routed base by class at both corners, read by sign-off's timer, beside the layout timer's reading |
| `make power-groups` | the power of a layout by group, from the table of a sign-off run's power check (`POWER_TABLE=`) |

`.ci/run` installs what the build needs and calls `make ci`. The build needs
the installed sign-off command `signoff` (1.6d), which is the project's
sign-off, the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`,
OpenROAD, Verilator, KLayout with its Python module, Python 3 with pytest, and
the synthesis, layout, simulation and equivalence tools listed with their
versions in [tools/README.rst](tools/README.rst). Nothing else in the
repository names those four tools. `build/` is a link to a cache folder and is
never committed.

## Documents

- `doc/release_notes.rst`: what releases 1.0 and 1.1 contain, what release 1.2 changes so far, and their known limits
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
