#!/usr/bin/env python3
"""Shift simulation through every scan chain of a netlist: writes the testbench, then judges its log."""

import argparse
import collections
import re
import sys

SHIFT_PERIOD_NS = 10.0
EXTRA_SHIFTS = 16

# Every ASAP7 scan flop (SDFH, SDFL) has only QN, so each one inverts the bit it passes on.
# The lockup latches (DLL, DHL) pass it unchanged and take no shift cycle.
INVERTING_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_(L|SL|R)$")
LOCKUP_LATCH = re.compile(r"^D[HL]Lx\d+_ASAP7_75t_(L|SL|R)$")

SUMMARY = re.compile(
    r"^scan chain (\d+): length (\d+), inverted (\d), (\d+) bits compared, (\d+) mismatches$"
)


class CheckError(Exception):
    pass


def read_chains(path):
    chains = collections.defaultdict(list)
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            fields = line.split()
            if len(fields) != 5 or not fields[0].isdigit() or not fields[1].isdigit():
                raise CheckError(f"{path}:{number}: cannot read '{line}'")
            chain, position, instance, cell, clock = fields
            chains[int(chain)].append((int(position), instance, cell, clock))
    if not chains:
        raise CheckError(f"{path} lists no chain")
    if sorted(chains) != list(range(len(chains))):
        raise CheckError(f"{path}: chains {sorted(chains)} are not numbered from 0 without gaps")

    result = []
    for chain in sorted(chains):
        members = sorted(chains[chain])
        if [member[0] for member in members] != list(range(len(members))):
            raise CheckError(f"{path}: the positions of chain {chain} are not 0 to {len(members) - 1}")
        flops = 0
        for _, instance, cell, _ in members:
            if INVERTING_FLOP.match(cell):
                flops += 1
            elif not LOCKUP_LATCH.match(cell):
                raise CheckError(f"{path}: {instance} of chain {chain} is a {cell}, neither scan flop nor lockup latch")
        if flops == 0:
            raise CheckError(f"{path}: chain {chain} holds no flop")
        clocks = sorted({member[3] for member in members})
        result.append({"length": flops, "inverted": flops % 2, "clocks": clocks})
    return result


def read_ports(path, top):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    match = re.search(rf"\bmodule\s+{re.escape(top)}\b(.*?)\bendmodule\b", text, re.S)
    if not match:
        raise CheckError(f"{path} has no module {top}")
    ports = []
    for direction, width, names in re.findall(r"\b(input|output)\s+(?:wire\s+)?(\[[^\]]+\])?\s*([^;]+);", match.group(1)):
        for name in names.split(","):
            name = name.strip()
            if not re.fullmatch(r"\w+", name):
                raise CheckError(f"{path}: cannot read port '{name}' of {top}")
            ports.append((direction, width or "", name))
    if not ports:
        raise CheckError(f"{path}: {top} has no ports")
    return ports


def write_bench(args):
    chains = read_chains(args.chains)
    ports = read_ports(args.netlist, args.top)
    names = {name for _, _, name in ports}
    clocks = sorted({clock for chain in chains for clock in chain["clocks"]})
    for needed in ["scan_en", "scan_in", "scan_out", *clocks]:
        if needed not in names:
            raise CheckError(f"{args.netlist}: {args.top} has no port {needed}")

    count = len(chains)
    shifts = 2 * max(chain["length"] for chain in chains) + EXTRA_SHIFTS
    lengths = ", ".join(str(chain["length"]) for chain in chains)
    inverted = ", ".join(str(chain["inverted"]) for chain in chains)

    lines = [
        f"// Scan shift through the {count} chains of {args.top}, written by checks/scan_shift.py",
        "module scan_shift_tb;",
        "",
        f"  localparam int CHAINS = {count};",
        f"  localparam int SHIFTS = {shifts};",
        f"  localparam int LENGTH [CHAINS] = '{{{lengths}}};",
        f"  localparam bit INVERTED [CHAINS] = '{{{inverted}}};",
        "",
    ]
    for direction, width, name in ports:
        if direction == "output":
            lines.append(f"  wire {width} {name};")
        elif name in clocks:
            lines.append(f"  logic {name} = 1'b0;")
        elif name == "scan_en":
            lines.append(f"  logic {name} = 1'b1;")
        else:
            lines.append(f"  logic {width} {name} = '0;")
    lines += [
        "",
        f"  {args.top} dut (.*);",
        "",
        "  // Both clocks in phase at the shift period",
        "  always begin",
        f"    #{SHIFT_PERIOD_NS / 2};",
        *[f"    {clock} = !{clock};" for clock in clocks],
        "  end",
        "",
        "  // Shift",
        "  bit pattern [CHAINS][SHIFTS];",
        "  int compared [CHAINS];",
        "  int mismatches [CHAINS];",
        "",
        "  initial begin",
        f"    void'($urandom({args.seed}));",
        "    for (int chain = 0; chain < CHAINS; chain++) begin",
        "      for (int shift = 0; shift < SHIFTS; shift++) begin",
        "        pattern[chain][shift] = 1'($urandom);",
        "      end",
        "    end",
        "",
        f"    @(negedge {clocks[0]});",
        "    for (int shift = 0; shift < SHIFTS; shift++) begin",
        "      for (int chain = 0; chain < CHAINS; chain++) begin",
        "        if (shift >= LENGTH[chain]) begin",
        "          compared[chain]++;",
        "          if (scan_out[chain] !== (pattern[chain][shift - LENGTH[chain]] ^ INVERTED[chain])) begin",
        "            mismatches[chain]++;",
        "            if (mismatches[chain] <= 3) $error(\"chain %0d: scan_out is %b after %0d shifts\", chain, scan_out[chain], shift);",
        "          end",
        "        end",
        "        scan_in[chain] = pattern[chain][shift];",
        "      end",
        f"      @(negedge {clocks[0]});",
        "    end",
        "",
        "    for (int chain = 0; chain < CHAINS; chain++) begin",
        "      $display(\"scan chain %0d: length %0d, inverted %0d, %0d bits compared, %0d mismatches\",",
        "        chain, LENGTH[chain], INVERTED[chain], compared[chain], mismatches[chain]);",
        "    end",
        "    $display(\"scan shift: done\");",
        "    $finish;",
        "  end",
        "",
        "endmodule",
        "",
    ]
    with open(args.bench, "w") as handle:
        handle.write("\n".join(lines))
    print(f"scan shift: {count} chains, {min(c['length'] for c in chains)} to {max(c['length'] for c in chains)} flops, "
          f"{shifts} shifts, bench {args.bench}")


def judge(args):
    chains = read_chains(args.chains)
    try:
        with open(args.log) as handle:
            lines = [line.rstrip("\n") for line in handle]
    except OSError as error:
        raise CheckError(f"no simulation log: {error}")

    results = {}
    for line in lines:
        if line.startswith("scan chain "):
            match = SUMMARY.match(line)
            if not match:
                raise CheckError(f"unreadable line '{line}' in {args.log}")
            chain, length, inverted, compared, mismatches = map(int, match.groups())
            results[chain] = (length, inverted, compared, mismatches)
    if "scan shift: done" not in lines:
        raise CheckError(f"the simulation did not finish (exit {args.status}), see {args.log}")

    faults = []
    for chain, expected in enumerate(chains):
        if chain not in results:
            faults.append(f"chain {chain} has no result")
            continue
        length, inverted, compared, mismatches = results[chain]
        if (length, inverted) != (expected["length"], expected["inverted"]):
            faults.append(f"chain {chain} was simulated with length {length}, not {expected['length']}")
        elif compared < length + EXTRA_SHIFTS:
            faults.append(f"chain {chain}: only {compared} bits compared")
        elif mismatches:
            faults.append(f"chain {chain}: {mismatches} of {compared} bits came back wrong")
    extra = sorted(set(results) - set(range(len(chains))))
    if extra:
        faults.append(f"results for chains {extra} that the list does not hold")
    if args.status != 0 and not faults:
        faults.append(f"the simulator ended with {args.status}")

    total = sum(result[0] for result in results.values())
    print(f"scan shift: {len(results)} chains, {total} flops, log {args.log}")
    print(f"FIGURE scan_chains_failing {len(faults)}")
    for fault in faults:
        print(f"scan shift: {fault}")
    print("SCAN SHIFT FAIL" if faults else "SCAN SHIFT PASS")
    return 1 if faults else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    bench = commands.add_parser("bench", help="write the testbench")
    bench.add_argument("--chains", required=True, help="chain list of the scan stitching")
    bench.add_argument("--netlist", required=True)
    bench.add_argument("--top", default="cse_top")
    bench.add_argument("--seed", type=int, default=1)
    bench.add_argument("--bench", required=True, help="testbench to write")
    verdict = commands.add_parser("judge", help="judge the simulation log")
    verdict.add_argument("--chains", required=True)
    verdict.add_argument("--log", required=True)
    verdict.add_argument("--status", type=int, required=True, help="the simulator's exit status")
    args = parser.parse_args()

    try:
        if args.command == "bench":
            write_bench(args)
            return 0
        return judge(args)
    except (OSError, CheckError) as error:
        print(f"scan shift: cannot run: {error}", file=sys.stderr)
        return 1


if __name__ == "__main__":
    sys.exit(main())
