#!/usr/bin/env python3
"""Write the equivalence checker's job file for one netlist against the RTL reference."""

import argparse
from pathlib import Path


def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def pairs(items):
    return "{" + ", ".join(f"{name}: {value}" for name, value in (item.split("=") for item in items)) + "}"


parser = argparse.ArgumentParser()
parser.add_argument("work_dir", type=Path)
parser.add_argument("--lib", action="append", default=[])
parser.add_argument("--clock", action="append", default=[])
parser.add_argument("--const", action="append", default=[], help="NAME=VALUE")
parser.add_argument("--stages", action="store_true", help="in/stages holds the synthesis stages")
parser.add_argument("--wall", type=int, required=True)
parser.add_argument("--threads", type=int, required=True)
parser.add_argument("--netlists", nargs=2, metavar=("GOLDEN", "CANDIDATE"),
                    help="compare two netlists in in/ register by register, in place of the RTL reference")
args = parser.parse_args()

# Inputs lie one folder below the working folder, which the checker requires.
if args.netlists:
    # Two netlists with the same registers, such as the enables of the clock gate copies set
    # against their gates' enables, are compared register by register from the first frame.
    lines = [
        "input_paths:",
        f"  - ['in/{args.netlists[0]}']",
        f"  - ['in/{args.netlists[1]}']",
        "verilog_design1_top: 'cse_top'",
        "verilog_design2_top: 'cse_top'",
        f"liberty_files: {quoted(args.lib)}",
        "mode: strict",
        "registers: paired",
        "coarse_cells: true",
        f"clock: {quoted(args.clock)}",
    ]
else:
    lines = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        "verilog_design1_top: 'cse_top'",
        "verilog_design2_top: 'cse_top'",
        f"liberty_files: {quoted(args.lib)}",
        "mode: replace",
        # The reference keeps the RTL's x (reads past the end of six-entry buffers, for one), and
        # no netlist can match every value of an x, so an x of the reference lets any value pass.
        "golden_x: dont_care",
        "coarse_cells: true",
        f"clock: {quoted(args.clock)}",
    ]

# With two clocks the pulse guard has to be off, so glitches and crossings are left to sign-off.
if len(args.clock) > 1:
    lines.append("control_rule: off")

if args.const:
    lines.append(f"constants: {pairs(args.const)}")

if args.stages and not args.netlists:
    lines.append("hints: ['in/stages']")

lines += [
    f"budget_wall_s: {args.wall}",
    f"threads: {args.threads}",
    "report_json: 'report.json'",
    "log_file: 'equiv.log'",
]

args.work_dir.mkdir(parents=True, exist_ok=True)
(args.work_dir / "job.yaml").write_text("\n".join(lines) + "\n")
