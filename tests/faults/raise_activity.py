#!/usr/bin/env python3
# Deliberate test bug: raised activity

import argparse
import os
import re

parser = argparse.ArgumentParser(description="Multiply every toggle count of a SAIF dump")
parser.add_argument("saif")
parser.add_argument("--factor", type=int, default=20)
args = parser.parse_args()

counts = 0


def scale(match):
    global counts
    counts += 1
    return f"(TC {int(match.group(1)) * args.factor})"


with open(args.saif) as reader, open(args.saif + ".fault", "w") as writer:
    for line in reader:
        writer.write(re.sub(r"\(TC (\d+)\)", scale, line))
os.replace(args.saif + ".fault", args.saif)
print(f"fault: {counts} toggle counts in {args.saif} multiplied by {args.factor}")
