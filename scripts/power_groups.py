#!/usr/bin/env python3
"""Power of a layout by group, from the per-instance power table of sign-off's power check."""

import argparse
import collections
import csv
import re
import sys
import tomllib

# Groups by instance name first, then by cell; the first match wins.
NAME_GROUPS = [
    ("hold cells", re.compile(r"^hold")),
    ("clock gate copies", re.compile(r"_leaf_\d+$")),
    ("clock leaf buffers", re.compile(r"^clock_leaf_")),
    ("bank clock buffers", re.compile(r"^bank_clock_buffer_")),
    ("clock trunk and branches", re.compile(r"^(clock_root_|clock_centre_|clock_branch_|clock_bank_feed_|axi_clock_delay_)")),
]
CELL_GROUPS = [
    ("banks", re.compile(r"^fakeram")),
    ("clock gates", re.compile(r"^ICG")),
    ("registers", re.compile(r"^(DFF|SDF|DLL|DHL)")),
    ("fill and taps", re.compile(r"^(FILLER|TAPCELL|DECAP)")),
]
ORDER = ["banks", "clock trunk and branches", "bank clock buffers", "clock leaf buffers", "clock gates",
         "clock gate copies", "registers", "hold cells", "combinational", "fill and taps"]
CLOCK = {"clock trunk and branches", "bank clock buffers", "clock leaf buffers", "clock gates", "clock gate copies"}


def group_of(instance, cell):
    for group, pattern in NAME_GROUPS:
        if pattern.search(instance):
            return group
    for group, pattern in CELL_GROUPS:
        if pattern.search(cell):
            return group
    return "combinational"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("table", help="power/instances.tsv of a sign-off run")
    parser.add_argument("--csv", help="write the groups to this file as well")
    parser.add_argument("--limits", help="limits file whose [power] macro_mw sign-off adds to each macro instance")
    args = parser.parse_args()

    added = {}
    if args.limits:
        try:
            with open(args.limits, "rb") as handle:
                added = {cell: float(value) for cell, value in tomllib.load(handle)["power"]["macro_mw"].items()}
        except (OSError, KeyError, TypeError, ValueError, tomllib.TOMLDecodeError) as error:
            print(f"power groups: cannot run: limits {args.limits}: {error}", file=sys.stderr)
            return 1

    sums = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0, 0])
    try:
        with open(args.table) as handle:
            reader = csv.DictReader(handle, delimiter="\t")
            needed = {"instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"}
            if not reader.fieldnames or not needed <= set(reader.fieldnames):
                raise ValueError(f"{args.table} lacks the columns {sorted(needed)}")
            for row in reader:
                item = sums[group_of(row["instance"], row["cell"])]
                item[0] += 1
                item[1] += float(row["internal_w"]) * 1e3
                item[2] += float(row["switching_w"]) * 1e3
                item[3] += float(row["leakage_w"]) * 1e3
                item[4] += float(row["total_w"]) * 1e3 + added.get(row["cell"], 0.0)
                if "_SL" in row["cell"]:
                    item[5] += 1
    except (OSError, ValueError, KeyError) as error:
        print(f"power groups: cannot run: {error}", file=sys.stderr)
        return 1
    if not sums:
        print(f"power groups: cannot run: {args.table} has no instances", file=sys.stderr)
        return 1

    rows = []
    total = [0, 0.0, 0.0, 0.0, 0.0, 0]
    clock = [0, 0.0, 0.0, 0.0, 0.0, 0]
    for group in ORDER:
        item = sums.get(group, [0, 0.0, 0.0, 0.0, 0.0, 0])
        rows.append([group] + item)
        total = [a + b for a, b in zip(total, item)]
        if group in CLOCK:
            clock = [a + b for a, b in zip(clock, item)]
    rows.append(["clock network"] + clock)
    rows.append(["all"] + total)

    print(f"{'group':26} {'cells':>9} {'SLVT':>6} {'internal':>9} {'switching':>9} {'leakage':>8} {'total mW':>9}")
    for name, count, internal, switching, leakage, power, slvt in rows:
        print(f"{name:26} {count:9d} {slvt:6d} {internal:9.2f} {switching:9.2f} {leakage:8.3f} {power:9.2f}")
        print(f"FIGURE power_{name.replace(' ', '_')}_mw {power:.3f}")
    if args.csv:
        with open(args.csv, "w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerow(["group", "cells", "slvt_cells", "internal_mw", "switching_mw", "leakage_mw", "total_mw"])
            for name, count, internal, switching, leakage, power, slvt in rows:
                writer.writerow([name, count, slvt, f"{internal:.3f}", f"{switching:.3f}", f"{leakage:.4f}", f"{power:.3f}"])
    return 0


if __name__ == "__main__":
    sys.exit(main())
