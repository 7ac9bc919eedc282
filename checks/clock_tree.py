#!/usr/bin/env python3
"""Insertion delay and skew of each clock tree, and the offset between the trees, against the limits."""

import argparse
import os
import re
import subprocess
import sys
import tomllib

LINE = re.compile(
    r"^clock_tree(?P<banks>_banks)?: (?P<clock>\S+) pins (?P<pins>\d+) min_ps (?P<min>[-\d.]+) "
    r"max_ps (?P<max>[-\d.]+) mean_ps (?P<mean>[-\d.]+)$"
)


def fail(message):
    print(f"clock tree: cannot run: {message}", file=sys.stderr)
    return 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="DEF with its clock tree")
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--lib", nargs="+", required=True, help="slow-corner Liberty files")
    parser.add_argument("--limits", required=True, help="limit file with a [clock_tree] table")
    parser.add_argument("--rcx-rules", help="extraction rules, for a routed DEF")
    parser.add_argument("--set-rc", help="layer RC script, for a placed DEF")
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1800, help="seconds")
    parser.add_argument("--log", required=True)
    args = parser.parse_args()

    # Limits
    try:
        with open(args.limits, "rb") as handle:
            limits = tomllib.load(handle)["clock_tree"]
        clocks = list(limits["clocks"])
        max_insertion = float(limits["max_insertion_ps"])
        max_skew = float(limits["max_skew_ps"])
        max_offset = float(limits["max_offset_ps"])
        bank_advance = [float(value) for value in limits["bank_advance_ps"]]
        if len(bank_advance) != 2 or bank_advance[0] > bank_advance[1]:
            raise ValueError(f"bank_advance_ps {bank_advance} is not [least, most]")
    except (OSError, KeyError, TypeError, ValueError, tomllib.TOMLDecodeError) as error:
        return fail(f"limits {args.limits}: {error}")
    if len(clocks) != 2:
        return fail(f"limits {args.limits} name {len(clocks)} clocks, the offset needs two")

    for path in [args.def_file, args.sdc, *args.lef, *args.lib]:
        if not os.path.isfile(path):
            return fail(f"{path} is missing")

    # A DEF with routed wires is extracted, any other gets the placement estimate.
    routed = False
    with open(args.def_file) as handle:
        section = ""
        for line in handle:
            if re.match(r"^(SPECIALNETS|NETS|END)\b", line):
                section = line.split()[0]
            if section == "NETS" and "+ ROUTED" in line:
                routed = True
                break
    parasitics = "extract" if routed else "placement"
    needed = args.rcx_rules if routed else args.set_rc
    if not needed or not os.path.isfile(needed):
        return fail(f"the {parasitics} parasitics need {'--rcx-rules' if routed else '--set-rc'}")

    environment = dict(os.environ)
    environment.update({
        "CHECK_LEFS": " ".join(args.lef),
        "CHECK_LIBS": " ".join(args.lib),
        "CHECK_DEF": args.def_file,
        "CHECK_SDC": args.sdc,
        "CHECK_CLOCKS": " ".join(clocks),
        "CHECK_PARASITICS": parasitics,
        "CHECK_RCX_RULES": args.rcx_rules or "",
        "CHECK_SET_RC": args.set_rc or "",
        "CHECK_SPEF": os.path.splitext(args.log)[0] + ".spef",
    })
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "clock_tree.tcl")
    command = [args.openroad, "-no_splash", "-exit", "-threads", str(args.threads), script]
    try:
        with open(args.log, "w") as log:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, env=environment,
                                    timeout=args.timeout)
    except subprocess.TimeoutExpired:
        return fail(f"the timer ran past {args.timeout} s, see {args.log}")
    except OSError as error:
        return fail(f"{args.openroad}: {error}")

    # Report lines
    with open(args.log) as handle:
        lines = [line.rstrip("\n") for line in handle]
    trees = {}
    banks = {}
    for line in lines:
        if line.startswith(("clock_tree: ", "clock_tree_banks: ")) and line != "clock_tree: done":
            match = LINE.match(line)
            if not match:
                return fail(f"unreadable line '{line}' in {args.log}")
            figures = {key: float(match.group(key)) for key in ("pins", "min", "max", "mean")}
            (banks if match.group("banks") else trees)[match.group("clock")] = figures
    if any("RCX-0107" in line for line in lines):
        return fail(f"the extraction found no wires, see {args.log}")
    if result.returncode != 0 or "clock_tree: done" not in lines:
        errors = [line for line in lines if "rror" in line][-3:]
        return fail(f"the timer ended with {result.returncode}: {' | '.join(errors)} (see {args.log})")
    missing = [clock for clock in clocks if clock not in trees]
    if missing:
        return fail(f"no figures for {', '.join(missing)} in {args.log}")

    # Judgement
    faults = []
    print(f"clock tree: {args.def_file}, {parasitics} parasitics, late rising arrival at register clock pins")
    print(f"{'clock':10} {'pins':>7} {'min ps':>8} {'max ps':>8} {'mean ps':>8} {'skew ps':>8}")
    for clock in clocks:
        tree = trees[clock]
        skew = tree["max"] - tree["min"]
        print(f"{clock:10} {int(tree['pins']):7d} {tree['min']:8.1f} {tree['max']:8.1f} {tree['mean']:8.1f} {skew:8.1f}")
        print(f"FIGURE clock_insertion_max_{clock}_ps {tree['max']:.1f}")
        print(f"FIGURE clock_skew_{clock}_ps {skew:.1f}")
        if tree["max"] > max_insertion:
            faults.append(f"{clock} insertion delay {tree['max']:.1f} ps is above {max_insertion:g} ps")
        if skew > max_skew:
            faults.append(f"{clock} skew {skew:.1f} ps is above {max_skew:g} ps")
    # The banks are clocked ahead of their clock's registers by design, so they count in the
    # insertion bound but not in the skew, and each must lie within the advance window.
    for clock, bank in banks.items():
        if clock not in trees:
            return fail(f"bank clock pins on {clock}, which has no register figures")
        earliest = trees[clock]["mean"] - bank["max"]
        latest = trees[clock]["mean"] - bank["min"]
        print(f"{clock:10} {int(bank['pins']):7d} {bank['min']:8.1f} {bank['max']:8.1f} {bank['mean']:8.1f}"
              f"   bank pins, {earliest:.1f} to {latest:.1f} ps ahead of the registers' mean")
        print(f"FIGURE clock_bank_advance_min_{clock}_ps {earliest:.1f}")
        print(f"FIGURE clock_bank_advance_max_{clock}_ps {latest:.1f}")
        if bank["max"] > max_insertion:
            faults.append(f"{clock} bank insertion delay {bank['max']:.1f} ps is above {max_insertion:g} ps")
        if earliest < bank_advance[0] or latest > bank_advance[1]:
            faults.append(f"{clock} bank pins lie {earliest:.1f} to {latest:.1f} ps ahead of the registers' mean, "
                          f"outside {bank_advance[0]:g} to {bank_advance[1]:g} ps")
    first, second = clocks
    offset = trees[first]["mean"] - trees[second]["mean"]
    print(f"FIGURE clock_tree_offset_ps {offset:.1f}")
    print(f"clock tree: mean of {first} minus mean of {second} is {offset:.1f} ps")
    if abs(offset) > max_offset:
        faults.append(f"the trees are {abs(offset):.1f} ps apart, above {max_offset:g} ps")

    for fault in faults:
        print(f"clock tree: {fault}")
    print("CLOCK TREE FAIL" if faults else "CLOCK TREE PASS")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
