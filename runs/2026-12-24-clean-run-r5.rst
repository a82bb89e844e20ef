The clean sign-off run R5, the views, and the release bars
==========================================================

Run R5 is the one ``make signoff`` from a fresh clone that judges the
design after the closure runs. Runs V1 and RL1 read the same build: V1
writes and reads back the hand-off views, RL1 runs the sign-off command's
release bars on both levels.

The run
-------

R5 ran ``make signoff THREADS=8`` (``SIGNOFF_JOBS=4``,
``SIGNOFF_PARALLEL=3``, the defaults) in a fresh clone of commit 4771976
on a machine with no earlier build, with ``build/`` linked to an empty
folder outside the checkout. It started at 22:13:53 UTC and ended at
23:51:30 UTC, 5,857 s (1 h 38 min); both levels' flows ran from synthesis
to GDS in that time. Nothing else ran on the machine except ``make
views`` (V1), for one minute at the start of the cluster's sign-off.
The summary that ``make signoff`` printed::

    signoff: signoff-bpd_partition        pass       1332 s
    signoff: signoff-bpd_cluster          pass       4376 s
    signoff: gatesim                      pass         48 s
    signoff: flat-timing                  pass         70 s
    signoff: layout-targets               pass         13 s
    signoff: grid-vias                    pass          3 s
    signoff: power-ratio-bpd_partition    pass        154 s
    signoff: power-ratio-bpd_cluster      pass       1577 s
    signoff: ir-sum                       pass          0 s
    signoff: SIGNOFF PASS bpd_cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    signoff: SIGNOFF PASS bpd_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    signoff: both levels pass and every own check passes

The ``faults`` check is not applicable in a plain run, since the faults
are planted only at a release (RL1 below). The ``levels`` check does not
apply to the partition, which holds no hardened block.

An earlier clean run at the same commit, R4, has no verdict: a command
meant to stop a duplicate power simulation in another checkout also
stopped R4's cluster power-ratio step, and the machine was then replaced,
which ended the run and emptied its build folder. Nothing of R4 is used.

Sign-off figures
----------------

=====================  ===========================  ==========================
figure                 bpd_partition                bpd_cluster
=====================  ===========================  ==========================
setup, func SS         +39.9 ps                     0.0 ps, the lockup latch
                                                    ``scan_lockup_in4``
                                                    borrowing; outputs
                                                    +172.1 ps
setup, func FF         +301.3 ps                    +205.3 ps
hold, func SS          +28.8 ps                     +42.1 ps
hold, func FF          +9.3 ps                      +14.4 ps
                                                    (``m_axis_cor_tready`` to
                                                    ``u_merger.u_output``
                                                    clock gate enable)
setup, shift SS        +5,512.4 ps                  +4,506.9 ps
timed endpoints        37,654                       24,644
synthesized cells      38,156                       15,418
die area               20,017 um2                   261,705 um2 (the L)
cell area              7,482.9 um2                  3,789.7 um2
wire length            313,200 um                   319,690 um
power, full load, TT   68.704 mW (estimate)         555.15 mW (estimate)
static drop VDD / VSS  0.612% / 0.733% (limit 0.8)  0.840% / 0.896% (limit
                                                    1.6)
mutants, all /         30 of 30 / 20 of 20          30 of 30 / 17 of 20
control
=====================  ===========================  ==========================

The record check was judged at both levels against ``runs/signoff.csv``
and passed 16 of 16 items at each. The partition's figures equal the
recorded ones (P6's); the cluster's are within the 2% band of C12's
(cell area 3,789.7 against 3,785.4 um2, wire length 319,690 against
319,490 um, power 555.15 against 555.14 mW).

Own checks
----------

=====================  ===================================================
check                  figures
=====================  ===================================================
scan shift             7 partition chains of 1,243 to 1,244 flops; 8 top
                       chains of 8,944 to 9,740 cycles, every bit out as
                       sent (three chains invert)
reset                  6 checks (partition) and 8 (cluster) pass from an
                       all-unknown state
flat timing            func SS: setup 0.0 (latches), +23.6 ps into flops,
                       +47.3 into macro pins, +80.1 into ports; hold
                       +37.0. func FF: setup +190.8, hold +9.4. Shift SS:
                       +4,660.6 into flops, +9,106.3 into macro pins,
                       +5,149.8 into ports. Shift FF: hold +9.4. Mean of
                       the 5,187 top registers 896.7 ps at SS (911.0 ps
                       over all 74,931)
lockup latches         func SS: ``scan_lockup_out0`` to ``out7`` borrow
                       31.0 to 44.2 ps and ``scan_lockup_in4`` 33.5 ps,
                       each of at most 457.4 to 477.9 ps; the other nine
                       borrow none. Shift mode and func FF: none
layout targets         utilization 52.27%; channels 11.88 um (4.30 to
                       4.34 um in a row); SLVT 20.37% (partition) and
                       1.24% (290 of 23,301 cluster cells); spine stages
                       47.9 ps at SS (u_part6), 30.6 ps at FF
grid vias              5,200 of 5,200 crossings of an M7 strap with a
                       copy's M6 supply strap have a V6 array
power ratios           partition: idle 3.0%, typical 24.1% of 12.680 mW;
                       cluster: idle 11.2%, typical 28.0% of 66.989 mW
summed drop            VDD 1.8150%, VSS 2.0364% at 1.25 times full load,
                       limit 3%
=====================  ===================================================

Figures that moved
------------------

The partition's layout is P6's: every recorded figure is equal, and no
own-check figure of the partition moved. At the cluster, against R3 (the
last clean run, commit f025bf8), the port input hold buffers of commit
a8c6ee8 and the setup repair that follows them in each repair round
moved these:

- sign-off hold at FF from -0.6 ps (R3, the one miss) to +14.4 ps, on a
  different path (C14 gave the same);
- flat timing: hold at FF from +2.0 to +9.4 ps; setup into flops at func
  SS from +31.4 to +23.6 ps, into ports from +81.7 to +80.1 ps;
- the lockup latch ``scan_lockup_in4`` now borrows 33.5 ps at func SS (none
  in R3), from ``u_syn_tap4.u_rounds.spare[46]``; the setup slack stays
  0.0 ps, the borrow is within the latch's open phase, and in shift mode
  it borrows none;
- the top's cells in the final layout from 23,243 to 23,301, cell area
  from 3,784 to 3,789.7 um2, wire length from 319,590 to 319,690 um, SLVT
  share from 1.08% to 1.24%;
- spine stages from 47.7 to 47.9 ps at SS and from 30.5 to 30.6 ps at FF;
- the cluster's idle ratio from 11.1% to 11.2% (7.470 against 7.467 mW of
  the top's and partitions' cells), and the summed drop from 1.8154% /
  2.0372% to 1.8150% / 2.0364%.

Views (run V1)
--------------

``make views VIEWS_THREADS=4`` and ``make views-check`` ran in the R5
clone on R5's build. ``make views`` wrote each level's timing model at SS,
TT and FF, one corner to a session, from the abstract SDC without
``set_driving_cell``; the partition's views were already written for its
sign-off. ``make views-check`` read every view back in sessions of its
own, and every session passed (``build/views_check/summary.txt``):

==========================  =========================  =========================
figure                      bpd_partition              bpd_cluster
==========================  =========================  =========================
size (LEF and stream)       141.480 x 141.480 um       874.800 x 299.160 um
signal pins                 233 (LEF and SS model)     173 (LEF and SS model)
supply pin shapes           676 on M6 (26 straps a     272 on M9
                            rail in 13 pieces)
stream                      partition only             8 copies of the
                                                       partition's cell,
                                                       430,167 shapes as in its
                                                       own stream
model arcs                  450                        348
setup, model / layout, SS   -132.8 / -130.2 ps         -793.9 / -793.0 ps
setup, model / layout, TT   +16.0 / +18.5 ps           -427.8 / -427.1 ps
setup, model / layout, FF   +100.1 / +102.5 ps         -220.2 / -220.0 ps
hold, model / layout, SS    -242.9 / -240.7 ps         -790.0 / -789.7 ps
hold, model / layout, TT    -172.5 / -170.5 ps         -571.8 / -571.6 ps
hold, model / layout, FF    -132.2 / -130.2 ps         -447.9 / -447.8 ps
largest port gap            2.8 ps (setup, SS,         7.5 ps (setup, SS,
                            ``cor_data[8]``)           ``s_axis_syn_tdata[55]``)
ports beyond 10 ps          0 of 223                   0 of 170 (setup), 168
                                                       (hold)
==========================  =========================  =========================

These slacks are the views check's own: each port timed alone against the
abstract SDC's port budgets without driving cells, once in the layout and
once through the model, so the negative figures compare the two views and
are not sign-off slacks. At the cluster the model bounds ``core_rst_n`` and
``ring_rst_n`` setup without the clock latency and the check does not judge
those two ports (gaps of +103 to +661 ps are printed and not judged).

Release bars (run RL1)
----------------------

``make release`` ran on R5's build in the R5 clone from 23:52:16 to
01:32:09 UTC (5,993 s): ``signoff run --release -j 4`` on the partition,
then on the cluster. Each run repeats every check of the plain run and
plants the level's faults, each in a copy of the project, where the own
check that the fault breaks must fail with the configured text. Both
levels passed::

    release: bpd_partition SIGNOFF PASS bpd_partition: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    release: bpd_cluster SIGNOFF PASS bpd_cluster: 31 passed; not applicable: frozen, antenna, rebuilt

Every figure line equals R5's at both levels. The faults check's items:

=========  ====================  ========================================
level      fault                 the check failed and printed
=========  ====================  ========================================
partition  cut_scan_chain        ``scan shift: FAIL``
partition  reset_tied_off        ``reset: FAIL``
partition  pin_off_edge          ``is not on the north edge``
partition  slvt_swapped          ``limit 28%, FAIL``
partition  idle_activity         ``FAIL: idle at``
cluster    partition_off_row     ``out of range``
cluster    reset_tied_off        ``reset: FAIL``
cluster    cut_scan_chain        ``scan shift: FAIL``
cluster    higher_drop           ``ir-sum: FAIL``
cluster    grid_via_missing      ``grid-vias: FAIL``
cluster    partition_off_slot    ``not in slot``
cluster    slowed_wires          ``FAIL, setup slack``
cluster    idle_activity         ``FAIL: idle at``
=========  ====================  ========================================

The faults took 44 s (partition) and 344 s (cluster). The sign-off command
notes that its copies of the project leave out built files of over 1 MB
(120 and 115 of them) unless a fault lists them; every fault caught its
break with the copies as made.

The CI checks (``.ci/run`` with an empty ``HOME``, in a fresh clone of
commit 4771976) passed 11 of 11 in 867 s while RL1's partition run was
under way, and again in 844 s on commit 676eefd, which declares the
release and changes only documents and records.

Excerpts of the sign-off logs
-----------------------------

The cluster's check lines in R5, from ``build/signoff_steps/signoff-bpd_cluster.log``::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  size         2 of 2 items passed, 34 s
    PASS  structure    7 of 7 items passed, 35 s
    PASS  design       14 of 14 items passed, 39 s
    PASS  equiv        6 of 6 items passed, 81 s
    N/A   antenna      the kit has no antenna rules
    PASS  crossings    6 of 6 items passed, 154 s
    PASS  rtl          6 of 6 items passed, 224 s
    PASS  bench        12 of 12 items passed, 413 s
    PASS  coverage     3 of 3 items passed, 477 s
    PASS  placement    4 of 4 items passed, 485 s
    PASS  power        4 of 4 items passed, 507 s
    PASS  grid         7 of 7 items passed, 556 s
    PASS  lvs          7 of 7 items passed, 610 s
    PASS  parasitics   3 of 3 items passed, 612 s
    PASS  electrical   19 of 19 items passed, 612 s
    PASS  slack        36 of 36 items passed, 612 s
    PASS  corners      11 of 11 items passed, 612 s
    PASS  clocks       16 of 16 items passed, 729 s
    PASS  constrained  19 of 19 items passed, 729 s
    PASS  sdc          21 of 21 items passed, 730 s
    PASS  exceptions   3 of 3 items passed, 730 s
    PASS  macros       7 of 7 items passed, 742 s
    PASS  ir           2 of 2 items passed, 789 s
    PASS  gatesim      16 of 16 items passed, 870 s
    PASS  routing      6 of 6 items passed, 968 s
    PASS  mutants      3 of 3 items passed, 2228 s
    PASS  drc          3 of 3 items passed, 4370 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       8 faults are planted only at a release; no [[fault]] is listed for this run
    PASS  record       16 of 16 items passed, 0 s

The slack and drop items of both levels in R5, from each level's report::

    bpd_partition setup/func/SS: 0.039852 ns (at least 0), u_decoder.meas_v1_col[0]$_DFF_P_/QN to u_decoder.u_var_m.v2_strength[29]$_DFF_P_/D
    bpd_partition output_setup/func/SS: 0.18818 ns (at least 0), clk_req$_SDFF_PP0_/QN to clk_req
    bpd_partition hold/func/FF: 0.009302 ns (at least 0), u_decoder.u_old_sums_l.park[1][8]$_DFFE_PP_/QN to u_decoder.mn_memory[68]$_DFF_P_/SI
    bpd_partition drop/VDD: 0.61214 % (at most 0.8), 4.28 mV at bank_clock_buffer_2 (25.164, 33.75)
    bpd_partition drop/VSS: 0.73329 % (at most 0.8), 5.13 mV at bank_clock_buffer_2 (25.164, 34.02)
    bpd_cluster setup/func/SS: 0 ns (at least 0), u_syn_tap4.u_rounds.spare[46]$_DFFE_PP_/QN to scan_lockup_in4/D
    bpd_cluster output_setup/func/SS: 0.17213 ns (at least 0), u_merger.u_output.head[47]$_SDFFE_PP0P_/QN to m_axis_cor_tdata[47]
    bpd_cluster hold/func/FF: 0.014448 ns (at least 0), m_axis_cor_tready to u_merger.u_output.clockgate$_9/ENA
    bpd_cluster drop/VDD: 0.83986 % (at most 1.6), 5.88 mV at clkbuf_leaf_0_clock_trunk_net_27 (668.088, 149.31)
    bpd_cluster drop/VSS: 0.89586 % (at most 1.6), 6.27 mV at clkbuf_leaf_7_clock_trunk_net_29 (733.968, 150.66)
