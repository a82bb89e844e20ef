Cluster to GDS
==============

Runs C4 to C7 take the cluster from the failing route of run C3 to a
routed, repaired and streamed layout with scan chains, each with
``make final-bpd_cluster THREADS=8`` on the partition of run P5, from the
working tree that commit 2e9b0c3 then took in. Each run changed what the
one before showed; the table gives the repaired route. Runs C8 to C10 and
the cluster's sign-off runs are in ``2026-12-24-cluster-signoff.rst``.

=====  ==============================================  =========  ========  =====
run    change                                          setup SS   hold FF   slew
                                                       (ps)       (ps)      misses
=====  ==============================================  =========  ========  =====
C3     first route (commit d296304)                    -647       +3.6      112
C4     no regions, reset bound, scan chains, routed    +11.8      +11.5     0
       views, repair round on the routed layout
C5     spine balanced to the partitions, chain ends    0.0        +11.8     0
       in the hub
C6     correction output stage without clock gates     -162       +11.9     0
C7     C5 with both lockups on the partition's clock   0.0        +11.8     0
=====  ==============================================  =========  ========  =====

Setup of 0.0 ps in C5 and C7 is the scan lockup latches borrowing time in
functional mode, which the timer reports as zero slack; no register path
misses.

Regions
-------

In C3 the top's units were held in regions: the hub in the south row's
west slot, each partition's stages in its half of the channel, the intake
under the syndrome pins. The layout tool closes a region to every cell that
is not in its group, and port buffers, clock and repair buffers, hold
buffers and lockup latches join no group. They all went to the rows that no
region covered, a strip of about 1,500 um2 at the channel's west end, which
explains C3's 1,400 crowded hold buffers and the long, weak spine hops that
missed slew. Without regions, timing-driven placement keeps each unit
beside the partition pins and the west pins that it connects to (C4:
+194 ps at placement).

Clock tree
----------

In C4 the top's registers arrived at 470 to 510 ps and the partitions'
registers, 340 ps of view insertion past their clock pins, at about 700 ps;
inter-level hold then costs buffers and inter-level setup loses 200 ps.
From C5 the root gates hang on the taps ahead of the tree builder's trees,
and delay buffers go in at the head of each tap's tree until the top's
registers meet the partitions': 30 buffers, means 978.4 and 978.6 ps.

Scan
----

The top's chains pass through the partitions' chains. In C4 each chain
began and ended beside its partition, so the scan ports' paths crossed the
die and missed functional setup (``scan_out[3]`` by 1.6 ns at placement).
From C5 each chain starts and ends among the hub's registers next to the
scan pins, and only register-to-register hops cross the die. In C5 the
ring clock's registers headed chain 0 behind ``scan_in[0]``, a core-clock
port, which made a crossing path from the port that missed by 470 ps; they
now sit after the chain's first core register, between two lockups.

In C5 and C6 the lockup into each partition was clocked by the last top
register's clock and placed near it; its half-cycle path to the
partition's ``scan_in[0]`` missed by 162 ps in C6. From C7 both of a
partition's lockups hang on its root gate's output beside the gate.

Clock gates of the output stage
-------------------------------

C6 kept the correction output stage's 130 registers off inferred clock
gates, since C3 had missed the gates' enables from ``m_axis_cor_tready`` by
131 ps. With the tree of C5, that miss had already gone, and without the
gates the ready input fanned out to 130 multiplexers and missed by 150 ps.
C7 returns to the gated stage.

Router markers
--------------

The layout tool's router reports 134 markers at the syndrome pins, where
each pin ends on the notch's edge, which that router takes for an
obstruction; sign-off's routing check, run on C4 with
``--only routing,grid,macros,placement``, passes the same layout.

Not run in C4 to C6: sign-off beyond those checks.
