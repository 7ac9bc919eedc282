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

<img src="doc/routed.png" width="280" alt="Routed layout of the release 1.1 base">

The routed base of the release 1.1 layout (`make routed-picture`). The
placement is in `doc/layout.png` (`make layout-picture`) and the clock tree's
trunk and branches in `doc/clock_tree.png` (`make clock-picture`). All three
were drawn from the layout that commit c5bcf19 builds (run place_11), whose
layout files have not changed since.

## Targets and results

Release 1.1 is commit 6ee2260 (tag `release-1.1`). It fixes the gap between
stored scans that release 1.0 listed, by a room rule that counts the parent
credits the engine holds, and closes both revisions again from the new
synthesis. The figures below come from its release run, one
`make signoff SIGNOFF_FLAGS=--release` of a clean checkout of that commit
with an empty build folder (`runs/release_1_1.rst`), unless the source column
names another run. That run built the same layouts, byte for byte, as the
whole sign-off runs that wrote the record in `runs/signoff.csv` (sign-off 6,
`runs/signoff_06_whole.rst`), and its figures matched the record. Release 1.0
is commit b2eff1b (tag `release-1.0`), and its figures are in
`doc/release_notes.rst`.

| Target (specification) | Base, 980 ps | ECO revision, 940 ps | Source |
|---|---|---|---|
| Whole sign-off, every check, nothing open | SIGNOFF PASS, 28 passed | SIGNOFF PASS, 29 passed | release run |
| Setup slack >= 0 at SS, 0.63 V, 100 C, 5% OCV | +33.5 ps (TNS 0); +147.1 ps at TT, +203.4 ps at FF | +10.7 ps (TNS 0); +128.4 ps at TT, +184.8 ps at FF | release run, `slack` |
| Hold >= 0 at SS and FF | +30.7 ps at SS, +17.9 ps at TT, +8.6 ps at FF (a scan link in chain 12) | +30.7, +17.9, +8.6 ps (the base's paths) | release run, `slack` |
| ECO: at most 5% of instances; outline, pins, macros, clock trees and bus stages kept | not applicable | 1,934 touched (1.77%): 1,930 SLVT swaps, 4 cells resized or added; `frozen` passes | release run, `frozen` and `make own-checks-eco` |
| Equivalence of the routed netlist with the RTL | EQUIVALENT (two parts around the clock gate copies) | EQUIVALENT (two parts) | release run (`make equiv-final`, `make equiv-eco`) |
| `axi_clk` = `clk` / 2, synchronous; shift at 100 MHz | as constrained; `sdc`, `constrained` and `clocks` pass | as the base | release run |
| Setup uncertainty 3%, hold 8 ps; port budgets 45/50/55-45/40% | as constrained; `sdc` passes | as the base | release run |
| Port skew at SS at most 5% of the period | clk 23.8 ps (at most 49) | clk 23.8 ps (at most 47) | release run, `clocks` |
| Die area at most 81,299.3 um2 (outline fixed at RTL freeze) | 250.506 x 324.54 um (core 246.186 x 320.22 um) | the base's | release run, `goals` |
| Signals on M1 to M7, M8 and M9 for power | no violation, open or short; no signal above M7 | as the base | release run, `routing` |
| Static IR drop at most 3% per rail, 5 mW per SRAM | 1.18% VDD, 1.17% VSS (estimate: the SRAM view is typical only) | 1.23% VDD, 1.22% VSS (estimate) | release run, `ir` |
| Power at TT, workload run (no limit) | 136.2 mW (estimate) | 140.6 mW (estimate) | release run, `power` |
| SLVT at most 28% of cells | 1.24% (the clock tree's cells) | 3.01% | release run (`make check-slvt`, `make check-slvt-eco`) |
| Clock trees at SS: insertion at most 300 ps, skew at most 49 ps, trees within 30 ps in mean | clk 258.1 to 297.0 ps (skew 38.9), axi_clk 264.3 to 277.1 ps, means 10.6 ps apart | clk 258.0 to 296.9 ps (skew 38.9), axi_clk 264.3 to 277.1 ps, 10.5 ps apart | release run (`make check-clock-tree` on each layout) |
| Four-state reset check, scan shift through all 16 chains, stand-alone hand-off SDC | pass on the RTL, synthesized and routed netlists; shift and SDC checks pass | pass on the routed netlist; shift and SDC checks pass | release run (`make own-checks`, `make own-checks-eco`) |
| Downsweep at most 5 cycles pin to pin | 4 cycles | the same RTL | `make check-downsweep`, bench |
| Stored scan crosses the network in 16 cycles (`bench_scan_cycles` <= 16) | 16 cycles; sustained 32 cycles per 16-beat scan at either lane setting; stored scans follow each other 16 cycles apart (`stored_burst`, a sign-off run) | the same RTL | release run, `runs/bench_room_rule.rst` |
| About 50,000 cells (planned size 100,000 in the limits) | 82,445 after synthesis, `LANES` = 2 | the same netlist | `make synth`, `size` |
| Placed WNS at SS within 5% of the period (-49 ps) | -10.2 ps | not applicable | `runs/place_11_chain_heads.rst` |
| Hold buffers under half of the earlier layout's 24,009 | 9,611 (254 on scan links, 636 behind inputs, 3,945 at bank pins, 162 at bus outputs, 4,614 on other paths) | 9,615 (the base's and 4 added by the round) | `scripts/hold_buffers.py` on the release run's layouts |

## Status

**Release 1.1 (commit 6ee2260, tag `release-1.1`) is signed off in both
revisions.** Its release run, `make signoff SIGNOFF_FLAGS=--release` in a
clean checkout of that commit with an empty build folder and the layout tools
at 8 threads, exited 0 after 4 h 46 min (`runs/release_1_1.rst`):

- base at 980 ps: SIGNOFF PASS, 28 checks passed, none failed,
- ECO revision at 940 ps: SIGNOFF PASS, 29 checks passed, none failed (frozen included),
- `make own-checks`, `make own-checks-eco`, `make equiv-final` and
  `make equiv-eco`: all passed. `make model` and `make formal` passed on the
  RTL of release 1.1 before the layouts were built, and were not part of the
  release run.

Its layouts are those that the flow of commit c5bcf19 and later builds (run
place_11, in which chain 0 begins at a core flop). Commits after 6ee2260 change
the testbench and the documents only, so main builds the same layouts.
signoff/pending is empty. The lock check, which needs the lock beside the
checkout, passed on both configurations in the working checkout on the day of
the release run (`signoff run --only lock`).

**Release 1.0 (commit b2eff1b) is signed off in both revisions**
(`runs/release_1_0.rst`). To build it, check out the tag
(`git checkout release-1.0`) in a clean clone with its own build folder and run
`make signoff SIGNOFF_FLAGS=--release`, or `make gds eco` for the layouts alone.

Closed for release 1.1:

- the room rule that counts held parent credits, in the specification and
  the pipeline description, checked in the pipeline model (`make model`),
  proved on the RTL by k-induction at both lane settings (`make formal`), and
  reviewed by someone with no part in it, whose three findings are fixed
  (*Mahogany-CSE design review, Review of the room rule*),
- the RTL change in the scheduler, parent link and egress, with no register
  added,
- the testbench: `stored_burst` passes at both lane settings and is a sign-off
  run, the new run `room_credits` covers the model's counterexample, every
  drawn mutant of the sign-off's draw is caught, and coverage stays at 100% of
  lines and 99.6% of branches (`runs/bench_room_rule.rst`),
- both revisions closed again from the new synthesis with the same outline,
  floorplan, pins, macros and limits; the clock tree's scripts changed where
  its own check failed (`runs/route_04_room_rule_layout.rst`), and the placed
  timing is within 5% of the period again (`runs/place_10_band_groups.rst`),
- the thin hold that sign-off 5 read at FF, 3.4 ps on the input path from
  `scan_in[0]` into a bus stage register that began chain 0: the chains now
  start above the south strip, that path reads 44.8 ps, and the thinnest hold
  is a scan link at 8.6 ps (`runs/place_11_chain_heads.rst`, sign-off 6),
- the timing ECO to 940 ps on the new base (1,934 instances, 1.77%),
- stand-alone hand-off SDC files for each revision, mode and corner, written
  by the timer and checked against the constraints endpoint by endpoint
  (*Mahogany-CSE integration notes, Hand-off constraints*),
- CI (`make ci`), which passed on a clean clone of commit 4f8fd30 (with the
  pair checks of the testbench) in 642 s,
- the release run from a clean checkout of commit 6ee2260, its record
  (`runs/release_1_1.rst`) and the tag `release-1.1`.

Open:

- sign-off's `rtl` check proves 20,160 of 20,447 registers' next states
  against the RTL and leaves 287 to its random runs; the project's two-part
  equivalence proves them only through the outputs and bank pins they drive
  (`runs/release_1_1.rst` and `runs/signoff_06_whole.rst`, *Compare points*),
- the layout tool's timer reads every output's hold at FF about 28 ps below
  sign-off's, so the flow put 162 hold cells on 84 bus output nets that
  sign-off does not need; they stay in the layout (`runs/signoff_06_whole.rst`,
  *Hold cells on the bus outputs*),
- the SRAM macro has a typical-only timing view and no GDS: its paths, power
  and the IR drop are estimates, and it is a black box in DRC and LVS,
- the simulator always lets a synchronizer take two edges, so the bench stands
  in for the three-edge case by moving its checks, not by simulating it,
- mutant draws with other seeds than the sign-off's leave survivors outside
  the new logic. After sign-off 6 the testbench gained the run `age_order`
  (chained behind `stored_burst`) and checks in `errors` and `reset_access`,
  and later a check of every pair of children sending first beats with
  different ops in one cycle (commit a112509). The draw with seed 3 went from
  failing the control bar (12 of 20) to passing both (30 of 30 and 16 of 20).
  Its four survivors (92, 93, 104 and 109) are argued to be invisible at the
  pins, with a scratch simulation that agrees and no formal proof
  (`runs/bench_mutant_survivors.rst`). The default draw, the bench and
  coverage of sign-off passed on commit a112509 in a run of those checks
  alone; draws 2, 4 and 5 were not run again. Sign-off 6 ran the testbench of
  commit e99cbe6.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | the test command: the testbench with coverage and mutants, the reference model's tests, synthesis, floorplan to global placement, equivalence of the placed netlist with the RTL (in two parts around the clock gate copies, with a case that must fail), the early sign-off and the floorplan check |
| `make gds` | synthesis to the routed database, its DEF and the merged GDS in `build/cse/` |
| `make eco` | the timing ECO round to 940 ps on the routed base, its GDS, its equivalence with the RTL, its SLVT share and the instances it touched, in `build/eco/` |
| `make views`, `make eco-views` | each revision's hand-off views, in `build/cse/views/` and `build/eco/views/` |
| `make check-handoff-sdc`, `make check-handoff-sdc-eco` | the hand-off SDC of each mode and corner timed against the constraints, endpoint by endpoint |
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

- `doc/release_notes.rst`: what releases 1.0 and 1.1 contain and their known limits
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
