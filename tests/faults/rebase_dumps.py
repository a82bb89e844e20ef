#!/usr/bin/env python3
# Activity dumps reused in a copy

import argparse
import os
import re
from pathlib import Path

parser = argparse.ArgumentParser(description="Point the log of each activity dump at the dump beside it, since a "
                                 "log names its dump by absolute path")
parser.add_argument("folder")
parser.add_argument("--runs", nargs="+", default=["workload", "idle", "typical"])
args = parser.parse_args()

for run in args.runs:
    dump = Path(args.folder, f"{run}.saif")
    log = dump.with_suffix(".log")
    if not dump.is_file() or not log.is_file():
        raise SystemExit(f"error: no dump {dump} with its log")
    text, count = re.subn(r"^POWER dump \S+ ends at", f"POWER dump {dump.resolve()} ends at", log.read_text(),
                          flags=re.M)
    if count != 1:
        raise SystemExit(f"error: {log} names no dump")
    log.with_suffix(".rebased").write_text(text)
    os.replace(log.with_suffix(".rebased"), log)
    print(f"dumps: {log.name} names {dump}")
