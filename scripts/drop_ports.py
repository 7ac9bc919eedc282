#!/usr/bin/env python3
"""Copy a netlist with some output ports of cse_top turned into inner wires."""

import argparse
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("netlist", type=Path)
parser.add_argument("copy", type=Path)
parser.add_argument("ports", nargs="*")
args = parser.parse_args()

text = args.netlist.read_text()
for port in args.ports:
    header = re.search(r"module\s+cse_top\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit(f"drop_ports: {args.netlist} has no module cse_top")
    names = [name.strip() for name in header.group(1).split(",")]
    if port not in names:
        sys.exit(f"drop_ports: cse_top has no port {port}")
    kept = ", ".join(name for name in names if name != port)
    text = text[: header.start(1)] + kept + text[header.end(1) :]
    declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]+\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
    text, count = declaration.subn(lambda m: f"{m.group(1)}wire{m.group(2)}{port};", text, count=1)
    if count != 1:
        sys.exit(f"drop_ports: no output declaration of {port}")

args.copy.parent.mkdir(parents=True, exist_ok=True)
args.copy.write_text(text)
