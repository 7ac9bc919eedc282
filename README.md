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

![Routed layout](doc/layout.png)

## Targets and results

Figures come from commit e2b58bc (RTL frozen at bdb1d4a), laid out by
`make gds` from a clean checkout and judged by one whole `signoff run` (run
`signoff_02`), unless the source column names another run.

| Target (specification) | Measured | Source |
|---|---|---|
| Core clock 980 ps at SS, 0.63 V, 100 C, 5% OCV: setup slack >= 0 | +22.5 ps at SS (TNS 0); +152.5 ps at TT, +224.5 ps at FF | signoff_02 |
| Hold >= 0 at SS and FF | +45.9 ps at SS, +31.8 ps at TT, +15.2 ps at FF | signoff_02 |
| Timing ECO to 940 ps, at most 5% of instances | not started | |
| `axi_clk` = `clk` / 2, synchronous; shift at 100 MHz | as constrained; `sdc` and `constrained` pass | signoff_02 |
| Setup uncertainty 3%, hold 8 ps; port budgets 45/50/55-45/40% | as constrained; `sdc` passes | signoff_02 |
| Starting utilization 46% | 45.97% (core 246.186 x 320.22 um) | outline at RTL freeze |
| Signals on M1 to M7, M8 and M9 for power | no router violation, no open or short, no signal above M7 (`routing` passes) | signoff_02 |
| Static IR drop at most 3% per rail, 5 mW per SRAM | 0.84% on VDD, 0.95% on VSS, fed at bumps on a 50 um pitch (estimate: the SRAM view is typical only) | signoff_02 |
| SLVT at most 28% of cells | 0% (LVT only) | `make check-slvt` |
| Downsweep at most 5 cycles pin to pin | 4 cycles | bench run `test=downsweep` |
| Stored scan crosses the network in 16 cycles (`bench_scan_cycles` <= 16) | 16 cycles; sustained 32 cycles per 16-beat scan | bench run `test=workload` |
| About 50,000 cells (planned size 100,000 in the limits) | 82,600 after synthesis, `LANES` = 2 | `runs/synthesis_lanes.rst`, placement 7 |
| Placed WNS at SS within 5% of the period (-49 ps) | -167.5 ps on the resized outline (bus end bits); -23.7 ps on the first outline | placement 8, placement 7 |

## Status

The design is **not signed off**. The whole sign-off of the base revision at
980 ps (run `signoff_02`) ends SIGNOFF FAIL with 27 checks passed and two failed (`electrical`:
four scan output buffers over the slew limit at SS; `record`: no
`runs/signoff.csv` row yet); the misses stand in
`signoff/pending` with their figures.

Closed:

- the specification, interface, pipeline description, two Murphi models of
  the context protocol (`make model`) and a Python reference model with
  generated directed cases,
- the RTL at full size with `LANES` = 2, frozen at commit bdb1d4a, with the
  outline of 246.186 by 320.22 um (die 250.506 by 324.54 um) at 45.97%
  starting utilization,
- the testbench of twelve runs, all passing, with 100% of lines and 99.6% of
  branches covered and every drawn mutant caught (30 of 30, 20 of 20),
- synthesis at both lane settings (74,604 cells at two lanes and 67,023 at
  one, before the bank port change; 82,600 at the kept two lanes now),
- floorplan, power grid to M9, scan (16 chains with lockup latches), clock
  trees, routing, GDS and the hand-off views (`make views`), from a clean
  checkout in about 5 minutes on 8 threads,
- CI (`make ci`), which passed on a clean clone of the tree of commit
  5aae793 in 430 s,
- the project's own checks (`make own-checks`): four-state reset check on the
  RTL, the synthesized and the routed netlist, SLVT share, scan shift through
  all 16 chains of the routed netlist, and the downsweep bound.

Open:

- the sign-off misses in `signoff/pending`: the slew of four scan output
  buffers at SS, and the run record (`runs/signoff.csv`), which the next whole
  run is to write with `--record`,
- the own clock tree check: clk insertion 387.6 ps and skew 72.6 ps at SS
  against its bounds of 300 ps and 49 ps,
- the placed WNS aim of -49 ps: on the resized outline the bus end bits read
  -167.5 ps at placement (placement 8); pulling their cells to the registers
  with a setup repair at placement gives +35.7 ps, but the tree stage's hold
  repair then runs out of buffers, so that change is not committed,
- about 50,000 hold buffers at the clock tree stage, mostly on scan links,
- the timing ECO to 940 ps, not started,
- the SRAM macro has a typical-only timing view and no GDS: its paths and the
  IR drop are estimates, and it is a black box in DRC and LVS,
- a one-lane build fails the bench's `credits` run (one lane is not the kept
  setting), and the bench releases resets at a falling clock edge, so the
  synchronizer's three-edge case is not exercised.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | the test command: the testbench with coverage and mutants, the reference model's tests, synthesis, floorplan to global placement, equivalence of the placed netlist with the RTL, the early sign-off and the floorplan check |
| `make gds` | synthesis to the routed database, its DEF and the merged GDS in `build/cse/` |
| `make signoff` | the whole sign-off of the routed design and the project's own checks |
| `make model` | the two Murphi protocol models (outside CI) |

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
