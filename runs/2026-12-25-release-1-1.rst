Skipped windows, the spine balance and release 1.1
===================================================

Release 1.0 listed one functional limitation: a partition with CONTROL
bit 0 at 0 filled its round store and buffer and then held ``syn_ready``
low, and since the top hands every round to every partition, the whole
cluster's syndrome stream stopped (the first version of the long ROUNDS
bench stopped after 13 packets, run RB1's record). No partition could be
taken out of service. This record covers the change that removes the
limitation, the faults that its tests found, the flow change that the new
layout needed, and the runs that sign it off.

Skipped windows
---------------

Commit e348784 lets the relay controller skip a window that becomes ready
while decoding is disabled: in the cycle after its sixth round enters the
store, with no window running, the loader shifts the store by three rounds
as at a decoded window's end, folds no measurement decision into the next
window, and the window number advances. No packet is sent, and WINDOWS
and the LAST registers keep their values. The first window decoded after a
skip adds the m(-1) variables, as the first window after a core reset
does, since nothing of the window before it is folded in. The interface
document (Partition registers) and the specification (window model and
memory accesses) state this, and the reference model takes a set of
skipped windows.

The new bench tests, and what each was seen to fail on:

=========================  ===============================  ===================================
test                       checks                           fails on
=========================  ===============================  ===================================
partition ``skip``         decoding off from reset, while   the fold mask removed (packets of
                           a window runs and for single     windows 5 and 10 differ); ``window0``
                           windows: ``syn_ready`` low at    not set on a skip (M1 took 1,680
                           most 3 cycles, no beat, the      accesses, expected 2,016); the
                           registers, the macro accesses,   window number's bit 9 stuck (the
                           packets against the model,       1,030-window stretch); the RTL
                           CONTROL writes on the deciding   before e348784 (``syn_ready`` low
                           edge                             over 3 cycles)
partition ``skip_burst``   the same with rounds in every    commit e348784: a round lost, the
                           cycle                            next window's round 0 reads raw
                                                            3w+1 XOR 3w-1
partition ``fold_burst``   decoding on, pairs of rounds     the loader of e348784: packet 2 of
                           accepted at the edge before a    ``part_x_basic`` differs; the
                           fold and at the fold, 7 of 7     window after it starts 160 cycles
                           pairs on their edges             late
cluster ``skip``           partition 5 out of service for   the RTL before e348784: the input
                           five windows while the stream    stream stops (``s_axis_syn_tready``
                           goes on; the other seven match   low over 12 cycles, 29 of 43
                           the model, then partition 5      packets)
                           resumes
cluster merger order       requests that meet, with         (unchanged check; partition 3 is
                           partition 3 held back by a       now held back by its CAP, since a
                           larger CAP                       cleared CONTROL bit would skip its
                                                            window)
=========================  ===============================  ===================================

``skip_burst`` found a fault that was older than the change. At a fold the
loader blocked its one-deep intake register for a cycle, while
``syn_ready``, registered a cycle earlier, still accepted the next round,
which overwrote the held one. ``fold_burst`` shows the same loss at a
decoded window's fold. In the cluster each partition takes one round per
nine-beat packet, so two rounds never reach a partition in consecutive
cycles there, but the partition's port allows it. Commit 3dc2cf7 places a
round that moves in with a fold behind the shifted rounds (store row 3
plus the buffered count, or the buffer's first entry), so the intake
register moves in every cycle.

Mutants on the new RTL: the partition's draw catches 30 of 30 and 20 of 20
(mutant 91, a reset constant of ``test_rows``, proved equivalent); the
cluster's catches 30 of 30 and 17 of 20. Its three survivors are the same
three as in R5's draw, numbered 96, 100 and 104 now (97, 101 and 104
before).

The spine balance
-----------------

On the layout of commit 3dc2cf7 (runs P8 and C16, scratch builds), flat
timing, the grid-via count and the partition's power ratios passed, and
the cluster's layout target on the spine stages failed::

    targets: u_part7 registers at 951.8 ps, spine stages -74.5 to -3.9 ps from them
    target level_skew_SS: worst 74.5 ps (u_part0, u_part6, u_part7 over), limit 60 ps, FAIL

The tree and repair stages had read every tap within 15 ps. They counted
the partition's tree delay at the smallest slew of the view's table, read
the arrivals with the late derate, and balanced the mean of all of a tap's
stages and root gates, where the target interpolates the view at the pin's
slew, reads nominal delays and bounds the worst stage against its own
partition. The partition's tree had grown by 29 ps at SS (insertion 355.4
against 326.2 ps), which the old measure did not follow. The fixes, each
judged on a scratch build of the cluster from the same partition:

=======  ========  ==============================================  =====================
run      commit    change                                          result
=======  ========  ==============================================  =====================
C16      3dc2cf7   (none)                                          spine stages 74.5 ps
C17      f7f22ab   the target's measure, taps centred on their     setup -19.6 ps at the
                   earliest and latest stage                       final stage
C18      27e4f60   early-stage bound of the repair round 45 ps     setup -19.6 ps
                   (30 ps against the old measure)
C19      a6ccc35   port budgets read again after the repair        setup met; u_part4's
                   round's clock buffers                           stages +67.5 ps
C20      05ca624   a tap's trim counted before its stages are      spine stages 31.1 ps
                   judged early                                    (SS), 21.1 ps (FF)
=======  ========  ==============================================  =====================

In C17 and C18 the buffers that the repair round put on early gates moved
the mean clock arrival that the port budgets count from, but the repair ran
on the budgets of the tree before them, which left ``m_axis_cor_tready``
19.6 ps short into the merger's output clock gate once the final stage
read the constraints again. In C19 the stages of u_part4 got buffers of
their own on top of their tap's two trim buffers.

A preview of commit e348784's layout (runs P7 and C15) had
passed every layout check of both levels' sign-off and every own check,
but its record check failed at the cluster on the wire length (306,560
against the recorded 319,490 um, 4% off). A new layout moves the recorded
figures, so the clean run below records them.

The clean run R6
----------------

R6 ran ``make signoff THREADS=8 SIGNOFF_JOBS=6 SIGNOFF_FLAGS=--record``
in a fresh clone of commit 61d3ae4, with ``build/`` linked to an empty
folder outside the checkout. It started at 07:50:36 UTC and ended at
08:52:08 UTC, 3,692 s (1 h 2 min); both levels' flows ran from synthesis
to GDS in that time. Beside it ran the views (V2, 44 s), the long ROUNDS
bench (RB2), the mutant proofs (MP2) and, for its last 14 minutes, CI.
``--record`` wrote each level's figures to ``runs/signoff.csv`` instead of
comparing them, so the record check was not applicable in R6; RL2 below
judged it against the written file. The summary that ``make signoff``
printed::

    signoff: signoff-bpd_partition        pass        975 s
    signoff: signoff-bpd_cluster          pass       2596 s
    signoff: gatesim                      pass         42 s
    signoff: flat-timing                  pass         75 s
    signoff: layout-targets               pass         15 s
    signoff: grid-vias                    pass          2 s
    signoff: power-ratio-bpd_partition    pass        117 s
    signoff: power-ratio-bpd_cluster      pass       1246 s
    signoff: ir-sum                       pass          1 s
    signoff: SIGNOFF PASS bpd_cluster: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    signoff: SIGNOFF PASS bpd_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    signoff: both levels pass and every own check passes

Sign-off figures
~~~~~~~~~~~~~~~~

=====================  ===========================  ==========================
figure                 bpd_partition                bpd_cluster
=====================  ===========================  ==========================
setup, func SS         +43.0 ps                     0.0 ps, the lockup latch
                                                    ``scan_lockup_in0``
                                                    borrowing; outputs
                                                    +193.8 ps
setup, func FF         +265.0 ps                    +192.8 ps
hold, func SS          +32.7 ps                     +38.7 ps
hold, func FF          +10.0 ps                     +11.7 ps
                                                    (``u_syn_intake`` to
                                                    ``u_syn_tap4``, scan
                                                    input)
setup, shift SS        +3,804.4 ps                  +4,477.0 ps
timed endpoints        37,654                       24,644
synthesized cells      38,289                       15,418
die area               20,017 um2                   261,705 um2 (the L)
cell area              7,482.4 um2                  3,889.8 um2
wire length            322,520 um                   317,060 um
power, full load, TT   68.344 mW (estimate)         555.16 mW (estimate)
static drop VDD / VSS  0.583% / 0.540% (limit 0.8)  0.826% / 0.903% (limit
                                                    1.6)
mutants, all /         30 of 30 / 20 of 20          30 of 30 / 17 of 20
control
=====================  ===========================  ==========================

The slacks are the figures of each level's sign-off report of R6
(``setup_slack_func_SS_ns`` and the like in ``report.json``). An earlier
version of this table gave the partition's setup as +291.0 ps at FF and
+5,497.6 ps in shift mode at SS, figures that no report of R6 holds; they
are corrected here to the report's +265.0 ps and +3,804.4 ps.

Against R5, the partition's synthesis has 133 cells more (the skip logic
and the loader's fold placement), its wire length is 3.0% longer and its
setup slack 3.1 ps better. The cluster's cell area grew 2.6% (3,889.8
against 3,789.7 um2) with the spine balance's clock buffers, and its FF
hold slack moved from +14.4 to +11.7 ps.

Own checks
~~~~~~~~~~

=====================  ===================================================
check                  figures
=====================  ===================================================
scan shift             7 partition chains of 1,243 to 1,244 flops; 8 top
                       chains of 8,960 to 9,770 cycles, every bit out as
                       sent (five chains invert)
reset                  both levels pass from an all-unknown state
flat timing            func SS: setup 0.0 (latches), +13.0 ps into flops
                       (``s_axis_syn_tdata[16]``), +34.8 into macro pins,
                       +90.5 into ports; hold +34.8. func FF: setup
                       +178.3, hold +10.3. Shift SS: +4,750.0 into flops,
                       +9,093.8 into macro pins, +5,167.1 into ports.
                       Mean of the 5,187 top registers 919.5 ps at SS
lockup latches         func SS: ``scan_lockup_out0`` to ``out7`` borrow
                       22.6 to 76.4 ps, ``scan_lockup_in0`` 32.9 ps and
                       ``scan_lockup_in3`` 27.3 ps, each of at most 447.3
                       to 485.7 ps; the other eight borrow none. Shift
                       mode and func FF: none
layout targets         utilization 52.43%; channels 11.88 um (4.30 to
                       4.34 um in a row); SLVT 20.25% (partition) and
                       1.88% (462 of 24,560 cluster cells); partition
                       insertion 355.4 ps (SS) against 404.6; spine
                       stages 31.1 ps at SS (u_part4), 21.1 ps at FF
grid vias              5,200 of 5,200 crossings of an M7 strap with a
                       copy's M6 supply strap have a V6 array
power ratios           partition: idle 3.3%, typical 24.2% of 12.319 mW;
                       cluster: idle 11.4%, typical 28.1% of 65.048 mW
summed drop            VDD 1.7613%, VSS 1.8032% at 1.25 times full load,
                       limit 3%
=====================  ===================================================

The flat setup into the top's flops fell from +23.6 ps (R5) to +13.0 ps:
the balanced spine stages moved the mean clock arrival of the top's
registers, from which the input budgets count, 22.8 ps later. The
partition copies' power in the cluster's analysis is still the 68.704 mW
of P5 and P6, which the cluster's configuration states, 0.5% above R6's
partition.

Views (run V2)
--------------

``make views VIEWS_THREADS=4`` and ``make views-check`` ran in the R6
clone on R6's build, from 07:59:29 to 08:00:13 UTC, while R6's sign-off
steps ran. Every session passed (``build/views_check/summary.txt``):

==========================  =========================  =========================
figure                      bpd_partition              bpd_cluster
==========================  =========================  =========================
size (LEF and stream)       141.480 x 141.480 um       874.800 x 299.160 um
signal pins                 233                        173
supply pin shapes           676 on M6                  272 on M9
model arcs (SS)             450                        348
setup, model / layout, SS   -160.4 / -156.7 ps         -803.4 / -803.0 ps
setup, model / layout, TT   -6.4 / -3.0 ps             -429.7 / -429.4 ps
setup, model / layout, FF   +81.5 / +84.6 ps           -221.9 / -221.6 ps
hold, model / layout, SS    -222.6 / -221.8 ps         -798.7 / -798.4 ps
hold, model / layout, TT    -160.0 / -159.3 ps         -570.9 / -570.8 ps
hold, model / layout, FF    -128.5 / -125.6 ps         -445.6 / -445.5 ps
largest port gap            3.9 ps (setup, SS,         3.4 ps (setup, SS,
                            ``scan_out[3]``)           ``s_axis_syn_tdata[49]``)
ports beyond 10 ps          0 of 223                   0 of 170 (setup), 168
                                                       (hold)
==========================  =========================  =========================

As in V1, these slacks are the views check's own, each port timed alone
against the abstract SDC's budgets without driving cells; they compare
the two views and are not sign-off slacks.

The survivors' answers (runs RB2 and MP2)
-----------------------------------------

``make rounds-bench`` ran on commit 05ca624 (the RTL of release 1.1) from
07:21 UTC, its two runs side by side::

    rtl: expected pass, got pass: exit 0, BENCH PASS, 2940 s: ok
    mutant: expected fail, got fail: exit 0, rounds: ROUNDS reads 64 (0x00000040) after 1048640 packets, ...
    ROUNDS BENCH PASS

``make mutant-proofs MUTANT_PROOF_JOBS=3`` ran on the same commit from
07:53 UTC and failed on one property::

    decoder_busy_covers_ac_valid: expected holds, got holds (proved by pdr in 975 s): pass
    relay_decisions_odd_after_load: expected holds, got undecided (no answer after 3607 s): FAIL
    control_ac_valid_rises: expected fails, got fails (reached by pdr at proof step 33 (clock cycle 16), 5 s): pass
    control_decision_after_even_count: expected fails, got fails (reached by bmc at proof step 173 (clock cycle 86), 5 s): pass
    mutant proofs: 3 of 4 as expected

A trial on commit e348784, whose relay is the same but whose loader is the
older one, had proved ``relay_decisions_odd_after_load`` in 45 s. A second
trial with the loader's ready signal cut free, so that the property must
hold whatever the loader does, had no answer after 1,806 s either. So on
release 1.1's RTL mutant 104 has no answer; the bar of sign-off's draw (14
of 20) is met at 17 without it.
A third attempt with the committed configuration and a limit of 7,000 s,
started at 09:11 UTC, also ended with no answer (7,004 s).

Release bars (run RL2)
----------------------

``make release SIGNOFF_JOBS=8`` ran on R6's build in the R6 clone from
08:52:42 to 09:53:09 UTC (3,627 s): ``signoff run --release -j 8`` on the
partition, then on the cluster. The record check was judged against the
figures that R6 had written, and passed 16 of 16 at each level. Both
levels passed::

    release: bpd_partition SIGNOFF PASS bpd_partition: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    release: bpd_cluster SIGNOFF PASS bpd_cluster: 31 passed; not applicable: frozen, antenna, rebuilt

Every figure line equals R6's at both levels. The faults check caught each
planted fault with the text that its own check prints, the same thirteen
as in RL1 (5 at the partition in 44 s, 8 at the cluster in 325 s).

CI
--

``.ci/run`` with an empty ``HOME``, in a fresh clone of commit 61d3ae4,
passed 11 of 11 steps in 841 s while R6's cluster sign-off ran, and again
in 876 s on commit 84fcb8a, which declares the release and changes only
records, documents and pictures.

What was not run or not met
---------------------------

- Mutant 104's answer on release 1.1's RTL: the property was undecided
  (MP2 above).
- The cluster's sign-off configuration still gives each partition copy
  release 1.0's partition power (68.704 mW against R6's 68.344 mW), so the
  cluster's power and drop err high by 0.5%.
- No scan capture pattern was simulated, as before.
