# Foamflower-BPD

Foamflower-BPD is the relay belief-propagation decoder cluster of a quantum
computer's decoding ASIC, in ASAP7 at 1.06 GHz (941 ps). Eight copies of the
hardened partition `bpd_partition` each decode one check type of one
[[144,12,12]] bivariate-bicycle code module over a sliding window of six
syndrome rounds. The top, `bpd_cluster`, distributes syndromes from a 64-bit
AXI4-Stream input, merges corrections onto a 64-bit AXI4-Stream output,
holds the register-ring node and gates each partition's clock.

![final cluster layout](doc/images/bpd_cluster_ports_final.png)

*Release 1.4's final cluster layout of run R10, drawn from its DEF by
`flow/common/picture.tcl` (`make ports-doc-pictures`); release 1.1's is
`doc/images/bpd_cluster_final.png` (run R6) and the partition's
`doc/images/bpd_partition_final.png`.*

**Status: release 1.4, from commit 58aa67a.** Release 1.4 mends the
stream and ring ports at reset entry: `s_axis_syn_tready`,
`m_axis_cor_tvalid` and `ring_out_valid` are each gated with the
synchronized reset of the logic behind them, so each is low from the
second edge at which its reset pin is low (Foamflower-BPD interface,
Resets). The cluster's shift-mode constraints now give both clocks as one
10 ns tester clock, so chain 0's two hops between the ring and core clocks
are timed for setup and hold. The partition is release 1.3's. The cluster
is a new run of release 1.1's top scripts from the mended RTL, with its 22
spare groups placed again (`ports.mk`), because the mend, tried first in
metal on release 1.3's top spares, missed the budget of
`s_axis_syn_tready` by 278.9 ps; the cluster keeps release 1.3's outline,
ports and pins. One `make signoff` from a fresh clone of commit 58aa67a,
with `build/` linked to an empty folder, run R10 (19,180 s at 8
threads, with other runs beside it), rebuilt releases 1.1 to 1.4 to GDS and gave SIGNOFF PASS for all
seven configurations, three at a time: release 1.1's partition
(27 checks) and cluster (28), release 1.2's (28, 29), release 1.3's (28,
29) and release 1.4's `bpd_cluster_ports` (29), and all 30 own checks of
the four releases passed. The lock check had nothing to compare in R10's
clone, which lay apart from the specification's lock; `signoff lock`
passes in the working checkout. The
cluster configurations of releases 1.1 to 1.3 were signed off again
because they share the changed shift-mode SDC. The sign-off command's
release bars on `bpd_cluster_ports` (run RL6, on R10's build) had not
ended when this README was written, so they are not claimed. Release 1.4's hand-off set is
`build/spares/bpd_partition/views/` (release 1.3's partition) and
`build/ports/bpd_cluster/views/` (`doc/integration.rst`); `make views`
built every release's set on the same build and each view was read back
(run V6). Commits after 58aa67a change only the records, documents,
pictures and their rules, the views target, the tools page and the
release 1.4 rules of the long ROUNDS bench. Release 1.4's figures are in
`runs/2026-12-26-release-1-4-ports.rst`; the table gives release 1.4's
rows first and release 1.1's from R6 unless a row names another run.
What is still open is under [Open items](#open-items). The metal try's
scripts (`metal.mk`, `flow/bpd_cluster/metal.tcl`) stay in the tree,
outside the sign-off and CI, and run from commit d3585f3 on with
`make metal-try`. Release 1.3 (commit 29cf61b, runs R9, RL5 and V5),
release 1.2 (commit 1712020, runs R8, RL4 and V4), release 1.1 (commit
61d3ae4, runs R6, RL2 and V2) and release 1.0 (commit 4771976, runs R5,
RL1 and V1) are recorded in `runs/`.

| target | limit | measured | run |
|---|---|---|---|
| ports at reset entry (release 1.4) | `s_axis_syn_tready` and `m_axis_cor_tvalid` low from the second `core_clk` edge with `core_rst_n` low, `ring_out_valid` from the second `ring_clk` edge with `ring_rst_n` low | the cluster bench's `resets` test samples the ports ahead of E2 to E42 and R2 to R4 and passes; with release 1.2's RTL it fails with 3 errors | R10, B2 |
| chain 0's hops in shift mode (release 1.4) | setup and hold met at SS and FF, both clocks one tester clock | ring to core: setup 5.219 ns, hold 4.377 ns; core to ring: setup 3.925 ns, hold 5.444 ns (worst of SS and FF) | R10 |
| core clock, release 1.4's cluster | 941 ps | setup 0.0 ps (lockup latch borrowing), hold +14.6 ps (FF); the three mended ports +156.4, +200.8 and +5,072.8 ps at SS | R10 |
| release 1.4's cluster against release 1.3's | the same outline, ports, pins and pin order | frozen check passes (outline, ports, pins and pin order kept); 2,513 cells added, 3,457 removed, 21,335 moved inside | R10 |
| flat timing, release 1.4 | no negative slack on any path, ports included | pass at SS and FF in both modes; setup +15.1 ps into flops, +34.8 ps into macro pins, +64.3 ps into ports at SS; hold +10.3 ps at FF; the chain output latches borrow 27.1 to 72.7 ps in mission mode | R10 |
| standard-cell power, release 1.4's cluster | idle at most 15%, typical at most 45% of full load | idle 11.7%, typical 28.3%; sign-off power 552.438 mW at full load | R10 |
| static IR drop at 1.25 x full load, release 1.4 | at most 3% per rail, summed | 1.92% (VDD) and 1.76% (VSS), from partition 0.58% / 0.54% and cluster 0.96% / 0.87% at full load | R10 |
| scan shift and reset, release 1.4 | no lost or flipped bit; no unknown control output after reset | pass: 8 top chains of 8,848 to 9,778 cycles; the reset simulation finds the three mended ports low in reset | R10 |
| spare groups, release 1.4's top | as release 1.3's | 242 cells in 22 groups (1.01% of 23,858 placed cells), farthest register 26.3 um from a spare flop; every group complete, tied and open | R10 |
| sign-off, release 1.4 | SIGNOFF PASS for the configurations of releases 1.1 to 1.4 in one run | all seven pass (27, 28, 28, 29, 28, 29, 29 checks); all 30 own checks pass | R10 |
| release bars, release 1.4 | SIGNOFF PASS with `--release` for `bpd_cluster_ports` | not claimed: the run had not ended when this README was written | RL6 |
| hand-off views, release 1.4 | read back, model within 10 ps of the layout | every release's views written and read back on R10's build, 56 sessions pass; release 1.4's cluster model within 7.2 ps of its layout at every port; its LEF equals release 1.3's | V6 |
| core clock, SS 0.63 V 100 C | 941 ps | partition: setup +43.0 ps, hold +10.0 ps (FF); cluster: setup 0.0 ps (lockup latch borrowing), hold +11.7 ps (FF) | R6 |
| cluster setup margin without the lockup latches, SS | no negative slack | flat timing, func: +13.0 ps into flops, +34.8 ps into macro pins, +90.5 ps into ports; shift: +4,750.0, +9,093.8 and +5,167.1 ps; the cluster's sign-off gives its outputs +193.8 ps | R6 |
| lockup latch borrowing, SS | within each latch's open phase | func: the 8 chain-output latches borrow 22.6 to 76.4 ps, `scan_lockup_in0` 32.9 ps and `scan_lockup_in3` 27.3 ps, of 447.3 to 485.7 ps; the other eight none; shift: none | R6 |
| flat timing, both levels | no negative slack on any path, ports included | pass at SS and FF in both modes; hold +10.3 ps at FF, +34.8 ps at SS | R6 |
| posterior loop | at most 10 cycles | 9 cycles | S1 |
| iteration | at most 82 cycles | 81 cycles | R6 |
| window, last syndrome beat to last correction beat | at most 2,550 cycles | 2,109 (partition bench), 2,175 (cluster bench) | R6 |
| size | partition about 38,000 cells, cluster about 320,000 (the specification's plan, corrected at first synthesis) | partition 38,289 cells synthesized (38,148 logic), 47,708 in the final layout; top 15,418 synthesized (15,214 logic), 24,560 in the final layout; 320,398 logic cells over both levels; 96 SRAMs (12 a partition) | R6 |
| die area | partition at most 20,200 um2, cluster at most 264,000 um2 | 20,017 um2 (141.48 um square); 261,705 um2 (874.8 x 299.16 um box of the L) | R6 |
| partition utilization | 53% | 52.4% at the floorplan, where the specification sizes the core; 58.4% routed | R6 |
| channels between partitions | at most 12 um | 11.88 um between the rows, 4.30 to 4.34 um in a row | R6 |
| spine stages against their partition's registers | within 60 ps | 31.1 ps at SS, 21.1 ps at FF | R6 |
| routing layers | partition M6, top M7, M8-M9 power | as stated; no router marker, and sign-off's routing and drc checks pass at both levels | R6 |
| SLVT share | at most 28% of cells | 20.3% (partition), 1.9% (cluster) | R6 |
| idle standard-cell power | at most 15% of full load | 3.3% (partition), 11.4% (cluster) | R6 |
| typical-load standard-cell power | at most 45% of full load | 24.2% (partition), 28.1% (cluster) | R6 |
| static IR drop at 1.25 x full load | at most 3% per rail, summed | 1.76% (VDD) and 1.80% (VSS), from partition 0.58% / 0.54% and cluster 0.83% / 0.90% at full load | R6 |
| grid vias under the partitions' supply pins | one at every M7 crossing | 5,200 of 5,200 | R6 |
| scan shift through every chain | no lost or flipped bit | pass: 7 partition chains of 1,243 to 1,244 flops, 8 top chains of 8,960 to 9,770 cycles | R6 |
| control outputs after reset | never unknown | pass at both levels | R6 |
| mutants | 26 of 30 and 14 of 20 | partition 30/30 and 20/20, cluster 30/30 and 17/20 | R6 |
| the cluster's three survivors | answered by a better test | the long ROUNDS bench fails on mutant 96 and passes on the RTL (RB2; on release 1.2's RTL RB3); the partition properties under which mutants 100 and 104 change no output are proved, the one behind 104 with lemmas that make it inductive (MP3; on release 1.2's RTL MP4) | RB2, RB3, MP3, MP4 |
| UNSOLVED (release 1.2) | counts unsolved windows, read at both levels | the partition bench reads it against the model after every window, across a skip, around a core reset in mid-window, at the edge that writes the result, and after a write at its counting edge; the cluster bench over the ring in all eight partitions, and right after a core reset ends; each check failed on a bad counter | R9 |
| spare groups (release 1.3) | about 1% of each level's placed cells; every partition register within 25 um, every top register within 60 um of a spare flop | partition 484 cells in 44 groups (1.00%), farthest register 15.4 um; top 242 in 22 (0.98%), 25.7 um; every group complete, tied and open; a deleted group fails the check | R9 |
| spare insertion (release 1.3) | no cell removed, resized or moved; at most 200 nets rerouted; setup and hold within 2 ps of release 1.2's | partition 484 added, 84 rerouted; top 242 added, 87 rerouted; none removed, resized or moved; slack within 0.01 ps at both levels | R9 |
| sign-off, release 1.3 | SIGNOFF PASS for the configurations of releases 1.1, 1.2 and 1.3 in one run | all six pass (28, 29, 29, 30, 29, 30 checks); all 24 own checks pass | R9 |
| release bars, release 1.3 | SIGNOFF PASS with `--release` for the spares' configurations | partition: PASS (31 checks, 5 of 5 faults caught); cluster: PASS (32 checks, 8 of 8) | RL5 |
| hand-off views, release 1.3 | read back, model within 10 ps of the layout | 42 sessions of the three releases pass; release 1.3's largest port gap 3.9 ps; both LEF abstracts equal release 1.2's | V5 |
| ECO goals (release 1.2) | partition: at most 600 cells added, 200 removed, none resized or moved, 1,500 nets rerouted, setup and hold within 5 ps of release 1.1's | 413 added, 113 removed, 0 resized, 0 moved, 768 nets rerouted; setup +43.0 ps, hold +10.0 ps; cluster: nothing added, removed or resized, DEF unchanged | R8 |
| a partition out of service | the others' stream goes on | the partition bench's `skip`, `skip_burst` and `fold_burst` tests and the cluster bench's `skip` test pass | R6 |
| hand-off views | read back, model within 10 ps of the layout | pass at both levels and all three corners; largest port gap 3.9 ps (partition), 3.4 ps (cluster) | V2 |
| sign-off, release 1.2 | SIGNOFF PASS for every configuration | bpd_partition 28, bpd_cluster 29, bpd_partition_eco 29, bpd_cluster_eco 30 checks; all 17 own checks pass | R8 |
| release bars, release 1.2 | SIGNOFF PASS with `--release` for the ECO's configurations | partition: PASS (31 checks, 4 of 4 faults caught); cluster: PASS (32 checks, 8 of 8) | RL4 |
| sign-off | SIGNOFF PASS at both levels | partition: PASS (28 checks); cluster: PASS (29 checks); the record written, not compared | R6 |
| release bars | SIGNOFF PASS with `--release` at both levels | partition: PASS (30 checks, 5 of 5 faults caught); cluster: PASS (31 checks, 8 of 8) | RL2 |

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
| `flow/` | floorplan, power grid, scan, placement, clock tree, routing, repair and final scripts by level, release 1.3's spares stage (`spares.tcl`, `spares_final.tcl`, driven by `spares.mk`), and the metal try of release 1.4's mend (`metal.tcl`, `metal.mk`); release 1.4's new run of the cluster takes release 1.1's scripts through `ports.mk` |
| `scripts/` | the own checks: scan shift, reset, flat timing, layout targets, power ratios, summed drop, bump feed points, floorplan check, the ROUNDS bench runner and the mutant proofs |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools; see `tools/README.rst` |
| `signoff/` | sign-off configurations, locked limits, the bump feed points and the pending list |
| `designs/` | design descriptions read by the sign-off command; the `_eco` ones name release 1.2's patched sources, `_ports` release 1.4's |
| `eco/` | release 1.2's change to release 1.1's RTL and benches, and release 1.4's to release 1.2's, as patches that the build applies to copies (`eco.mk`, `ports.mk`) |
| `doc/` | specification, interface, design review, known issues |
| `runs/` | run table, run records and the recorded sign-off figures |

## Building and testing

You need the installed tools that `tools/README.rst` lists and the
sign-off command `signoff`, which is the project's sign-off.

    make ci              # the continuous-integration checks (the test command)
    make signoff         # both levels to GDS, release 1.2's ECO and release 1.3's spares on
                         # them, release 1.4's new run of the cluster, sign-off of the seven
                         # configurations side by side, then the own checks (RELEASE_1_1=0
                         # leaves release 1.1's out)
    make release         # the release bars of every configuration, after make signoff
                         # (RELEASE_CONFIGS=bpd_cluster_ports for release 1.4's)
    make views           # the hand-off views of both levels, of releases 1.1 to 1.4
    make views-check     # each of release 1.1's views read back in a fresh session
    make views-check-eco # each of release 1.2's views read back
    make views-check-spares          # each of release 1.3's views read back
    make views-check-ports           # each of release 1.4's views read back
    make eco-layouts equiv-eco       # release 1.2's ECO to GDS, and its equivalence with the patched RTL
    make spares-layouts spares-equiv # release 1.3's spares to GDS, and the spared partition's equivalence
    make spares-pictures # the spared partition, and the spares alone at both levels
    make ports-layouts ports-pictures   # release 1.4's cluster to GDS, and its pictures
    make metal-try       # the mend tried in metal on release 1.3's cluster (not released)
    make gatesim flat-timing layout-targets grid-vias   # own checks on the final layouts
    make rounds-bench    # the long ROUNDS bench on the RTL and on its mutant (about 1 h)
    make mutant-proofs   # the partition properties behind two mutants (about 30 min)
    make rounds-bench-eco mutant-proofs-eco   # the same two on release 1.2's patched RTL
    make rounds-bench-ports                   # the long ROUNDS bench on release 1.4's RTL

The test command is `make ci`. Set `THREADS` to pin the thread count of the
layout tools (8 by default): every layout stage's content stamp includes it,
and runs repeat exactly only at a fixed count. The own checks take
`CHECK_THREADS` instead. `make signoff` keeps each step's log and result in
`build/signoff_steps/`.

`make views` writes release 1.1's hand-off set of each level to
`build/NAME/views/`, release 1.2's, from the ECO'd partition and the
cluster around it, to `build/eco/NAME/views/`, release 1.3's, with the
spare groups, to `build/spares/NAME/views/`, and release 1.4's cluster to
`build/ports/bpd_cluster/views/`, with release 1.3's partition. Each set holds
the GDS (the cluster's with the eight partition copies), the LEF abstract,
Liberty models at SS, TT and FF, each written in a session of its own, the
final netlist, the SPEF of the kit's one extraction corner and the SDC of
each mode. The SDC files source the sign-off command's helper
`/opt/signoff/sdc.tcl` for their port budgets. `doc/integration.rst` tells
how to place the cluster and read its views, and `doc/power_ir.rst` gives
its power and drop.

## Open items

`signoff/pending` is empty. Release 1.4 closes the port mend at reset
entry and the timing of chain 0's hops in shift mode, with the sign-off
of all seven configurations of releases 1.1 to 1.4 in one run (R10) and
the views of every release (run V6); the release bars of
`bpd_cluster_ports` (run RL6) are not yet claimed. CI runs the function checks of each distinct RTL once:
release 1.1's two configurations, release 1.2's two and release 1.4's
cluster; release 1.3 has release 1.2's RTL and benches. `.ci/run` on a
fresh clone of commit b41222f, with an empty `HOME`, passed 14 of 14 steps
in 2,004 s (run CI7), with the release run RL6 beside it; the longest step
is the function checks of release 1.2's partition (2,003 s). An earlier
run beside R10's sign-off (CI6) failed the placed partition's equivalence
check, which ran out of its 900 s budget on the loaded machine; in CI7 it
took 44 s. What stays open is known and
listed, with its reasons, in `doc/known_issues.rst`; the main items are:

- No metal-only change has used the spares. Release 1.4's mend, tried in
  metal on release 1.3's top spares, missed the budget of
  `s_axis_syn_tready` by 278.9 ps, so release 1.4's cluster is a new
  layout and needs a full mask set of the top; the partition's masks are
  release 1.3's. Adding the spares in release 1.3 took the base layers
  where filler stood, so release 1.3 needed a full mask set as well.
- R10 ran in a clone where the lock check had nothing to compare, so each
  configuration's count of checks is one below R9's; `signoff lock`
  passes in the working checkout on the same files.
- The port checks at reset entry drop each reset at one phase between two
  edges and in one traffic state; other phases and states rest on the
  RTL's gating.
- The structure check reports nothing of the spares, so their
  configurations list no allowance for their tied inputs and open outputs
  (both kinds were tried and failed as matching no finding).
- UNSOLVED's wrap from 0xFFFFFFFF to 0 is not tested, the read after a
  core reset runs at one phase of the two clocks only, and the counting
  edge in the write test is taken from the interface's rule, not seen
  inside the partition.
- The top's VDD drop reads 0.03 points lower with the spares (0.792%
  against 0.823% in R9) on an unchanged grid and load; the cause has not
  been traced.
- The first release run of the spares' cluster failed its levels check
  because it ran beside its partition's release run, which empties the
  report that the check reads; it passed alone, and `make release` now
  orders them (e4a5c95). In `make signoff`, own checks can take job slots
  ahead of a cluster's sign-off, which lengthened R9.
- The ECO'd cluster's frozen check starts from release 1.1's netlist,
  because the sign-off command refuses a start equal to the final layout
  and the ECO leaves the cluster's DEF byte for byte as it was. The own
  check `eco-cluster-layout`, which compares the two DEFs, stands in for
  places, wires, pins and outline.
- The memories have typical-only views, so every timing, power and drop
  figure that involves them is an estimate (`doc/power_ir.rst`).
- The cluster's drop rests on the partition LEF listing each supply strap
  as 13 pieces, close to one top M7 pitch, with a via stack at each of the
  5,200 crossings (all present in R6); with whole straps the drop analysis
  joins them at their middles only and read 3.88% (run C10).
- Three control mutants of the cluster survive sign-off's draw (17 of 20
  caught against a bar of 14), in release 1.1, in releases 1.2 and 1.3,
  which share their RTL, and in release 1.4. A long
  bench outside sign-off catches one (RB2, RB3, RB4), and partition properties,
  proved on the RTL from any start state after reset, show that the other
  two change no output (MP3, MP4; release 1.4's partition RTL is release
  1.2's, file for file). Mutant 104's property, undecided on
  release 1.1's RTL in run MP2, is proved with eleven lemmas on the relay's
  row pipe in 10 s. The step from each property to its mutant is an
  argument read from the RTL, sign-off does not count these answers, and
  neither check is part of `make ci`.
- Hold across the levels is thin at FF (+10.3 ps flat, +11.7 ps in the
  cluster's sign-off), and the scan lockup latches borrow up to 76.4 ps in
  mission mode, which shows as 0.0 ps of setup slack at the cluster.
- No scan capture pattern has been run; the shift is simulated without
  timing.
