"""Read the plain `set NAME VALUE` lines of the flow's Tcl settings."""

import re
from pathlib import Path


def _value(text):
    text = text.strip()
    if text.startswith("{") and text.endswith("}"):
        return text[1:-1].split()
    try:
        return int(text)
    except ValueError:
        pass
    try:
        return float(text)
    except ValueError:
        return text


def read_settings(*paths):
    values = {}
    for path in paths:
        for line in Path(path).read_text().splitlines():
            match = re.match(r"\s*set\s+(\w+)\s+(.+?)\s*(;#.*)?$", line)
            if match:
                values[match.group(1)] = _value(match.group(2))
    return values
