#!/usr/bin/env python3
"""Cell count and area of a flat netlist, by unit."""

import argparse
import collections
import csv
import gzip
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("netlist", type=Path)
parser.add_argument("--lib", action="append", default=[], type=Path)
parser.add_argument("--csv", type=Path, help="also write the table here")
args = parser.parse_args()

areas = {}
for lib in args.lib:
    opener = gzip.open if lib.suffix == ".gz" else open
    with opener(lib, "rt") as text:
        cell = None
        for line in text:
            found = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
            if found:
                cell = found.group(1)
                continue
            found = re.match(r"\s*area\s*:\s*([\d.eE+-]+)", line)
            if found and cell and cell not in areas:
                areas[cell] = float(found.group(1))

# Instances are "CELL NAME (" with NAME plain or escaped. The unit is the first level of the name
# past the generate scopes (g_child[3].u_ingress counts as u_ingress). Cells that synthesis made
# between modules have no path and count as top.
instance = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(")
counts = collections.Counter()
unit_area = collections.Counter()
flops = collections.Counter()
unknown = set()
in_module = False
for line in args.netlist.read_text().splitlines():
    if line.startswith("module "):
        in_module = True
        continue
    if not in_module:
        continue
    found = instance.match(line)
    if not found or found.group(1) in ("module", "input", "output", "wire", "assign", "inout"):
        continue
    cell, name = found.group(1), found.group(2).lstrip("\\")
    levels = re.split(r"[./]", name)[:-1]
    scopes = [level for level in levels if not level.startswith("g_")]
    unit = re.sub(r"\[\d+\]$", "", scopes[0]) if scopes else "top"
    counts[unit] += 1
    if cell not in areas:
        unknown.add(cell)
    unit_area[unit] += areas.get(cell, 0.0)
    if cell.startswith(("DFF", "SDF")):
        flops[unit] += 1

if unknown:
    sys.exit(f"cell_breakdown: no area for {', '.join(sorted(unknown))}")

rows = [(unit, counts[unit], flops[unit], round(unit_area[unit], 2)) for unit in sorted(counts, key=lambda u: -counts[u])]
rows.append(("total", sum(counts.values()), sum(flops.values()), round(sum(unit_area.values()), 2)))
width = max(len(row[0]) for row in rows)
print(f"{'unit':<{width}}  {'cells':>7}  {'flops':>6}  {'area_um2':>10}")
for unit, count, flop, area in rows:
    print(f"{unit:<{width}}  {count:>7}  {flop:>6}  {area:>10.2f}")
if args.csv:
    with args.csv.open("w", newline="") as out:
        writer = csv.writer(out)
        writer.writerow(["unit", "cells", "flops", "area_um2"])
        writer.writerows(rows)
