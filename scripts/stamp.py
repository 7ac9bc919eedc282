#!/usr/bin/env python3
"""Content-hash stamp of a build stage."""

import argparse
import hashlib
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("stamp", type=Path)
parser.add_argument("inputs", nargs="*", type=Path)
parser.add_argument("--value", action="append", default=[], help="a setting that the stage depends on")
args = parser.parse_args()

digest = hashlib.sha256()
missing = []
for path in args.inputs:
    files = sorted(p for p in path.rglob("*") if p.is_file()) if path.is_dir() else [path]
    for file in files:
        if not file.is_file():
            missing.append(str(file))
            continue
        digest.update(str(file).encode() + b"\0")
        digest.update(file.read_bytes())
        digest.update(b"\0")
for value in args.value:
    digest.update(b"value\0" + value.encode() + b"\0")

# A stage whose input is missing must not look current.
if missing:
    sys.exit(f"stamp: {args.stamp}: missing inputs: {' '.join(missing)}")

# Make compares dates, so each stage depends on its stamp, whose date moves only when the hash of
# its inputs and settings changes. A touched but unchanged input then redoes nothing.
line = digest.hexdigest() + "\n"
if args.stamp.is_file() and args.stamp.read_text() == line:
    sys.exit(0)
args.stamp.parent.mkdir(parents=True, exist_ok=True)
args.stamp.write_text(line)
print(f"stamp: {args.stamp} changed")
