#!/usr/bin/env python3
"""Hold a placed cse layout and the flow's settings to the floorplan and scan targets."""

import argparse
import re
import sys
from pathlib import Path

from settings import read_settings

FLOW = Path(__file__).resolve().parent
MACRO_SIZE_TOLERANCE = 0.01
PIN_TOLERANCE = 0.2
UTILIZATION_TOLERANCE = 0.5
ORIENTS = {"N": "R0", "FN": "MY", "S": "R180", "FS": "MX"}


def unescape(name):
    return name.replace("\\", "")


class Def:
    def __init__(self, path):
        text = Path(path).read_text()
        self.dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        box = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        self.die = [int(v) / self.dbu for v in box.groups()]
        self.rows = []
        for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
            x, y, _, count, _, step, _ = match.groups()
            x, y = int(x) / self.dbu, int(y) / self.dbu
            self.rows.append((x, y, x + int(count) * int(step) / self.dbu))
        self.components = {}
        section = self._section(text, "COMPONENTS")
        for match in re.finditer(r"- (\S+) (\S+)(.*?);", section, re.S):
            name, master, rest = match.groups()
            place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
            if place:
                status, x, y, orient = place.groups()
                self.components[unescape(name)] = (master, int(x) / self.dbu, int(y) / self.dbu, orient, status)
            else:
                self.components[unescape(name)] = (master, None, None, None, "UNPLACED")
        self.pins = {}
        section = self._section(text, "PINS")
        for match in re.finditer(r"- (\S+) (.*?);", section, re.S):
            name, rest = match.groups()
            layer = re.search(r"LAYER (\S+)", rest)
            place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", rest)
            if layer and place:
                self.pins[unescape(name)] = (layer.group(1), int(place.group(1)) / self.dbu, int(place.group(2)) / self.dbu)
            else:
                self.pins[unescape(name)] = (None, None, None)
        self.blockages = []
        section = self._section(text, "BLOCKAGES")
        for match in re.finditer(r"- PLACEMENT(.*?);", section, re.S):
            for rect in re.finditer(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", match.group(1)):
                self.blockages.append([int(v) / self.dbu for v in rect.groups()])
        self.nets = {}
        section = self._section(text, "NETS")
        for match in re.finditer(r"^\s*- (\S+)(.*?);\s*$", section, re.S | re.M):
            name, rest = match.groups()
            connections = re.findall(r"\( (\S+) (\S+) \)", rest.split("+")[0])
            self.nets[unescape(name)] = [(unescape(a), unescape(b)) for a, b in connections]
        self.signal_layers = set(re.findall(r"(?:ROUTED|NEW) (M\d+)", section))
        self.supply_layers = set(re.findall(r"(?:ROUTED|NEW) (M\d+)", self._section(text, "SPECIALNETS")))

    @staticmethod
    def _section(text, name):
        match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
        return match.group(1) if match else ""


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        master = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                master = words[1]
            elif master and len(words) >= 4 and words[0] == "SIZE":
                sizes[master] = (float(words[1]), float(words[3]))
    return sizes


def bank_of(name):
    kind = "partial" if re.search("partial", name, re.I) else "offset" if re.search("offset", name, re.I) else None
    child = re.search(r"(?:child|ingress|downsweep|partial|offset|bank)\D{0,12}?\[?(\d)\]?", name)
    return (kind, int(child.group(1))) if kind and child else None


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


class Check:
    def __init__(self):
        self.failures = []
        self.passes = []

    def expect(self, group, ok, message):
        (self.passes if ok else self.failures).append(f"{group}: {message}")
        return ok


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--floorplan", required=True, help="DEF written at the floorplan")
    parser.add_argument("--placed", required=True, help="DEF written after placement and stitching")
    parser.add_argument("--chains", required=True, help="chain file of the stitching step")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--settings", action="append", help="settings files, later ones override; default the flow's")
    parser.add_argument("--outline", default=str(FLOW / "outline.tcl"))
    parser.add_argument("--pin-order", default=str(FLOW / "pin_order.txt"))
    args = parser.parse_args()

    check = Check()
    args.settings = args.settings or [str(FLOW / "settings.tcl")]
    for path in [args.floorplan, args.placed, args.chains, *args.settings, args.outline, args.pin_order, *args.lef]:
        if not Path(path).is_file():
            print(f"FAIL missing input {path}")
            return 1
    settings = read_settings(*args.settings, args.outline)
    sizes = lef_sizes(args.lef)
    floorplan = Def(args.floorplan)
    placed = Def(args.placed)

    # Settings
    layer_number = lambda layer: int(str(layer).lstrip("M"))
    check.expect("settings", abs(settings["core_utilization"] - 0.46) < 1e-9, f"utilization target {settings['core_utilization']}")
    check.expect("settings", layer_number(settings["signal_layer_min"]) >= 1 and layer_number(settings["signal_layer_max"]) <= 7,
                 f"signal layers {settings['signal_layer_min']} to {settings['signal_layer_max']} within M1 to M7")
    check.expect("settings", settings["supply_layer_max"] == "M9", f"top supply layer {settings['supply_layer_max']}")
    check.expect("settings", settings["scan_chains"] == 16, f"{settings['scan_chains']} scan chains")
    check.expect("settings", settings["tap_distance"] < settings["tap_limit"], f"tap distance {settings['tap_distance']} um")

    # Outline and utilization at the floorplan
    die_width, die_height = settings["die_width"], settings["die_height"]
    check.expect("outline", abs(floorplan.die[2] - die_width) < 0.01 and abs(floorplan.die[3] - die_height) < 0.01,
                 f"die {floorplan.die[2]:.3f} x {floorplan.die[3]:.3f} um, outline {die_width} x {die_height}")
    core_width, core_height = settings["core_width"], settings["core_height"]
    check.expect("outline", 1.25 <= core_height / core_width <= 1.35, f"aspect {core_height / core_width:.3f}")
    area = 0.0
    unknown = set()
    for master, *_ in floorplan.components.values():
        if master not in sizes:
            unknown.add(master)
            continue
        if master.startswith("TAPCELL"):
            continue
        area += sizes[master][0] * sizes[master][1]
    check.expect("outline", not unknown, f"masters without LEF: {' '.join(sorted(unknown)) or 'none'}")
    utilization = 100 * area / (core_width * core_height)
    check.expect("outline", abs(utilization - 46.0) <= UTILIZATION_TOLERANCE,
                 f"utilization of cells and macros at the floorplan {utilization:.2f}%")

    # Macros: rows, sides, orientation and channels
    macro_master = settings["macro_master"]
    macro_width, macro_height = sizes[macro_master]
    gap = settings["macro_edge_gap"]
    middle = die_width / 2
    banks = {}
    for name, (master, x, y, orient, status) in placed.components.items():
        if master != macro_master:
            continue
        bank = bank_of(name)
        if not check.expect("macros", bank is not None and x is not None, f"{name} is a placed bank of a child"):
            continue
        banks[bank] = (name, x, y, ORIENTS.get(orient, orient), status)
    check.expect("macros", len(banks) == 16, f"{len(banks)} banks found")
    north_y = die_height - gap - macro_height
    for (kind, child), (name, x, y, orient, status) in sorted(banks.items()):
        want_y = north_y if kind == "partial" else gap
        # Banks sit up to half an M4 pitch off the row, with their pins on the tracks.
        check.expect("macros", abs(y - want_y) <= 0.024 + 1e-6, f"{name} at y {y:.3f}, row at {want_y:.3f}")
        west = child < 4
        check.expect("macros", (x + macro_width <= middle) if west else (x >= middle),
                     f"{name} on the {'west' if west else 'east'} side")
        check.expect("macros", status in ("FIXED", "FIRM", "COVER"), f"{name} fixed")
    channel = settings["macro_channel"]
    channels = []
    for kind in ("partial", "offset"):
        row = sorted((x, orient, name, y) for (k, _), (name, x, y, orient, _) in banks.items() if k == kind)
        for index in range(0, len(row) - 1, 2):
            (left_x, left_orient, left, y), (right_x, right_orient, right, _) = row[index], row[index + 1]
            check.expect("macros", left_orient == "MY", f"{left} left of its pair is {left_orient}, wants MY")
            check.expect("macros", right_orient == "R0", f"{right} right of its pair is {right_orient}, wants R0")
            width = right_x - (left_x + macro_width)
            check.expect("macros", abs(width - channel) < 0.1, f"channel between {left} and {right} is {width:.3f} um")
            channels.append((left_x + macro_width, y, right_x, y + macro_height))

    # Keep-outs: no rows or cells in the channels, and no row piece under the least width
    for box in channels:
        check.expect("keepouts", not any(overlaps(box, (x1, y, x2, y + settings["row_height"])) for x1, y, x2 in placed.rows),
                     f"no rows in channel at x {box[0]:.2f}")
        covered = any(b[0] <= box[0] + 0.01 and b[2] >= box[2] - 0.01 and b[1] <= box[1] + 0.01 and b[3] >= box[3] - 0.01
                      for b in placed.blockages)
        check.expect("keepouts", covered, f"placement blockage over channel at x {box[0]:.2f}")
    short = [r for r in placed.rows if r[2] - r[0] < settings["row_min_width"] - 1e-6]
    check.expect("keepouts", not short, f"{len(short)} rows under {settings['row_min_width']} um")
    in_channel = []
    for name, (master, x, y, orient, status) in placed.components.items():
        if master == macro_master or x is None or master not in sizes:
            continue
        box = (x, y, x + sizes[master][0], y + sizes[master][1])
        if any(overlaps(box, c) for c in channels):
            in_channel.append(name)
    check.expect("keepouts", not in_channel, f"{len(in_channel)} cells in the channels {' '.join(in_channel[:5])}")
    unplaced = [n for n, c in placed.components.items() if c[4] == "UNPLACED"]
    check.expect("placement", not unplaced, f"{len(unplaced)} unplaced instances {' '.join(unplaced[:5])}")

    # Pins: every port where the pin order puts it
    order = {}
    for line in Path(args.pin_order).read_text().splitlines():
        if line.startswith("#") or not line.strip():
            continue
        name, edge, layer, x, y = line.split()
        order[name] = (edge, layer, float(x), float(y))
    signal_pins = {n: p for n, p in placed.pins.items() if n not in ("VDD", "VSS")}
    check.expect("pins", set(signal_pins) == set(order),
                 f"{len(signal_pins)} ports, {len(order)} in the pin order, {len(set(signal_pins) ^ set(order))} differ")
    wrong = []
    for name, (layer, x, y) in signal_pins.items():
        if name not in order or layer is None:
            wrong.append(name)
            continue
        edge, want_layer, want_x, want_y = order[name]
        on_edge = {"west": x <= PIN_TOLERANCE, "east": x >= die_width - PIN_TOLERANCE,
                   "south": y <= PIN_TOLERANCE, "north": y >= die_height - PIN_TOLERANCE}[edge]
        if not on_edge or layer != want_layer or abs(x - want_x) > PIN_TOLERANCE or abs(y - want_y) > PIN_TOLERANCE:
            wrong.append(name)
    check.expect("pins", not wrong, f"{len(wrong)} pins off their edge, layer or place {' '.join(wrong[:5])}")
    rules = [(r"ch[0-3]_", "west"), (r"ch[4-7]_", "east"), (r"bus_in_", "north"), (r"bus_out_", "south"),
             (r"(par_|axi_|scan_|clk$|rst_n$)", "south")]
    sides = []
    for name, (edge, *_rest) in order.items():
        for pattern, side in rules:
            if re.match(pattern, name):
                if side != edge:
                    sides.append(name)
                break
        else:
            sides.append(name)
    check.expect("pins", not sides, f"{len(sides)} ports on the wrong edge {' '.join(sides[:5])}")
    aligned = [k for k in range(512) if abs(order.get(f"bus_in_data[{k}]", (0, 0, -1))[2] - order.get(f"bus_out_data[{k}]", (0, 0, -2))[2]) > 1e-6]
    check.expect("pins", not aligned, f"{len(aligned)} bus bits where bus_out_data leaves at another x than bus_in_data")
    xs = [order.get(f"bus_in_data[{k}]", (0, 0, 0))[2] for k in range(512)]
    check.expect("pins", all(a < b for a, b in zip(xs, xs[1:])) and xs[255] < middle < xs[256],
                 "bus bits rise from the west end, 255..0 west and 511..256 east of the middle")

    # Routing layers
    pin_layers = {p[0] for p in placed.pins.values() if p[0]}
    check.expect("routing", all(layer_number(l) <= 7 for l in pin_layers - {"M9"}), f"pin layers {' '.join(sorted(pin_layers))}")
    check.expect("routing", all(layer_number(l) <= 7 for l in placed.signal_layers), f"signal wires on {' '.join(sorted(placed.signal_layers)) or 'no layer yet'}")
    check.expect("routing", all(layer_number(l) <= 9 for l in placed.supply_layers), f"supply wires up to M{max(map(layer_number, placed.supply_layers or ['M0']))}")

    # Scan chains
    flop_to = settings["scan_flop_to"]
    flop_from = settings["scan_flop_from"]
    flops = {n for n, c in placed.components.items() if c[0].startswith(flop_to)}
    left = [n for n, c in placed.components.items() if c[0].startswith(flop_from) or c[0].startswith("DFF")]
    check.expect("scan", not left, f"{len(left)} flops without scan {' '.join(left[:5])}")
    chains = {}
    for line in Path(args.chains).read_text().splitlines():
        if line.startswith("#") or not line.strip():
            continue
        chain, position, name, cell, clock = line.split()
        chains.setdefault(int(chain), []).append((int(position), unescape(name), cell, clock))
    check.expect("scan", sorted(chains) == list(range(16)), f"{len(chains)} chains in the chain file")
    listed = [name for members in chains.values() for _, name, cell, _ in members if cell.startswith(flop_to)]
    check.expect("scan", sorted(listed) == sorted(flops), f"{len(listed)} flops in chains, {len(flops)} scan flops placed")
    lengths = [sum(1 for m in members if m[2].startswith(flop_to)) for members in chains.values()]
    if lengths:
        check.expect("scan", max(lengths) - min(lengths) <= 1, f"chain lengths {min(lengths)} to {max(lengths)}")
    pins_of = {}
    for net, connections in placed.nets.items():
        for inst, pin in connections:
            pins_of[(inst, pin)] = net
    masters = {n: c[0] for n, c in placed.components.items()}

    def reach(net):
        """The net and those behind buffers and inverter pairs that repair put on it."""
        seen, frontier = {(net, 0)}, [(net, 0)]
        while frontier:
            current, inverted = frontier.pop()
            for inst, pin in placed.nets.get(current, []):
                master = masters.get(inst, "")
                if pin == "A" and re.match(r"(BUF|INV)", master):
                    out = (pins_of.get((inst, "Y")), inverted ^ master.startswith("INV"))
                    if out[0] and out not in seen and len(seen) < 64:
                        seen.add(out)
                        frontier.append(out)
        return {current for current, inverted in seen if not inverted}

    drivers = {}
    for net, connections in placed.nets.items():
        for inst, pin in connections:
            if inst != "PIN" and pin in ("Y", "Q", "QN", "GCLK", "CON", "SN", "L", "H"):
                drivers[net] = (inst, pin)

    def source_port(net):
        """The input port behind a net, through buffers and inverters."""
        for _ in range(16):
            if net is None:
                return None
            ports = [pin for inst, pin in placed.nets.get(net, []) if inst == "PIN"]
            if ports and net not in drivers:
                return ports[0]
            inst, _pin = drivers.get(net, (None, None))
            if inst is None or not re.match(r"(BUF|INV)", masters.get(inst, "")):
                return None
            net = pins_of.get((inst, "A"))
        return None

    broken = []
    for chain, members in sorted(chains.items()):
        members.sort()
        net = pins_of.get(("PIN", f"scan_in[{chain}]"))
        intact = net is not None
        for _, name, cell, clock in members:
            if not intact:
                break
            pin = "D" if cell.startswith("DLL") else "SI"
            if pins_of.get((name, pin)) not in reach(net):
                broken.append(f"{chain}:{name}")
                intact = False
            net = pins_of.get((name, "Q" if cell.startswith("DLL") else "QN"))
        if intact:
            # The tail reaches scan_out through an AND2 whose other input is scan_en.
            gates = [inst for tail in reach(net) for inst, pin in placed.nets.get(tail, [])
                     if pin == "A" and masters.get(inst, "").startswith("AND2")
                     and source_port(pins_of.get((inst, "B"))) == "scan_en"]
            gated = set().union(*(reach(pins_of.get((gate, "Y"))) for gate in gates))
            if pins_of.get(("PIN", f"scan_out[{chain}]")) not in gated:
                broken.append(f"{chain}:scan_out")
        clocks = []
        for _, name, cell, clock in members:
            if cell.startswith(flop_to) and (not clocks or clocks[-1] != clock):
                clocks.append(clock)
        lockups = [m for m in members if m[2].startswith("DLL")]
        check.expect("scan", len(clocks) - 1 == len(lockups) and len(clocks) <= 2,
                     f"chain {chain} changes clock {len(clocks) - 1} times with {len(lockups)} lockup latches")
        last = members[-1][1]
        first_stage = source_port(pins_of.get((last, "D"))) in ("rst_n", "axi_aresetn")
        check.expect("scan", not first_stage, f"chain {chain} ends on {last}, not a synchronizer's first stage")
    check.expect("scan", not broken, f"{len(broken)} chains broken {' '.join(broken[:5])}")

    # Bus bands
    for stage, low, high in (("stage1", die_height - gap, die_height), ("stage2", 0.0, gap)):
        members = [c for n, c in placed.components.items() if re.match(rf"u_bus\w*\.{stage}_", n)]
        outside = [c for c in members if c[2] is None or not (low <= c[2] <= high)]
        check.expect("bus", len(members) >= 513 and not outside, f"{len(members)} {stage} registers, {len(outside)} outside their band")

    for line in check.failures:
        print(f"FAIL {line}")
    print(f"{len(check.passes)} passed, {len(check.failures)} failed")
    return 1 if check.failures else 0


if __name__ == "__main__":
    sys.exit(main())
