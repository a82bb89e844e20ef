UNSOLVED as an ECO, and release 1.2
===================================

Release 1.2 adds one partition register, UNSOLVED at address 22, which
counts the finished windows whose result has the solved flag clear, so
that the control software can sample each decoder's failure count and take
differences. It is the first change after release 1.1's hand-off, so it
goes in as a functional ECO on release 1.1's routed partition, and the
cluster keeps its layout. This record covers the change, the ECO, the runs
that sign it off and what failed along the way.

The change and its tests
------------------------

The interface document (Partition registers) states the register first: it
changes at the edge that writes LAST_RESULT and counts WINDOWS, a read whose
strobe is captured at that edge or later returns the new count and one
captured at the edge before returns the old one, it wraps like WINDOWS,
ignores writes, is cleared by a core reset (also in mid-window) and is left
as it is by a skipped window. Release 1.1 and earlier read 0 at address 22.
The reference model follows (``status_counts``), and the case generator
writes each case's WINDOWS and UNSOLVED after every decoded window into
``status.hex``.

The RTL change is 12 lines in ``bpd_regs``. It and the bench changes stand
as ``eco/unsolved.patch``, which make applies to a copy of release 1.1's
``rtl/`` and ``tb/`` under ``build/eco/src``. Release 1.1's sources are
unchanged, so make still rebuilds release 1.1's databases.

================================  ==============================  ===============================
test                              checks                          fails on (bad ``bpd_regs``)
================================  ==============================  ===============================
partition, every decoded window   WINDOWS and UNSOLVED against    counting solved windows
                                  the model after each window     (``UNSOLVED reads 1, the model
                                  (basic, typical, workload,      0``); stuck at 0
                                  relay, reset, skip,
                                  fold_burst)
partition ``registers``           0 at reset and after a write;   writes taking effect (``address
                                  each extra random window that   22 reads ffffffff after a
                                  is unsolved counts (3 of 3);    write``)
                                  writes over a count of 3 leave
                                  it
partition ``reset``               UNSOLVED reads the model's 1    a count that survives core
                                  just before a core reset in     reset (``register 22 reads
                                  window 2 of part_strengths_x,   00000001, expected
                                  then 0, and the replayed case   00000000``)
                                  matches the model again
partition ``skip``,               a skipped window leaves         counting every skip, counting a
``skip_burst``                    UNSOLVED as it was; new case    skip after an unsolved window
                                  part_skip_unsolved: window 1    (``register 22 reads 00000002,
                                  unsolved, window 2 skipped,     00000001 before the skipped
                                  UNSOLVED holds 1, then 2        windows``)
partition ``fold_burst``          a read captured one edge        a count one edge late, a read
                                  before the result is written    path one edge early
                                  returns the old count, one
                                  captured at that edge the new
cluster ``basic``                 UNSOLVED over the ring in all   counting solved windows; stuck
                                  eight partitions after window   at 0
                                  0 of cluster_strengths (1 in
                                  X partitions 2, 4 and 6 and Z
                                  partition 3), and at the end
cluster, every case               UNSOLVED of every partition at  a count that survives core
                                  the end of the case             reset (carried into the next
                                                                  case)
cluster ``registers``             address 22 read-only, 0 after   writes taking effect
                                  reset
================================  ==============================  ===============================

Each bad design was a temporary edit of the patched ``bpd_regs.v``, built
with the same bench, and the file was restored afterwards. The bench's own
checks of its inputs were also seen to stop the run on bad copies of the
case files (a ``status.hex`` line missing, a cluster case with no unsolved
window in an X or a Z partition, a skip case without its unsolved window).

The ECO
-------

``make eco-layouts`` (``eco.mk``) builds the ECO from release 1.1's final
partition database, which the same make rebuilds from release 1.1's
sources:

1. Synthesis of the patched RTL, with release 1.1's script and constraints.
2. ``scripts/eco_cones.py`` compares the new netlist with release 1.1's
   final one, registers by name. It adds the 32 ``u_regs.unsolved``
   flops, marks the 32 ``u_regs.resp_rdata`` flops as changed (their read
   multiplexer takes the new address), and copies their fan-in cones from
   the new netlist: 300 gates and 4 clock gates. The 113 old cells that
   nothing reads any more are removed. It writes the patch list, and the
   ``[frozen]`` exceptions of the ECO's sign-off configuration
   (``signoff/bpd_partition_eco.frozen.toml``, generated).
3. ``flow/bpd_partition/eco.tcl`` applies the patch list to the released
   database, removes the filler cells, places each new cell at the centre
   of the placed cells on its nets and legalizes the new cells with all
   47,595 released cells locked and marked do-not-touch. The new flops take
   the clock gate and scan enable of the ``windows`` flops beside them and
   join their scan chains (chain 4 grows to 1,270 flops and chain 5 to
   1,250). Repair may buffer and size only new cells and nets. Every net
   of a new cell, or whose pins changed, is unrouted (597 nets), and
   global and detailed routing run incrementally.
4. ``eco_repair.tcl`` times the result on extracted wires and repairs hold
   on the patch's own paths (20 hold buffers, 42 nets routed again).
5. ``eco_final.tcl`` fills, writes the GDS, DEF, netlist and SPEF.

The partition's pins and outline do not change, so the cluster keeps
release 1.1's routed database. ``flow/bpd_cluster/eco_final.tcl`` opens
it, reads the ECO'd partition's views, times it again, and streams the GDS
with eight copies of the ECO'd partition's GDS. Timing at the top did not
move (setup -0.0 ps, the lockup latch's borrowing, and hold +12.0 ps in
the flow's own report, as in release 1.1), so no repair round on the top
was needed.

Each level that the ECO touches has its own sign-off configuration,
``signoff/bpd_partition_eco.toml`` and ``signoff/bpd_cluster_eco.toml``,
which include the level's locked limits. The partition's ``[frozen]``
table starts from release 1.1's final DEF and keeps the ports, pins,
outline, placement and clock tree, with the new cells and the 113 removed
names listed as exceptions. The cluster's starts from release 1.1's final
netlist and keeps the ports, every cell and connection, the clock tree and
the logic, with no exception, and the own check ``eco-cluster-layout``
holds the layout (in R7 it started from the DEF, see below). Their goals:

=====================  ========================  ========================
goal                   bpd_partition_eco         bpd_cluster_eco
=====================  ========================  ========================
cells added            at most 600               0
cells removed          at most 200               0
cells resized          0                         0
cells moved            0                         (the DEFs equal)
nets rerouted          at most 1,500             (the DEFs equal)
setup slack            at least +38 ps (release  at least 0.0 ps
                       1.1's +43.0 less 5 ps)    (release 1.1's)
hold slack             at least +5 ps (+10.0     at least +6.7 ps (+11.7
                       less 5 ps)                less 5 ps)
=====================  ========================  ========================

The cluster's configuration gives each partition copy the ECO'd
partition's own full-load power, which ``scripts/partition_power.py``
takes from the partition's sign-off report in the same ``make signoff``
(``signoff/bpd_cluster_eco.power.toml``, generated). This retires release
1.0's figure of 68.704 mW, which release 1.1's cluster configuration still
uses.

Mutants
-------

The ECO's configurations draw their mutants from the patched RTL. In the
function checks of CI on commit e2d3296, the partition's draw catches 30 of
30 and 20 of 20, and the cluster's leaves the same three control mutants as
release 1.1's: 96 (bit 4 of the ROUNDS counter's upper step stuck at 0), 100
(``ac_valid`` dropped from a decoder's ``busy``) and 104 (bit 1 of a relay's
solution count inverted at its flop). The patch touches none of their
modules.

Mutant 96 is answered by the long ROUNDS bench, which ``make
rounds-bench-eco`` now also runs on the patched sources (run RB3)::

    rtl: expected pass, got pass: exit 0, BENCH PASS, 4311 s: ok
    mutant: expected fail, got fail: exit 0, rounds: ROUNDS reads 64 (0x00000040) after 1048640 packets, ...
    ROUNDS BENCH PASS

Mutants
100 and 104 change no output if two partition properties hold, and
``make mutant-proofs-eco`` proves them on the patched RTL (run MP4), as
``make mutant-proofs`` does on release 1.1's (run MP3).

Mutant 104 had no answer on release 1.1's RTL: the property that every
decision comes an odd number of held cycles after the solution count's
last load was undecided after 3,607 s and 7,004 s (run MP2). No test
through the ports can catch the mutant, because it is equivalent. The
relay issues one row a cycle from the cycle after window start, a window
starts only with the decoder's pipe empty, and each row's test reaches the
relay three cycles after it leaves stage A, through ``issue_valid``, RD and
MN, with no stall on the way. The first decision therefore comes 76 cycles
after window start and every later one 72 cycles after the one before, so
every load is followed by an odd number of held cycles. The property is
now proved together with eleven lemmas on the relay's row pipe, which make
it inductive: two shadow registers copy the decoder's RD and MN valid flags
on the ungated clock, and the lemmas tie the relay's ``test_valid`` to the
MN copy, keep the pipe empty when ``pipe_idle`` is high, bound the row
counters, state that the pipe fills and drains without gaps, equate the
tests counted plus the rows in flight with the row position modulo 72, and
relate the toggling flag to bit 0 of the column. The conjunction is
proved, so nothing is assumed. PDR proves it in 10 s::

    relay_decisions_odd_after_load: expected holds, got holds (proved by pdr in 10 s): pass
    control_decision_under_lemmas: expected fails, got fails (reached by bmc at proof step 173 (clock cycle 86), 10 s): pass
    mutant proofs: 5 of 5 as expected

The new control, a decision with every lemma true, is reached, so the
lemmas leave decisions reachable. In trials outside the committed set, a
lemma with its parity flipped was refuted by BMC at step 23, the property
was also proved with ``scan_en`` left free, and a direct check that a copy
of the mutated flop reads the same as ``solutions_count[1]`` in every
deciding cycle was proved in 20 s. The step from the property to "no output
changes", that ``decide_better`` and ``decide_use_test`` matter only
together with ``decide`` or ``decide_stop``, is still an argument read
from the RTL.

The clean run R7
----------------

R7 ran ``make signoff THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record``
in a fresh clone of commit 2cf3b48, with ``build/`` linked to an empty
folder outside the checkout, on a machine that held no earlier build. It
started at 14:50:08 UTC and ended at 17:33:18 UTC (9,790 s). Both levels'
flows ran from synthesis to GDS, and the ECO from synthesis of the patched
RTL to GDS, in the first minutes; the four sign-off runs then ran one after
another, while CI, the long ROUNDS bench and the mutant proofs ran beside
them. The summary that ``make signoff`` printed::

    signoff: signoff-bpd_partition        pass       1252 s
    signoff: signoff-bpd_cluster          pass       3054 s
    signoff: signoff-bpd_partition_eco    pass       1783 s
    signoff: signoff-bpd_cluster_eco      FAIL       3472 s
    signoff: gatesim ... ir-sum           pass (7 of 7)
    signoff: eco-power-config             pass          1 s
    signoff: eco-gatesim ... eco-equiv    pass (7 of 7)
    signoff: eco-ir-sum                   not run       - s
    signoff: SIGNOFF PASS bpd_cluster: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    signoff: SIGNOFF FAIL bpd_cluster_eco (not signed off): 28 passed; failed: frozen, goals; not applicable: antenna, rebuilt, faults, record
    signoff: SIGNOFF PASS bpd_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    signoff: SIGNOFF PASS bpd_partition_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Among the own checks, ``eco-equiv`` proved the ECO'd partition's final
netlist, with its scan outputs removed and ``scan_en`` held at 0, equal to
the patched RTL (33 s), and the scan shift, the reset simulation, flat
timing, the layout targets, the grid vias and the power ratios passed on
the ECO'd netlists.

Release 1.1 rebuilt unchanged: both of its configurations passed with every
figure equal to run R6's (partition setup +43.0 ps and hold +10.0 ps,
cluster 0.0 ps and +11.7 ps, power 68.344 and 555.16 mW, wire length
322,517 and 317,056 um), and so did its own checks.

The ECO'd partition passed all 29 checks, its frozen check and goals
included (cells added 413, removed 113, resized 0, moved 0, nets rerouted
768). The ECO'd cluster passed 28 checks and failed two::

    ERROR frozen       0 of 1 items passed, 38 s
            error run: frozen.start is the final layout itself

The ECO writes the cluster's DEF from release 1.1's database again, and
the file is byte for byte release 1.1's (``cmp`` finds no difference), since
only the partitions inside changed. The configuration had named release
1.1's DEF as both the layout and the frozen start, and the check refuses a
start that equals the final layout, whatever the path. With no frozen
figures, the goals on cells added, removed and moved and on nets rerouted
could not be judged, so goals failed too, and ``eco-ir-sum``, which reads
the cluster's report, was not run.

Commit 1712020 fixes the configuration. It names the ECO's own DEF
(``build/eco/bpd_cluster/final/final.def``) and starts the frozen check
from release 1.1's final netlist, which the check accepts for ports,
netlist, clock tree and logic, with goals of no cell added, removed or
resized. Places, wires, pins and outline, which the check can't compare
with an identical start, are held by a new own check,
``eco-cluster-layout``, which requires the two DEFs to be equal byte for
byte. R7's two DEFs are equal. The check passes on the development build,
whose layouts equal R7's, and fails there with a partition moved 2.16 um
(a planted fault of the configuration) or with the ECO's DEF missing. A
run of the fixed configuration with ``--only frozen,slack,goals`` on the
development build passed frozen (4 of 4 items, no change) and slack, and
the ECO's five goals (no cell added, removed or resized, setup 0.0 ps,
hold +11.7 ps); the two locked goals on the bench's window and the die
area had no figure in such a partial run.

Before and after
~~~~~~~~~~~~~~~~

Both columns of each level come from R7: release 1.1's configurations
(whose figures equal R6's) and the ECO's. Slacks are the sign-off reports'
figures (``setup_slack_func_SS_ns`` and the like), power at full load is the
sign-off power check's at TT, and the standard-cell power at each load is
from the own power-ratio checks.

==========================  ====================  ====================  ====================  ====================
figure                      partition, 1.1        partition, ECO        cluster, 1.1          cluster, ECO
==========================  ====================  ====================  ====================  ====================
setup, func SS              +43.0 ps              +43.0 ps              0.0 ps (latch)        0.0 ps (latch)
setup, func FF              +265.0 ps             +265.5 ps             +192.8 ps             +192.1 ps
hold, func SS               +32.7 ps              +32.7 ps              +38.7 ps              +38.7 ps
hold, func FF               +10.0 ps              +10.0 ps              +11.7 ps              +11.7 ps
setup, shift SS             +3,804.4 ps           +3,806.1 ps           +4,477.0 ps           +4,475.7 ps
power, full load            68.344 mW             68.341 mW             555.16 mW             552.25 mW
standard cells, full        12.319 mW             12.324 mW             65.048 mW             65.078 mW
standard cells, typical     2.985 mW (24.2%)      2.987 mW (24.2%)      18.261 mW (28.1%)     18.272 mW (28.1%)
standard cells, idle        0.401 mW (3.3%)       0.402 mW (3.3%)       7.411 mW (11.4%)      7.416 mW (11.4%)
static drop VDD / VSS       0.583% / 0.540%       0.583% / 0.539%       0.826% / 0.903%       0.823% / 0.900%
wire length                 322,517 um            325,261 um            317,056 um            317,056 um
vias                        435,669               439,760               250,715               250,715
placed cells                47,708                48,008                24,560                24,560
cell area                   7,482.4 um2           7,516.1 um2           3,889.8 um2           3,889.8 um2
registers                   8,706                 8,738                 5,337                 5,337
router markers, DRC         0, pass               0, pass               0, pass               0, pass
==========================  ====================  ====================  ====================  ====================

The cluster's power falls by 2.9 mW because its configuration now gives
each partition copy the ECO'd partition's own 68.341 mW, where release
1.1's still gives release 1.0's 68.704 mW. The ECO'd partition's VSS drop
was in R7's report, which the release step that followed R7 emptied
before it was stopped (see below); the figure given is R8's, whose
partition figures equal R7's in every other line. Flat timing across both levels (the own
check) is unchanged: +13.0 ps into flops at SS, hold +10.3 ps at FF and
+34.8 ps at SS, and the eight chain-output lockup latches borrow 23.8 to
77.7 ps (release 1.1: 22.6 to 76.4 ps). The scan shift passes through the
7 partition chains (1,243 to 1,270 flops) and the 8 top chains (8,992 to
9,802 cycles, 32 more than release 1.1's each).

Views (run V3)
~~~~~~~~~~~~~~

After R7, ``make views views-check-eco`` on R7's build (90 s) wrote the
release 1.2 hand-off set under ``build/eco/bpd_partition/views/`` and
``build/eco/bpd_cluster/views/`` and read each view back in a session of
its own: 14 sessions passed. The models lie within 3.9 ps of the layout at
the partition's ports and within 3.4 ps at the cluster's, against a
tolerance of 10 ps.

What failed along the way
-------------------------

- A development build was once made with another thread count. The stage
  stamps include it, so make rebuilt release 1.1's partition stages at
  that count, which need not repeat R6's layout. The stages were restored
  from R6's build, and every later build pins 8 threads.
- The first ECO left hold at -3.1 ps at FF on the scan shift path from a
  ``windows`` flop into the new ``unsolved`` flop beside it, whose net the
  patch had rewired. The repair had been allowed to touch only new nets.
  The repair round on extracted wires (``eco_repair.tcl``) now also
  repairs the rewired nets, which gave hold +10.0 ps and setup +43.0 ps,
  release 1.1's figures.
- ``tests/cases/part_skip_unsolved`` was generated and its ``status.hex``
  committed, but not its other files, so a fresh generation differed from
  the committed cases (``make cases-check``). Commit f49ed00 adds them.
- The property behind mutant 104 had no answer on release 1.1's RTL (run
  MP2). With its lemmas it is proved in 10 s (runs MP3 and MP4).
- The cluster's ECO configuration failed its frozen check in R7 (above),
  fixed in commit 1712020. The release step that followed R7 was stopped,
  since it would judge the unfixed configuration, but not before it had
  emptied ``build/signoff/bpd_partition_eco/`` for its own run, so R7's
  report of the ECO'd partition survives only in the lines quoted here and
  in ``make signoff``'s log.

The clean run R8
----------------

R8 ran the same command in a fresh clone of commit 1712020 (with
``SIGNOFF_JOBS=10``), again with ``build/`` linked to an empty folder. It
started at 17:33:25 UTC and ended at 19:29:10 UTC (6,945 s), with only the
fixed-configuration check above beside it for its first minutes. Every
configuration passed and every own check passed::

    signoff: signoff-bpd_partition        pass       1208 s
    signoff: signoff-bpd_cluster          pass       2186 s
    signoff: signoff-bpd_partition_eco    pass       1181 s
    signoff: signoff-bpd_cluster_eco      pass       2135 s
    signoff: gatesim ... ir-sum           pass (7 of 7)
    signoff: eco-power-config             pass          0 s
    signoff: eco-gatesim ... eco-cluster-layout   pass (9 of 9)
    signoff: SIGNOFF PASS bpd_cluster: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    signoff: SIGNOFF PASS bpd_cluster_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
    signoff: SIGNOFF PASS bpd_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    signoff: SIGNOFF PASS bpd_partition_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    signoff: both levels pass and every own check passes

Every sign-off figure of the three configurations that R7 also passed
equals R7's. The ECO'd cluster passed its frozen check (ports, netlist,
clock tree and logic unchanged from release 1.1's netlist) and its goals
(no cell added, removed or resized, setup 0.0 ps, hold +11.7 ps), and
``eco-cluster-layout`` found its DEF equal to release 1.1's. The ECO's
summed drop, which R7 had not run, passed::

    rail  partition  cluster  sum at 1.25 x load  limit
    VDD   0.5830     0.8227   1.7571              3.0  pass
    VSS   0.5394     0.9000   1.7993              3.0  pass

``--record`` wrote the four configurations' figures to
``runs/signoff.csv``, where release 1.1's rows are unchanged, and the
power step wrote ``signoff/bpd_cluster_eco.power.toml`` (68.341 mW), both
committed from R8's clone.

Release bars (run RL4) and views (run V4)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make release RELEASE_CONFIGS="bpd_partition_eco bpd_cluster_eco"
SIGNOFF_JOBS=10`` ran on R8's build from 19:29 UTC (3,616 s). The record
check was judged against the figures that R8 had written, and both
configurations passed, each planted fault of the own checks turning its
check from pass to fail (4 at the partition, 8 at the cluster, among them
the moved partition that ``eco-cluster-layout`` must catch)::

    release: bpd_partition_eco SIGNOFF PASS bpd_partition_eco: 31 passed; not applicable: antenna, rebuilt, levels
    release: bpd_cluster_eco SIGNOFF PASS bpd_cluster_eco: 32 passed; not applicable: antenna, rebuilt

Then ``make views views-check views-check-eco`` on the same build wrote
both releases' hand-off sets and read every view back (99 s; 28 sessions passed, release 1.1's 14 and release 1.2's 14, every model within 3.9 ps of its layout at every port).

CI
--

``.ci/run`` with an empty ``HOME``, in a fresh clone of commit e2d3296,
passed 13 of 13 steps in 1,539 s, the ECO's function checks (lock, design,
bench, mutants and coverage) included. It ran beside R7's cluster sign-off,
and its longest step was the ECO'd partition's function checks (1,539 s,
of which 1,374 s to the end of the bench), against 991 s for release 1.1's
partition in the same run.

What was not run or not met
---------------------------

- UNSOLVED's wrap from 0xFFFFFFFF to 0 is not tested, since it needs about
  4 billion windows or a look inside the design.
- The cluster bench does not read UNSOLVED right after a core reset. A
  count that survives reset is caught there only because the next case
  checks the counts at its end.
- A ring write to address 22 in the same cycle as a count is not tested.
- The reads at the edge that writes the result, and the edge before it,
  rest on the two unsolved windows of ``part_strengths_x``.
- The runs on bad designs were made with separate builds of the same
  bench, not through the sign-off command.
- For mutants 100 and 104, the step from each proved property to "no
  output changes" is an argument read from the RTL, and the committed
  proofs hold ``scan_en`` at 0.
- The cluster's frozen check starts from release 1.1's netlist, because
  the check refuses a start that equals the final layout. The own check
  ``eco-cluster-layout`` holds the layout itself.
- CI took 1,539 s beside R7, over the aim of about 20 minutes; it was not
  timed on an idle machine.
