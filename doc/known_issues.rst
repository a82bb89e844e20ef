Known issues and weaknesses
===========================

These were found by the checks, by reasoning or by probes of the design,
and are not yet answered. Each stays here until a test or a fix covers it.

Design
------

- A measurement variable with one check (round 5, and round -1 in the first
  window) can be flipped by its single message only when its prior is below
  the message clip of 31. The reset priors are 20; with a programmed prior
  above 31 such a variable flips only in a leg that gives it a large
  strength.
- The partition is about 38,000 cells against the 26,000 first planned; see
  the first-synthesis record in ``runs/``.
- Two placed paths are met only by the flow's repair: the V2 write data into
  posterior banks M0 and M1, which stand in opposite outer columns, and the
  syndrome intake's own reset synchronizer, which takes the raw reset pin
  900 um away.
- A ring access completes within the stated 20 core cycles plus two ring
  cycles with about one core cycle to spare (18.9 core cycles measured for
  the slowest target).
- Status 0x11 (fetch while the access is in progress) and 0x02 are reached
  only when ``core_clk`` is held; at the specified clocks an access
  completes before the next frame's status byte.
- Synthesis infers many clock gates (about 480 in the partition and 650 in
  the top), which the clock tree must balance.
- Every flop costs an inverter in ASAP7, since only the QN-output flops have
  scan twins and registers keep their polarity: about 5,300 cells at the
  top and a similar share in the partition.
- Release 1.3's spares give a metal-only fix at most one flop and ten gates
  from one group, all of them RVT and of small drive apart from the
  buffer. A larger fix must take cells from several groups, about 21 um
  apart in the partition and up to about 75 um apart at the top, or needs new
  base layers.
- Adding the spares is not a metal-only change itself: the groups take the
  base layers where filler stood, so release 1.3 needs a full mask set.
  Only later changes that use the spares can keep the base layers.
- The top's spare groups stand among the top's own logic, so a fix on a
  path that spans the top may not meet timing in metal alone. Release
  1.4's port mend did not: the intake's reset synchronizer stood about
  390 um from ``s_axis_syn_tready``, and the gated port missed its budget
  by 278.9 ps. Release 1.4 therefore lays the top out again, and its top
  needs a full mask set; the partition's masks are release 1.3's.

Verification
------------

- UNSOLVED (release 1.2): its wrap from 0xFFFFFFFF to 0 is not tested, and
  the reads at the edge that writes the result and the edge before rest on
  the two unsolved windows of ``part_strengths_x``. The write at the
  counting edge (partition bench, ``fold_burst``) takes that edge from the
  interface's rule that UNSOLVED counts at the fold, seen at the first
  ``cor_valid``, since the bench can't see inside the partition. The read
  right after a core reset (cluster bench, ``resets``) is run at one phase
  of ``ring_clk`` against ``core_clk`` only, and that every partition is out
  of reset after the eighth ``core_clk`` edge is read from the RTL, not
  checked by a bench.
- Release 1.2's cluster configuration starts its frozen check from release
  1.1's final netlist, since the sign-off command refuses a start equal to
  the final layout, and the ECO leaves the cluster's DEF as it was. Places,
  wires, pins and outline are held by ``make eco-cluster-layout``, which
  requires the two DEFs to be equal byte for byte.

- The port checks at reset entry (cluster bench, ``resets``) drop each
  reset at one phase between two clock edges and in one traffic state: a
  syndrome beat in the middle of a packet offered to a ready intake with a
  correction beat held at the output, and a frame passing the ring node.
  Other phases and states at reset entry rest on the RTL's gating, not on
  a test.
- The cluster bench checks the merger's order when requests meet, with one
  test (``test_merger_order`` in ``+test=basic``) in which partition 7 and
  partitions below the last one served request in the same cycle. Other
  meets are checked only where the cases happen to make them.
- The partition bench counts every macro's reads and writes in each window
  against the specification's Memory accesses section, so an enable that
  stays high outside the schedule fails it. The counters sit in the macro
  models, which count into a package of the bench only where that package
  is compiled ahead of them (the partition's bench, its gate-level runs and
  the power runs); the cluster's bench and the own gate-level benches use
  the plain models and do not count. The partition's mutant draw has no
  survivor (30 of 30 and 20 of 20).
- Three control mutants of the cluster survive sign-off's draw, whose bar
  (14 of 20) is met at 17 of 20. Each is answered outside sign-off, which
  does not count the answers. The ROUNDS counter's upper half (bit 4 of its
  step stuck) first shows after 1,048,576 packets; the long bench of
  ``make rounds-bench`` reaches it and fails on the mutant (runs RB1 and,
  on the RTL of release 1.1, RB2), but one run takes about 50 minutes, so
  it is not a sign-off bench and not part of CI. The busy term without
  ``ac_valid`` in a decoder and the inverted bit 1 of a relay's solution
  count change no output if two partition properties hold. ``make
  mutant-proofs`` proved both on release 1.0's RTL (run MP1). On release
  1.1's RTL the second (``relay_decisions_odd_after_load``) had no answer
  after 3,607 s, nor after 7,004 s (run MP2). It is now proved together
  with eleven lemmas on the relay's row pipe, which make it inductive, in
  about 10 s, and a control property that asks for a decision with every
  lemma true is reached, so the lemmas leave decisions reachable (run MP3,
  which also proves it on release 1.2's RTL). The step from each property
  to the mutant is still an argument read from the RTL, and the proofs
  hold ``scan_en`` at 0; a direct proof of each mutant against the RTL had
  no answer.
- The rotation module ``bpd_rotate`` is kept out of the cluster's mutant
  draw, since its select is tied to Z in the odd partitions and a select
  stuck at 1 is equivalent there. The keep covers the module in all eight
  partitions, so the same fault in the X partitions, where it is real, is
  not drawn at the cluster level; the partition's own draw includes it.
- The case ``part_meas_clip`` reaches the measurement clip of -193 at one
  element of one column only, chosen because cases sensitive at every
  element were too rare to find; its generator checks it with a 9-bit copy
  of the datapath that equals the model within the specified clips.
- The ring handshake states (idle, request pending, acknowledged, response
  pending) are reached by sweeping the reset time in 5 ns steps; the bench
  cannot confirm from the ports which state each reset met.
- Skipped windows are tested in the partition bench (from reset, while a
  window runs, single windows, rounds in every cycle) and in the cluster
  bench for one partition (partition 5, five windows). Rounds that meet a
  fold in consecutive cycles are placed with none or one round buffered,
  the only two placements that ``syn_ready`` allows; the cluster cannot
  bring two rounds to a partition in consecutive cycles. The partition
  bench now has 12 runs, the most that sign-off's design check allows, so
  a further test must go into an existing run.
- A register write in the same cycle as a window start, and the clamping of
  SOLUTIONS and LEG_LENGTH, are not tested by their effect.
- Scan is held at 0 in every bench run. The scan shift simulation shifts
  every chain of both final netlists without timing; shift timing rests on
  sign-off's shift mode, which times chain 0's two hops between the ring
  and core clocks for setup and hold as one tester clock, and no capture
  pattern is run.
- After stitching, each scan output follows the last flop of its chain,
  which has no reset, so it is unknown until the first shift; the reset
  simulation reports this and does not fail on it.
- The top's chains are unequal: 254 to 1,064 top registers each, 8,960 to
  9,770 shift cycles (run R6), because the hub's registers are dealt out evenly and
  the rest go to the nearest partition.
- Flat timing judges every path, ports included, with the port budgets
  counted from the mean clock arrival of the top's own registers, as the
  top's sign-off counts them. It looks at each violating endpoint's worst
  path only. Its lockup-latch borrowing comes from the flat session, not
  from the top's own timing context. Hold across the levels is thin at FF:
  +10.3 ps in run R6 (+9.4 ps in R5, +2.0 ps in R3). The top's own sign-off
  failed one port input path there by 0.6 ps in R3; with the port input
  hold buffers it reads +14.4 ps (runs C14 and R5) and +11.7 ps (R6).
- The partition's utilization is judged at the floorplan (52.3% against
  53%), as the specification sizes the core; the routed partition stands
  at 58.4% with the clock tree, hold buffers and repairs.
- The cluster's drop figure rests on how the partition's LEF shapes its
  supply pins. The drop analysis joins each pin shape to the top's grid at
  one point, so the LEF lists each strap as 13 pieces of about 10.55 um,
  close to one top M7 pitch (0.83% and 0.90% in run R6). The model needs a
  via stack at every M7 crossing of every copy's M6 straps; the grid-via
  count finds all 5,200 crossings with a V6 array (runs C11, C12, R5 and R6). In
  the odd copies two crossings of each strap fall on a boundary between
  pieces, so 26 pieces a rail share their crossing with a neighbour; every
  piece still has a crossing with a via under it. With whole straps the same layout read
  3.88% and 3.71% (run C10), all of it under the straps' middles. Neither
  model spreads the current exactly as the partition's cells draw it.
- The limits that the layout-target script holds the clock trees to come
  from the partition's constraints, not from a stated target: insertion
  within 404.6 ps (the clk_req budget) and each partition's spine stages
  within 60 ps of its registers (the port budgets' allowance). The spine
  stages reach 31.1 ps at SS in run R6 (47.9 ps in R5). The flow balances
  them on the same measure as the target (nominal delay, the view's tree
  delay at the pin's slew), but its own early bound of 45 ps is set by
  judgement, not derived.
- The cluster's setup into its own flops is +13.0 ps at SS in flat timing
  (run R6, ``s_axis_syn_tdata[16]`` into the syndrome intake), against
  +23.6 ps in R5. The spine stages, now balanced on their partitions'
  registers, moved the top's mean clock arrival, from which the input
  budgets count, 22.8 ps later (919.5 against 896.7 ps).
- The scan lockup latches borrow time in functional mode (22.6 to 76.4 ps
  at SS in run R6, ten of the eighteen), which shows as 0.0 ps of setup
  slack at the cluster; no functional path goes through them.
- The top's units have no placement regions, so nothing holds a
  partition's spine stages beside it: in run C10 88% of their cells lie in
  the channel and 79% within 30 um of their partition's span, and single
  flops stray up to 316 um. Timing, slew and the skew targets are met, and
  the floorplan check no longer judges the stages' places.
- The equivalence check of the placed partition holds ``scan_en`` at 0 and
  matches registers by replacement, not one to one.
- The schedule check in ``model/schedule.py`` simulates the specified
  timing; it does not read the RTL. The RTL's timing is covered only through
  the benches' results and the ITER_CYCLES figure.
- Release 1.1's cluster configuration gives each partition copy 68.704
  mW, the partition's full-load power of runs P5 and P6; the partition of
  run R6 draws 68.344 mW, so release 1.1's cluster power and drop err high
  by 0.5%. Release 1.2's cluster configuration takes the ECO'd partition's
  own figure from the same ``make signoff`` (68.341 mW in run R7).
- The cluster's flow scripts stop on an SDC name that matches nothing, an
  illegal cell, a loose supply pin and an unconstrained endpoint, but have
  no macro guard of their own.
- A bench that drives the partition from an ``initial`` block without a
  falling-edge offset sees, in Verilator, flops behind a clock gate take the
  new value one edge early. The committed benches drive on the falling edge.
- The structure check reports nothing of the spares, whose inputs are tied
  and whose outputs are open, so their configurations list no allowance
  for them. Allowances of the kinds ``constant_output`` and ``undriven`` on
  ``spare_*`` were tried and failed as names that match no finding.
- The spare flops are never clocked, so they stay unknown in every
  simulation of the final netlists (sign-off's gate-level bench, the scan
  shift, the reset and the power runs); their outputs are open and carry
  it nowhere. Flat timing leaves them out of its check for unclocked
  registers, by their names and their clock pins' tie nets, and fails on a
  spare flop that has a clock or sits off its tie net.
- ``make signoff`` gives a free job slot to whichever step make reaches
  first, so own checks can start ahead of a cluster's sign-off whose
  partition has just passed. In run R9 release 1.1's cluster started 11
  minutes after its partition passed. This lengthens the run but changes
  no result.
