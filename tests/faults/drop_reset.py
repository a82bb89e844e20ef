#!/usr/bin/env python3
# Deliberate test bug: register without reset

import argparse
import os
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent
sys.path.insert(0, str(ROOT / "scripts"))
import reset_x  # noqa: E402
import scan_shift as gate  # noqa: E402

parser = argparse.ArgumentParser(description="Tie off the reset of one register in a final netlist")
parser.add_argument("level", choices=sorted(reset_x.LEVELS))
parser.add_argument("netlist")
parser.add_argument("--partition-netlist")
parser.add_argument("--flop", help="register to damage (default: the reset check's own choice)")
args = parser.parse_args()
rules = reset_x.LEVELS[args.level]

# Read the netlists and the cell models
kit = Path(os.environ["FLOW_HOME"]) / "platforms/asap7/verilog/stdcell"
netlist = gate.Netlist(args.netlist)
partition = gate.Netlist(args.partition_netlist) if args.partition_netlist else None
cells = netlist.cells() | (partition.cells() if partition else set())
with tempfile.TemporaryDirectory() as work:
    library, _ = gate.build_library(kit, ROOT / "tb/models", cells, work)
netlist.library = library
netlist.modules = {"bpd_partition": partition.ports} if partition else {}
netlist.connect(library, netlist.modules)

# Hold the reset of the register's next-state logic inactive
edits = reset_x.reset_fault(netlist, args.flop or rules["fault_flop"], rules["reset_roots"])
temporary = Path(args.netlist + ".fault")
gate.simulation_copy(netlist, temporary, edits)
os.replace(temporary, args.netlist)
print(f"fault: {args.netlist} written")
