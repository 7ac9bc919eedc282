#!/usr/bin/env python3
"""Copy of the copies' enable netlist whose first check output takes the last one's enable.

The outputs follow the copies' names, so the first and the last belong to different gates.
"""

import re
import sys
from pathlib import Path

source, copy = Path(sys.argv[1]), Path(sys.argv[2])
text = source.read_text()
assigns = re.findall(r"^ assign gate_copy_enable\[(\d+)\] = (.*?);", text, re.M)
if len(assigns) < 2:
    sys.exit(f"gate_copy_enable_swap: {source} has no check outputs to swap")
first_index, first_net = assigns[0]
other_index, other_net = assigns[-1]
if other_net == first_net:
    sys.exit(f"gate_copy_enable_swap: the first and last check outputs of {source} share their enable")
text = text.replace(f" assign gate_copy_enable[{first_index}] = {first_net};",
                    f" assign gate_copy_enable[{first_index}] = {other_net};", 1)
copy.write_text(text)
print(f"wrote {copy}: check output {first_index} takes the enable of output {other_index}")
