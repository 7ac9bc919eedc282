#!/usr/bin/env python3
"""Hold paths through hold cells by class, from scripts/hold_paths.tcl, and the layout timer's
reading of the same ends against sign-off's timer."""

import argparse
import collections
import csv
import statistics
import sys

CLASSES = ("bank pin", "input", "other", "output", "scan link")


def quantile(values, fraction):
    ordered = sorted(values)
    return ordered[int(fraction * (len(ordered) - 1))]


def read(path, needed):
    with open(path) as handle:
        reader = csv.DictReader(handle)
        if not reader.fieldnames or not needed <= set(reader.fieldnames):
            raise ValueError(f"{path} lacks the columns {sorted(needed)}")
        rows = list(reader)
    if not rows:
        raise ValueError(f"{path} has no rows")
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("paths", help="CSV of the ends behind hold cells (HOLD_CSV)")
    parser.add_argument("--every", help="CSV of every end under the bound (HOLD_ALL_CSV)")
    parser.add_argument("--flow", help="CSV of the layout timer's slack at the same corner")
    args = parser.parse_args()

    try:
        rows = read(args.paths, {"endpoint", "class", "slack_ps", "hold_cells", "hold_delay_ps", "launch_ps",
                                 "capture_ps", "cells"})
        every = read(args.every, {"endpoint", "class", "slack_ps"}) if args.every else []
        flow = read(args.flow, {"endpoint", "slack_ps"}) if args.flow else []
    except (OSError, ValueError) as error:
        print(f"hold classes: cannot run: {error}", file=sys.stderr)
        return 1
    if args.flow and not args.every:
        print("hold classes: cannot run: --flow needs --every", file=sys.stderr)
        return 1

    by_class = collections.defaultdict(list)
    for row in rows:
        by_class[row["class"]].append(row)
    print(f"{'class':10} {'ends':>6} {'cells':>6} {'slack min':>9} {'p10':>6} {'median':>6} "
          f"{'delay med':>9} {'without min':>11} {'median':>6} {'p90':>6} {'skew med':>8}")
    for name in CLASSES:
        items = by_class.get(name, [])
        if not items:
            print(f"{name:10} {0:6d}")
            continue
        slack = [float(row["slack_ps"]) for row in items]
        delay = [float(row["hold_delay_ps"]) for row in items]
        without = [s - d for s, d in zip(slack, delay)]
        cells = {cell for row in items for cell in row["cells"].split(";")}
        skew = [float(row["capture_ps"]) - float(row["launch_ps"]) for row in items if row["capture_ps"]]
        print(f"{name:10} {len(items):6d} {len(cells):6d} {min(slack):9.1f} {quantile(slack, 0.1):6.1f} "
              f"{statistics.median(slack):6.1f} {statistics.median(delay):9.1f} {min(without):11.1f} "
              f"{statistics.median(without):6.1f} {quantile(without, 0.9):6.1f} "
              f"{statistics.median(skew) if skew else 0.0:8.1f}")
        print(f"FIGURE hold_class_{name.replace(' ', '_')}_cells {len(cells)}")

    if flow:
        layout = {row["endpoint"]: float(row["slack_ps"]) for row in flow}
        behind = {row["endpoint"] for row in rows}
        gaps = collections.defaultdict(list)
        for row in every:
            if row["endpoint"] in layout:
                gaps[row["class"]].append(float(row["slack_ps"]) - layout[row["endpoint"]])
        if not gaps:
            print("hold classes: cannot run: no end is in both readings", file=sys.stderr)
            return 1
        print(f"\nsign-off's timer minus the layout's, ps ({len(behind)} ends behind hold cells)")
        for name in CLASSES:
            values = gaps.get(name, [])
            if values:
                print(f"{name:10} {len(values):6d} ends  min {min(values):6.1f}  median {statistics.median(values):6.1f}"
                      f"  max {max(values):6.1f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
