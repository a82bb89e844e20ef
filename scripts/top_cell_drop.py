#!/usr/bin/env python3
"""Static drop at the cluster's own cells, from sign-off's voltage files."""

import argparse
import csv
import re
import sys

LIMIT_PCT = 1.6
SUPPLY_V = 0.7


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("ir_folder", help="the ir folder of the cluster's sign-off run")
    args = parser.parse_args()

    # Read each rail's pin voltages, leaving out the partition copies, whose
    # whole current the analysis feeds into one node at each copy's centre
    failed = False
    for rail in ("VDD", "VSS"):
        path = f"{args.ir_folder}/{rail}.voltage.csv"
        try:
            rows = list(csv.DictReader(open(path)))
        except OSError as error:
            sys.exit(f"top cell drop: FAIL, cannot read {path}: {error}")
        worst = None
        cells = 0
        for row in rows:
            try:
                name, volts = row["Instance"], float(row["Voltage"])
            except (KeyError, TypeError, ValueError):
                sys.exit(f"top cell drop: FAIL, unparsed line in {path}: {row}")
            if re.fullmatch(r"u_part[0-9]+", name):
                continue
            cells += 1
            drop = SUPPLY_V - volts if rail == "VDD" else volts
            if worst is None or drop > worst[0]:
                worst = (drop, name)
        if worst is None:
            sys.exit(f"top cell drop: FAIL, no cell of the top in {path}")
        percent = 100.0 * worst[0] / SUPPLY_V
        verdict = "PASS" if percent <= LIMIT_PCT else "FAIL"
        failed |= verdict == "FAIL"
        print(f"top cell drop: {rail} {worst[0] * 1000:.2f} mV ({percent:.2f}%) at {worst[1]} over {cells} pins, "
              f"limit {LIMIT_PCT}%, {verdict}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
