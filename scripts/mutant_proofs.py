#!/usr/bin/env python3
"""Partition properties that answer surviving mutants."""

import argparse
import json
import os
import re
import subprocess
import sys
import time
import tomllib
from concurrent.futures import ThreadPoolExecutor

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

STUBS = """\
(* blackbox *)
module fakeram7_256x32 (input clk, input ce_in, input we_in, input [7:0] addr_in, input [31:0] wd_in,
                        output [31:0] rd_out);
endmodule

(* blackbox *)
module fakeregfile_128x64 (input rclk, input wclk, input ren_in, input wen_in, input [6:0] raddr_in,
                           input [6:0] waddr_in, input [63:0] wdata_in, input [63:0] wmask_in,
                           output [63:0] rdata_out);
endmodule

module ICGx1_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);
    reg enable_latch;
    always @* if (!CLK) enable_latch = ENA | SE;
    assign GCLK = CLK & enable_latch;
endmodule
"""

def esc(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", name) else "\\" + name + " "


def run(command, work, log, timeout=None):
    with open(os.path.join(work, log), "w") as out:
        result = subprocess.run(command, cwd=work, stdout=out, stderr=subprocess.STDOUT, timeout=timeout)
    return result.returncode


def edit(source, module, edits, target):
    text = open(source).read()
    header = "module %s" % module
    if not re.search(r"^%s\b" % re.escape(header), text, re.M):
        sys.exit("mutant proofs: no '%s' in %s" % (header, source))
    for old, new in edits:
        count = text.count(old)
        if count != 1:
            sys.exit("mutant proofs: edit text found %d times in %s: %r" % (count, source, old))
        text = text.replace(old, new)
    with open(target, "w") as out:
        out.write(text)


def read_ports(path, level):
    ports = []
    inside = False
    for line in open(path):
        if line.startswith("module "):
            inside = line.split()[1] == level
            continue
        match = re.match(r"(input|output) \[(\d+):0\] (\S+)", line)
        if inside and match:
            ports.append((match.group(1), int(match.group(2)) + 1, match.group(3)))
    return ports


def harness(level, ports, clock, reset, held, watch):
    lines = ["module proof_top ("]
    free = [(width, name) for kind, width, name in ports if kind == "input" and name not in (clock, reset) and name not in held]
    for width, name in free:
        lines.append("    input  wire [%d:0] %s," % (width - 1, esc("free_" + name)))
    lines += ["    input  wire reset_request,", "    output wire bad", ");", ""]
    lines += [
        "    reg clock = 1'b0;",
        "    reg [1:0] edges = 2'd0;",
        "",
        "    always @($global_clock) begin",
        "        clock <= !clock;",
        "        if (!clock && edges != 2'd3) edges <= edges + 2'd1;",
        "    end",
        "",
        "    wire reset_n = (edges >= 2'd2) & reset_request;",
        "    wire violated;",
        "",
        "    %s u_design (" % level,
    ]
    links = []
    for kind, width, name in ports:
        if name == clock:
            value = "clock"
        elif name == reset:
            value = "reset_n"
        elif name in held:
            value = "%d'd%d" % (width, held[name])
        elif kind == "input":
            value = esc("free_" + name)
        elif name == watch:
            value = "violated"
        else:
            value = ""
        links.append("        .%s(%s)" % (esc(name), value))
    lines.append(",\n".join(links))
    lines += ["    );", "", "    assign bad = violated & (edges >= 2'd2);", "endmodule", ""]
    return "\n".join(lines)


# Two engines side by side: PDR, which proves or refutes, and BMC, which finds
# deep counterexamples sooner. The first answer stands.
ENGINES = {
    "pdr": "read proof.aig; print_stats; &get; &scorr; &put; print_stats; pdr -v -T {seconds}",
    "bmc": "read proof.aig; print_stats; &get; &scorr; &put; print_stats; bmc3 -v -F 2000 -T {seconds}",
}


def read_engine(path):
    log = open(path).read()
    if re.search(r"Property proved|Networks are equivalent", log):
        return True, None
    match = re.search(r"asserted in frame (\d+)", log)
    if match:
        return False, int(match.group(1))
    return None, None


def abc_verdict(work, seconds, name):
    print("%s: proving, at most %d s" % (name, seconds), flush=True)
    start = time.time()
    runs = {}
    for engine, script in ENGINES.items():
        log = open(os.path.join(work, engine + ".log"), "w")
        runs[engine] = (subprocess.Popen(["yosys-abc", "-c", script.format(seconds=seconds)], cwd=work, stdout=log,
                                         stderr=subprocess.STDOUT), log)
    verdict = None
    while verdict is None and time.time() - start < seconds + 60:
        time.sleep(5)
        for engine, (process, log) in runs.items():
            if process.poll() is None:
                continue
            log.flush()
            holds, frame = read_engine(os.path.join(work, engine + ".log"))
            if holds is True:
                verdict = (True, "proved by %s in %.0f s" % (engine, time.time() - start))
            elif holds is False:
                verdict = (False, "reached by %s at proof step %d (clock cycle %d), %.0f s"
                           % (engine, frame, frame // 2, time.time() - start))
            if verdict:
                break
        if verdict is None and all(process.poll() is not None for process, _ in runs.values()):
            break
    for process, log in runs.values():
        if process.poll() is None:
            process.kill()
            process.wait()
        log.close()
    return verdict or (None, "no answer after %.0f s" % (time.time() - start))


MODEL = [
    "proc",
    "flatten",
    "clk2fflogic",
    "opt -fast",
    "techmap",
    "opt -fast",
    "setundef -zero -undriven",
    "dffunmap",
    "aigmap",
    "write_aiger -zinit -map proof.aim proof.aig",
]


def prove(entry, out, seconds, suffix="", sources=""):
    name = entry["name"]
    work = os.path.join(out, name)
    os.makedirs(work, exist_ok=True)
    level = entry["level"]
    design = json.load(open(os.path.join(ROOT, "designs", level + suffix + ".json")))
    source = os.path.join(ROOT, sources, entry["file"])
    watched = os.path.join(work, os.path.basename(entry["file"]))
    edit(source, entry["module"], entry["edits"], watched)
    files = [watched if os.path.join(ROOT, path) == source else os.path.join(ROOT, path) for path in design["files"]]
    with open(os.path.join(work, "stubs.v"), "w") as out_file:
        out_file.write(STUBS)
    watch = "%s.proof_violated" % entry["instance"]
    macros = " ".join("%s/t:%s" % (level, macro) for macro in design["macros"] if macro != level)
    build = [
        "read_verilog -sv %s" % " ".join(files),
        "read_verilog -sv stubs.v",
        "hierarchy -check -top %s" % level,
        "proc",
        "flatten",
        "expose -evert %s" % macros,
        "expose %s/w:%s" % (level, watch),
    ] + ["cutpoint %s/w:%s" % (level, signal) for signal in entry.get("cut", [])] + [
        "tee -q -o ports.txt portlist %s" % level,
    ]
    with open(os.path.join(work, "build.ys"), "w") as out_file:
        out_file.write("\n".join(build) + "\n")
    print("%s: building the design with its property" % name, flush=True)
    if run(["yosys", "-s", "build.ys"], work, "build.log"):
        return "error", "yosys failed, see build.log"
    ports = read_ports(os.path.join(work, "ports.txt"), level)
    if not any(port == watch for _, _, port in ports):
        return "error", "the property wire %s is not among the ports" % watch
    clock = design["clocks"][0]["port"]
    reset = design["reset"]["port"]
    with open(os.path.join(work, "harness.v"), "w") as out_file:
        out_file.write(harness(level, ports, clock, reset, entry.get("held", {}), watch))
    model = build + ["read_verilog -sv -formal harness.v", "hierarchy -top proof_top"] + MODEL
    with open(os.path.join(work, "model.ys"), "w") as out_file:
        out_file.write("\n".join(model) + "\n")
    print("%s: writing the proof model" % name, flush=True)
    if run(["yosys", "-s", "model.ys"], work, "model.log"):
        return "error", "yosys failed, see model.log"
    never, detail = abc_verdict(work, seconds, name)
    if never is None:
        return "undecided", detail
    return ("holds" if never else "fails"), detail


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--config", default=os.path.join(ROOT, "tests", "mutant_proofs.toml"))
    parser.add_argument("--out", required=True)
    parser.add_argument("--only", action="append")
    parser.add_argument("--seconds", type=int, default=3600)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--design-suffix", default="", help="read designs/LEVEL<suffix>.json")
    parser.add_argument("--sources", default="", help="folder that holds the property files' rtl/")
    args = parser.parse_args()
    entries = tomllib.load(open(args.config, "rb"))["property"]
    if args.only:
        entries = [entry for entry in entries if entry["name"] in args.only]
        if not entries:
            sys.exit("mutant proofs: nothing matches --only")
    os.makedirs(args.out, exist_ok=True)
    failed = 0
    rows = []

    # two engines a property, each property in its own folder
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        verdicts = list(pool.map(lambda entry: prove(entry, os.path.abspath(args.out), args.seconds,
                                                      args.design_suffix, args.sources), entries))
    for entry, (verdict, detail) in zip(entries, verdicts):
        ok = verdict == entry["expect"]
        failed += not ok
        rows.append((entry["name"], entry["expect"], verdict, "pass" if ok else "FAIL", detail))
        print("%s: expected %s, got %s (%s): %s" % (entry["name"], entry["expect"], verdict, detail,
                                                    "pass" if ok else "FAIL"), flush=True)
    with open(os.path.join(args.out, "summary.txt"), "w") as out_file:
        for row in rows:
            out_file.write("%s  expected %s  got %s  %s  %s\n" % row)
    print("mutant proofs: %d of %d as expected" % (len(rows) - failed, len(rows)))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
