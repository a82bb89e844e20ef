#!/usr/bin/env python3
# Idle and typical power against full load

import argparse
import concurrent.futures
import hashlib
import json
import os
import re
import shlex
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
FULL_LOAD = "workload"
LIMITS_PCT = {"idle": 15.0, "typical": 45.0}
RUNS = [FULL_LOAD] + list(LIMITS_PCT)
CORNER = "TT"
PARTITION = "bpd_partition"
LEAST_ANNOTATED_PCT = 95.0

KIT_CELL_MODELS = "platforms/asap7/verilog/stdcell/asap7sc7p5t_{group}_RVT_TT_201020.v"
KIT_CELL_GROUPS = ["AO", "OA", "SIMPLE", "INVBUF"]
PHYSICAL_ONLY = re.compile(r"^\s*(FILLER|TAPCELL|DECAP)\w*\s+\S+\s*\(\s*\);\s*$")

# Register and clock-gate cells, written here because the kit's models rely
# on tables and timing checks that a two-state simulator drops.
OWN_MODELS = [
    (re.compile(r"^SDFHx\d+_ASAP7_75t_\w+$"),
     "module {name} (output reg QN, input D, input SE, input SI, input CLK);\n"
     "  always @(posedge CLK) QN <= ~(SE ? SI : D);\n"
     "endmodule\n"),
    (re.compile(r"^DFFHQNx\d+_ASAP7_75t_\w+$"),
     "module {name} (output reg QN, input D, input CLK);\n"
     "  always @(posedge CLK) QN <= ~D;\n"
     "endmodule\n"),
    (re.compile(r"^DLLx\d+_ASAP7_75t_\w+$"),
     "module {name} (output reg Q, input D, input CLK);\n"
     "  /* verilator lint_off LATCH */\n"
     "  always @(CLK or D) if (!CLK) Q = D;\n"
     "  /* verilator lint_on LATCH */\n"
     "endmodule\n"),
    (re.compile(r"^DHLx\d+_ASAP7_75t_\w+$"),
     "module {name} (output reg Q, input D, input CLK);\n"
     "  /* verilator lint_off LATCH */\n"
     "  always @(CLK or D) if (CLK) Q = D;\n"
     "  /* verilator lint_on LATCH */\n"
     "endmodule\n"),
    (re.compile(r"^ICGx\w+_ASAP7_75t_\w+$"),
     "module {name} (output wire GCLK, input wire ENA, input wire SE, input wire CLK);\n"
     "  reg enable_latch;\n"
     "  /* verilator lint_off LATCH */\n"
     "  always @(CLK or ENA or SE) if (!CLK) enable_latch = ENA | SE;\n"
     "  /* verilator lint_on LATCH */\n"
     "  assign GCLK = CLK & enable_latch;\n"
     "endmodule\n"),
]


class Failure(Exception):
    pass


def say(text):
    print(f"power: {text}", flush=True)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def tool_command(variable):
    value = os.environ.get(variable, "").strip()
    if not value:
        raise Failure(f"{variable} is not set: the make include gives the command")
    command = shlex.split(value)
    if not shutil.which(command[0]):
        raise Failure(f"{variable} names {command[0]}, which is not on the PATH")
    return command


def design(level):
    path = ROOT / "designs" / f"{level}.json"
    if not path.is_file():
        raise Failure(f"no design description {path}")
    return json.loads(path.read_text())


def core_clock(description):
    clocks = description.get("clocks", [])
    if not clocks:
        raise Failure("the design description lists no clock")
    return clocks[0]["port"], 1000.0 * float(clocks[0]["period_ns"])


# Inputs

def take_inputs(level, layout, block_layout, block_views, work, keep):
    """Copy a level's layout and netlist, and those of its partition, into the work folder."""
    layout = ROOT / (layout or f"build/{level}/final")
    wanted = {"def": layout / f"{level}.def", "netlist": layout / f"{level}.v"}
    if level != PARTITION:
        block_layout = ROOT / (block_layout or f"build/{PARTITION}/final")
        wanted["block_def"] = block_layout / f"{PARTITION}.def"
        wanted["block_netlist"] = block_layout / f"{PARTITION}.v"
        block_views = ROOT / (block_views or f"build/{PARTITION}/views")
        wanted["block_lef"] = block_views / f"{PARTITION}.lef"
        wanted["block_lib"] = block_views / f"{PARTITION}_{CORNER.lower()}.lib"
    folder = work / "input"
    folder.mkdir(parents=True, exist_ok=True)
    taken = {}
    for key, source in wanted.items():
        copy = folder / f"{key}{source.suffix}"
        if keep and copy.is_file():
            say(f"keeping the earlier copy {copy.name} of {source}")
        else:
            if not source.is_file():
                raise Failure(f"missing input {source}")
            shutil.copyfile(source, copy)
            say(f"copied {source}")
        taken[key] = copy
    (folder / "sha256.txt").write_text("".join(f"{sha256(path)}  {path.name}\n" for path in taken.values()))
    return taken


# Simulation sources

def strip_physical(source, target):
    dropped = 0
    with open(source) as reader, open(target, "w") as writer:
        for line in reader:
            if PHYSICAL_ONLY.match(line):
                dropped += 1
            else:
                writer.write(line)
    return dropped


def used_cells(netlists):
    cells = set()
    pattern = re.compile(r"^\s+([A-Za-z]\w*_ASAP7_75t_(?:R|L|SL))\s", re.M)
    for path in netlists:
        cells.update(pattern.findall(path.read_text()))
    return cells


def defined_modules(paths):
    names = set()
    for path in paths:
        names.update(re.findall(r"^\s*module\s+(\w+)", path.read_text(), re.M))
    return names


def kit_cell_bodies():
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        raise Failure("FLOW_HOME is not set")
    bodies = {}
    for group in KIT_CELL_GROUPS:
        path = Path(flow_home) / KIT_CELL_MODELS.format(group=group)
        if not path.is_file():
            raise Failure(f"missing kit cell models {path}")
        text = re.sub(r"\bprimitive\b.*?\bendprimitive\b", "", path.read_text(), flags=re.S)
        for match in re.finditer(r"^module\s+(\w+)_ASAP7_75t_R\b.*?^endmodule", text, re.M | re.S):
            bodies[match.group(1)] = re.sub(r"\bspecify\b.*?\bendspecify\b", "", match.group(0), flags=re.S)
    return bodies


def write_cell_models(cells, path):
    """Write a model of every used cell: the kit's logic for gates, our own for registers and clock gates."""
    bodies = kit_cell_bodies()
    parts = ["// Generated by scripts/power_ratio.py from the kit's cell models; do not edit\n",
             "`timescale 1ns/1ps\n"]
    missing = []
    for cell in sorted(cells):
        template = next((text for pattern, text in OWN_MODELS if pattern.match(cell)), None)
        if template:
            parts.append(template.format(name=cell))
            continue
        base = re.match(r"(\w+)_ASAP7_75t_(?:R|L|SL)$", cell).group(1)
        if base not in bodies:
            missing.append(cell)
            continue
        parts.append(bodies[base].replace(f"{base}_ASAP7_75t_R", cell) + "\n")
    if missing:
        raise Failure(f"no simulation model for {len(missing)} cells: {' '.join(missing[:8])}")
    path.write_text("".join(parts))


def write_dump_top(bench_top, path):
    path.write_text(
        "// Generated by scripts/power_ratio.py; do not edit\n"
        "`timescale 1ns/1ps\n"
        "module power_top;\n"
        f"  {bench_top} bench ();\n"
        "  string dump_file = \"\";\n"
        "  initial begin\n"
        "    $timeformat(-12, 0, \"\", 0);\n"
        "    if ($value$plusargs(\"dump=%s\", dump_file)) begin\n"
        "      $dumpfile(dump_file);\n"
        "      $dumpvars(0, bench.dut);\n"
        "    end\n"
        "  end\n"
        "  final $display(\"POWER dump %s ends at %0t ps\", dump_file, $realtime);\n"
        "endmodule\n")


def build_bench(level, inputs, work, threads):
    """Compile the bench around the gate netlists with an activity dump."""
    description = design(level)
    bench = description["bench"]
    sim = work / "sim"
    if sim.exists():
        shutil.rmtree(sim)
    sim.mkdir(parents=True)

    # Strip filler and tap cells, which have no function
    netlists = [sim / f"{level}.v"]
    dropped = strip_physical(inputs["netlist"], netlists[0])
    if "block_netlist" in inputs:
        netlists.append(sim / f"{PARTITION}.v")
        dropped += strip_physical(inputs["block_netlist"], netlists[-1])
    say(f"netlists without {dropped} filler and tap cells: {' '.join(path.name for path in netlists)}")

    # Model the cells that the bench's own models leave out
    bench_files = [ROOT / name for name in bench["files"]]
    model_files = [path for path in bench_files if path.suffix == ".v"]
    cells = used_cells(netlists) - defined_modules(model_files)
    write_cell_models(cells, sim / "cells.v")
    write_dump_top(bench["top"], sim / "power_top.sv")
    say(f"{len(cells)} cell models in cells.v")

    # Compile with a SAIF dump
    command = tool_command("POWER_SIM") + [
        "--binary", "--timing", "--trace-saif", "--trace-underscore",
        "--timescale", bench.get("timescale", "1ns/1ps"),
        "-Wno-fatal", "-Wno-lint", "-Wno-style",
        "--x-initial", "unique", "--x-assign", "unique",
        "--top-module", "power_top", "--Mdir", str(sim / "obj"), "-o", "bench", "-j", str(threads)]
    command += [f"-I{ROOT / name}" for name in bench.get("inc", [])]
    command += [str(path) for path in netlists + [sim / "cells.v"] + bench_files + [sim / "power_top.sv"]]
    started = time.time()
    with open(sim / "build.log", "w") as log:
        log.write(" ".join(shlex.quote(part) for part in command) + "\n")
        log.flush()
        status = subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT).returncode
    binary = sim / "obj" / "bench"
    if status != 0 or not binary.is_file():
        raise Failure(f"bench build failed (exit {status}), see {sim / 'build.log'}")
    say(f"bench built in {time.time() - started:.0f} s")
    return binary


def simulate(binary, run, dump, seed):
    log_path = dump.with_suffix(".log")
    command = [str(binary), f"+test={run}", f"+dump={dump}", f"+verilator+seed+{seed}"]
    started = time.time()
    with open(log_path, "w") as log:
        status = subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT).returncode
    seconds = time.time() - started
    say(f"run {run} ended with exit {status} after {seconds:.0f} s")
    return seconds


def check_dump(level, run, dump):
    """Tie a dump to a passing run of the right test at the core period, and return its length in ns."""
    log_path = dump.with_suffix(".log")
    if not dump.is_file() or not log_path.is_file():
        raise Failure(f"run {run}: missing dump {dump} or its log {log_path.name}")
    log = log_path.read_text(errors="replace")
    bench_top = design(level)["bench"]["top"]
    started = re.search(rf"^bench {bench_top}: test (\S+), core period ([\d.]+) ns", log, re.M)
    if not started:
        raise Failure(f"run {run}: {log_path.name} has no start line of {bench_top}")
    if started.group(1) != run:
        raise Failure(f"run {run}: the dump {dump.name} comes from the run {started.group(1)}")
    if abs(1000.0 * float(started.group(2)) - core_clock(design(level))[1]) > 0.5:
        raise Failure(f"run {run}: the bench ran the core clock at {started.group(2)} ns")
    if not re.search(r"^BENCH PASS$", log, re.M) or re.search(r"^BENCH FAIL", log, re.M):
        raise Failure(f"run {run}: the bench did not pass, see {log_path}")
    ended = re.search(r"^POWER dump (\S+) ends at (\d+) ps", log, re.M)
    if not ended or Path(ended.group(1)).resolve() != dump.resolve():
        raise Failure(f"run {run}: {log_path.name} does not name {dump.name} as its dump")

    # Check that the dump covers the whole run
    with open(dump) as handle:
        head = handle.read(4096)
    duration = re.search(r"\(DURATION\s+(\d+)\)", head)
    timescale = re.search(r"\(TIMESCALE\s+(\d+)\s*(ps|ns)\)", head)
    if not duration or not timescale:
        raise Failure(f"run {run}: {dump.name} has no DURATION or TIMESCALE")
    unit_ps = int(timescale.group(1)) * (1000 if timescale.group(2) == "ns" else 1)
    length_ps = int(duration.group(1)) * unit_ps
    if abs(length_ps - int(ended.group(2))) > unit_ps:
        raise Failure(f"run {run}: {dump.name} lasts {length_ps} ps, the run {ended.group(2)} ps")
    return length_ps / 1000.0


# Power

def layout_of(level, inputs, block):
    """Return the level, DEF, and the LEF and Liberty of blocks below it, for one power session."""
    if block:
        return PARTITION, inputs["block_def"], "", ""
    if level == PARTITION:
        return level, inputs["def"], "", ""
    return level, inputs["def"], str(inputs["block_lef"]), str(inputs["block_lib"])


def measure(level, inputs, work, session, dump):
    """Run one power session and return its figures in mW."""
    run, label, scope, block = session
    layout_level, def_file, block_lefs, block_libs = layout_of(level, inputs, block)
    folder = work / "power"
    result = folder / f"{label}.json"
    for suffix in [".groups", ".macros", ".annotation", ".clocks"]:
        Path(f"{result}{suffix}").unlink(missing_ok=True)
    environment = dict(os.environ,
                       FLOW_ROOT=str(ROOT),
                       POWER_LEVEL=layout_level,
                       POWER_CORNER=CORNER,
                       POWER_DEF=str(def_file),
                       POWER_SDC=str(ROOT / "constraints" / layout_level / "func.sdc"),
                       POWER_SPEF=str(folder / f"{layout_level}.spef"),
                       POWER_ACTIVITY=str(dump),
                       POWER_SCOPE=scope,
                       POWER_RESULT=str(result),
                       POWER_BLOCK_LEFS=block_lefs,
                       POWER_BLOCK_LIBS=block_libs)
    command = tool_command("POWER_LAYOUT") + ["-threads", "1", str(ROOT / "scripts" / "power_ratio.tcl")]
    log_path = folder / f"{label}.log"
    with open(log_path, "w") as log:
        status = subprocess.run(command, cwd=ROOT, env=environment, stdout=log, stderr=subprocess.STDOUT).returncode
    if status != 0:
        raise Failure(f"{label}: power session failed (exit {status}), see {log_path}")
    return read_power(label, result, log_path, layout_level)


def read_power(label, result, log_path, layout_level):
    try:
        groups = json.loads(Path(f"{result}.groups").read_text())
        macros = json.loads(Path(f"{result}.macros").read_text())
        annotation = Path(f"{result}.annotation").read_text()
        clocks = Path(f"{result}.clocks").read_text().split()
    except (OSError, ValueError) as error:
        raise Failure(f"{label}: unreadable power report ({error}), see {log_path}")

    # Require the dump's activity on nearly every pin
    counts = {}
    for line in annotation.splitlines():
        match = re.match(r"^\s*(\w+)\s+(\d+)\s*$", line)
        if match:
            counts[match.group(1)] = int(match.group(2))
    if "unannotated" not in counts or len(counts) < 2:
        raise Failure(f"{label}: no annotation counts in {result}.annotation")
    pins = sum(counts.values())
    annotated_pct = 100.0 * (pins - counts["unannotated"]) / pins
    if annotated_pct < LEAST_ANNOTATED_PCT:
        raise Failure(f"{label}: {annotated_pct:.1f} % of {pins} pins annotated (at least {LEAST_ANNOTATED_PCT})")

    # Check the constraints' core period against the design's
    periods = dict(zip(clocks[0::2], clocks[1::2]))
    name, wanted = core_clock(design(layout_level))
    if name not in periods or abs(float(periods[name]) - wanted) > 0.5:
        raise Failure(f"{label}: the constraints give {name} {periods.get(name)} ps, the design {wanted:.0f} ps")

    # Take the macros and blocks off the total
    parts = ["internal", "switching", "leakage", "total"]
    try:
        total = {part: 1000.0 * float(groups["Total"][part]) for part in parts}
        macro = {part: 1000.0 * sum(float(row[part]) for row in macro_rows(macros)) for part in parts}
    except (KeyError, TypeError, ValueError) as error:
        raise Failure(f"{label}: power report lacks {error}")
    cells = {part: total[part] - macro[part] for part in parts}
    return {"cells_mw": cells, "macro_mw": macro["total"], "total_mw": total["total"],
            "macros": len(macro_rows(macros)), "annotated_pct": annotated_pct, "pins": pins}


def macro_rows(report):
    if not isinstance(report, list):
        raise Failure("the macro report is not a list of instances")
    return report


def run_level(args):
    level = args.level
    work = ROOT / args.out / level
    work.mkdir(parents=True, exist_ok=True)
    inputs = take_inputs(level, args.layout, args.partition_layout, args.partition_views, work, args.keep_inputs)
    overrides = dict(item.split("=", 1) for item in args.dump)
    unknown = set(overrides) - set(RUNS)
    if unknown:
        raise Failure(f"--dump names no run of {' '.join(RUNS)}: {' '.join(sorted(unknown))}")

    # Simulate the runs that have no dump given
    dumps = {run: Path(overrides[run]).resolve() if run in overrides else work / "sim" / f"{run}.saif"
             for run in RUNS}
    sim_seconds = {}
    to_run = [run for run in RUNS if run not in overrides]
    if to_run:
        binary = build_bench(level, inputs, work, args.threads)
        with concurrent.futures.ThreadPoolExecutor(max_workers=min(args.threads, len(to_run))) as pool:
            futures = {run: pool.submit(simulate, binary, run, dumps[run], args.seed) for run in to_run}
            sim_seconds = {run: future.result() for run, future in futures.items()}
    lengths = {run: check_dump(level, run, dumps[run]) for run in RUNS}
    for run in RUNS:
        say(f"run {run}: {lengths[run]:.1f} ns of activity in {dumps[run]}")

    # List one power session per run, and for the cluster one per partition too
    blocks = [] if level == PARTITION else \
        re.findall(rf"^\s*{PARTITION}\s+(\S+)\s*\(", inputs["netlist"].read_text(), re.M)
    if level != PARTITION and not blocks:
        raise Failure(f"the netlist of {level} holds no {PARTITION}")
    sessions = []
    for run in RUNS:
        sessions.append((run, run, "power_top/bench/dut", False))
        sessions += [(run, f"{run}.{name}", f"power_top/bench/dut/{name}", True) for name in blocks]

    # Extract each layout in its first session, then share the SPEF
    folder = work / "power"
    folder.mkdir(parents=True, exist_ok=True)
    for spef in folder.glob("*.spef"):
        spef.unlink()
    first = []
    for session in sessions:
        if not any(session[3] == other[3] for other in first):
            first.append(session)
    figures = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.threads) as pool:
        for group in (first, [session for session in sessions if session not in first]):
            futures = {session[1]: pool.submit(measure, level, inputs, work, session, dumps[session[0]])
                       for session in group}
            for label, future in futures.items():
                figures[label] = future.result()
                say(f"{label}: standard cells {figures[label]['cells_mw']['total']:.3f} mW, "
                    f"macros {figures[label]['macro_mw']:.3f} mW, {figures[label]['annotated_pct']:.1f} % annotated")

    # Sum each run over the level and its partitions
    summary = {}
    for run in RUNS:
        labels = [label for label in figures if label.split(".")[0] == run]
        cells = {part: sum(figures[label]["cells_mw"][part] for label in labels)
                 for part in ["internal", "switching", "leakage", "total"]}
        summary[run] = {"cells_mw": cells, "layouts": len(labels), "length_ns": lengths[run],
                        "sim_s": round(sim_seconds.get(run, 0.0), 1), "dump": str(dumps[run])}
    return summary, figures, inputs


def verdict(level, summary):
    full = summary[FULL_LOAD]["cells_mw"]["total"]
    rows = []
    failed = []
    for run in RUNS:
        power = summary[run]["cells_mw"]
        ratio = 100.0 * power["total"] / full if full > 0 else float("inf")
        limit = LIMITS_PCT.get(run)
        status = "full load" if limit is None else ("pass" if ratio <= limit else "FAIL")
        if limit is not None and ratio > limit:
            failed.append(f"{run} at {ratio:.1f} % of full load (at most {limit:g} %)")
        if run != FULL_LOAD and power["total"] >= full:
            failed.append(f"the full-load run draws no more than {run}: check that its dump is the workload's")
        summary[run]["ratio_pct"] = ratio
        summary[run]["limit_pct"] = limit
        rows.append((run, power, ratio, limit, status))

    print(f"\nStandard-cell power of {level}, corner {CORNER}, macros excluded")
    print(f"{'run':<10}{'internal':>10}{'switching':>11}{'leakage':>10}{'total mW':>10}{'ratio':>9}{'limit':>8}  verdict")
    for run, power, ratio, limit, status in rows:
        limit_text = "-" if limit is None else f"{limit:g} %"
        print(f"{run:<10}{power['internal']:>10.3f}{power['switching']:>11.3f}{power['leakage']:>10.3f}"
              f"{power['total']:>10.3f}{ratio:>7.1f} %{limit_text:>8}  {status}")
    return failed


def main():
    parser = argparse.ArgumentParser(description="Standard-cell power of the idle and typical runs against full load.")
    parser.add_argument("level", help="bpd_partition or bpd_cluster")
    parser.add_argument("--layout", help="folder of LEVEL.def and LEVEL.v (default build/LEVEL/final)")
    parser.add_argument("--partition-layout", help="the same for the partitions of the cluster")
    parser.add_argument("--partition-views", help="folder of the partition's LEF and Liberty that the cluster's "
                        "layout was timed with (default build/bpd_partition/views)")
    parser.add_argument("--out", default="build/power", help="work folder (default build/power)")
    parser.add_argument("--dump", action="append", default=[], metavar="RUN=FILE",
                        help="take this SAIF dump, with its log beside it, in place of a new run")
    parser.add_argument("--keep-inputs", action="store_true", help="reuse the inputs copied by an earlier call")
    parser.add_argument("--threads", type=int, default=4, help="simulations and power sessions at once (at most 4)")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    args.threads = max(1, min(args.threads, 4))

    started = time.time()
    try:
        if args.level not in (PARTITION, "bpd_cluster"):
            raise Failure(f"unknown level {args.level}")
        summary, figures, inputs = run_level(args)
        failed = verdict(args.level, summary)
    except Failure as error:
        say(f"FAIL: {error}")
        return 1

    record = {"level": args.level, "layout": args.layout or f"build/{args.level}/final", "corner": CORNER,
              "macros": "excluded", "inputs": {key: sha256(path) for key, path in inputs.items()},
              "runs": summary, "layouts": figures, "failed": failed}
    report = ROOT / args.out / args.level / "power_ratio.json"
    report.write_text(json.dumps(record, indent=1) + "\n")
    say(f"wrote {report.relative_to(ROOT)} after {time.time() - started:.0f} s")
    for text in failed:
        say(f"FAIL: {text}")
    say("PASS" if not failed else "FAIL")
    return 0 if not failed else 1


if __name__ == "__main__":
    sys.exit(main())
