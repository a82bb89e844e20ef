Closure runs, and the clean sign-off run R3
===========================================

Runs P6 and C11 had both levels at SIGNOFF PASS on a kept build. This
record covers what was changed to close the remaining items, and the one
`make signoff` from a fresh clone (run R3) that judges the result.

Syndrome pins inside the notch (run C12)
----------------------------------------

The router took the notch as an obstruction, and each of the 67 syndrome
pins, whose north end touched the notch's south edge, left a short and an
end-of-line marker that no wire could mend (C11)::

    [WARNING DRT-9950] 134 violations lie between ports or fixed metal and a
    notch of the die, which counts as an obstruction (first: s_axis_syn_tdata[0]).
    Violations left: 67 Lef58SpacingEndOfLine on M5, 67 Short on M5.

The pins now end 0.096 um (two M5 pitches) below the edge, clear of the M5
end-of-line keep-out, and the floorplan check wants every notch pin between
0.048 and 0.2 um below it. The cluster routed with no marker in the route
and both repair rounds. C12 judged that layout: SIGNOFF PASS, 29 checks, in
80 minutes at 8 cores (its function checks read a working tree in which
the cluster bench was being changed). Its figures are the ones recorded in
``signoff.csv`` before R3.

Spine stages after the repair rounds (run R1)
---------------------------------------------

A first clean run R1, at commit 5f50e82, gave SIGNOFF PASS for the
partition (29 checks, 22.6 minutes, the record check judged against P6's
figures and passed), but the layout-target check failed the cluster::

    targets: u_part0 registers at 945.9 ps, spine stages -73.3 to -12.5 ps from them
    targets: u_part4 registers at 915.6 ps, spine stages -66.8 to +5.0 ps from them
    target level_skew_SS: worst 73.3 ps (u_part0, u_part4 over), limit 60 ps, FAIL

The earliest stages were the round counter's spare registers in
``u_syn_tap0`` (872.5 ps) and ``u_syn_tap4`` (848.7 ps) and the skid
buffer's head in ``u_syn_tap4``. The first repair round had moved these
far registers beside their clock gates, and the gates' short nets then
clocked them early. Each repair round now gives such a gate buffers on its
clock until its spine registers lie within 30 ps of their partition's
registers, as it already did for port registers. The rebuilt layout read
47.7 ps at SS (u_part6) and 30.5 ps at FF. R1 was stopped once its
cluster sign-off had started.

Flat timing against the top's reference
---------------------------------------

The flat session's port budgets counted from a mean clock arrival that
took in the partitions' 70,000 registers, while the top's sign-off counts
from the top's own 5,187. The session now cuts the sign-off helper's
register list to the top's registers before the constraints are read, and
judges every path, ports included. On the C11 layout:

========  =========================  ========================
session   setup WNS (ps), before     hold WNS (ps), before
          and after                  and after
========  =========================  ========================
func SS   -3.0 (a port path, not     37.0, 32.3
          judged), 0.0
func FF   192.2, 192.2               8.5, 6.4
shift SS  4,487.9, 4,487.9           37.0, 32.3
shift FF  4,721.7, 4,721.7           8.5, 6.4
========  =========================  ========================

The C11 endpoint ``m_axis_cor_tready`` to
``u_merger.u_output.spare_valid`` went from -3.0 ps to +16.1 ps (the top's
sign-off gave it +12.9 ps). The 0.0 ps at func SS is the scan lockup
latches borrowing to zero slack. A budget raised by 30 ps in a scratch copy
of the constraints failed the check at -13.9 ps.

Grid vias under the split supply pins
-------------------------------------

The cluster's drop model lists each partition M6 supply strap as 13
pieces, which holds only with a via stack at each M7 crossing. The new
grid-via count reads the final DEF and the partition's LEF. Every copy has
26 straps a rail, crossed by 13 M7 straps in the even copies and 12 in the
odd ones:

=========  =====  =====================  =====================
copy       orien  VDD crossings / vias   VSS crossings / vias
=========  =====  =====================  =====================
u_part0    N      338 / 338              338 / 338
u_part1    N      312 / 312              312 / 312
u_part2    N      338 / 338              338 / 338
u_part3    N      312 / 312              312 / 312
u_part4    N      338 / 338              338 / 338
u_part5    FS     312 / 312              312 / 312
u_part6    FS     338 / 338              338 / 338
u_part7    FS     312 / 312              312 / 312
=========  =====  =====================  =====================

All 5,200 crossings have a V6 array (C11, C12 and R3 alike), so the grid
script needed no change. A DEF with one via removed fails::

    grid-vias: u_part3 VDD: no V6 via at (716.552 140.073) (717.096 140.361)
    grid-vias: FAIL

Faults of the own checks
------------------------

Each own check that `make signoff` runs, and the floorplan check that CI
runs, has a ``[[fault]]`` in its level's configuration. All need a layout
and run only at a release. Sign-off refuses ``--release`` with ``--only``,
so each was run by hand in a scratch copy of the project, with the same
build, command and expected text:

=========  ====================  ==========================================  ==========
level      fault                 line printed                                caught
=========  ====================  ==========================================  ==========
partition  cut_scan_chain        chain 0: cannot trace: the chain input of   yes
                                 ... is tied to a constant
partition  reset_tied_off        FAIL clk_req: unknown at 395 of 400 core    yes
                                 edges after the release
partition  slvt_swapped          target slvt: 33.05% ... limit 28%, FAIL     yes
partition  idle_activity         power: FAIL: idle at 33.2 % of full load    yes
partition  pin_off_edge          core_rst_n is not on the north edge         yes
cluster    cut_scan_chain        chain 0: cannot trace ... tied to a         yes
                                 constant
cluster    reset_tied_off        FAIL m_axis_cor_tvalid: unknown at 380 of   yes
                                 400 core edges after the release
cluster    slowed_wires          flat: FAIL, setup slack -394.8 ps at        yes
                                 31019 endpoints
cluster    partition_off_row     target channels: widest 14.296 um ...       yes
                                 FAIL
cluster    idle_activity         power: FAIL: idle at 183.9 % of full load   yes
cluster    higher_drop           ir-sum: FAIL: VDD drops 3.352 %             yes
cluster    partition_off_slot    u_part2 at x 441.744, not in slot 3         yes
cluster    grid_via_missing      grid-vias: FAIL                             yes
=========  ====================  ==========================================  ==========

Every clean copy passed the same command. The summed drop keeps copies of
both levels' reports under ``build/ir_sum``, since each sign-off run
empties its own folder; the release faults read those, so a release run
needs a whole sign-off before it.

Mutants
-------

==========  ========  ========  =============================================
level       before    after     what changed
==========  ========  ========  =============================================
partition   29/30,    30/30,    the bench counts each macro's accesses per
            19/20     20/20     window against the specification
cluster     28/30,    30/30,    the merger's order tested with simultaneous
            17/20     17/20     requests; bpd_rotate kept (tied select)
==========  ========  ========  =============================================

The first access counter was attached with ``bind``, which the design
check refused as reaching inside the design (CI on e373f6d); the counters
now sit in the macro models and count into a package of the bench. The
three control survivors of the cluster and their reasons are in the known
issues.

The clean run R3
----------------

R3 ran ``make signoff THREADS=8 SIGNOFF_JOBS=10 SIGNOFF_PARALLEL=3`` in a
fresh clone of commit f025bf8 with ``build/`` linked to an empty folder
outside it. It took 7,402 s (2 h 3 min), sharing the machine with a CI run
for its first 29 minutes. The partition's final DEF equals P6's byte for
byte, and the cluster's equals the one that commit bc1a724 gave on the kept
build. The verdicts::

    signoff: signoff-bpd_partition        pass       2235 s
    signoff: signoff-bpd_cluster          FAIL       4636 s
    signoff: gatesim                      pass        173 s
    signoff: flat-timing                  pass        242 s
    signoff: layout-targets               pass         56 s
    signoff: grid-vias                    pass          6 s
    signoff: power-ratio-bpd_partition    pass        749 s
    signoff: power-ratio-bpd_cluster      pass       4161 s
    signoff: ir-sum                       not run       - s
    SIGNOFF PASS bpd_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF FAIL bpd_cluster (not signed off): 29 passed; failed: slack; not applicable: frozen, antenna, rebuilt, faults

The record check was judged at both levels and passed (16 of 16 items
each), against P6's figures and C12's. The cluster's one miss::

    fail hold/func/FF: -0.000571 ns (at least 0), m_axis_cor_tready to
    u_merger.u_output.spare_valid$_SDFF_PP0_/D; 1 of 12154 endpoints miss

The repair round had seen over 10 ps on that path. The port budgets count
from the register nearest the mean clock arrival, which the layout's timer
and sign-off choose apart (sign-off took ``u_syn_tap3.u_skid.spare[60]``
at 494.8 ps at FF). The summed drop did not run as a step, since it waits
for both levels to pass; run by hand on R3's two reports it gives 1.8154%
(VDD) and 2.0372% (VSS) against 3%.

Own checks of R3:

=====================  ===================================================
check                  figures
=====================  ===================================================
scan shift             7 partition chains of 1,243 to 1,244 flops; 8 top
                       chains of 8,944 to 9,740 cycles, every bit out as
                       sent
reset                  6 checks (partition) and 8 (cluster) pass from an
                       all-unknown state
flat timing            func SS: setup 0.0 (latches), +31.4 ps into flops,
                       +47.3 into macro pins, +81.7 into ports; hold
                       +25.3. FF: hold +2.0. Shift SS: +4,660.6 into
                       flops. Mean of the 5,187 top registers 896.6 ps
                       at SS (910.7 ps over all 74,931)
lockup latches         func SS: the 8 chain-output latches borrow 31.0 to
                       44.2 ps of 457.4 to 477.8 ps; the others, and all
                       in shift mode, none
layout targets         utilization 52.27%; channels 11.88 um; SLVT
                       20.37% and 1.08%; insertion 333.8 ps against
                       404.6; spine stages 47.7 ps (SS), 30.5 ps (FF)
grid vias              5,200 of 5,200 crossings
power ratios           partition 3.0% idle, 24.1% typical; cluster 11.1%
                       and 28.0%
=====================  ===================================================

Figures that moved from P6 and C11: none at the partition (same layout).
At the cluster the hold went from +4.0 ps (C11) to -0.6 ps, the wire
length from 312,398 to 319,590 um and the cell area from 3,757 to
3,784 um2, with the pin move (C12) and the spine buffers; the drop moved
from 0.83% / 0.92% to 0.84% / 0.90% with the clock leaf buffers near the
worst points.

Run C14
-------

Each repair round now puts a BUFx2 beside the capture register of every
port input path with less than 25 ps of hold, then repairs setup and hold
again: 23 paths in the first round, 21 in the second. A first try, with
the buffers where the placer put them and no setup repair after, read
-119.5 ps of setup at the layout stage and was dropped. On the rebuilt
layout sign-off's slack and electrical checks pass (5.5 minutes)::

    PASS  electrical   19 of 19 items passed, 324 s
    PASS  slack        36 of 36 items passed, 325 s
    figures: period_ns=0.941 setup_slack_ns=0 hold_slack_ns=0.014448

The own checks on the C14 build, run by hand: flat timing passes in all
four sessions, with hold +9.4 ps at FF (2.0 in R3) and +37.0 ps at SS, and
setup into flops +23.6 ps, into macro pins +47.3 ps and into ports
+80.1 ps at SS in functional mode; layout targets pass (spine stages
47.9 ps at SS, 30.6 ps at FF, SLVT 1.24%); the grid-via count passes; scan
shift and the reset simulation pass at both levels. The power ratios were
not run again.

The whole cluster sign-off of C14 then passed, in 53 minutes at 12 cores,
with the record check judged against C12's figures::

    PASS  drc          3 of 3 items passed, 3180 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS bpd_cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The summed drop, run by hand on C14's report and the partition's, gives
1.8150% (VDD) and 2.0364% (VSS) against 3%. C14 ran on the kept build,
not in a clean clone.

Not run in this record
----------------------

These were left open here and were run later, in the clean run R5 at
commit 4771976 and the runs V1 and RL1 on its build (see the record of
R5):

- a clean ``make signoff`` at commit a8c6ee8 or later;
- ``make release`` on either level, so the sign-off command's faults check
  had not judged the planted faults; each was run by hand;
- ``make views`` and ``make views-check`` on the R3 or C14 layouts;
- the power-ratio simulations and the summed drop on the C14 layout.
