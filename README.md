# Foamflower-BPD

Foamflower-BPD is the relay belief-propagation decoder cluster of a quantum
computer's decoding ASIC, in ASAP7 at 1.06 GHz (941 ps). Eight copies of the
hardened partition `bpd_partition` each decode one check type of one
[[144,12,12]] bivariate-bicycle code module over a sliding window of six
syndrome rounds. The top, `bpd_cluster`, distributes syndromes from a 64-bit
AXI4-Stream input, merges corrections onto a 64-bit AXI4-Stream output,
holds the register-ring node and gates each partition's clock.

![final cluster layout](doc/images/bpd_cluster_final.png)

**Status: not signed off.** The partition passed its whole sign-off run
(P5, SIGNOFF PASS). The cluster is routed to GDS with its eight copies, and
its whole sign-off run C10 gave SIGNOFF FAIL with 27 checks passing: the
levels check found no partition run on the current stream of the
partition's GDS (the layout is the same as P5's, the file is not), and the
drop rows are open with a tool reason, because the analysis feeds each
partition copy's current into one node. The RTL is frozen at commit
bd9cc07. Every figure names the run that made it; see `runs/`.

| target | limit | measured | run |
|---|---|---|---|
| core clock, SS 0.63 V 100 C | 941 ps | partition: setup +39.9 ps, hold +9.3 ps; cluster: setup 0.0 ps (lockup time borrowing only), hold +4.0 ps (both sign-off) | P5, C10 |
| flat timing, both levels | no negative slack off the ports | pass at SS and FF in both modes; hold +9.4 ps at FF; port paths, counted from a flat mean, down to -1.2 ps | C9 |
| posterior loop | at most 10 cycles | 9 cycles | S1 |
| iteration | at most 82 cycles | 81 cycles | P5 |
| window, last syndrome beat to last correction beat | at most 2,550 cycles | 2,109 | P5 |
| partition utilization | 53% | 52.3% at the floorplan, where the specification sizes the core; 58.4% routed | P5 |
| channels between partitions | at most 12 um | 11.88 um between the rows, 4.30 to 4.34 um in a row | C9 |
| routing layers | partition M6, top M7, M8-M9 power | as stated; sign-off's routing and drc checks pass at both levels | P5, C10 |
| SLVT share | at most 28% of cells | 20.4% (partition), 1.2% (cluster) | P5, C9 |
| idle standard-cell power | at most 15% of full load | 3.0% (partition), 11.2% (cluster) | P5, C9 |
| typical-load standard-cell power | at most 45% of full load | 24.1% (partition), 28.0% (cluster) | P5, C9 |
| static IR drop at 1.25 x full load | at most 3% per rail, summed | not met on the command's figures (cluster 3.88% / 3.71% at the copies' centres, a tool fault); with the top's own cells (1.45%) the sum is 2.58% (VDD) and 2.73% (VSS) | P5, C10 |
| scan shift through every chain | no lost or flipped bit | pass: 7 partition chains of 1,243 to 1,244 flops, 8 top chains of 8,969 to 9,695 | P5, C8 |
| control outputs after reset | never unknown | pass at both levels | P5, C8 |
| sign-off | SIGNOFF PASS at both levels | partition: PASS; cluster: FAIL (levels), ir open | P5, C10 |

Power ratios come from the final netlists with the testbench's `idle`,
`typical` and `workload` runs, standard cells only. The cluster's were
measured on run C9, whose layout differs from C10's only in a few moved
registers and clock buffers. Timing, power and drop that involve the memories rest
on their typical-only views and the specification's per-access power, so
they are estimates.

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
    make final-bpd_cluster views-bpd_partition   # the hand-off views and layouts
    make gatesim flat-timing layout-targets      # own checks on the final layouts

The test command is `make ci`. Set `THREADS` to pin the thread count of the
layout tools (8 by default): every layout stage's content stamp includes it,
and runs repeat exactly only at a fixed count. The own checks take
`CHECK_THREADS` instead.

The hand-off views are in `build/bpd_partition/views/` (GDS, LEF, Liberty
at SS, TT and FF, each written in a session of its own, netlist, SPEF and
SDC) and `build/bpd_cluster/final/` (GDS with the partitions' layouts,
DEF, netlist, SPEF; the SDC is `constraints/bpd_cluster/`).

## Open items

Every miss stands in `signoff/pending` with its figure. Next: a partition
sign-off run on the current stream of its GDS, then the cluster's whole
run again. The sign-off command's drop analysis feeds each partition
copy's current into one node, so the cluster's drop rows stay open with a
tool reason; `scripts/top_cell_drop.py` stands in, reading the same
analysis's voltages at the top's own cells (1.45% against 1.6%). Flat
timing does not judge port paths, whose budgets count from a mean clock
arrival that the partitions' registers move in a flat session. Weaknesses found
so far are listed in `doc/known_issues.rst`.
