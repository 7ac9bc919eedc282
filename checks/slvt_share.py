#!/usr/bin/env python3
"""Share of SLVT standard cells in a netlist or DEF, against the limit."""

import argparse
import collections
import re
import sys
import tomllib

CELL = re.compile(r"^(?P<base>\w+)_ASAP7_75t_(?P<vt>SL|L|R)$")
THRESHOLDS = {"SL": "SLVT", "L": "LVT", "R": "RVT"}

# Physical cells carry no logic, and their count follows the free area, so they are left out of
# both sides of the share. Counting them would let fill hide SLVT cells.
PHYSICAL = re.compile(r"^(FILLER|FILLERxp5|TAPCELL|DECAP)")

NETLIST_KEYWORDS = {"input", "output", "inout", "wire", "assign", "supply0", "supply1", "tri"}


class CheckError(Exception):
    pass


def def_instances(path):
    text = open(path).read()
    match = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not match:
        raise CheckError(f"{path} has no COMPONENTS section")
    stated = int(match.group(1))
    masters = []
    for statement in match.group(2).split(";"):
        statement = statement.strip()
        if not statement:
            continue
        fields = re.match(r"^-\s+(\S+)\s+(\S+)", statement)
        if not fields:
            raise CheckError(f"{path}: cannot read component '{statement[:60]}'")
        masters.append(fields.group(2))
    if len(masters) != stated:
        raise CheckError(f"{path}: COMPONENTS states {stated} and lists {len(masters)}")
    return masters


def netlist_instances(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    modules = re.findall(r"\bmodule\s+(\\\S+|\w+)", text)
    if len(modules) != 1:
        raise CheckError(f"{path} holds {len(modules)} modules; a flat netlist of one is expected")
    body = re.search(r"\bmodule\b.*?;(.*)\bendmodule\b", text, re.S)
    if not body:
        raise CheckError(f"{path}: cannot find the module body")
    masters = []
    for statement in body.group(1).split(";"):
        statement = statement.strip()
        if not statement:
            continue
        first = statement.split()[0]
        if first in NETLIST_KEYWORDS:
            continue
        fields = re.match(r"^(\w+)\s+(\\\S+|\w+)\s*\(", statement)
        if not fields:
            raise CheckError(f"{path}: cannot read statement '{statement[:60]}'")
        masters.append(fields.group(1))
    return masters


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="flat Verilog netlist (.v) or DEF (.def)")
    parser.add_argument("--limits", required=True, help="limit file with [slvt] max_pct")
    parser.add_argument("--macro", action="append", default=[], help="master of a macro, left out")
    args = parser.parse_args()

    try:
        with open(args.limits, "rb") as handle:
            limit = float(tomllib.load(handle)["slvt"]["max_pct"])
        if args.design.endswith(".def"):
            masters = def_instances(args.design)
        else:
            masters = netlist_instances(args.design)
    except (OSError, KeyError, ValueError, tomllib.TOMLDecodeError, CheckError) as error:
        print(f"slvt: cannot run: {error}", file=sys.stderr)
        return 1

    # Masters by kind
    by_vt = collections.Counter()
    physical = collections.Counter()
    macros = collections.Counter()
    unknown = collections.Counter()
    for master in masters:
        cell = CELL.match(master)
        if master in args.macro:
            macros[master] += 1
        elif not cell:
            unknown[master] += 1
        elif PHYSICAL.match(cell.group("base")):
            physical[master] += 1
        else:
            by_vt[THRESHOLDS[cell.group("vt")]] += 1
    if unknown:
        listed = ", ".join(f"{name} ({count})" for name, count in unknown.most_common(5))
        print(f"slvt: cannot run: masters that are neither kit cells nor listed macros: {listed}", file=sys.stderr)
        return 1

    cells = sum(by_vt.values())
    if cells == 0:
        print(f"slvt: cannot run: {args.design} has no standard cells", file=sys.stderr)
        return 1
    share = 100.0 * by_vt["SLVT"] / cells

    # Report
    print(f"slvt: {args.design}")
    print(f"slvt: {cells} standard cells, {by_vt['LVT']} LVT, {by_vt['RVT']} RVT, {by_vt['SLVT']} SLVT")
    print(f"slvt: left out {sum(physical.values())} fill, tap and decap cells and {sum(macros.values())} macros")
    print(f"FIGURE slvt_pct {share:.2f}")
    if share > limit:
        print(f"SLVT FAIL: {share:.2f}% of the standard cells are SLVT, above {limit:g}%")
        return 1
    print(f"SLVT PASS: {share:.2f}% of the standard cells are SLVT, at most {limit:g}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
