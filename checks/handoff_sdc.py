#!/usr/bin/env python3
"""Timing of the routed block under each hand-off SDC against the constraints it was written from."""

import argparse
import concurrent.futures
import os
import re
import subprocess
import sys

# Commands that a hand-off file may hold, at the top and inside brackets
COMMANDS = {
    "current_design", "set_units", "create_clock", "create_generated_clock", "set_clock_uncertainty",
    "set_clock_latency", "set_clock_transition", "set_propagated_clock", "set_clock_groups",
    "set_input_delay", "set_output_delay", "set_load", "set_driving_cell", "set_input_transition",
    "set_timing_derate", "set_case_analysis", "set_false_path", "set_multicycle_path", "set_max_delay",
    "set_min_delay", "set_disable_timing", "set_clock_sense", "set_sense", "set_logic_zero",
    "set_logic_one", "set_logic_dc", "set_max_transition", "set_max_capacitance", "set_max_fanout",
}
QUERIES = {"get_ports", "get_pins", "get_clocks", "get_cells", "get_nets", "get_lib_cells", "get_lib_pins", "list"}
BARRED = re.compile(r"\bsource\b|\bexpr\b|\[\s*info\b")

END = re.compile(r"^(max|min)\t([^\t]+)\t([^\t]+)\t([^\t]+)\t(-?\d+\.\d+)$")
SIDES = ("constraints", "handoff")
CHECKS = {"max": "setup", "min": "hold"}


class CannotRun(Exception):
    pass


def without_braces(text, where):
    """The text with every braced word cut to {}, where Tcl substitutes nothing."""
    kept = []
    depth = 0
    escaped = False
    for char in text:
        if depth:
            if escaped:
                escaped = False
            elif char == "\\":
                escaped = True
            elif char == "{":
                depth += 1
            elif char == "}":
                depth -= 1
                if not depth:
                    kept.append("{}")
            continue
        if char == "{":
            depth = 1
        else:
            kept.append(char)
    if depth:
        raise CannotRun(f"{where}: unbalanced braces")
    return "".join(kept)


def literal_faults(path):
    """Lines of a hand-off file that are not plain SDC commands with literal values."""
    try:
        with open(path) as handle:
            lines = handle.read().split("\n")
    except OSError as error:
        raise CannotRun(f"{path}: {error}")
    faults = []
    commands = 0
    number = 0
    while number < len(lines):
        first = number + 1
        text = lines[number]
        while text.endswith("\\") and not text.lstrip().startswith("#"):
            number += 1
            if number == len(lines):
                raise CannotRun(f"{path}:{first}: the file ends inside a command")
            text = text[:-1] + " " + lines[number]
        number += 1
        where = f"{path}:{first}"
        stripped = text.strip()
        if not stripped:
            continue
        # A comment that ends in a backslash takes the next line with it.
        if stripped.startswith("#"):
            if stripped.endswith("\\"):
                faults.append(f"{where}: a comment runs on into the next line")
            continue
        commands += 1
        for match in BARRED.finditer(text):
            faults.append(f"{where}: holds '{match.group(0).strip()}'")
        bare = without_braces(text, where)
        if "$" in bare:
            faults.append(f"{where}: '$' outside braces")
        if ";" in bare:
            faults.append(f"{where}: more than one command on the line")
        if bare.count("[") != bare.count("]"):
            raise CannotRun(f"{where}: unbalanced brackets")
        name = bare.split()[0]
        if name not in COMMANDS:
            faults.append(f"{where}: '{name}' is not an SDC command of the hand-off")
        for query in re.findall(r"\[\s*([^\s\]]+)", bare):
            if query not in QUERIES:
                faults.append(f"{where}: '[{query}' is not an object query")
    if not commands:
        raise CannotRun(f"{path} holds no command")
    return faults


def session(args, mode, corner, libs, side, sdc):
    base = os.path.join(args.work, f"{mode}_{corner}_{side}")
    environment = dict(os.environ)
    environment.update({
        "CHECK_LEFS": " ".join(args.lef),
        "CHECK_LIBS": " ".join(libs),
        "CHECK_NETLIST": args.netlist,
        "CHECK_SPEF": args.spef,
        "CHECK_SDC": os.path.abspath(sdc),
        "CHECK_SIDE": side,
        "CHECK_ENDS": base + ".tsv",
        "CHECK_SIGNOFF_PROCS": args.signoff_procs,
        "CHECK_ROOT": os.path.abspath(args.root),
        "CHECK_VARS": " ".join(f"{name} {value}" for name, value in args.var),
    })
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "handoff_sdc.tcl")
    command = [args.openroad, "-no_splash", "-exit", "-threads", str(args.threads), script]
    if os.path.exists(base + ".tsv"):
        os.remove(base + ".tsv")
    try:
        with open(base + ".log", "w") as log:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, env=environment,
                                    timeout=args.timeout)
    except subprocess.TimeoutExpired:
        raise CannotRun(f"the timer ran past {args.timeout} s, see {base}.log")
    except OSError as error:
        raise CannotRun(f"{args.openroad}: {error}")
    with open(base + ".log") as handle:
        lines = [line.rstrip("\n") for line in handle]
    if result.returncode != 0 or "handoff_sdc: done" not in lines:
        errors = [line for line in lines if "rror" in line][-3:]
        raise CannotRun(f"the timer ended with {result.returncode}: {' | '.join(errors)} (see {base}.log)")
    clocks = sorted(line.split(" ", 2)[2] for line in lines if line.startswith("handoff_sdc: clock "))

    ends = {}
    with open(base + ".tsv") as handle:
        for number, line in enumerate(handle, 1):
            match = END.match(line.rstrip("\n"))
            if not match:
                raise CannotRun(f"{base}.tsv:{number}: unreadable line")
            side_name, group, role, pin, slack = match.groups()
            key = (side_name, group, role, pin)
            if key in ends:
                raise CannotRun(f"{base}.tsv:{number}: {pin} is listed twice")
            ends[key] = float(slack)
    if not ends:
        raise CannotRun(f"no timed endpoint under {sdc}, see {base}.log")
    return clocks, ends


def summary(ends):
    """{(check, group): (worst, total negative, failing, endpoints)}"""
    slacks = {}
    for (side, group, _, _), slack in ends.items():
        slacks.setdefault((CHECKS[side], group), []).append(slack)
    return {key: (min(values), sum(value for value in values if value < 0),
                  sum(1 for value in values if value < 0), len(values)) for key, values in slacks.items()}


def compare(mode, corner, result, tolerance):
    faults = []
    (clocks, ends), (handoff_clocks, handoff_ends) = result["constraints"], result["handoff"]
    if clocks != handoff_clocks:
        faults.append(f"clocks {clocks} under the constraints, {handoff_clocks} in the hand-off")
    ours, theirs = summary(ends), summary(handoff_ends)
    for key in sorted(set(ours) | set(theirs)):
        check, group = key
        line = f"{mode:6} {corner:8} {group:12} {check:6}"
        if key not in ours or key not in theirs:
            print(f"{line} only {'under the constraints' if key in ours else 'in the hand-off'}")
            faults.append(f"{check} group {group} is timed on one side only")
            continue
        worst, total, failing, count = ours[key]
        print(f"{line} {worst:10.4f} {total:10.4f} {failing:8d} {count:10d}", end="")
        other = theirs[key]
        if (abs(other[0] - worst) > tolerance or abs(other[1] - total) > tolerance * max(1, failing)
                or other[2:] != (failing, count)):
            print(f"  hand-off {other[0]:.4f} {other[1]:.4f} {other[2]} {other[3]}")
            faults.append(f"{check} group {group} differs")
        else:
            print("  same")
    apart = [key for key in set(ends) | set(handoff_ends)
             if key not in ends or key not in handoff_ends or abs(ends[key] - handoff_ends[key]) > tolerance]
    for key in sorted(apart)[:5]:
        side, group, role, pin = key
        values = [f"{sides[key]:.4f}" if key in sides else "untimed" for sides in (ends, handoff_ends)]
        print(f"handoff sdc: {mode} {corner} {group} {role} at {pin}: {values[0]} under the constraints, "
              f"{values[1]} in the hand-off")
    shared = [abs(ends[key] - handoff_ends[key]) for key in set(ends) & set(handoff_ends)]
    print(f"handoff sdc: {mode} {corner}: {len(shared)} endpoints on both sides, "
          f"largest difference {max(shared, default=0):.4f} ps")
    if apart:
        faults.append(f"{len(apart)} endpoint{'s differ' if len(apart) > 1 else ' differs'}")
    return [f"{mode} {corner}: {fault}" for fault in faults]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="routed Verilog netlist")
    parser.add_argument("--spef", required=True, help="its parasitics")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--corner", nargs="+", action="append", required=True, metavar=("NAME", "LIB"),
                        help="a corner's name and its Liberty files, one session each")
    parser.add_argument("--mode", nargs=2, action="append", required=True, metavar=("NAME", "SDC"),
                        help="a mode and its constraints")
    parser.add_argument("--handoff", required=True, help="hand-off file, with {mode} and {corner} in its name")
    parser.add_argument("--var", action="append", default=[], help="NAME=VALUE, a variable of the constraints")
    parser.add_argument("--signoff-procs", required=True, help="sign-off's SDC procedures, which the constraints source")
    parser.add_argument("--root", default=".", help="folder that the constraints are read from")
    parser.add_argument("--work", required=True, help="folder for the sessions' logs")
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--threads", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=3600, help="seconds per session")
    parser.add_argument("--tolerance-ps", type=float, default=0.001)
    args = parser.parse_args()

    try:
        args.var = [tuple(item.split("=", 1)) for item in args.var]
        if any(len(item) != 2 for item in args.var):
            raise CannotRun("--var takes NAME=VALUE")
        for path in [args.netlist, args.spef, args.signoff_procs, *args.lef] + [sdc for _, sdc in args.mode]:
            if not os.path.isfile(path):
                raise CannotRun(f"{path} is missing")
        corners = {}
        for name, *libs in args.corner:
            if not libs:
                raise CannotRun(f"corner {name} has no Liberty files")
            for path in libs:
                if not os.path.isfile(path):
                    raise CannotRun(f"{path} is missing")
            corners[name] = libs
        os.makedirs(args.work, exist_ok=True)

        # Literal values only
        faults = []
        handoffs = {}
        for mode, _ in args.mode:
            for corner in corners:
                path = args.handoff.format(mode=mode, corner=corner)
                if path == args.handoff:
                    raise CannotRun("--handoff needs {mode} and {corner} in its name")
                if not os.path.isfile(path):
                    raise CannotRun(f"{path} is missing")
                handoffs[mode, corner] = path
                faults.extend(literal_faults(path))
        for fault in faults:
            print(f"handoff sdc: {fault}")
        if faults:
            print("HANDOFF SDC FAIL")
            return 1

        # One session for each mode, corner and side
        jobs = {}
        with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
            for mode, constraints in args.mode:
                for corner, libs in corners.items():
                    for side in SIDES:
                        sdc = constraints if side == "constraints" else handoffs[mode, corner]
                        jobs[mode, corner, side] = pool.submit(session, args, mode, corner, libs, side, sdc)
            results = {key: job.result() for key, job in jobs.items()}
    except CannotRun as error:
        print(f"handoff sdc: cannot run: {error}", file=sys.stderr)
        return 1

    # Judgement
    print(f"handoff sdc: {args.netlist} with {args.spef}, slack in ps, hand-off {args.handoff}")
    print(f"{'mode':6} {'corner':8} {'group':12} {'check':6} {'worst':>10} {'total neg':>10} {'failing':>8} {'endpoints':>10}")
    faults = []
    for mode, _ in args.mode:
        for corner in corners:
            result = {side: results[mode, corner, side] for side in SIDES}
            faults.extend(compare(mode, corner, result, args.tolerance_ps))
    for fault in faults:
        print(f"handoff sdc: {fault}")
    print("HANDOFF SDC FAIL" if faults else "HANDOFF SDC PASS")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
