#!/usr/bin/env python3
"""Hold buffers of a layout by what they protect: scan links, inputs, bank pins and other paths."""

import argparse
import collections
import re
import sys

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")
PIN = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def read_def(path):
    """Masters of the components, and the pins of each net."""
    masters = {}
    nets = {}
    section = None
    text = []
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS "):
                section = "components"
                continue
            if line.startswith("END COMPONENTS"):
                section = None
                continue
            if line.startswith("NETS "):
                section = "nets"
                continue
            if line.startswith("END NETS"):
                section = None
                continue
            if section == "components":
                match = COMPONENT.match(line)
                if match:
                    masters[match.group(1)] = match.group(2)
            elif section == "nets":
                text.append(line)
                if line.rstrip().endswith(";"):
                    statement = " ".join(text)
                    text = []
                    head = statement.split()
                    if len(head) < 2 or head[0] != "-":
                        continue
                    routed = statement.find("+ ROUTED")
                    pins = PIN.findall(statement if routed < 0 else statement[:routed])
                    nets[head[1]] = pins
    if not masters or not nets:
        raise ValueError(f"{path} has no COMPONENTS or NETS section")
    return masters, nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--prefix", default="hold", help="name prefix of the hold repair's cells")
    parser.add_argument("--macro", action="append", default=[], help="master name of a bank macro")
    args = parser.parse_args()

    try:
        masters, nets = read_def(args.def_file)
    except (OSError, ValueError) as error:
        print(f"hold buffers: cannot run: {error}", file=sys.stderr)
        return 1

    # Driver and loads of each net; a pin named PIN belongs to a port.
    driver_of = {}
    loads_of = {}
    input_of = {}
    for name, pins in nets.items():
        loads = []
        for inst, pin in pins:
            if inst == "PIN":
                loads.append(("PIN", pin))
                continue
            master = masters.get(inst, "")
            if pin in ("Y", "QN", "Q", "GCLK", "CON", "SN") or (master in args.macro and pin.startswith("rd_out")):
                driver_of[name] = (inst, pin)
            else:
                loads.append((inst, pin))
                input_of.setdefault(inst, []).append(name)
        loads_of[name] = loads
    output_of = {}
    for name, (inst, pin) in driver_of.items():
        output_of[inst] = name

    hold = {inst for inst in masters if inst.startswith(args.prefix)}

    # Walks forward through hold cells to the first cells that are not hold cells.
    def ends(inst, seen):
        net = output_of.get(inst)
        found = []
        for load_inst, pin in loads_of.get(net, []):
            if load_inst in hold and load_inst not in seen:
                seen.add(load_inst)
                found.extend(ends(load_inst, seen))
            else:
                found.append((load_inst, pin))
        return found

    # Walks back through hold cells and buffers to the source of the chain.
    def source(inst):
        for _ in range(64):
            nets_in = input_of.get(inst, [])
            if not nets_in:
                return ("", "")
            net = nets_in[0]
            if net not in driver_of:
                return ("PIN", net)
            inst = driver_of[net][0]
            if inst not in hold:
                return driver_of[net]
        return ("", "")

    classes = collections.Counter()
    for inst in hold:
        loads = ends(inst, {inst})
        kinds = set()
        for load_inst, pin in loads:
            master = masters.get(load_inst, "")
            if load_inst == "PIN":
                kinds.add("output")
            elif master.startswith("SDF") and pin == "SI":
                kinds.add("scan link")
            elif master in args.macro:
                kinds.add("bank pin")
            else:
                kinds.add("other")
        if source(inst)[0] == "PIN":
            kind = "input"
        elif len(kinds) == 1:
            kind = kinds.pop()
        elif "scan link" in kinds:
            kind = "scan link"
        elif "bank pin" in kinds:
            kind = "bank pin"
        else:
            kind = "other"
        classes[kind] += 1

    print(f"hold buffers: {args.def_file}")
    for kind in ("scan link", "input", "bank pin", "output", "other"):
        print(f"{kind:10} {classes[kind]:7d}")
        print(f"FIGURE hold_buffers_{kind.replace(' ', '_')} {classes[kind]}")
    print(f"{'all':10} {len(hold):7d}")
    print(f"FIGURE hold_buffers {len(hold)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
