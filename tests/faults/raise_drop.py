#!/usr/bin/env python3
# Deliberate test bug: higher drop

import argparse
import json
import os
import re
from pathlib import Path

parser = argparse.ArgumentParser(description="Multiply the drop of every rail in a sign-off report")
parser.add_argument("report")
parser.add_argument("--factor", type=float, default=2.5)
args = parser.parse_args()

report = json.loads(Path(args.report).read_text())
changed = 0
for item in report["checks"]["ir"]["items"]:
    if not item.get("name", "").startswith("drop/"):
        continue
    match = re.match(r"\s*([\d.]+)\s*%(.*?)([\d.]+)\s*mV(.*)$", item["text"], re.S)
    if not match:
        raise SystemExit(f"error: cannot read {item['name']}: {item['text']}")
    percent, middle, millivolts, rest = match.groups()
    item["text"] = f"{float(percent) * args.factor:.5f} %{middle}{float(millivolts) * args.factor:.2f} mV{rest}"
    changed += 1
if not changed:
    raise SystemExit(f"error: {args.report} has no drop items")
Path(args.report + ".fault").write_text(json.dumps(report, indent=1))
os.replace(args.report + ".fault", args.report)
print(f"fault: {changed} drops in {args.report} multiplied by {args.factor}")
