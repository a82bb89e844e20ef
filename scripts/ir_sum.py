#!/usr/bin/env python3
# Static IR drop of both levels at 1.25 times full load

import argparse
import json
import re
import sys
from pathlib import Path

LOAD_FACTOR = 1.25
LIMIT_PCT = 3.0
RAILS = ["VDD", "VSS"]
FULL_LOAD_RUN = "test=workload"


class Failure(Exception):
    pass


def say(text):
    print(f"ir-sum: {text}", flush=True)


def load(path):
    try:
        return json.loads(Path(path).read_text())
    except OSError as error:
        raise Failure(f"cannot read {path}: {error.strerror}")
    except ValueError as error:
        raise Failure(f"{path} is not JSON: {error}")


def check(report, name, path):
    entry = report.get("checks", {}).get(name)
    if not isinstance(entry, dict):
        raise Failure(f"{path} has no {name} check")
    if entry.get("status") not in ("pass", "fail"):
        raise Failure(f"{path}: the {name} check ended as {entry.get('status')!r}, with no figure to use")
    return entry


def power_mw(report, path):
    """Return the workload power of a report."""
    power = check(report, "power", path)
    value = power.get("figures", {}).get("power_mw", {}).get("value")
    if not isinstance(value, (int, float)) or value <= 0:
        raise Failure(f"{path} has no power_mw figure")
    total = next((item.get("text", "") for item in power.get("items", []) if item.get("name") == "total"), "")
    if FULL_LOAD_RUN not in total:
        raise Failure(f"{path}: the power was not measured on the run {FULL_LOAD_RUN} ({total or 'no total item'})")
    return float(value)


def rail_drops(report, path):
    """Return each rail's drop in % and mV from the ir check's items."""
    items = {item.get("name"): item.get("text", "") for item in check(report, "ir", path).get("items", [])}
    drops = {}
    for rail in RAILS:
        text = items.get(f"drop/{rail}")
        if text is None:
            raise Failure(f"{path} has no IR drop of rail {rail}")
        match = re.match(r"\s*([\d.]+(?:[eE][-+]?\d+)?)\s*%.*?([\d.]+)\s*mV", text)
        if not match:
            raise Failure(f"{path}: cannot read the drop of rail {rail} from '{text}'")
        drops[rail] = (float(match.group(1)), float(match.group(2)))
    return drops


def analysed_mw(path, rail):
    """Return the power that the drop of a rail was solved at, from the analysis log beside the report."""
    log = Path(path).parent / "ir" / f"{rail}.log"
    try:
        match = re.search(r"^Total power\s*:\s*([\d.]+(?:[eE][-+]?\d+)?)\s*W", log.read_text(), re.M)
    except OSError:
        raise Failure(f"no analysis log {log} for rail {rail}")
    if not match:
        raise Failure(f"{log} gives no total power")
    return 1000.0 * float(match.group(1))


def level(name, top, path, full_load_path):
    report = load(path)
    if report.get("top") != top:
        raise Failure(f"{path} is a report of {report.get('top')}, not {top}")
    workload = power_mw(report, path)
    full = power_mw(load(full_load_path), full_load_path) if full_load_path else workload
    drops = rail_drops(report, path)

    # Scale only a drop that was solved at the level's whole workload power
    # The log rounds the power to three digits.
    for rail in RAILS:
        measured = analysed_mw(path, rail)
        if abs(measured - workload) > 0.01 * workload:
            raise Failure(f"{path}: the drop of {rail} was solved at {measured:.3f} mW, while the workload "
                          f"draws {workload:.3f} mW, so it does not stand for full load")
    factor = LOAD_FACTOR * full / workload
    say(f"{name}: {path}, drop solved at {workload:.3f} mW, full load {full:.3f} mW, scale {factor:.4f}")
    return {"report": str(path), "measured_mw": workload, "full_load_mw": full, "factor": factor, "drops": drops}


def main():
    parser = argparse.ArgumentParser(description="Sum the static IR drop of both levels at 1.25 times full load.")
    parser.add_argument("--partition", required=True, help="sign-off report.json of bpd_partition")
    parser.add_argument("--cluster", required=True, help="sign-off report.json of bpd_cluster")
    parser.add_argument("--partition-full-load", help="report.json whose workload power is the partition's full load")
    parser.add_argument("--cluster-full-load", help="report.json whose workload power is the cluster's full load")
    parser.add_argument("--json", help="write the figures to this file")
    args = parser.parse_args()

    try:
        levels = {"partition": level("partition", "bpd_partition", args.partition, args.partition_full_load),
                  "cluster": level("cluster", "bpd_cluster", args.cluster, args.cluster_full_load)}

        # Percentages add only over one supply
        supplies = {name: {rail: mv / pct * 100.0 for rail, (pct, mv) in figures["drops"].items() if pct > 0}
                    for name, figures in levels.items()}
        volts = [value for rails in supplies.values() for value in rails.values()]
        if volts and max(volts) > 1.01 * min(volts):
            raise Failure(f"the levels' drops imply different supplies (mV): {supplies}")
    except Failure as error:
        say(f"FAIL: {error}")
        return 1

    print(f"\n{'rail':<6}{'partition %':>13}{'cluster %':>11}{'scaled sum %':>14}{'limit %':>9}  verdict")
    failed = []
    sums = {}
    for rail in RAILS:
        scaled = {name: figures["drops"][rail][0] * figures["factor"] for name, figures in levels.items()}
        total = sum(scaled.values())
        sums[rail] = total
        verdict = "pass" if total <= LIMIT_PCT else "FAIL"
        if total > LIMIT_PCT:
            failed.append(f"{rail} drops {total:.3f} % at {LOAD_FACTOR} times full load (at most {LIMIT_PCT} %)")
        print(f"{rail:<6}{levels['partition']['drops'][rail][0]:>13.4f}{levels['cluster']['drops'][rail][0]:>11.4f}"
              f"{total:>14.4f}{LIMIT_PCT:>9.1f}  {verdict}")
    print("(partition and cluster columns as measured at each level's own workload power)\n")

    if args.json:
        Path(args.json).write_text(json.dumps({"levels": levels, "sum_pct": sums, "limit_pct": LIMIT_PCT,
                                               "load_factor": LOAD_FACTOR, "failed": failed}, indent=1) + "\n")
    for text in failed:
        say(f"FAIL: {text}")
    say("PASS" if not failed else "FAIL")
    return 0 if not failed else 1


if __name__ == "__main__":
    sys.exit(main())
