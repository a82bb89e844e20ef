#!/usr/bin/env python3
# Deliberate test bug: cut scan chain

import argparse
import os
import re
from pathlib import Path

parser = argparse.ArgumentParser(description="Tie low the scan input of the middle flop of one chain")
parser.add_argument("netlist")
parser.add_argument("chain_file")
parser.add_argument("--chain", type=int, default=0)
args = parser.parse_args()

# Pick the middle flop of the chain, leaving out partition segments and lockup latches
flops = []
for line in Path(args.chain_file).read_text().splitlines():
    fields = line.split()
    if len(fields) >= 3 and fields[0] == str(args.chain) and "/" not in fields[2] \
            and not fields[2].startswith("scan_lockup"):
        flops.append(fields[2].replace("\\", ""))
if not flops:
    raise SystemExit(f"error: chain {args.chain} lists no flop")
name = flops[len(flops) // 2]

# Reconnect its SI pin to a constant
text = Path(args.netlist).read_text()
escaped = re.escape("\\" + name) if re.search(r"[^\w]", name) else r"\b" + re.escape(name)
match = re.search(r"\w+\s+" + escaped + r"\s*\((.*?)\);", text, re.S)
if not match:
    raise SystemExit(f"error: no instance {name} in {args.netlist}")
body = match.group(1)
pin = re.search(r"\.SI\s*\([^()]*\)", body)
if not pin:
    raise SystemExit(f"error: {name} has no SI pin")
start = match.start(1) + pin.start()
text = text[:start] + ".SI(1'b0)" + text[match.start(1) + pin.end():]

# Write a new file, so that a linked original stays as it was
temporary = Path(args.netlist + ".fault")
temporary.write_text(text)
os.replace(temporary, args.netlist)
print(f"fault: scan input of {name} in chain {args.chain} tied low in {args.netlist}")
