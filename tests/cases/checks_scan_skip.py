#!/usr/bin/env python3
"""Copies a stitched netlist with the second flop of chain 0 fed from the first flop's scan input,
so that chain 0 is one flop short and the scan shift check must fail on it."""

import re
import sys


def instance_span(text, name):
    pattern = re.compile(rf"(?:\\{re.escape(name)}\s|\b{re.escape(name)}\b)\s*\(")
    match = pattern.search(text)
    if not match:
        sys.exit(f"{name} is not in the netlist")
    end = text.index(";", match.end())
    return match.start(), end


def main():
    netlist, chains, output = sys.argv[1:4]
    members = []
    with open(chains) as handle:
        for line in handle:
            fields = line.split()
            if fields and not line.startswith("#") and fields[0] == "0" and fields[3].startswith("SDF"):
                members.append((int(fields[1]), fields[2]))
    members.sort()
    if len(members) < 2 or members[1][0] != members[0][0] + 1:
        sys.exit("chain 0 does not start with two flops in a row")

    text = open(netlist).read()
    start, end = instance_span(text, members[0][1])
    first_input = re.search(r"\.SI\(([^()]*)\)", text[start:end])
    start, end = instance_span(text, members[1][1])
    second = text[start:end]
    changed = re.sub(r"\.SI\([^()]*\)", f".SI({first_input.group(1)})", second)
    if changed == second:
        sys.exit(f"could not reconnect {members[1][1]}")
    with open(output, "w") as handle:
        handle.write(text[:start] + changed + text[end:])
    print(f"{members[1][1]} now takes {first_input.group(1).strip()} on SI")


if __name__ == "__main__":
    main()
