Release 1.3: spare groups on release 1.2's layouts (runs R9, RL5, V5)
======================================================================

Release 1.3 adds spare groups to release 1.2's final layouts of both
levels, as the base for a later change in the metal layers alone. The
groups, their mix, count and spread are derived in the Foamflower-BPD
specification (Floorplan, Spare cells). This record covers the stage that
adds them, the clean run R9 that rebuilt releases 1.1, 1.2 and 1.3 and
signed off all six configurations, the release bars RL5 and the views V5,
and what failed along the way.

The groups
----------

Each group holds eleven RVT cells: the scan flop ``SDFHx1_ASAP7_75t_R``, two
``NAND2xp5``, two ``NOR2xp33``, an ``INVx1``, an ``AOI22xp5``, an
``OAI21xp5``, an ``XOR2xp5``, a ``BUFx6f`` and the tie cell ``TIELOx1``,
whose net ``spare_gN_tie`` holds every spare input low. The stage
``scripts/spare_plan.py`` puts the groups' centres at the centres of as
many clusters of the level's registers and each cell in the free site
nearest its centre. ``flow/bpd_partition/spares.tcl`` and
``flow/bpd_cluster/spares.tcl`` then remove the filler under the new
cells, place them fixed, tie them, route the tie nets incrementally, and
stop if any released cell moved, changed or went away. The
``spares_final.tcl`` scripts fill again and write the DEF, netlist, SPEF
and GDS. Both levels routed with no router marker, and the guard found no
released cell moved or changed.

The layout-target script measured in R9 (``make spares-layout-targets``)::

    target spare_groups: 44 groups, limit 44 groups, PASS
    target spare_share: 1.00% (484 of 48492 placed cells), limit 1% +- 0.2 points, PASS
    target spare_mix: 0 faults, limit every group complete, inputs tied, outputs open, PASS
    target spare_box: largest group 2.81 um across, limit 10 um, PASS
    target spare_spread: farthest of 8738 registers 15.4 um from a spare flop (...), limit 25 um, PASS
    target spare_groups: 22 groups, limit 22 groups, PASS
    target spare_share: 0.98% (242 of 24802 placed cells), limit 1% +- 0.2 points, PASS
    target spare_mix: 0 faults, limit every group complete, inputs tied, outputs open, PASS
    target spare_box: largest group 3.08 um across, limit 10 um, PASS
    target spare_spread: farthest of 5337 registers 25.7 um from a spare flop (...), limit 60 um, PASS
    target spare_rows: 0 spare cells without own logic within 10 um in their row, limit none, PASS

The share counts the spares among all placed cells of the final layout,
spares included, so it reads slightly lower than the planned 1.01% and
0.99% of release 1.2's cells. With one group deleted from the partition's
database (the planted fault ``spare_group_deleted``), the script fails::

    target spare_groups: 43 groups, limit 44 groups, FAIL

The lower left corner of each group's box, in um, from the plan of R9
(``build/spares/NAME/plan/groups.tsv`` lists every cell):

======  ====================================================================
level   groups
======  ====================================================================
part    g0 (57.1, 7.8), g1 (92.4, 4.6), g2 (41.7, 11.9), g3 (52.2, 24.3),
        g4 (70.6, 25.1), g5 (75.2, 8.6), g6 (92.0, 25.4), g7 (105.9, 13.8),
        g8 (32.0, 41.3), g9 (35.9, 29.7), g10 (49.2, 40.8), g11 (63.3, 39.7),
        g12 (83.9, 37.8), g13 (102.7, 36.5), g14 (31.4, 57.0), g15 (41.2, 67.5),
        g16 (60.9, 61.6), g17 (79.4, 64.8), g18 (99.7, 50.0), g19 (106.9, 59.9),
        g20 (30.3, 86.7), g21 (46.5, 88.8), g22 (69.8, 85.3), g23 (91.2, 74.5),
        g24 (105.6, 75.6), g25 (39.7, 102.1), g26 (57.9, 96.1), g27 (74.1, 99.6),
        g28 (90.6, 94.5), g29 (107.1, 100.7), g30 (9.6, 123.4), g31 (11.5, 115.3),
        g32 (30.1, 116.6), g33 (46.0, 126.6), g34 (57.6, 116.6), g35 (79.0, 127.4),
        g36 (91.9, 115.3), g37 (119.4, 115.6), g38 (129.2, 128.8), g39 (19.3, 131.5),
        g40 (34.3, 131.8), g41 (60.2, 130.4), g42 (94.4, 130.1), g43 (110.1, 131.5)
top     g0 (20.7, 101.2), g1 (71.6, 123.7), g2 (133.9, 126.1), g3 (63.0, 149.8),
        g4 (106.1, 137.7), g5 (129.5, 145.0), g6 (217.6, 150.7), g7 (249.3, 149.3),
        g8 (276.3, 149.0), g9 (306.7, 148.0), g10 (351.5, 148.5), g11 (389.1, 148.0),
        g12 (458.2, 150.1), g13 (482.6, 148.2), g14 (511.0, 148.5), g15 (584.6, 148.5),
        g16 (608.0, 148.5), g17 (669.3, 148.2), g18 (688.4, 151.2), g19 (714.4, 147.2),
        g20 (741.3, 148.0), g21 (169.6, 149.6)
======  ====================================================================

The top's groups stand in the hub and along the channel between the two
rows of partitions, where the top's registers are.

.. figure:: ../doc/images/bpd_partition_spares.png

   The partition's 484 spare cells alone, with the macros and pins, drawn
   from R9's DEF (``make spares-pictures``).

.. figure:: ../doc/images/bpd_cluster_spares.png

   The top's 242 spare cells alone, with the eight partitions, drawn from
   R9's DEF.

Nets rerouted
-------------

The frozen check of each configuration starts from release 1.2's final DEF
and lets only ``spare_*`` differ. It counted 484 cells added in the
partition and 242 at the top, none removed, resized or moved, and 84 and
87 nets rerouted: the 44 and 22 new tie nets, and 40 and 65 signal nets
that the router moved aside. The stated bound is 200 at each level.

The clean run R9
----------------

R9 ran ``make signoff THREADS=8 SIGNOFF_JOBS=4 SIGNOFF_PARALLEL=4
SIGNOFF_FLAGS=--record`` in a fresh clone of commit 29cf61b, with
``build/`` linked to an empty folder. It started at 22:01 UTC and ended at
00:17 UTC (8,157 s). It rebuilt release 1.1 from synthesis to GDS, release
1.2's ECO and release 1.3's spares on them, and ran the six sign-off
configurations three at a time, each cluster after its own partition::

    signoff: signoff-bpd_partition              pass       1748 s
    signoff: signoff-bpd_partition_eco          pass       2689 s
    signoff: signoff-bpd_partition_spares       pass       2624 s
    signoff: signoff-bpd_cluster                pass       4227 s
    signoff: signoff-bpd_cluster_eco            pass       4472 s
    signoff: signoff-bpd_cluster_spares         pass       4618 s
    signoff: gatesim ... ir-sum                 pass (7 of 7)
    signoff: eco-gatesim ... eco-cluster-layout pass (9 of 9)
    signoff: spares-gatesim ... spares-equiv    pass (8 of 8)
    signoff: SIGNOFF PASS bpd_cluster: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    signoff: SIGNOFF PASS bpd_cluster_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
    signoff: SIGNOFF PASS bpd_cluster_spares: 30 passed; not applicable: antenna, rebuilt, faults, record
    signoff: SIGNOFF PASS bpd_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    signoff: SIGNOFF PASS bpd_partition_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    signoff: SIGNOFF PASS bpd_partition_spares: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    signoff: every configuration passes and every own check passes

Releases 1.1 and 1.2 rebuilt unchanged: their recorded figures in
``runs/signoff.csv`` are as before. ``--record`` added the rows of the two
new configurations. The spared partition's final netlist is proved equal
to release 1.2's patched RTL by both sign-off's equivalence check and
``make spares-equiv``. The scan shift passed through 7 and 8 chains, the
reset simulation passed at both levels, and flat timing left the 374 spare
flops (44 in each of eight partition copies and 22 at the top) out of its
clock check and passed at SS and FF in both modes.

Before and after
~~~~~~~~~~~~~~~~

All figures are from R9, which signed off both releases. Slack is at SS
and FF in the functional mode; power is at full load (the ``workload``
run), typical and idle load; drop is static at full load.

==============================  ===========  ===========  ===========  ===========
figure                          part. 1.2    part. 1.3    top 1.2      top 1.3
==============================  ===========  ===========  ===========  ===========
setup slack, SS                 +43.0 ps     +43.0 ps     0.0 ps       0.0 ps
setup slack, FF                 +265.5 ps    +265.5 ps    +192.1 ps    +192.1 ps
hold slack, SS                  +32.7 ps     +32.7 ps     +38.7 ps     +38.7 ps
hold slack, FF                  +10.0 ps     +10.0 ps     +11.7 ps     +11.7 ps
sign-off power, full            68.341 mW    68.341 mW    552.249 mW   552.249 mW
standard cells, full            12.324 mW    12.325 mW    65.078 mW    65.081 mW
typical over full               24.2%        24.2%        28.1%        28.1%
idle over full                  3.3%         3.3%         11.4%        11.4%
leakage (sign-off, typical)     1.660632 mW  1.660679 mW  0.011836 mW  0.011859 mW
static drop VDD                 0.583%       0.583%       0.823%       0.792%
static drop VSS                 0.539%       0.539%       0.900%       0.900%
summed drop at 1.25 x, VDD      1.757%       1.718%
summed drop at 1.25 x, VSS      1.799%       1.800%
wire length                     325,261 um   325,496 um   317,056 um   317,183 um
cell area                       7,516.1 um2  7,565.5 um2  3,889.8 um2  3,914.5 um2
DRC violations (sign-off)       0            0            0            0
==============================  ===========  ===========  ===========  ===========

The spares' leakage is the difference of the sign-off leakage figures:
47 nW in each partition (484 cells) and 24 nW at the top (242 cells),
about 0.4 uW for the whole cluster at the typical corner. Setup and hold
move by at most 0.01 ps, well inside the goals' 2 ps. The top's VDD drop
reads 0.03 points lower with the spares. The grid is unchanged, and this
shift in the analysis has not been traced.

Release bars (run RL5) and views (run V5)
-----------------------------------------

``make release RELEASE_CONFIGS="bpd_partition_spares bpd_cluster_spares"
SIGNOFF_JOBS=7 RELEASE_PARALLEL=2`` then ran on R9's build from 00:18 UTC.
The partition passed (1,824 s), each of its five planted faults turning its
own check from pass to fail, among them the deleted spare group. The
cluster, run beside it, failed its levels check::

    FAIL  levels       0 of 1 items passed, 0 s
            fail bpd_partition: no run of its own has judged this GDS; see 'signoff help levels'

The levels check reads the partition's sign-off report, and the partition's
own release run had emptied that folder when it started. The cluster's run
was stopped, and run again alone (``make release
RELEASE_CONFIGS=bpd_cluster_spares SIGNOFF_JOBS=14``, from 01:09 UTC,
1,993 s), after the partition's release run had written its report.
Commit e4a5c95 makes ``make release`` start a cluster only after its own
partition. Both configurations pass, and the record check judged 16 of 16
figures against those that R9 wrote (run RL5)::

    release: bpd_partition_spares SIGNOFF PASS bpd_partition_spares: 31 passed; not applicable: antenna, rebuilt, levels
    release: bpd_cluster_spares SIGNOFF PASS bpd_cluster_spares: 32 passed; not applicable: antenna, rebuilt

The cluster's eight faults (a higher drop, a missing grid via, a deleted
spare group, a partition off its row, a reset tied off, a cut scan chain,
slowed wires and idle activity) each turned their check from pass to
fail.

Then ``make views views-check views-check-eco views-check-spares`` on R9's
build wrote the three releases' hand-off sets and read every view back
(146 s, run V5): 42 sessions passed, 14 for each release, and every model
of release 1.3 lies within 3.9 ps of its layout at every port. Release
1.3's LEF abstracts of both levels equal release 1.2's byte for byte.

CI (run CI5)
------------

``make ci`` runs the function checks (lock, design, bench, mutants and
coverage) once for each distinct RTL: release 1.1's two configurations and
release 1.2's two. Release 1.3 has release 1.2's RTL and benches, so its
configurations add no bench run. ``.ci/run`` ran on a fresh clone of commit
e4a5c95, with ``build/`` inside the clone, an empty ``HOME`` and nothing
else running on the machine, from 01:47 to 02:05 UTC::

    ci: function-bpd_partition         pass in 565 s
    ci: function-bpd_cluster           pass in 883 s
    ci: function-bpd_cluster_eco       pass in 910 s
    ci: function-bpd_partition_eco     pass in 1051 s
    13 passed, 0 failed

The whole run took 1,052 s, within the aim of about 20 minutes. The
function checks of the four configurations run side by side and set the
time; the flow through placement, equivalence, the early sign-off and the
floorplan check of both levels end within the first five minutes.

What failed along the way
-------------------------

- The first runs of the spares stage stopped on the plan's own format:
  orientations in the DEF's terms (N, FS) where the database takes its own
  (R0, MX), coordinates written as decimals, a placement status that the
  database names differently, and a don't-touch mark set on a spare
  before its pins were tied, which the database then refused to connect.
  Each was fixed in the plan or the stage before any result was kept.
- A batch of own checks was started with ``THREADS=4``. Every stage's
  content stamp includes the thread count, so make began to synthesize
  both levels again. It was stopped. The ECO's synthesis, rerun at 8
  threads, gave a patch list equal byte for byte to the one before, so the
  development build's later stages were kept. R9 ran at 8 threads from an
  empty build.
- Flat timing first failed on the spared layouts with "374 register clock
  pins without a clock", the spare flops, whose clocks are tied low. It
  now leaves out a flop only if it is named as a spare and its clock pin
  is on its group's tie net, and fails on a spare flop with a clock.
- The planted fault that deletes a group did not build at first, since the
  spares and their tie nets carry don't-touch marks. The fault script
  clears them before deleting.
- Allowances for the spares' tied inputs and open outputs were tried in the
  structure check (kinds ``constant_output`` and ``undriven`` on
  ``spare_*``) and failed as names that match no finding. The check reports
  nothing of the spares, so no allowance is listed.
- A whole sign-off of the spared partition on the development build before
  R9 passed every check but the record, which had no row for the new
  configuration yet (it passed drc, lvs, frozen and goals).
- The first picture of the top's spares read the partition's LEF from a
  folder name and kept the top's supply pins, which hid the groups. Commit
  3d91048 fixes the picture rule; the documents' pictures were drawn with
  it from R9's DEFs.
- In R9, make gave free job slots to own checks ahead of a cluster's
  sign-off whose partition had just passed: release 1.1's cluster started
  11 minutes after its partition passed, and release 1.3's 4 minutes
  after. This lengthened the run but changed no result.
- The release run RL5 empties ``build/signoff/NAME/`` of each spares
  configuration, so R9's own reports survive only in the copies that the
  summed-drop step keeps in ``build/spares/ir_sum/``, from which the table
  above is read.
- RL5's first cluster run failed its levels check beside the partition's
  release run, as told above; commit e4a5c95 orders them.

Not checked
-----------

- No metal-only change has been made on release 1.3 yet, so the use of the
  spares is not shown by a real fix.
- The spare flops' behaviour once in use (clocking, scan joining) rests on
  the cell being the design's own scan flop; no bench uses a spare.
