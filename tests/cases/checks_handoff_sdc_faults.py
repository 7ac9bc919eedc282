#!/usr/bin/env python3
"""Two faulty copies of a hand-off SDC: one with the setup output delay of bus_out_valid 10 ps
longer, and one that sources a file ahead of its commands."""

import re
import sys
from pathlib import Path

handoff, delay_copy, source_copy = (Path(name) for name in sys.argv[1:4])
lines = handoff.read_text().split("\n")

pattern = re.compile(r"^(set_output_delay )(\d+\.\d+)( .*-max .*\[get_ports \{bus_out_valid\}\])$")
found = [number for number, line in enumerate(lines) if pattern.match(line)]
if len(found) != 1:
    sys.exit(f"checks_handoff_sdc_faults: {handoff} has {len(found)} setup output delays on bus_out_valid, not one")
number = found[0]
head, value, tail = pattern.match(lines[number]).groups()
delayed = list(lines)
delayed[number] = f"{head}{float(value) + 10:.4f}{tail}"
delay_copy.parent.mkdir(parents=True, exist_ok=True)
delay_copy.write_text("\n".join(delayed))
print(f"wrote {delay_copy}: bus_out_valid's setup output delay {value} ps made {float(value) + 10:.4f} ps")

first = next(number for number, line in enumerate(lines) if line and not line.startswith("#"))
sourcing = lines[:first] + ["source /opt/signoff/sdc.tcl"] + lines[first:]
source_copy.parent.mkdir(parents=True, exist_ok=True)
source_copy.write_text("\n".join(sourcing))
print(f"wrote {source_copy}: sources sign-off's SDC procedures at line {first + 1}")
