#!/usr/bin/env python3
"""Write a copy of a placed DEF with three faults that check_floorplan.py must find.

The first mirrored bank is turned back to R0, the first west pin is moved to the east edge, and
the first scan input in the nets is cut off its link.
"""

import re
import sys
from pathlib import Path

source, target = sys.argv[1], sys.argv[2]
text = Path(source).read_text()

# A mirrored bank unrotated
text, turned = re.subn(r"(- \S+ fakeram_256x128 .*?\+ (?:FIXED|PLACED|FIRM) \( -?\d+ -?\d+ \) )FN", r"\1N", text, count=1, flags=re.S)

# A west pin on the east edge
die = re.search(r"DIEAREA \( -?\d+ -?\d+ \) \( (-?\d+) -?\d+ \)", text).group(1)
pins = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
block = pins.group(1)
match = re.search(r"(- ch0_rx_valid .*?\+ (?:PLACED|FIXED) \( )(-?\d+)( -?\d+ \))", block, re.S)
moved = 0
if match:
    block = block[:match.start(2)] + die + block[match.end(2):]
    moved = 1
text = text[:pins.start(1)] + block + text[pins.end(1):]

# A scan link cut
nets = re.search(r"^NETS \d+ ;", text, re.M)
text_nets, cut = re.subn(r" \( \S+ SI \)", "", text[nets.end():], count=1)
text = text[:nets.end()] + text_nets

if not (turned and moved and cut):
    sys.exit(f"could not seed all three faults into {source}")
Path(target).write_text(text)
print(f"wrote {target}: one bank turned to R0, ch0_rx_valid moved to the east edge, one scan input cut off")
