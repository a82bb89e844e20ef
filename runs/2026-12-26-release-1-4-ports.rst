Release 1.4: the ports at reset entry and chain 0's shift timing (runs R10, V6, CI7)
====================================================================================

Release 1.4 mends two faults of release 1.3's cluster. Three ports stayed
active one edge into a reset, and the shift mode left chain 0's two hops
between the ring and core clocks untimed. This record covers the mend and
its test, the try of the mend in metal on release 1.3's spares, the new
run of the cluster that release 1.4 takes instead, the clean run R10 that
signed off all seven configurations, the views V6, CI6 and CI7, and the
release run RL6, which had not ended when this record was written.

The ports at reset entry
------------------------

``s_axis_syn_tready``, ``m_axis_cor_tvalid`` and ``ring_out_valid`` were
driven by registers whose synchronous reset is a synchronizer output. The
synchronizers clear at the first edge that sees the reset pin low, so the
logic behind each port was in reset from that edge, E1 (R1 for the ring),
but the port's register cleared only at the next one: at E2 the intake
still took a beat and the merger still offered one, and at R2 the ring
node still sent a byte. Commit ac44fcf gates each port with the
synchronized reset of its own logic (``eco/port_reset.patch``, applied to
release 1.2's sources), so each is low from the second edge.

The cluster bench's ``resets`` test now starts with two entries: a core
reset dropped between two edges while a syndrome beat in the middle of a
packet is offered to a ready intake and a correction beat is held at the
output, with both ports sampled just ahead of E2 and on to E42, and a ring
reset in the middle of a passing frame, with ``ring_out_valid`` sampled
ahead of R2 to R4. Run with the simulator, ``+test=resets``, on the
patched bench with release 1.2's three RTL files put back, it fails::

    ERROR at 406.973 ns: resets: s_axis_syn_tready not low in core reset at core_clk edge E2
    ERROR at 406.973 ns: resets: m_axis_cor_tvalid not low in core reset at core_clk edge E2
    ERROR at 555.870 ns: resets: ring_out_valid not low in ring reset at ring_clk edge R2
    BENCH FAIL 3 errors

and with the patched RTL it passes::

    resets: core reset entry with a beat offered and a correction beat waiting, ports at E2 to E42 ok
    resets: ring reset entry in the middle of a frame, ring_out_valid at R2 to R4 ok
    BENCH PASS

The mend in metal, not kept
---------------------------

Commit d3585f3 (``make metal-try``) rewired five of release 1.3's top
spare cells into the three gates, in the metal layers alone, routed the
15 touched nets again with no router marker and kept every cell in place.
Timed on extracted wires at SS, ``ring_out_valid`` met by 5,120.7 ps and
``m_axis_cor_tvalid`` by 1.5 ps, but ``s_axis_syn_tready`` missed by
278.9 ps::

    963.9   clock at u_syn_intake.u_rst_sync.sync (x = 480 um)
    1167.5  remap8406/Y, the intake's reset root
    1467.4  load_slew8141/Y, the end of the reset tree at group g19 (x = 714 um)
    1546.0  spare_g19_inv_0/Y, the gated ready
    1746.9  s_axis_syn_tready (x = 871 um), required 1468.0

The synchronizer stood halfway between the reset pin on the west edge and
the intake, about 390 um from the port, and the spare groups nearest the
port lie too far from both ends for their buffers to make up 279 ps. The
mend was therefore not made in metal.

The new run of the cluster
--------------------------

Commit 58aa67a lays the top out again from the mended RTL
(``ports.mk``), with release 1.1's top scripts stage by stage and release
1.3's spared partition as the abstract and timing views of every stage;
the partition is not rebuilt. The placer put the intake's synchronizer
beside the intake (x = 701 um), and the run closed as release 1.1's did.
Worst slack of each stage, SS setup and FF hold, in ps (``reports/summary.txt``
of each stage, R10's build):

=========  =======================  =======================
stage      release 1.4 run          release 1.1 run
=========  =======================  =======================
place      +93.6, not timed         +166.0, not timed
cts        -0.0, -49.2              -0.0, +10.0
route      -1.7, +7.3               -27.8, +7.5
eco        -0.0, +15.3              -0.0, +12.0
eco2       -0.0, +15.3              -0.0, +12.0
=========  =======================  =======================

Setup reads -0.0 ps from the second stage on because the lockup latches
borrow. The worst placed path was the mended one, from the root gate's
reset stage through the intake's reset AND into ``s_axis_syn_tready``.
Sign-off counts 15,416 synthesized cells (15,418 in release 1.1), and the
spare plan counts 23,624 placed cells in the run's final layout, filler
and taps left out. The top's 22 spare
groups were then planned and placed on the run's layout by release 1.3's
scripts: 242 cells, 1.02% of the placed cells, the farthest register
26.3 um from a spare flop, no router marker and no released cell moved.
The bump feed points written from the new DEF equal the committed ones.

The ports in the new layout
---------------------------

Slack of the three mended ports in mission mode, in ps, from R10's
sign-off of ``bpd_cluster_ports`` (the worst path of each; setup at SS,
hold at FF):

=====================  ================================  ========  =======
port                   setup path from                   setup     hold
=====================  ================================  ========  =======
``s_axis_syn_tready``  the root gate's reset stage       +156.4    +119.7
``m_axis_cor_tvalid``  ``u_reset_ctrl.u_core_in_core``   +200.8    +90.4
``ring_out_valid``     ``u_reset_ctrl.u_ring_in_ring``   +5,072.8  +101.9
=====================  ================================  ========  =======

Before the mend, on release 1.3's layout, the two core ports had +86.3 and
+130.8 ps of setup slack at SS.

Chain 0 in shift mode
---------------------

Commit 31b2c33 gives both clocks in shift mode the same 10 ns period and
edges, with no exception between them but the register ring handshake's
mission-mode bound from its named registers. Without that bound, a try on
release 1.3's layout found the ring-to-core functional paths failing hold
by about 397 ps at FF; no chain bit travels on them, since every scan flop
loads its scan input in shift and the synchronizers that take the toggles
are off the chains. Chain 0's hops, from R10's sign-off of
``bpd_cluster_ports``, in ns:

=======================================================  ======  ======  ======  ======
hop                                                      setup   hold    setup   hold
                                                         SS      SS      FF      FF
=======================================================  ======  ======  ======  ======
ring to core: ``scan_lockup_ring`` to the core flop      5.367   4.377   5.219   4.623
core to ring: ``scan_lockup_to_ring`` to the ring flop   3.925   5.827   4.404   5.444
=======================================================  ======  ======  ======  ======

Each hop leaves a latch that opens while its own clock is low, so its
launch waits half a period, which is why both checks have several ns to
spare. Into the latches, within one clock, hold is 106.2 and 80.1 ps at SS and 45.4 and 31.6 ps at FF (into
``scan_lockup_to_ring`` and ``scan_lockup_ring``). The
configurations of releases 1.1 to 1.3 share the constraints; on their
common top layout R10 gave the hops at SS setup 5.403 and 3.992 ns, hold
4.339 and 5.767 ns, and at FF setup 5.235 and 4.442 ns, hold 4.608 and
5.411 ns (ring to core, core to ring).

The clean run R10
-----------------

R10 ran ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in a fresh clone
of commit 58aa67a, with ``build/`` linked to an empty folder, from 10:12
UTC to 15:32 UTC (19,180 s). It rebuilt release 1.1 from synthesis to
GDS, release 1.2's ECO and release 1.3's spares on them and release 1.4's
new run of the cluster, and ran the seven sign-off configurations three at
a time, each cluster after its own partition. The long ROUNDS bench RB4
(four threads) and, from 13:24 UTC, CI6 ran beside it, so its times are
longer than R9's::

    signoff: signoff-bpd_partition              pass       2512 s
    signoff: signoff-bpd_partition_eco          pass       3830 s
    signoff: signoff-bpd_partition_spares       pass       3757 s
    signoff: signoff-bpd_cluster                pass       6547 s
    signoff: signoff-bpd_cluster_eco            pass       8147 s
    signoff: signoff-bpd_cluster_spares         pass       8064 s
    signoff: signoff-bpd_cluster_ports          pass       7864 s
    signoff: gatesim ... ir-sum                 pass (7 of 7)
    signoff: eco-gatesim ... eco-cluster-layout pass (9 of 9)
    signoff: spares-gatesim ... spares-equiv    pass (8 of 8)
    signoff: ports-gatesim ... ports-ir-sum     pass (6 of 6)
    signoff: SIGNOFF PASS bpd_cluster: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
    signoff: SIGNOFF PASS bpd_cluster_eco: 29 passed; not applicable: lock, antenna, rebuilt, faults, record
    signoff: SIGNOFF PASS bpd_cluster_ports: 29 passed; not applicable: lock, antenna, rebuilt, faults, record
    signoff: SIGNOFF PASS bpd_cluster_spares: 29 passed; not applicable: lock, antenna, rebuilt, faults, record
    signoff: SIGNOFF PASS bpd_partition: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    signoff: SIGNOFF PASS bpd_partition_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
    signoff: SIGNOFF PASS bpd_partition_spares: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
    signoff: every configuration passes and every own check passes

The cluster configurations of releases 1.1 to 1.3 were signed off again
because the shift-mode SDC, which they share, and the reset crossing's
reason changed; the partitions' configurations did not change and were
signed off again as part of the same run. ``--record`` rewrote
``runs/signoff.csv``.

The lock check was not applicable in R10: the clone lay in a folder with
no ``../shared/lock`` beside it, so nothing was compared, where R9's clone
passed it. ``signoff lock`` in the working checkout passed on the same
commit's files (both locked files unchanged), and the function checks of
``bpd_cluster_ports`` run there passed their lock check. Each count of
checks is thus one lower than R9's.

Release 1.4's cluster against release 1.3's, from R10 (setup at SS, hold
at FF, power at full load and the typical corner, drop static at full
load; summed drop at 1.25 times full load with release 1.3's partition):

==============================  ===============  ===============
figure                          top 1.3          top 1.4
==============================  ===============  ===============
setup slack, SS                 0.0 ps (latch)   0.0 ps (latch)
hold slack, FF                  +11.7 ps         +14.6 ps
placed cells                    24,802           23,858
cell area                       3,914.5 um2      3,839.7 um2
wire length                     317,183 um       319,544 um
sign-off power, full            552.249 mW       552.438 mW
leakage (sign-off, typical)     0.011859 mW      0.015990 mW
idle over full                  11.4%            11.7%
typical over full               28.1%            28.3%
static drop VDD                 0.792%           0.957%
static drop VSS                 0.900%           0.871%
summed drop at 1.25 x, VDD      1.718%           1.925%
summed drop at 1.25 x, VSS      1.800%           1.763%
DRC violations (sign-off)       0                0
==============================  ===============  ===============

The frozen check of ``bpd_cluster_ports`` starts from release 1.3's final
DEF and keeps its ports, pins, pin order and outline, which pass; inside,
it counted 2,513 cells added, 3,457 removed, 7,215 resized, 21,335 moved
and 27,010 nets rerouted, as a new run gives. Flat timing of release 1.4
(``make ports-flat-timing``) passed at SS and FF in both modes: setup
+15.1 ps into flops (``s_axis_syn_tdata[60]`` into the intake), +34.8 ps
into macro pins and +64.3 ps into ports (``s_axis_syn_tready``) at SS,
hold +10.3 ps at FF and +34.8 ps at SS; in mission mode the eight chain
output latches borrow 27.1 to 72.7 ps at SS. The scan shift passed
through all 8 chains (8,848 to 9,778 cycles) and the reset simulation at
both levels, with ``s_axis_syn_tready`` and ``m_axis_cor_tvalid`` low at
core edges 3 to 40 and ``ring_out_valid`` at ring edge 3 in reset.


Views (run V6), CI (runs CI6 and CI7) and release bars (run RL6)
-----------------------------------------------------------------

``make views views-ports views-check views-check-eco views-check-spares
views-check-ports THREADS=8`` on R10's build, from 14:31 UTC, wrote the
four releases' hand-off sets and read every view back (379 s, run V6): 56
sessions passed, 14 for each release. Release 1.4's cluster models lie
within 7.2 ps of its layout at every port (the hold of a syndrome input at
SS), and its partition's within 3.9 ps. Release 1.4's cluster LEF equals
release 1.3's byte for byte. The cluster views of releases 1.1 to 1.3
changed only in their shift-mode SDC copy.

``.ci/run`` ran on a fresh clone of commit c73b4c0, with ``build/`` inside
the clone and an empty ``HOME``, from 13:24 UTC beside R10 (run CI6). It
passed 13 of 14 steps in 3,414 s; the equivalence check of the placed
partition ran out of its 900 s wall budget and gave no answer, which the
check counts as a failure. The machine ran R10's last three sign-offs at the same time (load about
16 on 15 cores). ``.ci/run`` then ran again on a fresh clone
of commit b41222f, the same way, from 15:32 UTC, after R10 had ended (run
CI7): all 14 steps passed in 2,004 s, the equivalence check in 44 s. From
15:42 UTC the release run RL6 shared the machine with it. The longest step
was the function checks of release 1.2's partition (2,003 s); release
1.4's cluster took 1,260 s.

``make release RELEASE_CONFIGS=bpd_cluster_ports SIGNOFF_JOBS=8`` started
on R10's build at 15:42 UTC (run RL6). It had not ended when this record
was written, so release 1.4's release bars are not claimed here.

What failed along the way
-------------------------

- The mend in metal missed the budget of ``s_axis_syn_tready`` by
  278.9 ps (run C21, above); release 1.4 is a new run instead.
- Without the handshake's bound in shift mode, the try on release 1.3's
  layout failed hold on the ring-to-core functional paths by about 397 ps
  at FF; the bound is kept from the named handshake registers only.
- The machine was new at the start of this work, so releases 1.1 to 1.3
  were rebuilt on the development build before the try; their stamps
  include the thread count, and every stage ran at 8 threads.

Not checked
-----------

- The port checks at reset entry drop each reset at one phase between two
  edges and in one traffic state. Other phases, and the metastable case
  where the two core synchronizers see the pin at different edges, rest
  on the RTL's gating and are not tested.
- The shift hops are timed with both clock pins driven by one ideal edge;
  a tester's skew between the two pins takes from their margins of several
  ns, and none is assumed.
