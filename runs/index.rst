Runs
====

One row per run that decided something. Setup figures are at the SS corner
with 5% OCV and the specified uncertainty; at placement the clocks are
ideal and wires estimated. Hold, overflow and DRC are given once the stage
that measures them has run.

``signoff.csv`` holds the recorded sign-off figures that the record check
compares a run with. It is generated: ``signoff run CONFIG --record``
writes it (last in run R6, through ``make signoff
SIGNOFF_FLAGS=--record``), and it is not edited by hand.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area
     - record
   * - S1
     - 75a5b9a
     - model
     - schedule check
     - 
     - 
     - 
     - 
     - 
     - 
     - ``2026-12-23-schedule-check.rst``
   * - P1
     - 5c2a3bb
     - bpd_partition
     - global placement
     - +8.7
     - 0
     - not run
     - not run
     - not run
     - 39,736 cells synthesized, 44,459 placed, 54.7%
     - ``2026-12-24-first-synthesis-and-placement.rst``
   * - C1
     - 5c2a3bb
     - bpd_cluster
     - global placement
     - +124.7
     - 0
     - not run
     - not run
     - not run
     - 15,329 own cells synthesized, 881.3 x 301.3 um
     - ``2026-12-24-first-synthesis-and-placement.rst``
   * - B1
     - 2b77826
     - bpd_cluster
     - bench
     - 
     - 
     - 
     - 
     - 
     - 
     - ``2026-12-24-ring-reset-refusal.rst``
   * - P2
     - bd9cc07
     - bpd_partition
     - global placement
     - -18.7
     - -263.9
     - not run
     - not run
     - not run
     - 38,168 cells synthesized, 42,986 placed, 54.8%
     - ``2026-12-24-first-synthesis-and-placement.rst``
   * - C2
     - bd9cc07
     - bpd_cluster
     - global placement
     - +92.5
     - 0
     - not run
     - not run
     - not run
     - 15,437 own cells synthesized, 871.6 x 298.1 um
     - ``2026-12-24-first-synthesis-and-placement.rst``
   * - P3
     - bd9cc07
     - bpd_partition
     - routed, whole sign-off run
     - +33.6
     - 0
     - +10.2 (FF)
     - 0
     - 86 (deck), 0 (router)
     - 47,335 cells placed, 58.4%, 141.48 um square
     - ``2026-12-24-partition-first-signoff.rst``
   * - C3
     - d296304
     - bpd_cluster
     - detailed route
     - -647.4
     - -5,577
     - +3.6 (FF)
     - 0
     - 134 (router)
     - 21,002 own cells
     - ``2026-12-24-cluster-first-route.rst``
   * - P5
     - 426e20a
     - bpd_partition
     - GDS, whole sign-off run: PASS
     - +39.9
     - 0
     - +9.3 (FF)
     - 0
     - 0
     - 47,335 cells placed, 58.4%, 141.48 um square
     - ``2026-12-24-partition-signoff-pass.rst``
   * - C4
     - cda71f6
     - bpd_cluster
     - GDS; routing, grid, macros and placement checks
     - +11.8
     - 0
     - +11.5 (FF)
     - 0
     - 134 (router), 0 (sign-off)
     - 22,268 own cells
     - ``2026-12-24-cluster-to-gds.rst``
   * - C5
     - working tree, in 2e9b0c3
     - bpd_cluster
     - GDS
     - 0.0 (latch)
     - 0
     - +11.8 (FF)
     - 0
     - 134 (router)
     - 30 clock delay buffers
     - ``2026-12-24-cluster-to-gds.rst``
   * - C6
     - working tree, reverted
     - bpd_cluster
     - GDS
     - -162.1
     - -11,354
     - +11.9 (FF)
     - 0
     - 134 (router)
     - discarded
     - ``2026-12-24-cluster-to-gds.rst``
   * - C7
     - working tree, in 2e9b0c3
     - bpd_cluster
     - GDS, sign-off run stopped after 20 checks
     - 0.0 (latch)
     - 0
     - +11.8 (FF)
     - 0
     - 134 (router)
     - 22,424 own cells
     - ``2026-12-24-cluster-to-gds.rst``
   * - C8
     - 2e9b0c3
     - bpd_cluster
     - GDS, sign-off run stopped after 23 checks
     - 0.0 (latch)
     - 0
     - +10.6 (FF)
     - 0
     - 134 (router)
     - 22,883 own cells
     - ``2026-12-24-cluster-signoff.rst``
   * - C9
     - f0acee5
     - bpd_cluster
     - GDS, sign-off run stopped after 28 checks
     - 0.0 (latch)
     - 0
     - +10.7 (FF)
     - 0
     - 134 (router)
     - drop 3.88% (tool)
     - ``2026-12-24-cluster-signoff.rst``
   * - C10
     - 2bb4b04
     - bpd_cluster
     - GDS, whole sign-off run: FAIL (levels), ir open
     - 0.0 (latch)
     - 0
     - +4.0 (sign-off)
     - 0
     - 0 (sign-off drc)
     - 555.2 mW
     - ``2026-12-24-cluster-signoff.rst``
   * - P6
     - 439f8c3
     - bpd_partition
     - GDS without stream timestamps, whole sign-off run: PASS
     - +39.9
     - 0
     - +9.3 (FF)
     - 0
     - 0
     - 47,335 cells placed, 58.4%, 141.48 um square
     - ``2026-12-24-both-levels-pass.rst``
   * - C11
     - 439f8c3
     - bpd_cluster
     - GDS, partition LEF with split supply pins, whole sign-off run: PASS
     - 0.0 (latch)
     - 0
     - +4.0 (sign-off)
     - 0
     - 0 (sign-off drc)
     - 555.2 mW, drop 0.83% / 0.92%
     - ``2026-12-24-both-levels-pass.rst``
   * - C12
     - b2371fe
     - bpd_cluster
     - syndrome pins inside the notch's edge, whole sign-off run: PASS
     - 0.0 (latch)
     - 0
     - +2.9 (sign-off)
     - 0
     - 0 (router and sign-off drc)
     - 555.1 mW, wire 319,492 um
     - ``2026-12-24-closure.rst``
   * - R1
     - 5f50e82
     - both
     - clean make signoff: partition PASS (29 checks), layout targets FAIL (spine stages 73.3 ps), stopped
     - +39.9 / 0.0
     - 0
     - +9.3 / not judged
     - 0
     - 0
     - spine stages 73.3 ps against 60
     - ``2026-12-24-closure.rst``
   * - R3
     - f025bf8
     - both
     - clean make signoff: partition PASS (29 checks), cluster FAIL (slack: hold -0.6 ps at one port path, FF), every own check passed
     - +39.9 / 0.0 (latch)
     - 0
     - +9.3 / -0.6
     - 0
     - 0 (router and sign-off drc)
     - partition 68.7 mW, cluster 555.1 mW, drop 0.84% / 0.90%
     - ``2026-12-24-closure.rst``
   * - C14
     - a8c6ee8
     - bpd_cluster
     - port input hold buffers, whole sign-off run: PASS (30 checks)
     - 0.0 (latch)
     - 0
     - +14.4 (sign-off)
     - 0
     - 0 (router)
     - 
     - ``2026-12-24-closure.rst``
   * - R5
     - 4771976
     - both
     - clean make signoff: partition PASS (29 checks), cluster PASS (30 checks), every own check passed
     - +39.9 / 0.0 (latch)
     - 0
     - +9.3 / +14.4
     - 0
     - 0 (router and sign-off drc)
     - partition 68.7 mW, cluster 555.1 mW, drop summed 1.82% / 2.04%
     - ``2026-12-24-clean-run-r5.rst``
   * - V1
     - 4771976
     - both
     - views written and read back on R5's build: every session PASS
     - 
     - 
     - 
     - 
     - 
     - model within 2.8 ps (partition) and 7.5 ps (cluster) of the layout
     - ``2026-12-24-clean-run-r5.rst``
   * - RL1
     - 4771976
     - both
     - release bars on R5's build: partition PASS (30 checks, 5 faults caught), cluster PASS (31 checks, 8 faults caught)
     - +39.9 / 0.0 (latch)
     - 0
     - +9.3 / +14.4
     - 0
     - 0 (sign-off drc)
     - figures equal to R5's
     - ``2026-12-24-clean-run-r5.rst``
   * - RB1
     - 13c7973
     - bpd_cluster
     - long ROUNDS bench on the RTL (BENCH PASS, 1,048,640 packets) and on mutant 97 (BENCH FAIL: ROUNDS reads 64)
     - 
     - 
     - 
     - 
     - 
     - 3,255 s a run
     - ``2026-12-25-cluster-survivors.rst``
   * - MP1
     - 13c7973
     - bpd_partition
     - partition properties behind mutants 101 and 104 proved, both false controls reached
     - 
     - 
     - 
     - 
     - 
     - 2,088 s
     - ``2026-12-25-cluster-survivors.rst``
   * - P7
     - e348784
     - bpd_partition
     - preview of the skip logic's layout: sign-off's layout checks and the own checks pass, record within 2%
     - +29.5
     - 0
     - +10.3 (FF)
     - 0
     - 0
     - 67.5 mW
     - ``2026-12-25-release-1-1.rst``
   * - C15
     - e348784
     - bpd_cluster
     - preview: sign-off's layout checks pass, record fails on wire length (306,560 against 319,490 um)
     - 0.0 (latch)
     - 0
     - +14.4 (FF)
     - 0
     - 0
     - 
     - ``2026-12-25-release-1-1.rst``
   * - P8
     - 3dc2cf7
     - bpd_partition
     - scratch build with the loader fix, flow to GDS
     - +31.7
     - 0
     - +10.3 (FF)
     - 
     - 
     - 
     - ``2026-12-25-release-1-1.rst``
   * - C16
     - 3dc2cf7
     - bpd_cluster
     - scratch build: layout target on the spine stages fails, 74.5 ps at SS
     - 0.0 (latch)
     - 0
     - +13.5 (FF)
     - 
     - 
     - 
     - ``2026-12-25-release-1-1.rst``
   * - C17
     - f7f22ab
     - bpd_cluster
     - spine balance on the target's measure: final setup -19.6 ps (m_axis_cor_tready)
     - -19.6
     - -181.8
     - +3.4 (FF)
     - 
     - 
     - 
     - ``2026-12-25-release-1-1.rst``
   * - C18
     - 27e4f60
     - bpd_cluster
     - early bound 45 ps: final setup -19.6 ps
     - -19.6
     - -181.8
     - +3.6 (FF)
     - 
     - 
     - 
     - ``2026-12-25-release-1-1.rst``
   * - C19
     - a6ccc35
     - bpd_cluster
     - port budgets read again in the repair round: setup met, u_part4's stages +67.5 ps
     - 0.0 (latch)
     - 0
     - +10.7 (FF)
     - 
     - 
     - 
     - ``2026-12-25-release-1-1.rst``
   * - C20
     - 05ca624
     - bpd_cluster
     - trim counted before the early stages: spine stages 31.1 ps (SS), 21.1 ps (FF)
     - 0.0 (latch)
     - 0
     - +12.0 (FF)
     - 
     - 
     - 
     - ``2026-12-25-release-1-1.rst``
   * - R6
     - 61d3ae4
     - both
     - clean make signoff with --record: partition PASS (28 checks), cluster PASS (29 checks), every own check passed
     - +43.0 / 0.0 (latch)
     - 0
     - +10.0 / +11.7
     - 0
     - 0 (router and sign-off drc)
     - partition 68.3 mW, cluster 555.2 mW, drop summed 1.76% / 1.80%
     - ``2026-12-25-release-1-1.rst``
   * - V2
     - 61d3ae4
     - both
     - views written and read back on R6's build: every session PASS
     - 
     - 
     - 
     - 
     - 
     - model within 3.9 ps (partition) and 3.4 ps (cluster) of the layout
     - ``2026-12-25-release-1-1.rst``
   * - RL2
     - 61d3ae4
     - both
     - release bars on R6's build: partition PASS (30 checks, 5 faults caught), cluster PASS (31 checks, 8 faults caught), record judged 16 of 16 at each level
     - +43.0 / 0.0 (latch)
     - 0
     - +10.0 / +11.7
     - 0
     - 0 (sign-off drc)
     - figures equal to R6's
     - ``2026-12-25-release-1-1.rst``
   * - RB2
     - 05ca624
     - bpd_cluster
     - long ROUNDS bench on the RTL of release 1.1 (BENCH PASS, 1,048,640 packets) and on its mutant (BENCH FAIL: ROUNDS reads 64)
     - 
     - 
     - 
     - 
     - 
     - 2,940 s a run
     - ``2026-12-25-release-1-1.rst``
   * - MP2
     - 05ca624
     - bpd_partition
     - mutant proofs on the RTL of release 1.1: the property behind mutant 100 proved (975 s), the one behind mutant 104 undecided after 3,607 s (FAIL), both false controls reached; 3 of 4 as expected
     - 
     - 
     - 
     - 
     - 
     - 
     - ``2026-12-25-release-1-1.rst``
   * - MP3
     - fe96342
     - bpd_partition
     - mutant proofs on the RTL of release 1.1, the relay property with its lemmas: both properties proved (1,495 s and 10 s), the three false controls reached; 5 of 5 as expected
     - 
     - 
     - 
     - 
     - 
     - 
     - ``2026-12-25-release-1-2-eco.rst``
   * - MP4
     - 2cf3b48
     - bpd_partition
     - the same mutant proofs on release 1.2's patched RTL (``make mutant-proofs-eco``): both properties proved (1,855 s and 10 s), the three controls reached; 5 of 5 as expected
     - 
     - 
     - 
     - 
     - 
     - 
     - ``2026-12-25-release-1-2-eco.rst``
   * - RB3
     - e2d3296
     - bpd_cluster_eco
     - long ROUNDS bench on release 1.2's patched RTL (``make rounds-bench-eco``): BENCH PASS after 1,048,640 packets, and BENCH FAIL on mutant 96 (ROUNDS reads 64)
     - 
     - 
     - 
     - 
     - 
     - 4,311 s and 4,345 s, side by side with other runs
     - ``2026-12-25-release-1-2-eco.rst``
   * - R7
     - 2cf3b48
     - all four
     - clean make signoff with --record: bpd_partition PASS (28 checks), bpd_cluster PASS (29), bpd_partition_eco PASS (29), bpd_cluster_eco FAIL (28 passed; frozen and goals failed on the configuration's frozen start); 15 of 16 own checks passed, eco-ir-sum not run
     - +43.0 / 0.0 (latch), both releases
     - 0
     - +10.0 / +11.7, both releases
     - 0
     - 0 (router and sign-off drc)
     - ECO: 413 cells added, 113 removed, 768 nets rerouted; partition 68.341 mW, cluster 552.25 mW
     - ``2026-12-25-release-1-2-eco.rst``
   * - V3
     - 2cf3b48
     - both
     - release 1.2's views written and read back on R7's build: 14 sessions PASS
     - 
     - 
     - 
     - 
     - 
     - model within 3.9 ps (partition) and 3.4 ps (cluster) of the layout
     - ``2026-12-25-release-1-2-eco.rst``
   * - R8
     - 1712020
     - all four
     - clean make signoff with --record: bpd_partition PASS (28 checks), bpd_cluster PASS (29), bpd_partition_eco PASS (29), bpd_cluster_eco PASS (30); every own check passed (17 of 17)
     - +43.0 / 0.0 (latch), both releases
     - 0
     - +10.0 / +11.7, both releases
     - 0
     - 0 (router and sign-off drc)
     - ECO: 413 cells added, 113 removed, 768 nets rerouted; drop summed 1.76% / 1.80%
     - ``2026-12-25-release-1-2-eco.rst``
   * - RL4
     - 1712020
     - both ECO configurations
     - release bars on R8's build: bpd_partition_eco PASS (31 checks, 4 faults caught), bpd_cluster_eco PASS (32 checks, 8 faults caught), record judged 16 of 16 at each level
     - +43.0 / 0.0 (latch)
     - 0
     - +10.0 / +11.7
     - 0
     - 0 (sign-off drc)
     - figures equal to R8's
     - ``2026-12-25-release-1-2-eco.rst``
   * - V4
     - 1712020
     - both
     - both releases' views written and read back on R8's build: 28 sessions PASS
     - 
     - 
     - 
     - 
     - 
     - model within 3.9 ps of the layout at every port
     - ``2026-12-25-release-1-2-eco.rst``
   * - R9
     - 29cf61b
     - all six
     - clean make signoff with --record, configurations side by side (8,157 s): bpd_partition PASS (28 checks), bpd_cluster PASS (29), bpd_partition_eco PASS (29), bpd_cluster_eco PASS (30), bpd_partition_spares PASS (29), bpd_cluster_spares PASS (30); every own check passed (24 of 24)
     - +43.0 / 0.0 (latch), all three releases
     - 0
     - +10.0 / +11.7, all three releases
     - 0
     - 0 (router and sign-off drc)
     - spares: 484 and 242 cells added, 84 and 87 nets rerouted; drop summed 1.72% / 1.80%
     - ``2026-12-25-release-1-3-spares.rst``
   * - RL5
     - 29cf61b
     - both spares configurations
     - release bars on R9's build: bpd_partition_spares PASS (31 checks, 5 faults caught), bpd_cluster_spares PASS (32 checks, 8 faults caught) on its second run, after a first failed its levels check beside the partition's release run; record judged 16 of 16 at each level
     - +43.0 / 0.0 (latch)
     - 0
     - +10.0 / +11.7
     - 0
     - 0 (sign-off drc)
     - figures equal to R9's
     - ``2026-12-25-release-1-3-spares.rst``
   * - V5
     - 29cf61b
     - both
     - the three releases' views written and read back on R9's build: 42 sessions PASS
     - 
     - 
     - 
     - 
     - 
     - model within 3.9 ps of the layout at every port
     - ``2026-12-25-release-1-3-spares.rst``
   * - CI5
     - e4a5c95
     - both
     - .ci/run on a fresh clone, empty HOME, idle machine: 13 of 13 steps pass in 1,052 s
     - 
     - 
     - 
     - 
     - 
     - 
     - ``2026-12-25-release-1-3-spares.rst``
   * - C21
     - d3585f3
     - bpd_cluster
     - the ports' reset mend in metal on release 1.3's top spares (``make metal-try``), routed and timed on extracted wires
     - -278.9 (``s_axis_syn_tready``)
     - 
     - +12.0
     - 
     - 0 (router)
     - 5 spare cells rewired, 15 nets routed again, no cell moved; not kept
     - ``2026-12-26-release-1-4-ports.rst``
   * - B2
     - 58aa67a
     - bpd_cluster
     - bench ``+test=resets`` in the simulator on release 1.4's bench, with release 1.2's RTL files and with release 1.4's
     - 
     - 
     - 
     - 
     - 
     - release 1.2's RTL: BENCH FAIL 3 errors; release 1.4's: BENCH PASS
     - ``2026-12-26-release-1-4-ports.rst``
   * - C22
     - 58aa67a
     - bpd_cluster
     - release 1.4's new run to GDS with spares on the development build, and a sign-off try of its logic, layout and timing groups: 18 passed
     - -0.0 (latch)
     - 0
     - +14.6
     - 0
     - 0 (router)
     - 15,424 cells synthesized; 242 spare cells in 22 groups
     - ``2026-12-26-release-1-4-ports.rst``
   * - RB4
     - c73b4c0
     - bpd_cluster
     - the long ROUNDS bench on release 1.4's RTL (``make rounds-bench-ports``): the RTL passes (6,896 s), the counter mutant fails (6,812 s)
     - 
     - 
     - 
     - 
     - 
     - 
     - ``2026-12-26-release-1-4-ports.rst``
   * - R10
     - 58aa67a
     - all seven
     - clean make signoff with --record (19,180 s, runs beside it): bpd_partition PASS (27 checks), bpd_cluster PASS (28), bpd_partition_eco PASS (28), bpd_cluster_eco PASS (29), bpd_partition_spares PASS (28), bpd_cluster_spares PASS (29), bpd_cluster_ports PASS (29); lock not applicable in the clone; every own check passed (30 of 30)
     - +43.0 / 0.0 (latch), all four releases
     - 0
     - +10.0 / +11.7 (releases 1.1 to 1.3), +14.6 (release 1.4's cluster)
     - 0
     - 0 (router and sign-off drc)
     - release 1.4's top: 23,858 placed cells, drop summed 1.92% / 1.76%; chain 0's hops at least 3.925 ns setup and 4.377 ns hold
     - ``2026-12-26-release-1-4-ports.rst``
   * - V6
     - 58aa67a
     - both
     - the four releases' views written and read back on R10's build (379 s): 56 sessions PASS
     - 
     - 
     - 
     - 
     - 
     - release 1.4's cluster model within 7.2 ps of the layout at every port; its LEF equals release 1.3's
     - ``2026-12-26-release-1-4-ports.rst``
   * - CI6
     - c73b4c0
     - both
     - .ci/run on a fresh clone, empty HOME, beside R10: 13 of 14 steps pass in 3,414 s; equiv-bpd_partition ran out of its 900 s budget (no answer) on the loaded machine
     - 
     - 
     - 
     - 
     - 
     - 
     - ``2026-12-26-release-1-4-ports.rst``
   * - CI7
     - b41222f
     - both
     - .ci/run on a fresh clone, empty HOME, after R10, with RL6 beside it from 15:42 UTC: 14 of 14 steps pass in 2,004 s
     - 
     - 
     - 
     - 
     - 
     - 
     - ``2026-12-26-release-1-4-ports.rst``
