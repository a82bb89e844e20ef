#!/usr/bin/env python3
# Deliberate test bug: one top grid via missing over a partition

import argparse
import os
import re
from pathlib import Path

parser = argparse.ArgumentParser(description="Remove the first VDD M6-M7 via over one partition copy in a final DEF")
parser.add_argument("def_file")
parser.add_argument("--instance", default="u_part3")
args = parser.parse_args()

# Find the copy's outline from its placement and the partition's size
text = Path(args.def_file).read_text()
place = re.search(r"^\s*- " + re.escape(args.instance) + r" bpd_partition \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", text, re.M)
units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
if not place:
    raise SystemExit(f"error: no placed {args.instance} in {args.def_file}")
x0, y0 = int(place.group(1)), int(place.group(2))
side = round(141.48 * units)

# Drop the first V6 via of VDD inside that outline
vdd = re.search(r"^SPECIALNETS.*?^\s*- VDD \(.*?(?=^\s*- |^END SPECIALNETS)", text, re.M | re.S)
if not vdd:
    raise SystemExit(f"error: no special net VDD in {args.def_file}")
start = vdd.group(0).index("- VDD (") + vdd.start()
lines = text[start:vdd.end()].split("\n")
for index, line in enumerate(lines):
    match = re.match(r"\s*NEW M6 0 \+ SHAPE STRIPE \( (\d+) (\d+) \) via6_\S+\s*$", line)
    if match and x0 < int(match.group(1)) < x0 + side and y0 < int(match.group(2)) < y0 + side:
        del lines[index]
        break
else:
    raise SystemExit(f"error: no VDD V6 via over {args.instance}")
text = text[:start] + "\n".join(lines) + text[vdd.end():]
Path(args.def_file + ".fault").write_text(text)
os.replace(args.def_file + ".fault", args.def_file)
print(f"fault: removed {line.strip()} over {args.instance} in {args.def_file}")
