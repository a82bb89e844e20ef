Both levels pass sign-off (runs P6 and C11)
===========================================

Run C10 left two items. The levels check found no partition run on the
partition's current GDS, and the cluster's drop stood at 3.88% (VDD) and
3.71% (VSS) against 1.6%, at the partition copies' centres.

Drop at the partition copies
----------------------------

In C10's voltage files every copy's terminal node lies at its centre, and
the largest currents of the top's grid run along the copies' M6 supply
straps over the last 1.3 um to the nearest M7 strap at the copy's middle.
The analysis joins a block's supply pin to the top's grid at one point of
each pin shape. With 26 whole straps a rail, each copy's 98 mA rose through
the one M7 strap nearest its middle, while the partition's cells draw it
along the whole strap and it rises at each of the 13 M7 crossings.

A trial on C10's layout, with the drop check alone and a copy of the views
whose LEF lists each M6 supply strap as abutting pieces of 10.8 um, read
0.83% and 0.92%. The worst nodes moved from the copies' centres to the
top's own cells (a clock leaf buffer at 464.6, 150.4 on VDD). The views
script now writes the LEF that way; the metal is the same, and the GDS and
the flow's abstract are unchanged. The stand-in script for the top's own
cells is retired with the tool rows.

GDS stream
----------

Each stream wrote a new header date, so the same database gave a GDS with
a new hash, which the cluster's levels check does not accept from an
earlier partition run. The stream now writes no timestamps. Streaming the
cluster again gave the same SHA-256 (e17a5790...), and the partition's and
cluster's DEFs and the partition's three Liberty views came out byte for
byte as before.

Runs
----

P6 judged the partition's new GDS (commit 439f8c3)::

    PASS  ir           2 of 2 items passed, 1387 s
    PASS  drc          3 of 3 items passed, 1371 s
    SIGNOFF PASS bpd_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

C11 judged the cluster with the new views, in 43 minutes at 11 cores::

    PASS  slack        36 of 36 items passed, 524 s
    PASS  ir           2 of 2 items passed, 1136 s
    PASS  drc          3 of 3 items passed, 2581 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF PASS bpd_cluster: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The own checks ran on the same build: ``make gatesim flat-timing
layout-targets power-ratio-bpd_partition power-ratio-bpd_cluster ir-sum``,
every one passing. ``ir-sum`` gives::

    rail    partition %  cluster %  scaled sum %  limit %  verdict
    VDD          0.6121     0.8279        1.8000      3.0  pass
    VSS          0.7333     0.9206        2.0673      3.0  pass

=============================  ======================  ======================
figure                         C10 / P5                C11 / P6
=============================  ======================  ======================
cluster drop, VDD / VSS        3.88% / 3.71%           0.83% / 0.92%
summed drop at 1.25 x load     not met                 1.80% / 2.07%
levels                         fail                    pass
cluster verdict                FAIL, ir open           PASS
partition verdict              PASS                    PASS
cluster hold, sign-off         +4.0 ps                 +4.0 ps
level skew, SS                 51.5 ps (C9)            47.8 ps
flat timing, port paths (SS)   -1.2 ps (C9)            -3.0 ps, one endpoint
idle / typical power ratio     11.2% / 28.0% (C9)      11.2% / 28.0%
=============================  ======================  ======================

Flat timing judges only paths off the ports; the one port path at -3.0 ps
is reported, not judged. The runs were started stage by stage on a kept
build folder. A single ``make signoff`` from a clean checkout, which
rebuilds both levels and runs all of this in one go, was not run.
