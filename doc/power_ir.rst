Power and IR drop
=================

The cluster draws 555.1 mW at full load at the typical corner, and the
eight partitions draw all but 5.5 mW of it. Within a partition, the twelve
memories take most of the power and the standard cells the rest. Both
levels meet the power ratios and the summed static drop of the Foamflower-BPD
specification.

Each level has one table below, with the run that gave each figure. Run
R5 is the clean sign-off run of commit 4771976, the commit of release 1.0.
The standard-cell and memory figures come from its power-ratio check, and
the totals and the drop from each level's sign-off report in the same
run.

Partition
---------

================================  ========================  =======  ====
figure                            value                     limit    run
================================  ========================  =======  ====
standard cells, full load         12.680 mW                          R5
standard cells, typical load      3.054 mW                           R5
standard cells, idle              0.374 mW                           R5
typical load over full load       24.1%                     45%      R5
idle over full load               3.0%                      15%      R5
memories, full load               38.655 mW (estimate)               R5
memories, typical load            10.484 mW (estimate)               R5
memories, idle                    1.605 mW (estimate)                R5
sign-off power, full load         68.704 mW (estimate)               R5
of which memories                 56.140 mW (estimate)               R5
static drop VDD, full load        0.612% (4.28 mV)          0.8%     R5
static drop VSS, full load        0.733% (5.13 mV)          0.8%     R5
================================  ========================  =======  ====

The worst point of both rails in the partition is a bank clock buffer
(``bank_clock_buffer_2``).

Cluster
-------

================================  ========================  =======  ====
figure                            value                     limit    run
================================  ========================  =======  ====
standard cells, full load         66.989 mW                          R5
of which the top's own cells      5.532 mW                           R5
standard cells, typical load      18.737 mW                          R5
of which the top's own cells      5.514 mW                           R5
standard cells, idle              7.470 mW                           R5
of which the top's own cells      5.485 mW                           R5
typical load over full load       28.0%                     45%      R5
idle over full load               11.2%                     15%      R5
memories, full load               194.229 mW (estimate)              R5
memories, typical load            52.912 mW (estimate)               R5
memories, idle                    14.934 mW (estimate)               R5
sign-off power, full load         555.146 mW (estimate)              R5
of which the partitions           549.632 mW (estimate)              R5
static drop VDD, full load        0.840% (5.88 mV)          1.6%     R5
static drop VSS, full load        0.896% (6.27 mV)          1.6%     R5
================================  ========================  =======  ====

The top's own cells draw nearly the same power in every run and set most
of the idle ratio; most of it is in the clock network. The worst drop of
each rail lies at a clock leaf buffer of the trunk in the channel (668.1,
149.3 um on VDD and 734.0, 150.7 um on VSS), not at the partition copies.

Summed drop
-----------

The drops of the two levels add, because every partition copy hangs from
the top's grid. Each level's drop is scaled to 1.25 times its full load and
the two are summed for each rail.

====  =========  =======  ===================  =====  ======  ========
rail  partition  cluster  sum at 1.25 x load   limit  margin  runs
====  =========  =======  ===================  =====  ======  ========
VDD   0.6121%    0.8399%  1.8150%              3%     1.18%   R5
VSS   0.7333%    0.8959%  2.0364%              3%     0.96%   R5
====  =========  =======  ===================  =====  ======  ========

The margin is in points of the supply. The specification shares the 3%
limit as 0.8% for the partition and 1.6% for the top, both at full load,
which is 2.4% in all and 3% at 1.25 times full load.

What the figures rest on
------------------------

- Standard-cell power is taken at the typical corner from the final
  netlist and its extracted wires, with the activity of the testbench's
  ``workload``, ``typical`` and ``idle`` runs. The full load is the
  ``workload`` run, in which every window runs to its iteration cap. Every
  pin was annotated in every run. Memories are left out of both sides of
  each ratio.
- The memories have typical-only views. Their figures in the power-ratio
  check are the views' own, and the sign-off power adds the
  specification's access power for each instance, 1.5 mW for each
  ``fakeregfile_128x64`` and 1.0 mW for the ``fakeram7_256x32``. Every
  figure that includes the memories is therefore an estimate.
- In the cluster's sign-off power and drop analysis, each partition copy
  draws the partition's own full-load figure of 68.704 mW, which runs P5
  and P6 both gave. In the cluster bench's ``workload`` run each copy's
  cells draw only 7.6 to 7.8 mW, against 12.680 mW in the partition's own
  run, so the analysis takes the partition's figure.
- The drop is static, at the typical corner and a 0.70 V supply, at each
  level's full-load power. The cluster is fed at the bump points of
  ``signoff/bpd_cluster.bumps.toml``, 39 bumps a rail on a 50 um
  checkerboard.
- The cluster's drop depends on the partition LEF's supply pins. The drop
  analysis joins each pin shape to the top's grid at one point, so the LEF
  lists each M6 supply strap as 13 abutting pieces of about 10.55 um, close
  to one pitch of the top's M7 straps (10.8 um). With whole straps the same
  layout read 3.88% (VDD) and 3.71% (VSS) in run C10, all of it under the
  straps' middles. Neither model spreads the current exactly as the
  partition's cells draw it, so the cluster's drop is an estimate.
- The split pins stand for real current paths only where a via stack joins
  each piece to an M7 strap. The grid-via count (``make grid-vias``) finds
  a V6 array at all 5,200 of the 5,200 crossings of an M7 strap with a
  copy's M6 supply straps (runs C11, C12, R3 and R5). In the odd copies, two
  crossings of each strap fall on a boundary between pieces, so 26 pieces
  a rail share their crossing with a neighbour.

Running the checks
------------------

``make power-ratio-bpd_partition power-ratio-bpd_cluster`` simulates the
three runs on the final layouts and writes
``build/power/NAME/power_ratio.json``. ``make ir-sum`` reads both levels'
sign-off reports, ``build/signoff/NAME/report.json``, with the drop logs
beside them, and prints the summed table. It fails unless each level's
drop was solved at that level's full-load power.
