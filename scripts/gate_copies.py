#!/usr/bin/env python3
"""Netlists for proving a layout netlist whose clock gates are copied to the clock leaves.

merge: each copy is merged back into its gate and its registers moved to the gate's output, so
that the netlist can be compared with the RTL. A copy must take its clock and test enable from
the same source as its gate, through buffers and pairs of inverters.
enables: two copies of the netlist with one new output per gate copy, driven by the copy's
enable in the first and by its gate's enable in the second. The two are equivalent exactly when
every copy's enable equals its gate's, which the merge takes for granted.
"""

import argparse
import re
import sys
from pathlib import Path

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+\s|\w+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[\w\[\]]+)\s*\)")
COPY = re.compile(r"^(.*)_leaf_\d+$")
CHECK_PORT = "gate_copy_enable"


def fail(message):
    sys.exit(f"gate_copies: {message}")


def bare(name):
    return name.strip().lstrip("\\")


def escaped(net):
    return net if re.fullmatch(r"[A-Za-z_]\w*(\[\d+\])?", net) else f"\\{net} "


def read(path):
    text = path.read_text()
    module = re.search(r"module\s+cse_top\b.*?endmodule", text, re.S)
    if not module:
        fail(f"{path} has no module cse_top")
    instances = {}
    spans = {}
    driver = {}
    for match in INSTANCE.finditer(module.group(0)):
        master, name = match.group(1), bare(match.group(2))
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {pin: bare(net) for pin, net in CONNECTION.findall(match.group(3))}
        instances[name] = (master, pins)
        spans[name] = match.span()
        for pin in ("Y", "GCLK"):
            if pin in pins:
                driver[pins[pin]] = name
    copies = {}
    gates = {name for name, (master, _) in instances.items() if master.startswith("ICG")}
    for name in sorted(gates):
        match = COPY.match(name)
        if match:
            if match.group(1) not in gates:
                fail(f"{name} is a copy of {match.group(1)}, which is not a clock gate in the netlist")
            copies[name] = match.group(1)
    if not copies:
        fail(f"{path} has no clock gate copies")
    return text, module, instances, spans, driver, copies


# A net's source through buffers and pairs of inverters
def source(net, instances, driver):
    for _ in range(256):
        cell = driver.get(net)
        if cell is None:
            return net
        master, pins = instances[cell]
        if re.match(r"(BUF|HB)", master):
            net = pins["A"]
        elif master.startswith("INV"):
            before = driver.get(pins["A"])
            if before is None or not instances[before][0].startswith("INV"):
                return net
            net = instances[before][1]["A"]
        else:
            return net
    fail(f"no source found for {net}")


def merge(args):
    text, module, instances, spans, driver, copies = read(args.netlist)
    renames = {}
    for name, gate in copies.items():
        copy_pins = instances[name][1]
        gate_pins = instances[gate][1]
        for pin in ("CLK", "SE"):
            if source(copy_pins[pin], instances, driver) != source(gate_pins[pin], instances, driver):
                fail(f"{name} takes {pin} from {source(copy_pins[pin], instances, driver)}, "
                     f"its gate {gate} from {source(gate_pins[pin], instances, driver)}")
        renames[copy_pins["GCLK"]] = gate_pins["GCLK"]

    def connect(match):
        net = bare(match.group(2))
        return f".{match.group(1)}({escaped(renames[net])})" if net in renames else match.group(0)

    body = module.group(0)
    pieces = []
    last = 0
    for start, end in sorted(spans[name] for name in copies):
        pieces.append(body[last:start])
        last = end
    pieces.append(body[last:])
    merged = CONNECTION.sub(connect, "".join(pieces))
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text(text[: module.start()] + merged + text[module.end():])
    print(f"gate_copies: {len(copies)} copies of {len(set(copies.values()))} clock gates merged")


def enables(args):
    text, module, instances, spans, driver, copies = read(args.netlist)
    names = sorted(copies)
    width = len(names)
    header = re.search(r"module\s+cse_top\s*\((.*?)\);", text, re.S)
    if not header:
        fail(f"{args.netlist} has no port list")
    for out, side in ((args.out, "copy"), (args.out_gate, "gate")):
        lines = []
        for index, name in enumerate(names):
            pins = instances[name if side == "copy" else copies[name]][1]
            lines.append(f" assign {CHECK_PORT}[{index}] = {escaped(pins['ENA'])}; // {name} of {copies[name]}")
        body = text[: header.end(1)] + f", {CHECK_PORT}" + text[header.end(1): module.end()]
        body = body.replace(");", f");\n output [{width - 1}:0] {CHECK_PORT};", 1)
        end = body.rindex("endmodule")
        body = body[:end] + "\n".join(lines) + "\n" + body[end:] + text[module.end():]
        out.parent.mkdir(parents=True, exist_ok=True)
        out.write_text(body)
    print(f"gate_copies: {width} copy enables set against their gates' enables")


parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
commands = parser.add_subparsers(dest="command", required=True)
merge_parser = commands.add_parser("merge")
merge_parser.add_argument("netlist", type=Path)
merge_parser.add_argument("out", type=Path)
enables_parser = commands.add_parser("enables")
enables_parser.add_argument("netlist", type=Path)
enables_parser.add_argument("out", type=Path, help="the netlist with the copies' enables on the new port")
enables_parser.add_argument("out_gate", type=Path, help="the netlist with the gates' enables on the new port")
args = parser.parse_args()
merge(args) if args.command == "merge" else enables(args)
