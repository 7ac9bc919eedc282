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

The picture shows the placement of the base revision (`make layout-picture`);
the routed layout is in `doc/routed.png` (`make routed-picture`), both drawn from
the layout of commit cb9c63b.

## Targets and results

Figures come from the layout that `make gds` built from a clean checkout of
commit cb9c63b (RTL frozen at bdb1d4a), judged by one whole `signoff run`
(run `signoff_03`), unless the source column names another run. The ECO
revision's figures come from `make eco` on that layout at commit 83af630.

| Target (specification) | Measured | Source |
|---|---|---|
| Core clock 980 ps at SS, 0.63 V, 100 C, 5% OCV: setup slack >= 0 | +25.6 ps at SS (TNS 0); +153.3 ps at TT, +220.5 ps at FF | signoff_03 |
| Hold >= 0 at SS and FF | +22.2 ps at SS, +12.1 ps at TT, +5.6 ps at FF | signoff_03 |
| Timing ECO to 940 ps, at most 5% of instances | 1,979 cells swapped to SLVT (1.51%); setup +13.9 ps at SS and hold +5.6 ps at FF in sign-off, which timed out in its audit (not signed off) | `runs/eco_01_threshold_swaps.rst` |
| `axi_clk` = `clk` / 2, synchronous; shift at 100 MHz | as constrained; `sdc`, `constrained` and `clocks` pass | signoff_03 |
| Setup uncertainty 3%, hold 8 ps; port budgets 45/50/55-45/40% | as constrained; `sdc` passes | signoff_03 |
| Starting utilization 46% | 45.97% (core 246.186 x 320.22 um) | outline at RTL freeze |
| Signals on M1 to M7, M8 and M9 for power | no router violation, no open or short, no signal above M7 (`routing` passes) | signoff_03 |
| Static IR drop at most 3% per rail, 5 mW per SRAM | 0.88% on VDD, 0.90% on VSS, fed at bumps on a 50 um pitch (estimate: the SRAM view is typical only) | signoff_03 |
| SLVT at most 28% of cells | 0% in the base, 1.58% in the ECO revision | `make check-slvt`, `make check-slvt-eco` |
| Downsweep at most 5 cycles pin to pin | 4 cycles | bench run `test=downsweep` |
| Stored scan crosses the network in 16 cycles (`bench_scan_cycles` <= 16) | 16 cycles; sustained 32 cycles per 16-beat scan | bench run `test=workload` |
| About 50,000 cells (planned size 100,000 in the limits) | 82,600 after synthesis, `LANES` = 2 | `runs/synthesis_lanes.rst`, placement 7 |
| Placed WNS at SS within 5% of the period (-49 ps) | +22.7 ps (TNS 0) | `runs/place_09_bus_outputs_and_hold.rst` |

## Status

The base revision at 980 ps is **signed off**: the whole run `signoff_03`
ended SIGNOFF PASS with 28 checks passed and none failed (frozen, antenna,
rebuilt, levels, faults and record not applicable), and wrote the first rows
of `runs/signoff.csv`.

The ECO revision at 940 ps is **not signed off**. Its whole run passed every
check that finished, frozen included, but the timing audit behind the sdc,
exceptions, clocks and constrained checks did not end within its 60 minutes, so
those four stand as errors in `signoff/pending`. `signoff/cse_eco.toml` now
allows 100 minutes (`patience = 5`) for the next run.

Closed:

- the specification, interface, pipeline description, two Murphi models of
  the context protocol (`make model`) and a Python reference model with
  generated directed cases,
- the RTL at full size with `LANES` = 2, frozen at commit bdb1d4a, with the
  outline of 246.186 by 320.22 um (die 250.506 by 324.54 um) at 45.97%
  starting utilization,
- the testbench of twelve runs, all passing, with 100% of lines and 99.6% of
  branches covered and every drawn mutant caught (30 of 30, 20 of 20); resets
  now release at several places in the clock period, 3 ps before a rising edge
  among them, and a scratch build with the credit wait set back to 8 fails
  every run,
- synthesis at both lane settings (74,604 cells at two lanes and 67,023 at
  one, before the bank port change; 82,600 at the kept two lanes now); the
  bench also passes all twelve runs with one lane,
- floorplan, power grid to M9, scan (16 chains with lockup latches), placement
  within the placed aim, clock trees, routing with about 24,000 hold buffers,
  GDS and the hand-off views (`make views`), from a clean checkout in about
  3 minutes on 8 threads,
- the timing ECO to 940 ps as a scripted round on the routed base
  (`make eco`, `make eco-views`), equivalent to the RTL, with its own sign-off
  configuration `signoff/cse_eco.toml`,
- CI (`make ci`), which passed on a clean clone of commit 92cf1d2 in 577 s,
- the project's own checks (`make own-checks`) on the base layout: four-state
  reset check on the RTL, the synthesized and the routed netlist, SLVT share,
  scan shift through all 16 chains of the routed netlist, and the downsweep
  bound.

Open:

- the own clock tree check (in `signoff/pending`): clk insertion 387.1 ps and
  skew 68.5 ps at SS against its bounds of 300 ps and 49 ps; the two trees
  agree in mean within 14.1 ps,
- the ECO revision's whole sign-off, whose timing audit timed out (run
  `eco_01`),
- hold at FF is thin: 5.6 ps in both revisions,
- the SRAM macro has a typical-only timing view and no GDS: its paths, power
  and the IR drop are estimates, and it is a black box in DRC and LVS,
- the sustained rate with one lane measured 37 cycles per scan in a scratch
  build, against the banks' bound of 32; the cause has not been traced, and
  one lane is not the kept setting,
- the simulator always lets a synchronizer take two edges, so the bench stands
  in for the three-edge case by moving its checks, not by simulating it.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | the test command: the testbench with coverage and mutants, the reference model's tests, synthesis, floorplan to global placement, equivalence of the placed netlist with the RTL, the early sign-off and the floorplan check |
| `make gds` | synthesis to the routed database, its DEF and the merged GDS in `build/cse/` |
| `make views` | the base revision's hand-off views in `build/cse/views/` |
| `make signoff` | the whole sign-off of the routed design and the project's own checks |
| `make eco` | the timing ECO round to 940 ps on the routed base, its GDS, its equivalence with the RTL and its SLVT share, in `build/eco/` |
| `make eco-views`, `make signoff-eco` | the ECO revision's hand-off views, and its whole sign-off |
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
