#!/usr/bin/env python3
# Deliberate test bug: slowed wires

import argparse
import os
import re

parser = argparse.ArgumentParser(description="Scale every capacitance and resistance of a SPEF file")
parser.add_argument("spef")
parser.add_argument("--factor", type=float, default=3.0)
args = parser.parse_args()

# Scale the last field of each line in the CAP and RES sections, and each net's total
section = None
lines = 0
with open(args.spef) as reader, open(args.spef + ".fault", "w") as writer:
    for line in reader:
        if line.startswith("*D_NET"):
            fields = line.split()
            fields[-1] = f"{float(fields[-1]) * args.factor:.6g}"
            line = " ".join(fields) + "\n"
            section = None
        elif line.startswith("*CAP") or line.startswith("*RES"):
            section = line[1:4]
        elif line.startswith("*"):
            section = None
        elif section and re.match(r"^\d+\s", line):
            fields = line.split()
            fields[-1] = f"{float(fields[-1]) * args.factor:.6g}"
            line = " ".join(fields) + "\n"
            lines += 1
        writer.write(line)
os.replace(args.spef + ".fault", args.spef)
print(f"fault: {lines} values in {args.spef} scaled by {args.factor}")
