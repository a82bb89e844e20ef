# Foamflower-BPD

Foamflower-BPD is the relay belief-propagation decoder cluster of a quantum
computer's decoding ASIC, in ASAP7 at 1.06 GHz (941 ps). Eight copies of the
hardened partition `bpd_partition` each decode one check type of one
[[144,12,12]] bivariate-bicycle code module over a sliding window of six
syndrome rounds. The top, `bpd_cluster`, distributes syndromes from a 64-bit
AXI4-Stream input, merges corrections onto a 64-bit AXI4-Stream output,
holds the register-ring node and gates each partition's clock.

![final cluster layout](doc/images/bpd_cluster_final.png)

*The final cluster layout of run R5, drawn from its DEF by
`flow/common/picture.tcl` (`make build/bpd_cluster/final/bpd_cluster.png`);
the partition's is `doc/images/bpd_partition_final.png`.*

**Status: release 1.0, from commit 4771976.** One `make signoff` from a
fresh clone of that commit, run R5 (1 h 38 min at 8 threads), gave SIGNOFF
PASS at both levels (partition 29 checks, cluster 30), with the record
check judged against `runs/signoff.csv`, and every own check passed. The
sign-off command's release bars, run RL1 on R5's build, passed at both
levels (partition 30 checks, cluster 31), each planted fault of the own
checks turning its check from pass to fail (5 and 8 faults).
The hand-off views of both levels were built and read back on the same
build (run V1). Commits after 4771976 change the records, documents and
pictures, and add two checks outside sign-off that answer the cluster's
mutant survivors (runs RB1 and MP1); none changes what `make signoff` builds
or judges. The RTL is frozen at commit bd9cc07. The table comes from
R5 unless its row names another run; what is still open is under
[Open items](#open-items). See `runs/2026-12-24-clean-run-r5.rst`.

| target | limit | measured | run |
|---|---|---|---|
| core clock, SS 0.63 V 100 C | 941 ps | partition: setup +39.9 ps, hold +9.3 ps (FF); cluster: setup 0.0 ps (lockup latch borrowing), hold +14.4 ps (FF) | R5 |
| cluster setup margin without the lockup latches, SS | no negative slack | flat timing, func: +23.6 ps into flops, +47.3 ps into macro pins, +80.1 ps into ports; shift: +4,660.6, +9,106.3 and +5,149.8 ps; the cluster's sign-off gives its outputs +172.1 ps | R5 |
| lockup latch borrowing, SS | within each latch's open phase | func: the 8 chain-output latches borrow 31.0 to 44.2 ps and `scan_lockup_in4` 33.5 ps, of 457.4 to 477.9 ps; the other nine none; shift: none | R5 |
| flat timing, both levels | no negative slack on any path, ports included | pass at SS and FF in both modes; hold +9.4 ps at FF, +37.0 ps at SS | R5 |
| posterior loop | at most 10 cycles | 9 cycles | S1 |
| iteration | at most 82 cycles | 81 cycles | R5 |
| window, last syndrome beat to last correction beat | at most 2,550 cycles | 2,109 (partition bench), 2,175 (cluster bench) | R5 |
| size | partition about 38,000 cells, cluster about 320,000 (the specification's plan, corrected at first synthesis) | partition 38,156 cells synthesized (38,032 logic), 47,335 in the final layout; top 15,418 synthesized (15,214 logic), 23,301 in the final layout; 319,470 logic cells over both levels; 96 SRAMs (12 a partition) | R5 |
| die area | partition at most 20,200 um2, cluster at most 264,000 um2 | 20,017 um2 (141.48 um square); 261,705 um2 (874.8 x 299.16 um box of the L) | R5 |
| partition utilization | 53% | 52.3% at the floorplan, where the specification sizes the core; 58.4% routed | R5 |
| channels between partitions | at most 12 um | 11.88 um between the rows, 4.30 to 4.34 um in a row | R5 |
| spine stages against their partition's registers | within 60 ps | 47.9 ps at SS, 30.6 ps at FF | R5 |
| routing layers | partition M6, top M7, M8-M9 power | as stated; no router marker, and sign-off's routing and drc checks pass at both levels | R5 |
| SLVT share | at most 28% of cells | 20.4% (partition), 1.2% (cluster) | R5 |
| idle standard-cell power | at most 15% of full load | 3.0% (partition), 11.2% (cluster) | R5 |
| typical-load standard-cell power | at most 45% of full load | 24.1% (partition), 28.0% (cluster) | R5 |
| static IR drop at 1.25 x full load | at most 3% per rail, summed | 1.82% (VDD) and 2.04% (VSS), from partition 0.61% / 0.73% and cluster 0.84% / 0.90% at full load | R5 |
| grid vias under the partitions' supply pins | one at every M7 crossing | 5,200 of 5,200 | R5 |
| scan shift through every chain | no lost or flipped bit | pass: 7 partition chains of 1,243 to 1,244 flops, 8 top chains of 8,944 to 9,740 | R5 |
| control outputs after reset | never unknown | pass at both levels | R5 |
| mutants | 26 of 30 and 14 of 20 | partition 30/30 and 20/20, cluster 30/30 and 17/20 | R5 |
| the cluster's three survivors | answered by a better test | the long ROUNDS bench fails on mutant 97 and passes on the RTL; partition properties under which mutants 101 and 104 change no output are proved | RB1, MP1 |
| hand-off views | read back, model within 10 ps of the layout | pass at both levels and all three corners; largest port gap 2.8 ps (partition), 7.5 ps (cluster) | V1 |
| sign-off | SIGNOFF PASS at both levels | partition: PASS (29 checks); cluster: PASS (30 checks) | R5 |
| release bars | SIGNOFF PASS with `--release` at both levels | partition: PASS (30 checks, 5 of 5 faults caught); cluster: PASS (31 checks, 8 of 8) | RL1 |

Power ratios come from the final netlists with the testbench's `idle`,
`typical` and `workload` runs, standard cells only. Timing, power and drop
that involve the memories rest on their typical-only views and the
specification's per-access power, so they are estimates; see
`doc/power_ir.rst`. Flat timing reads both final netlists with each
partition copy's own parasitics, with the port budgets counted from the
mean clock arrival of the top's own registers.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | Verilog RTL, one module per file |
| `tb/` | the two self-checking testbenches, the gate-level scan and reset benches (`tb/gate/`), and simulation models of the macros and the clock gate cell |
| `model/` | reference model, case generator, schedule check |
| `tests/cases/` | bench cases written by `model/gen_cases.py` |
| `tests/` | also the long ROUNDS bench, the partition properties of the mutant proofs, and the planted faults of the own checks |
| `constraints/` | SDC by level and mode |
| `flow/` | floorplan, power grid, scan, placement, clock tree, routing, repair and final scripts by level |
| `scripts/` | the own checks: scan shift, reset, flat timing, layout targets, power ratios, summed drop, bump feed points, floorplan check, the ROUNDS bench runner and the mutant proofs |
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
    make rounds-bench    # the long ROUNDS bench on the RTL and on its mutant (about 1 h)
    make mutant-proofs   # the partition properties behind two mutants (about 35 min)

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

`signoff/pending` is empty. Release 1.0 closes the sign-off of both levels
(run R5), the release bars (run RL1) and the hand-off views (run V1). What
stays open is known and listed, with its reasons, in
`doc/known_issues.rst`; the main items are:

- The memories have typical-only views, so every timing, power and drop
  figure that involves them is an estimate (`doc/power_ir.rst`).
- The cluster's drop rests on the partition LEF listing each supply strap
  as 13 pieces, close to one top M7 pitch, with a via stack at each of the
  5,200 crossings (all present in R5); with whole straps the drop analysis
  joins them at their middles only and read 3.88% (run C10).
- Three control mutants of the cluster survive sign-off's draw (17 of 20
  caught against a bar of 14). A long bench outside sign-off catches one
  (RB1), and two partition properties, proved on the RTL from any start
  state after reset, show that the other two change no output (MP1); sign-off does not
  count these answers, and neither check is part of `make ci`.
- A partition with decoding turned off stops the whole cluster's syndrome
  stream once its round store is full (Foamflower-BPD interface, Partition
  registers).
- Hold across the levels is thin at FF (+9.4 ps flat, +14.4 ps in the
  cluster's sign-off), and the scan lockup latches borrow up to 44.2 ps in
  mission mode, which shows as 0.0 ps of setup slack at the cluster.
- No scan capture pattern has been run; the shift is simulated without
  timing.
