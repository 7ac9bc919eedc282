#!/usr/bin/env python3
"""Write the pin order of cse_top: edge, layer and position of every port bit."""

import argparse
import re
import sys
from pathlib import Path

from settings import read_settings

# Tracks as the platform lays them: (offset, pitch) across each layer's direction, in um
TRACKS = {"M4": (0.012, 0.048), "M5": (0.012, 0.048), "M6": (0.016, 0.064), "M7": (0.016, 0.064)}
MIN_TRACKS = 2
MACRO_HEIGHT = 84.0
EDGE_INSET = 2.0


def read_ports(path):
    """Port bits of the first module in a Verilog file, in declaration order."""
    text = Path(path).read_text()
    text = re.sub(r"//.*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    header = re.search(r"\bmodule\b.*?\);", text, re.S)
    if header and re.search(r"\b(input|output)\b", header.group(0)):
        text = header.group(0)
    ports = []
    for match in re.finditer(
        r"\b(input|output|inout)\b\s*(?:wire|logic|reg)?\s*(?:signed\s*)?(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*([^;,)]+)",
        text,
    ):
        direction, _, msb, lsb, names = match.groups()
        for name in names.split(","):
            name = name.strip()
            if not re.fullmatch(r"[A-Za-z_]\w*", name):
                continue
            if msb is None:
                ports.append((name, direction))
            else:
                low, high = sorted((int(msb), int(lsb)))
                ports.extend((f"{name}[{bit}]", direction) for bit in range(low, high + 1))
    seen = set()
    unique = []
    for port in ports:
        if port[0] not in seen:
            seen.add(port[0])
            unique.append(port)
    return unique


def snap(value, layer):
    offset, pitch = TRACKS[layer]
    return round(offset + round((value - offset) / pitch) * pitch, 3)


def spread(names, layers, low, high, descending=False):
    """Spread names evenly over [low, high], cycling through layers, each on its own track."""
    if not names:
        return []
    step = (high - low) / len(names)
    placed = []
    for index, name in enumerate(names):
        layer = layers[index % len(layers)]
        position = low + (index + 0.5) * step
        if descending:
            position = high - (index + 0.5) * step
        placed.append((name, layer, snap(position, layer)))
    return placed


def link_bits(prefix, bits):
    """The bits of one link in the order rx (in, then credit out), tx (out, then credit in)."""
    order = ["rx_valid", "rx_data", "rx_ctx", "rx_beat", "rx_last", "rx_op", "rx_credit",
             "tx_valid", "tx_data", "tx_ctx", "tx_beat", "tx_last", "tx_op", "tx_credit"]
    chosen = []
    for field in order:
        base = f"{prefix}_{field}"
        chosen.extend(name for name in bits if name == base or name.startswith(base + "["))
    return chosen


def bit_index(name):
    match = re.search(r"\[(\d+)\]$", name)
    return int(match.group(1)) if match else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True, help="Verilog source with the top module's ports")
    parser.add_argument("--settings", default=str(Path(__file__).with_name("settings.tcl")))
    parser.add_argument("--outline", default=str(Path(__file__).with_name("outline.tcl")))
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    settings = read_settings(args.settings, args.outline)
    die_width = settings["die_width"]
    die_height = settings["die_height"]
    gap = settings["macro_edge_gap"]
    halo = settings["macro_halo"]
    ports = read_ports(args.top)
    bits = [name for name, _ in ports]
    if not bits:
        sys.exit(f"no ports in {args.top}")

    vertical_layers = settings["edge_pin_layers_vertical"]
    band_low = gap + MACRO_HEIGHT + halo + EDGE_INSET
    band_high = die_height - gap - MACRO_HEIGHT - halo - EDGE_INSET
    rows = []

    # Child links beside the band, child 0 and child 4 at the north end
    for edge, children in (("west", range(0, 4)), ("east", range(4, 8))):
        names = []
        for child in children:
            names += link_bits(f"ch{child}", bits)
        x = 0.0 if edge == "west" else die_width
        for name, layer, y in spread(names, vertical_layers, band_low, band_high, descending=True):
            rows.append((name, edge, layer, x, y))

    # Bus, bit 0 at the west end and the valid in the middle
    bus_layer = settings["bus_pin_layer"]
    for direction, edge, y in (("in", "north", die_height), ("out", "south", 0.0)):
        data = sorted((n for n in bits if n.startswith(f"bus_{direction}_data[")), key=bit_index)
        half = len(data) // 2
        names = data[:half] + [f"bus_{direction}_valid"] + data[half:]
        for name, layer, x in spread(names, [bus_layer], EDGE_INSET, die_width - EDGE_INSET):
            rows.append((name, edge, layer, x, y))

    # Parent link, clocks and resets, register port and scan in the middle of the south edge
    south = link_bits("par", bits)
    south += [n for n in ("clk", "rst_n", "axi_aclk", "axi_aresetn") if n in bits]
    south += [n for n in bits if n.startswith("axi_") and n not in south]
    south += [n for n in bits if n == "scan_en"]
    south += sorted((n for n in bits if n.startswith("scan_in[")), key=bit_index)
    south += sorted((n for n in bits if n.startswith("scan_out[")), key=bit_index)
    layer = settings["south_pin_layer"]
    offset, pitch = TRACKS[layer]
    step = max(MIN_TRACKS * pitch, min(2 * MIN_TRACKS * pitch, settings["middle_width"] / len(south)))
    span = step * len(south)
    low = die_width / 2 - span / 2
    for name, layer, x in spread(south, [layer], low, low + span):
        rows.append((name, "south", layer, x, 0.0))

    placed = {row[0] for row in rows}
    missing = [n for n in bits if n not in placed]
    if missing:
        sys.exit(f"ports with no edge: {' '.join(missing[:20])}")
    if len(placed) != len(rows):
        sys.exit("a port is placed twice")

    # Fit: every pin on the die edge, and pins of one layer at least two tracks apart
    failures = []
    summary = []
    for edge in ("west", "east", "north", "south"):
        on_edge = [r for r in rows if r[1] == edge]
        for layer in sorted({r[2] for r in on_edge}):
            along = sorted(r[4] if edge in ("west", "east") else r[3] for r in on_edge if r[2] == layer)
            closest = min((b - a for a, b in zip(along, along[1:])), default=0.0)
            need = MIN_TRACKS * TRACKS[layer][1]
            limit = die_height if edge in ("west", "east") else die_width
            summary.append(f"# {edge} {layer}: {len(along)} pins, {along[0]:.3f} to {along[-1]:.3f} um, "
                           f"closest {closest:.3f} um, least {need:.3f} um")
            if len(along) > 1 and closest < need - 1e-6:
                failures.append(f"{edge} {layer} pins {closest:.3f} um apart, under {need:.3f}")
            if along[0] < 0 or along[-1] > limit:
                failures.append(f"{edge} {layer} pins run off the edge")
    if failures:
        sys.exit("\n".join(failures))

    header = [
        f"# Generated by flow/pin_order.py from {args.top} and the outline, do not edit",
        f"# die {die_width} x {die_height} um, positions in um from the die's lower left corner",
        *summary,
        "# port edge layer x y",
    ]
    body = [f"{n} {e} {l} {x:.3f} {y:.3f}" for n, e, l, x, y in rows]
    Path(args.output).write_text("\n".join(header + body) + "\n")
    print("\n".join(header[:2] + summary))


if __name__ == "__main__":
    main()
