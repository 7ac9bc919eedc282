#!/usr/bin/env python3
"""Instances that the ECO rounds touched, counted against the base layout's, against the limit."""

import argparse
import re
import sys
import tomllib

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)(.*?);", re.M | re.S)
PLACE = re.compile(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")

# Physical cells carry no logic, and the rounds replace the fill around every resized cell.
PHYSICAL = re.compile(r"^(FILLER|FILLERxp5|TAPCELL|DECAP)")


class CheckError(Exception):
    pass


def components(path):
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not match:
        raise CheckError(f"{path} has no COMPONENTS section")
    found = {}
    count = 0
    for component in COMPONENT.finditer(match.group(2)):
        count += 1
        name, master, rest = component.groups()
        place = PLACE.search(rest)
        if not place:
            raise CheckError(f"{path}: {name} has no placement")
        if not PHYSICAL.match(master):
            found[name] = (master, place.groups())
    if count != int(match.group(1)):
        raise CheckError(f"{path}: COMPONENTS states {match.group(1)} and lists {count}")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base", help="DEF of the base layout")
    parser.add_argument("eco", help="DEF of the ECO layout")
    parser.add_argument("--limits", required=True, help="limit file with an [eco] table")
    args = parser.parse_args()

    try:
        with open(args.limits, "rb") as handle:
            limit = float(tomllib.load(handle)["eco"]["max_touched_pct"])
        base = components(args.base)
        eco = components(args.eco)
    except (OSError, KeyError, TypeError, ValueError, tomllib.TOMLDecodeError, CheckError) as error:
        print(f"eco touched: cannot run: {error}", file=sys.stderr)
        return 1
    if not base:
        print(f"eco touched: cannot run: {args.base} has no logic cells", file=sys.stderr)
        return 1

    # A cell counts once, whether it was swapped, resized, moved, added or removed.
    changed = sum(1 for name, (master, place) in eco.items() if name in base and base[name][0] != master)
    moved = sum(1 for name, (master, place) in eco.items()
                if name in base and base[name][0] == master and base[name][1] != place)
    added = sum(1 for name in eco if name not in base)
    removed = sum(1 for name in base if name not in eco)
    touched = changed + moved + added + removed
    share = 100.0 * touched / len(base)

    print(f"eco touched: {args.eco} against {args.base}, {len(base)} logic instances in the base")
    print(f"eco touched: {changed} swapped or resized, {moved} moved, {added} added, {removed} removed")
    print(f"FIGURE eco_touched {touched}")
    print(f"FIGURE eco_touched_pct {share:.2f}")
    if share > limit:
        print(f"ECO TOUCHED FAIL: {share:.2f}% of the base's instances, above {limit:g}%")
        return 1
    print(f"ECO TOUCHED PASS: {share:.2f}% of the base's instances, at most {limit:g}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
