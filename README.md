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
layout of commit 9918ecb.

## Targets and results

Release 1.1, commit 6ee2260, is signed off in both revisions and is the
shipped release. Main carries the work of release 1.2, which is not released.
Release 1.2 repairs two faults at the ports that releases 1.0 and 1.1 carry
(a register access whose valids fall with `axi_aresetn` before its handshake
was still taken, and a beat dropped for its own error still set the op or the
length that other children's beats of its cycle were checked against), times
`scan_en` in the shift mode, signs off the 940 ps revision with exactly the
base's testbench runs, and recovers area and power from the hold cells and the
clock network, with the outline, floorplan, macros, pins, bus stages and
limits unchanged. Its layout is a new run from synthesis of the repaired RTL,
not a functional ECO on the old routed database, so no patch script for the
old layout exists.

The release 1.1 figures come from its release run (`runs/release_1_1.rst`), a
`make signoff SIGNOFF_FLAGS=--release` of a clean checkout of that commit. The
release 1.2 figures come from the layouts that commit 9918ecb builds (later
commits change no layout input), judged by sign-off 9
(`runs/signoff_09_repair.rst`), unless the source names another run.

| Target (specification, and release 1.2's own) | Release 1.1, base / ECO revision | Release 1.2 layout, base / ECO revision | Source of the release 1.2 figures |
|---|---|---|---|
| Whole sign-off, every check, nothing open | SIGNOFF PASS, 28 / 29 passed | **SIGNOFF PASS, 28 passed** (commit 9918ecb) / **SIGNOFF PASS, 29 passed** (commit b4ca175) | sign-off 9 |
| Setup slack >= 0 at SS, 0.63 V, 100 C, 5% OCV (TT, FF) | +33.5 (+147.1, +203.4) / +10.7 ps | +32.5 (+194.3, +248.3) / +12.8 ps (+176.9, +228.5) | sign-off 9 |
| Hold >= 0 at SS, TT and FF, both modes | +30.7, +17.9, +8.6 ps / the same | +26.2, +13.3, +6.0 ps (shift mode, `scan_en` to a bus stage's SE pin; functional +27.2, +16.7, +7.3) / +26.6, +15.6, +6.0 ps (the same ends; functional as the base) | sign-off 9 |
| ECO: at most 5% of instances; outline, pins, macros, clock trees, bus stages kept | 1,934 (1.77%) | 1,509 SLVT swaps (1.46%); `frozen` passes | `make eco`, sign-off 9 |
| Equivalence of the routed netlists with the RTL | EQUIVALENT / EQUIVALENT | EQUIVALENT / EQUIVALENT with the repaired RTL (two parts each) | `make equiv-final`, `make equiv-eco` |
| Die area at most 81,299.3 um2 (outline fixed at RTL freeze) | 250.506 x 324.54 um | the same | `goals` |
| Static IR drop at most 3% per rail, 5 mW per SRAM (estimate) | 1.18%, 1.17% / 1.23%, 1.22% | 0.75%, 0.99% / 0.78%, 1.02% | sign-off 9 |
| Power at TT, workload run: base at most 133.6 mW, ECO at most 138.0 (estimate) | 136.2 / 140.6 mW | **134.8 / 139.0 mW, both over** | sign-off 9, `signoff/pending` |
| Hold cells at most 4,800 (`scripts/hold_buffers.py`) | 9,611 / 9,615 | **5,035, over** / the same | the layout of commit 9918ecb, `signoff/pending` |
| Standard cell area under 16,579 um2 | 16,579 um2 | 16,058.9 um2 | sign-off 9 |
| SLVT at most 28% of cells | 1.24% / 3.01% | 1.37% / 2.82% | `make own-checks`, `make own-checks-eco` |
| Clock trees at SS: insertion at most 300 ps, register skew at most 49 ps, means within 30 ps | clk 258.1 to 297.0 ps, skew 38.9 ps, 10.6 ps apart | clk 256.5 to 297.9 ps, skew 41.3 ps, 5.9 ps apart; banks 44.0 to 70.2 ps ahead of the registers' mean (window 20 to 100) | `make check-clock-tree` |
| Port skew at SS at most 5% of the period | 23.8 ps | 25.4 ps (at most 49) / 25.4 ps | sign-off 9, `clocks` |
| Four-state reset check, scan shift through all 16 chains, hand-off SDC | pass / pass | pass / pass | `make own-checks`, `make own-checks-eco` |
| Register port and beat check rules (*Mahogany-CSE interface*) | both faults present | repaired; `axi_reset_valids` and `same_cycle_drops` fail on the release 1.1 RTL and pass | bench |
| Downsweep at most 5 cycles; stored scan in 16 cycles | 4 and 16 cycles | the same | bench |

## Status

**Release 1.1 (commit 6ee2260) is signed off in both revisions** and stays the
shipped release. Its release run exited 0 with SIGNOFF PASS in both revisions
and every own check passing (`runs/release_1_1.rst`). To build it, check out
its commit (`git checkout 6ee2260`) in a clean clone with its own build folder
and run `make signoff SIGNOFF_FLAGS=--release`, or `make gds eco` for the
layouts alone. Release 1.0 is commit b2eff1b (`runs/release_1_0.rst`) and is
built the same way. Both carry the two port faults and the untimed `scan_en`
(*Mahogany-CSE release notes*, their known limits).

**Release 1.2 is in progress on main.** Closed so far:

- the register port fault: an access is taken only if its valids are still
  high at the edge that ends the slave's ready cycle, so a write whose valids
  fall with `axi_aresetn` never acts (*Mahogany-CSE interface, Clocks and
  resets*),
- the beat check fault: only an accepted beat sets the op or the length that
  the other beats of its cycle are checked against (*Mahogany-CSE interface,
  Requests that meet*),
- a bench test for each fault (`axi_reset_valids`, `same_cycle_drops`), each
  seen to fail on the old RTL, and tests that kill the two mutants that
  survived sign-off 9's draw in the repaired checks,
- `scan_en` timed in the shift mode, with its hold repaired in the layout's
  hold stage: a change at most 3.0 ns after a `clk` edge acts at the next
  edge of the tester's clock (*Mahogany-CSE integration notes*),
- the ECO revision's design description written from the base's
  (`make eco-design`, checked in CI), so both revisions run the same twelve
  bench runs,
- the documents' five clarifications: power-up resets, `CTX_BUSY` of stopped
  contexts, when a stop applies, same-cycle references, and accesses lost in
  a register port reset,
- the repaired RTL laid out again from synthesis with the flow, outline, pins,
  macros and bus stages of the recovery work; the hold stage now also steps
  leaves that came out late after routing back up their ladder,
- the base's whole sign-off at 980 ps (sign-off 9, commit 9918ecb, SIGNOFF
  PASS, 28 passed, and again at commit b4ca175 with the final bench, SIGNOFF
  PASS, 28 passed) and the ECO revision's at 940 ps with the base's twelve
  bench runs (sign-off 9, commit b4ca175, SIGNOFF PASS, 29 passed), both
  revisions' own checks, and the equivalence of both routed netlists with the
  repaired RTL,
- from the recovery work: the bank clocks 44 to 70 ps ahead of the registers'
  mean at SS, the input registers' leaves aimed 15 ps ahead, hold repaired
  once on the routed database (`runs/measure_01_release_1_1.rst`,
  `runs/hold_01_bank_clocks.rst`), and 16,058.9 um2 of cells against 16,579,
- CI (`make ci`), which passed on a clean clone of commit b4ca175 in 943 s.

Open for release 1.2:

- power at TT on the workload run misses its targets: 134.8 mW in the base
  against 133.6 (sign-off 9), and 139.0 mW in the ECO revision against
  138.0. Both misses stand in `signoff/pending`,
- 5,035 hold cells against release 1.2's target of 4,800 (the repaired RTL's
  layout; 4,697 on release 1.1's RTL), in `signoff/pending`,
- the thinnest hold is 6.0 ps at FF, on `scan_en` to a bus stage's SE pin in
  the shift mode, and 7.3 ps in the functional mode,
- the beat checks' same-cycle references rest on what a context holds in each
  state (a free context has no arrivals, done flags or length); the bench
  covers them, and no formal proof shows it,
- the bank clock change has had no change review by a reviewer with no part
  in it,
- the release run from a clean checkout.

Open, carried from release 1.1:

- sign-off's `rtl` check leaves 315 of 65,404 compare points of the base to
  random cycles (sign-off 9); the project's two-part equivalence proves them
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
| `make ci` | the test command: the check that the ECO revision's design description is the base's (with a stale copy that must fail), the testbench with coverage and mutants, the reference model's tests, synthesis, floorplan to global placement, equivalence of the placed netlist with the RTL (in two parts around the clock gate copies, with a case that must fail), the early sign-off and the floorplan check |
| `make gds` | synthesis to the routed database (placement, clock trees, routing, hold repair on the routed database, fill), its DEF and the merged GDS in `build/cse/` |
| `make eco` | the timing ECO round to 940 ps on the routed base, its GDS, its equivalence with the RTL, its SLVT share and the instances it touched, in `build/eco/` |
| `make views`, `make eco-views` | each revision's hand-off views, in `build/cse/views/` and `build/eco/views/` |
| `make check-handoff-sdc`, `make check-handoff-sdc-eco` | the hand-off SDC of each mode and corner timed against the constraints, endpoint by endpoint |
| `make signoff` | both revisions from the RTL up with their views, each judged by its whole sign-off (writing `runs/signoff.csv`), its own checks (`make own-checks`, `make own-checks-eco`) and the equivalence of its routed netlist (`make equiv-final`, `make equiv-eco`); it fails if any of the six fails. `SIGNOFF_FLAGS=--release` makes both whole runs release runs |
| `make signoff-eco` | the ECO revision's whole sign-off alone |
| `make eco-design`, `make check-eco-design` | write the ECO revision's design description from `design.json` with the ECO clocks, or fail if the committed copy differs (in CI, with a stale copy that must fail) |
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
