#!/usr/bin/env python3
"""Long bench of the cluster's ROUNDS counter, on the RTL and on a mutant."""

import argparse
import json
import os
import shlex
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BENCH = "tests/bpd_cluster_rounds_tb.sv"
TOP = "bpd_cluster_rounds_tb"

# The ROUNDS counter's step from 15 to 16 in its upper half lost (bit 4 of the
# increment stuck at 0), in u_rounds alone
COUNTER_FILE = "rtl/bpd_event_counter.v"
COUNTER_EDITS = [("module bpd_event_counter", "module bpd_event_counter_mutant"),
                 ("high <= high + 16'd1;", "high <= (high + 16'd1) & 16'hFFEF;")]
PARENT_FILE = "rtl/bpd_reg_ctrl.v"
PARENT_EDITS = [("bpd_event_counter u_rounds (", "bpd_event_counter_mutant u_rounds (")]


def edited(path, edits, target):
    text = (ROOT / path).read_text()
    for old, new in edits:
        if text.count(old) != 1:
            sys.exit("rounds bench: %r is not found once in %s" % (old, path))
        text = text.replace(old, new)
    target.write_text(text)
    return target


def simulator():
    value = os.environ.get("BENCH_SIM", "").strip()
    if not value:
        sys.exit("rounds bench: BENCH_SIM is not set: the make include gives the command")
    command = shlex.split(value)
    if not shutil.which(command[0]):
        sys.exit("rounds bench: BENCH_SIM names %s, which is not on the PATH" % command[0])
    return command


def build(variant, folder, design, threads, sources):
    folder.mkdir(parents=True, exist_ok=True)
    files = [ROOT / path for path in design["files"]]
    if variant == "mutant":
        parent_file = Path(sources) / PARENT_FILE
        parent = edited(parent_file, PARENT_EDITS, folder / parent_file.name)
        files = [parent if path == ROOT / parent_file else path for path in files]
        files.append(edited(Path(sources) / COUNTER_FILE, COUNTER_EDITS, folder / "bpd_event_counter_mutant.v"))
    bench = design["bench"]
    models = [ROOT / path for path in bench["files"] if "tb/models/" in path]
    command = simulator() + [
        "--binary", "--timing", "--timescale", bench.get("timescale", "1ns/1ps"),
        "-Wno-fatal", "-Wno-lint", "-Wno-style",
        "--x-initial", "unique", "--x-assign", "unique",
        "--top-module", TOP, "--Mdir", str(folder / "obj"), "-o", "bench", "-j", str(threads)]
    command += ["-I%s" % (ROOT / name) for name in bench.get("inc", [])]
    command += [str(path) for path in files + models + [ROOT / BENCH]]
    print("%s: building" % variant, flush=True)
    with open(folder / "build.log", "w") as log:
        status = subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT).returncode
    if status != 0:
        return "build failed (exit %d), see %s" % (status, folder / "build.log")
    return None


def simulate(variant, folder, period, seconds):
    print("%s: running, at most %d s" % (variant, seconds), flush=True)
    started = time.time()
    log_path = folder / "run.log"
    command = [str(folder / "obj" / "bench"), "+test=rounds", "+period_ns=%s" % period]
    try:
        with open(log_path, "w") as log:
            status = subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT,
                                    timeout=seconds).returncode
    except subprocess.TimeoutExpired:
        return "timed out after %d s" % seconds, time.time() - started
    lines = [line.strip() for line in log_path.read_text().splitlines() if line.strip()]
    passed = any(line == "BENCH PASS" for line in lines) and not any("BENCH FAIL" in line for line in lines)
    failures = [line for line in lines if "BENCH FAIL" in line or "ROUNDS reads" in line]
    summary = "exit %d, %s" % (status, "BENCH PASS" if passed else "; ".join(failures[-3:]) or "no verdict")
    return ("pass" if passed and status == 0 else "fail") + ": " + summary, time.time() - started


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--seconds", type=int, default=7200)
    parser.add_argument("--design", default="bpd_cluster", help="read designs/DESIGN.json")
    parser.add_argument("--sources", default="", help="folder that holds the design's rtl/")
    args = parser.parse_args()
    design = json.load(open(ROOT / "designs" / (args.design + ".json")))
    period = design["clocks"][0]["period_ns"]
    out = Path(args.out).resolve()
    variants = ("rtl", "mutant")
    for variant in variants:
        error = build(variant, out / variant, design, args.threads, args.sources)
        if error:
            print("%s: %s" % (variant, error))
            print("ROUNDS BENCH FAIL")
            sys.exit(1)

    # both runs side by side, one core each
    with ThreadPoolExecutor(max_workers=2) as pool:
        results = dict(zip(variants, pool.map(lambda v: simulate(v, out / v, period, args.seconds), variants)))
    ok = True
    for variant, expected in (("rtl", "pass"), ("mutant", "fail")):
        verdict, elapsed = results[variant]
        good = verdict.startswith(expected + ":") and "timed out" not in verdict
        ok &= good
        print("%s: expected %s, got %s, %.0f s: %s" % (variant, expected, verdict, elapsed, "ok" if good else "WRONG"))
    print("ROUNDS BENCH PASS" if ok else "ROUNDS BENCH FAIL")
    sys.exit(0 if ok else 1)


if __name__ == "__main__":
    main()
