#!/usr/bin/env python3
# Deliberate test bug: partition out of its slot

import argparse
import os
import re
from pathlib import Path

parser = argparse.ArgumentParser(description="Move one partition east in a placed DEF")
parser.add_argument("def_file")
parser.add_argument("--instance", default="u_part2")
parser.add_argument("--microns", type=float, default=2.16)
args = parser.parse_args()

text = Path(args.def_file).read_text()
units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
pattern = re.compile(r"^(\s*- " + re.escape(args.instance) + r" \S+ \+ (?:FIXED|PLACED) \( )(-?\d+) (-?\d+)( \))", re.M)
match = pattern.search(text)
if not match:
    raise SystemExit(f"error: no placed {args.instance} in {args.def_file}")
x = int(match.group(2)) + round(args.microns * units)
text = text[:match.start()] + f"{match.group(1)}{x} {match.group(3)}{match.group(4)}" + text[match.end():]
Path(args.def_file + ".fault").write_text(text)
os.replace(args.def_file + ".fault", args.def_file)
print(f"fault: {args.instance} moved {args.microns} um east in {args.def_file}")
