Cluster sign-off
================

Runs C8 to C10 rebuild the cluster's clock tree, repair and final stages
on the placement of commit 2e9b0c3 and run ``signoff run
signoff/bpd_cluster.toml --record -j 13`` on the partition of run P5. Runs
C7 to C9 were stopped once they had shown their failures, since the
cluster's DRC takes about an hour at 13 jobs (528 windows of 10 um).

=====  ==================================================  ==================================
run    change                                              sign-off
=====  ==================================================  ==================================
C7     chains end in the hub, spine balanced to means      structure (tie buffers on the scan
                                                           outputs), equiv and rtl (partition
                                                           scan inputs), crossings unlisted,
                                                           clock-pin slew 102 ps at TT
C8     spine balanced tap by tap, ICGx4 root gates,        clock-pin slew 152 ps at TT, port
       trim on extracted wires, 15 ps setup margin         registers 53 ps ahead of the mean
C9     own buffer for each slow clock pin, delayed         a far port register 122 ps after the
       clocks of early unit gates                          mean; drop 3.88% once the
                                                           partitions draw their power
C10    far registers moved to their clock drivers,         see below
       second routed repair round
=====  ==================================================  ==================================

Fixes
-----

- The synthesized netlist drives each tied scan output through a buffer
  of its own; the stitch left that buffer on a net named like the port,
  which the structure check read as two drivers. The stitch now removes
  it.
- The partitions' scan inputs, tied low in the RTL, are held at 0 under
  ``[[inserted]]`` for equiv and rtl; with ``scan_en`` at 0 a partition
  ignores them, as the partition's own equiv and rtl checks prove.
- The ring bridge's toggle synchronizers, the ring node's held access data
  and the bridge's held response are listed as crossings, and both resets
  as reset crossings in functional mode.
- Root gates are ICGx4 cells beside their partition's clock pin with both
  of the chain's lockups, which had 102 ps of clock-pin slew at TT on the
  unit gate.
- A unit gate's registers that the placer left far from it (up to 180 um)
  had up to 152 ps of clock-pin slew; the routed repair moves them beside
  their gate. Port registers under a unit gate came up to 53 ps ahead of
  the port registers' mean; the repair delays such a gate's clock.
- The drop analysis first gave the partition copies no power (0.36% at
  5.4 mW). With the partition's 68.7 mW given to each copy it feeds each
  copy's current into one node at its centre, which reads 3.9%; see
  below.

Run C10
-------

Verdict: SIGNOFF FAIL, 27 checks passed, ir open, levels failed. Lines
from the run's report::

    PASS  drc          3 of 3 items passed, 2676 s
    FAIL  levels       0 of 1 items passed, 0 s
            fail bpd_partition: no run of its own has judged this GDS
    SIGNOFF FAIL bpd_cluster (not signed off): 27 passed; failed: levels; open: ir
    OPEN  ir           0 of 2 items passed
            fail drop/VDD: 3.878 % (at most 1.6), 27.1 mV at u_part3 (656.1, 72.717)
            fail drop/VSS: 3.7059 % (at most 1.6), 25.9 mV at u_part7 (364.5, 226.827)

The worst nodes are the partition copies' centres, where the analysis puts
each copy's 98 mA into a single node; the copies' supply pins are 26 M6
straps a rail, which the top's M7 straps cross every 10.8 um. From the same
analysis's voltage files, ``scripts/top_cell_drop.py`` reads 10.1 mV
(1.45%) on each rail at the worst of the top's own cells, which lie beside
the copies, and the average drop is 1.9 mV (VDD) and 2.1 mV (VSS). Those are
stand-ins, not the sign-off figure: the rows stay open with a tool reason.

=========================  ===================================
figure                     value
=========================  ===================================
setup slack, func SS       0.0 ps (lockup borrowing), else met
hold slack, func FF        +11.8 ps (final stage)
flat timing                pass in both modes at SS and FF
clock-pin slew             no pin over 65 ps at SS
power, workload            555 mW, of which partitions 550 mW
drop at the top's cells    1.45% (VDD and VSS)
idle / typical power       11.2% / 28.0% of full load (C9)
=========================  ===================================

The levels check fails because the partition's passing run P5 judged an
earlier stream of its layout. The partition was rebuilt after P5 with the
same DEF byte for byte, but each stream writes a new header, so the GDS
that the cluster uses is a file that no partition run has judged. A
partition run on the current GDS, then the cluster's run, is the next
step; it was not run in this session.

Also from this run: the bench window 2,175 cycles, 15,418 synthesized
cells of the top's own, power 555.2 mW, hold +4.0 ps at sign-off, and
drc_stock_markers only (the deck's classes that stock blocks break). The
figures went to ``runs/signoff.csv`` with ``--record``.
