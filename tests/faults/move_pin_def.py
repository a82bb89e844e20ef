#!/usr/bin/env python3
# Deliberate test bug: pin off its edge

import argparse
import os
import re
from pathlib import Path

parser = argparse.ArgumentParser(description="Move one pin south in a placed DEF")
parser.add_argument("def_file")
parser.add_argument("--pin", default="core_rst_n")
parser.add_argument("--microns", type=float, default=1.0)
args = parser.parse_args()

text = Path(args.def_file).read_text()
units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
pattern = re.compile(r"^(\s*- " + re.escape(args.pin) + r" \+ NET .*?\+ (?:FIXED|PLACED) \( )(-?\d+) (-?\d+)( \))",
                     re.M | re.S)
match = pattern.search(text)
if not match:
    raise SystemExit(f"error: no placed pin {args.pin} in {args.def_file}")
y = int(match.group(3)) - round(args.microns * units)
text = text[:match.start()] + f"{match.group(1)}{match.group(2)} {y}{match.group(4)}" + text[match.end():]
Path(args.def_file + ".fault").write_text(text)
os.replace(args.def_file + ".fault", args.def_file)
print(f"fault: pin {args.pin} moved {args.microns} um south in {args.def_file}")
