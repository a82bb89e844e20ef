Power and IR drop
=================

The cluster draws 555.2 mW at full load at the typical corner, and the
eight partitions draw all but 5.5 mW of it. Within a partition, the twelve
memories take most of the power and the standard cells the rest. Both
levels meet the power ratios and the summed static drop of the Foamflower-BPD
specification.

Each level has one table below, with the run that gave each figure. Run
R6 is the clean sign-off run of commit 61d3ae4, whose layout release 1.1
signs off.
The standard-cell and memory figures come from its power-ratio check, and
the totals and the drop from each level's sign-off report in the same
run.

Partition
---------

================================  ========================  =======  ====
figure                            value                     limit    run
================================  ========================  =======  ====
standard cells, full load         12.319 mW                          R6
standard cells, typical load      2.985 mW                           R6
standard cells, idle              0.401 mW                           R6
typical load over full load       24.2%                     45%      R6
idle over full load               3.3%                      15%      R6
memories, full load               38.658 mW (estimate)               R6
memories, typical load            10.485 mW (estimate)               R6
memories, idle                    1.605 mW (estimate)                R6
sign-off power, full load         68.344 mW (estimate)               R6
of which memories                 56.143 mW (estimate)               R6
static drop VDD, full load        0.583% (4.08 mV)          0.8%     R6
static drop VSS, full load        0.540% (3.78 mV)          0.8%     R6
================================  ========================  =======  ====

The worst point of each rail in the partition is a bank clock buffer
(``bank_clock_buffer_1`` on VDD, ``bank_clock_buffer_2`` on VSS).

Cluster
-------

================================  ========================  =======  ====
figure                            value                     limit    run
================================  ========================  =======  ====
standard cells, full load         65.048 mW                          R6
of which the top's own cells      5.540 mW                           R6
standard cells, typical load      18.261 mW                          R6
of which the top's own cells      5.512 mW                           R6
standard cells, idle              7.411 mW                           R6
of which the top's own cells      5.481 mW                           R6
typical load over full load       28.1%                     45%      R6
idle over full load               11.4%                     15%      R6
memories, full load               194.244 mW (estimate)              R6
memories, typical load            52.914 mW (estimate)               R6
memories, idle                    14.934 mW (estimate)               R6
sign-off power, full load         555.157 mW (estimate)              R6
of which the partitions           549.632 mW (estimate)              R6
static drop VDD, full load        0.826% (5.78 mV)          1.6%     R6
static drop VSS, full load        0.903% (6.32 mV)          1.6%     R6
================================  ========================  =======  ====

The top's own cells draw nearly the same power in every run and set most
of the idle ratio; most of it is in the clock network. The worst drop of
each rail lies at a clock leaf buffer of the trunk in the channel (678.2,
148.8 um on VDD and 733.5, 150.1 um on VSS), not at the partition copies.

Summed drop
-----------

The drops of the two levels add, because every partition copy hangs from
the top's grid. Each level's drop is scaled to 1.25 times its full load and
the two are summed for each rail.

====  =========  =======  ===================  =====  ======  ========
rail  partition  cluster  sum at 1.25 x load   limit  margin  runs
====  =========  =======  ===================  =====  ======  ========
VDD   0.5831%    0.8259%  1.7613%              3%     1.24%   R6
VSS   0.5396%    0.9030%  1.8032%              3%     1.20%   R6
====  =========  =======  ===================  =====  ======  ========

The margin is in points of the supply. The specification shares the 3%
limit as 0.8% for the partition and 1.6% for the top, both at full load,
which is 2.4% in all and 3% at 1.25 times full load.

Release 1.2
-----------

The ECO of release 1.2 adds 413 cells to each partition and removes 113,
and leaves the cluster's own layout as it was. Its figures differ from
release 1.1's by less than 0.1% (run R7, both releases in one run):

================================  ==========  ==========  ====
figure                            1.1         1.2         run
================================  ==========  ==========  ====
partition, standard cells, full   12.319 mW   12.324 mW   R7
partition, typical over full      24.2%       24.2%       R7
partition, idle over full         3.3%        3.3%        R7
partition, sign-off power, full   68.344 mW   68.341 mW   R7
partition, static drop VDD        0.583%      0.583%      R7
partition, static drop VSS        0.540%      0.539%      R8
cluster, standard cells, full     65.048 mW   65.078 mW   R7
cluster, typical over full        28.1%       28.1%       R7
cluster, idle over full           11.4%       11.4%       R7
cluster, sign-off power, full     555.157 mW  552.249 mW  R7
cluster, static drop VDD          0.826%      0.823%      R7
cluster, static drop VSS          0.903%      0.900%      R7
================================  ==========  ==========  ====

The cluster's sign-off power falls because release 1.2's configuration
gives each partition copy the ECO'd partition's own figure from the same
run, where release 1.1's gives the older 68.704 mW. R7's report of the
ECO'd partition, with its VSS drop, was lost when a later run emptied its
folder, so that figure is from the clean run R8, whose ECO'd partition
report equals R7's in every other figure. R7 did not run the ECO's summed
drop, since the ECO'd cluster's sign-off failed on its configuration (see
the run record).

Release 1.3
-----------

Release 1.3 adds 484 spare cells to each partition and 242 to the top. The
spares are idle, with every input held low, so they add only leakage:
47 nW a partition and 24 nW at the top, about 0.4 uW for the cluster at
the typical corner, the difference of the sign-off leakage figures of the
two releases in run R9. No other figure moves by more than 0.03%, apart
from the top's VDD drop:

================================  ===========  ===========  ====
figure                            1.2          1.3          run
================================  ===========  ===========  ====
partition, standard cells, full   12.324 mW    12.325 mW    R9
partition, typical over full      24.2%        24.2%        R9
partition, idle over full         3.3%         3.3%         R9
partition, sign-off power, full   68.341 mW    68.341 mW    R9
partition, leakage (sign-off)     1.660632 mW  1.660679 mW  R9
partition, static drop VDD        0.583%       0.583%       R9
partition, static drop VSS        0.539%       0.539%       R9
cluster, standard cells, full     65.078 mW    65.081 mW    R9
cluster, typical over full        28.1%        28.1%        R9
cluster, idle over full           11.4%        11.4%        R9
cluster, sign-off power, full     552.249 mW   552.249 mW   R9
cluster, top leakage (sign-off)   0.011836 mW  0.011859 mW  R9
cluster, static drop VDD          0.823%       0.792%       R9
cluster, static drop VSS          0.900%       0.900%       R9
summed drop at 1.25 x, VDD        1.757%       1.718%       R9
summed drop at 1.25 x, VSS        1.799%       1.800%       R9
================================  ===========  ===========  ====

The top's grid and load are unchanged, and the 0.03-point fall of its VDD
drop with the spares has not been traced to its cause.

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
- In release 1.1's cluster sign-off power and drop analysis, each partition copy
  draws 68.704 mW, the partition's own full-load figure of runs P5 and
  P6, which the cluster's sign-off configuration states. R6's partition
  draws 68.344 mW, 0.5% less, so the cluster's power and drop err high by
  that much. In the cluster bench's ``workload`` run each copy's cells
  draw only 7.3 to 7.5 mW, against 12.319 mW in the partition's own run,
  so the analysis takes the partition's figure.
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
  copy's M6 supply straps (runs C11, C12, R3, R5 and R6). In the odd copies, two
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
