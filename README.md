# Foamflower-BPD

Foamflower-BPD is the relay belief-propagation decoder cluster of a quantum
computer's decoding ASIC, in ASAP7 at 1.06 GHz (941 ps). Eight copies of the
hardened partition `bpd_partition` each decode one check type of one
[[144,12,12]] bivariate-bicycle code module over a sliding window of six
syndrome rounds. The top, `bpd_cluster`, distributes syndromes from a 64-bit
AXI4-Stream input, merges corrections onto a 64-bit AXI4-Stream output,
holds the register-ring node and gates each partition's clock.

![final cluster layout](doc/images/bpd_cluster_final.png)

**Status: both levels pass sign-off; one clean `make signoff` is still to
run.** The partition's whole sign-off run P6 and the cluster's C11 both
gave SIGNOFF PASS, on the layouts that `make` builds from this checkout,
and every own check passed on the same build. Those runs were started
stage by stage on a kept build folder, so the single `make signoff` from a
clean checkout that declares the design signed off has not been run. The
RTL is frozen at commit bd9cc07. Every figure names the run that made it;
see `runs/`.

| target | limit | measured | run |
|---|---|---|---|
| core clock, SS 0.63 V 100 C | 941 ps | partition: setup +39.9 ps, hold +9.3 ps; cluster: setup 0.0 ps (lockup time borrowing only), hold +4.0 ps (both sign-off) | P6, C11 |
| flat timing, both levels | no negative slack off the ports | pass at SS and FF in both modes; hold +8.5 ps at FF; one port path, counted from a flat mean, at -3.0 ps | C11 |
| posterior loop | at most 10 cycles | 9 cycles | S1 |
| iteration | at most 82 cycles | 81 cycles | P6 |
| window, last syndrome beat to last correction beat | at most 2,550 cycles | 2,109 | P6 |
| partition utilization | 53% | 52.3% at the floorplan, where the specification sizes the core; 58.4% routed | P6 |
| channels between partitions | at most 12 um | 11.88 um between the rows, 4.30 to 4.34 um in a row | C11 |
| routing layers | partition M6, top M7, M8-M9 power | as stated; sign-off's routing and drc checks pass at both levels | P6, C11 |
| SLVT share | at most 28% of cells | 20.4% (partition), 1.5% (cluster) | C11 |
| idle standard-cell power | at most 15% of full load | 3.0% (partition), 11.2% (cluster) | C11 |
| typical-load standard-cell power | at most 45% of full load | 24.1% (partition), 28.0% (cluster) | C11 |
| static IR drop at 1.25 x full load | at most 3% per rail, summed | 1.80% (VDD) and 2.07% (VSS), from partition 0.61% / 0.73% and cluster 0.83% / 0.92% at full load | P6, C11 |
| scan shift through every chain | no lost or flipped bit | pass: 7 partition chains of 1,243 to 1,244 flops, 8 top chains of 8,969 to 9,695 | C11 |
| control outputs after reset | never unknown | pass at both levels | C11 |
| sign-off | SIGNOFF PASS at both levels | partition: PASS (28 checks); cluster: PASS (29 checks) | P6, C11 |

Power ratios come from the final netlists with the testbench's `idle`,
`typical` and `workload` runs, standard cells only. Own checks in the C11
rows ran on the build that C11 judged, whose layout is C10's. Timing, power
and drop that involve the memories rest on their typical-only views and the
specification's per-access power, so they are estimates.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | Verilog RTL, one module per file |
| `tb/` | the two self-checking testbenches, the gate-level scan and reset benches (`tb/gate/`), and simulation models of the macros and the clock gate cell |
| `model/` | reference model, case generator, schedule check |
| `tests/cases/` | bench cases written by `model/gen_cases.py` |
| `constraints/` | SDC by level and mode |
| `flow/` | floorplan, power grid, scan, placement, clock tree, routing, repair and final scripts by level |
| `scripts/` | the own checks: scan shift, reset, flat timing, layout targets, power ratios, summed drop, bump feed points, floorplan check |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools; see `tools/README.rst` |
| `signoff/` | sign-off configurations, locked limits, the bump feed points and the pending list |
| `designs/` | design descriptions read by the sign-off command |
| `doc/` | specification, interface, design review, known issues |
| `runs/` | run table, run records and the recorded sign-off figures |

## Building and testing

You need the installed tools that `tools/README.rst` lists and the
sign-off command `signoff`, which is the project's sign-off.

    make ci              # the continuous-integration checks (the test command)
    make signoff         # both levels to GDS, sign-off of each, then the own checks
    make release         # both levels with the release bars, after make signoff
    make views           # the hand-off views of both levels
    make views-check     # each view read back in a fresh session
    make gatesim flat-timing layout-targets grid-vias   # own checks on the final layouts

The test command is `make ci`. Set `THREADS` to pin the thread count of the
layout tools (8 by default): every layout stage's content stamp includes it,
and runs repeat exactly only at a fixed count. The own checks take
`CHECK_THREADS` instead. `make signoff` keeps each step's log and result in
`build/signoff_steps/`.

`make views` writes the hand-off set of each level to `build/NAME/views/`:
the GDS (the cluster's with the eight partition copies), the LEF abstract,
Liberty models at SS, TT and FF, each written in a session of its own, the
final netlist, the SPEF of the kit's one extraction corner and the SDC of
each mode. The SDC files source the sign-off command's helper
`/opt/signoff/sdc.tcl` for their port budgets. `doc/integration.rst` tells
how to place the cluster and read its views, and `doc/power_ir.rst` gives
its power and drop.

## Open items

`signoff/pending` is empty. Next is one `make signoff` from a clean
checkout, which rebuilds both levels and repeats these runs. The cluster's
drop rests on the partition LEF's supply pins being written as pieces of
one top M7 pitch; with whole straps the drop analysis joins them at their
middles only and read 3.88% (run C10). Flat timing does not judge port
paths, whose budgets count from a mean clock arrival that the partitions'
registers move in a flat session. Weaknesses found so far are listed in
`doc/known_issues.rst`.
