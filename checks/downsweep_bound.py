#!/usr/bin/env python3
"""Largest pin-to-pin downsweep latency from the testbench's downsweep run, against the bound."""

import argparse
import re
import sys
import tomllib

FIGURE = "FIGURE downsweep_cycles"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("log", help="log of the testbench run with +test=downsweep")
    parser.add_argument("--limits", required=True, help="limit file with [downsweep] max_cycles")
    args = parser.parse_args()

    try:
        with open(args.limits, "rb") as handle:
            bound = int(tomllib.load(handle)["downsweep"]["max_cycles"])
        with open(args.log) as handle:
            lines = [line.rstrip("\n") for line in handle]
    except (OSError, KeyError, ValueError, tomllib.TOMLDecodeError) as error:
        print(f"downsweep: cannot run: {error}", file=sys.stderr)
        return 1

    figures = []
    for line in lines:
        if line.startswith(FIGURE):
            match = re.fullmatch(rf"{FIGURE} (\d+)", line.strip())
            if not match:
                print(f"downsweep: cannot run: unreadable line '{line}' in {args.log}", file=sys.stderr)
                return 1
            figures.append(int(match.group(1)))
    if not figures:
        print(f"downsweep: cannot run: no '{FIGURE}' line in {args.log}", file=sys.stderr)
        return 1

    # A figure from a run that failed its own checks is not a measurement.
    finished = [line for line in lines if line.startswith("BENCH PASS") or line.startswith("BENCH FAIL")]
    if finished != ["BENCH PASS"]:
        print(f"downsweep: cannot run: the bench run did not pass ({', '.join(finished) or 'no verdict'}), see {args.log}",
              file=sys.stderr)
        return 1

    latency = max(figures)
    print(f"downsweep: {args.log}")
    print(f"FIGURE downsweep_cycles {latency}")
    if latency > bound:
        print(f"DOWNSWEEP FAIL: the largest uncontended latency is {latency} cycles, above {bound}")
        return 1
    print(f"DOWNSWEEP PASS: the largest uncontended latency is {latency} cycles, at most {bound}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
