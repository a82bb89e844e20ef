Design review
=============

The plan was reviewed against the requirements before design work, by
working concrete cases through it. Each fault below was shown with a
failing case, and the plan was fixed. The last column names the test or
run that covers the fix; the schedule check is ``model/schedule.py``, the
benches are ``bpd_partition_tb`` and ``bpd_cluster_tb`` with their runs.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - An X check in lane j read bank A2 already aligned and rotated it
       again, so one edge was doubled and another missing; the message
       return path to the variables was not budgeted.
     - serious
     - Words are stored in variable order and rotated on read; messages
       return through the inverse rotation; write-back is unrotated; M0
       and M1 never rotate.
     - schedule check (edge mapping, X and Z); bench runs ``basic`` on X
       and Z cases against the model
   * - R2
     - Three right-block columns complete in one row and round 5 writes two
       measurement columns to M0 in one row: a 12-word backlog and a
       21-cycle loop.
     - serious
     - Round-5 measurement variables in a register array; three-entry write
       queues per data block; loop of 6 + wait cycles.
     - schedule check (one write per bank per cycle, worst loop 9);
       FIGURE iteration_cycles of the ``workload`` run
   * - R3
     - The four-lane mapping rotated by the wrong shift and took 3,024
       cycles at a cap of 28.
     - serious
     - Superseded by case 3 of the second review: the four-lane build is
       not offered.
     - schedule check reports the four-lane mapping as failing
   * - R4
     - One converged leg counted as three solutions, because the test of
       d(t) arrives when B(t+2) is already formed with the old strengths.
     - serious
     - A leg ends at its first counted solution; later tests of decisions
       of that leg are discarded; new strengths apply from the completions
       of iteration t+2.
     - case ``part_r4`` in run ``relay``
   * - R5
     - 1,296 strengths a leg had no storage.
     - serious
     - Strengths are a fixed function of the leg's seed and the variable
       index.
     - every bench case against the model; cases ``part_seed_a`` and
       ``part_seed_b`` differ
   * - R6
     - A sleeping partition woken for one edge lost a round or the window
       waited for the next round.
     - serious
     - Interface flops and ``clk_req`` on the root-gated clock; the next
       ``clk_req`` includes the transfer accepted in that cycle; held while
       a packet or acknowledge is outstanding.
     - run ``wake`` of the partition bench
   * - R7
     - A reset of one domain replayed a ring write or made an access to
       address 0.
     - serious
     - Each reset synchronized into both domains; handshake flops reset by
       either; status 0x03 while the core is in reset; minimum lengths.
     - run ``resets`` of the cluster bench
   * - R8
     - A core reset at syndrome beat 4 shifted every later round; a merger
       reset joined a cut correction packet to the next.
     - serious
     - Framing on ``tlast``; first whole round after reset is raw round -1;
       abort beat after every core reset (case 5 below).
     - run ``framing`` of the cluster bench
   * - R9
     - Clipping the stored B gave a wrong M when messages reversed.
     - serious
     - Clip at the sources: messages at 31, Lambda at 162 or 193, so B
       never clips.
     - case ``part_r9`` in run ``relay``
   * - R10
     - Four posterior banks per column did not fit a 120 um partition.
     - serious
     - Four columns of three macros with a 4.5 um channel between outer
       and inner columns.
     - floorplan check in CI; partition global-route congestion map
   * - R11
     - Rows 0 to 11 of bank M1 are never written in later windows.
     - minor
     - The lanes take that edge as absent.
     - four-state simulation; gate-level bench runs from random memories
   * - R12
     - The register count left the outline little slack.
     - minor
     - Partition side and outline are fixed after the first synthesis.
     - first synthesis counts in ``runs/``
   * - R13
     - Thinner straps over the banks starve the densest load.
     - minor
     - Straps over the banks at least as dense as elsewhere.
     - partition IR run
   * - R14
     - The merger east of the elbow sent corrections west twice.
     - minor
     - Merger, ring node and register controller in the west hub.
     - top global-route congestion map
   * - R15
     - A cap written mid-window gave a 42-iteration window.
     - minor
     - Configuration is copied at window start.
     - run ``registers`` of the partition bench
   * - R16
     - A ring node released mid-frame parsed from the middle.
     - minor
     - Framing on a rising valid, previous-valid flop reset to 1.
     - run ``resets`` of the cluster bench
   * - R17
     - Scan chains mixing clocks risk hold failures in shift.
     - minor
     - Chains per clock, lock-up latches at partition boundaries.
     - scan shift simulation; shift-mode hold at sign-off
   * - R18
     - Single-entry spine stages drop a beat or halve the rate.
     - minor
     - Two-entry skid stages.
     - run ``backpressure`` of the cluster bench
   * - R19
     - Port registers 700 um apart must meet the port-skew bar.
     - minor
     - The top's tree balances them.
     - sign-off clock check at the top

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - A readout error in raw round -1 has no variable, so the decoder
       explains it with six measurement errors and commits one, which
       repeats in every later window.
     - serious
     - The first window after a core reset adds the 72 variables m(-1, c)
       on the M1 edge of round 0.
     - case ``part_minus1`` in run ``relay``
   * - 2
     - A dropped syndrome packet shifts every later window by a round,
       and the results still look good.
     - serious
     - A sticky alignment-lost flag in every later correction header until
       core reset, which is the specified recovery.
     - run ``framing`` of the cluster bench
   * - 3
     - With four lanes all 18 right-block columns of a round complete in
       six rows, so the last write waits 12 cycles.
     - serious
     - Six lanes only; the four-lane option is withdrawn.
     - schedule check reports the four-lane mapping as failing
   * - 4
     - A solution found at the end of a leg's programmed length had three
       readings.
     - serious
     - Decisions are tagged with their leg; a late pass counts for its
       own leg only and neither ends the new leg nor discards its tests.
     - case ``part_legend`` in run ``relay``
   * - 5
     - A core reset during a correction packet joined it to the next one.
     - serious
     - An abort beat with ``tlast`` after every core reset, before any
       result.
     - run ``framing`` of the cluster bench
