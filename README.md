# Foamflower-BPD

Foamflower-BPD is the relay belief-propagation decoder cluster of a quantum
computer's decoding ASIC, in ASAP7 at 1.06 GHz (941 ps). Eight copies of the
hardened partition `bpd_partition` each decode one check type of one
[[144,12,12]] bivariate-bicycle code module over a sliding window of six
syndrome rounds. The top, `bpd_cluster`, distributes syndromes from a 64-bit
AXI4-Stream input, merges corrections onto a 64-bit AXI4-Stream output,
holds the register-ring node and gates each partition's clock.

![placed cluster](doc/images/bpd_cluster_placed.png)

**Status: not signed off.** Both levels are synthesized at full size and
placed on their floorplans at 941 ps. The partition is routed to GDS and
has had a whole sign-off run, which fails on IR drop and the missing run
record; the cluster is routed with timing, slew and router
misses. The figures below come from the run named in each row; see
`runs/`.

| target | limit | measured | run |
|---|---|---|---|
| core clock, SS 0.63 V 100 C | 941 ps | partition routed: setup +33.6 ps, hold +10.2 ps (sign-off); cluster routed: setup -647 ps | P3, C3 |
| posterior loop | at most 10 cycles | 9 cycles | S1 |
| iteration | at most 82 cycles | 81 cycles | partition bench `workload` |
| window, last syndrome beat to last correction beat | at most 2,550 cycles | 2,109 (partition), 2,175 (cluster) | benches `workload` |
| partition utilization | 53% | 54.8% at placement, 58.4% routed | P2, P3 |
| channels between partitions | at most 12 um | 11.88 um between rows | C2 |
| routing layers | partition M6, top M7, M8-M9 power | partition routed to M6, cluster to M7 | P3, C3 |
| SLVT share | at most 28% of cells | 18.4% (partition), 0.2% (cluster) | P2, C2 |
| partition cells | 52,000 setting | 38,168 synthesized | P2 |
| idle power | at most 15% of full load | not measured | |
| typical-load power | at most 45% of full load | not measured | |
| static IR drop at 1.25 x full load | at most 3% per rail | partition alone 1.06% at the workload's power against its 0.8% share; sum not measured | P3 |
| sign-off | SIGNOFF PASS at both levels | partition: FAIL on IR drop and the missing record (DRC passed after a re-stream); cluster: not run whole | P3 |

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | Verilog RTL, one module per file |
| `tb/` | the two self-checking testbenches and simulation models of the macros and the clock gate cell |
| `model/` | reference model, case generator, schedule check |
| `tests/cases/` | bench cases written by `model/gen_cases.py` |
| `constraints/` | SDC by level and mode |
| `flow/` | floorplan, power grid, scan and placement scripts by level |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools; see `tools/README.rst` |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `designs/` | design descriptions read by the sign-off command |
| `doc/` | specification, interface, design review |
| `runs/` | run table and run records |

## Building and testing

You need the installed tools that `tools/README.rst` lists and the
sign-off command `signoff`, which is the project's sign-off.

    make ci              # the continuous-integration checks (the test command)
    make bench           # sign-off bench check of both levels
    make model           # model self-tests and the schedule check
    make place           # synthesis, floorplan and placement of both levels
    make check-floorplan # floorplan and scan targets on the placed levels

The test command is `make ci`. Set `THREADS` to pin the thread count of the
layout tools (8 by default); runs repeat exactly only at a fixed count.

## Open items

Every miss stands in `signoff/pending` with its figure. Not run yet, and
so not met: the cluster's whole sign-off run and GDS, the power ratios,
the summed IR drop, the scan shift simulation, the four-state reset
simulation and flat timing across the hierarchy. These own checks have no
script yet. Weaknesses found so far are listed in `doc/known_issues.rst`.
RTL freeze is not declared.
