The cluster's three mutant survivors
====================================

Run R5 left three control mutants of the cluster's draw alive (17 of 20
caught, against a bar of 14). This record answers each of them: a long
bench catches the first through the ROUNDS register (run RB1), and two
properties of the partition, proved on its RTL, show that the other two
change no output (run MP1). The design, the draw and the sign-off
configurations are unchanged, so sign-off's own score stays at 30 of 30
and 17 of 20; the answers come from checks outside it, for the reasons
given below.

=====  ==============================================  ======================================
draw   mutant                                          answer
=====  ==============================================  ======================================
97     ``u_reg_ctrl.u_rounds.high``: bit 4 of          caught by ``make rounds-bench``
       ``high + 16'd1`` stuck at 0                     (RB1)
101    ``u_part6.u_decoder.busy``: ``ac_valid``        no output changes: property
       stuck at 0 in its OR                            ``decoder_busy_covers_ac_valid`` (MP1)
104    ``u_part3.u_relay.solutions_count[1]``          no output changes: property
       inverted at its flop's output                   ``relay_decisions_odd_after_load`` (MP1)
=====  ==============================================  ======================================

The long ROUNDS bench (RB1)
---------------------------

Mutant 97 first shows when the counter's upper half should step from 15 to
16, after 1,048,576 delivered packets. ``tests/bpd_cluster_rounds_tb.sv``
drives the cluster with all-zero syndrome packets back to back, so every
window stops at its first test, and reads ROUNDS, DROPPED and RESULTS over
the ring after 65,544, 1,048,568 and 1,048,640 packets, each time with the
stream stopped and drained. ``make rounds-bench`` builds it twice with the
simulator's Verilator front end, once on the RTL and once on a copy in
which only ``u_rounds`` has that step broken, runs both side by side and
passes only if the first passes and the second fails.

RB1 ran the script that ``make rounds-bench`` calls, with the same simulator
command and an output folder of its own, at commit 13c7973 (56 min on two
cores)::

    rounds: ROUNDS reads 65544 (0x00010008) after 65544 packets, DROPPED 0, RESULTS 174768 of 174768 packets seen
    rounds: ROUNDS reads 1048568 (0x000ffff8) after 1048568 packets, DROPPED 0, RESULTS 2796168 of 2796168 packets seen
    rounds: ROUNDS reads 1048640 (0x00100040) after 1048640 packets, DROPPED 0, RESULTS 2796360 of 2796360 packets seen
    rtl: expected pass, got pass: exit 0, BENCH PASS, 3255 s: ok
    mutant: expected fail, got fail: ... ERROR at 28947625.870 ns: ROUNDS reads 64 after 1048640 packets; BENCH FAIL 1 errors, 3242 s: ok
    ROUNDS BENCH PASS

The stream takes a packet every 29.3 cycles, the pace at which the
partitions finish their shortest windows, so a run covers 29 ms of core
time. One run took 3,255 s under the simulator's front end; in a trial
before RB1, the same bench built with Verilator itself took 1,188 s. Either is far beyond
the 40 s that sign-off gives all runs of a bench, and its mutant check
repeats the runs for each mutant, so the bench is not an extra bench of the
sign-off configuration.

The first version of the bench wrote CONTROL = 0 to every partition, so
that rounds would flow without decoding, and failed::

    BENCH FAIL stream stalled for 20000 cycles after 13 packets

A partition that starts no window still fills its round store and buffer
and then holds ``syn_ready`` low. Since each syndrome tap holds a round's
last beat until its partition has room, one such partition stops the
stream of the whole cluster. The interface document had said that the
partition accepts rounds while decoding is off; it now states this
behaviour, and the known issues list it.

The partition properties (MP1)
------------------------------

Mutants 101 and 104 sit in control whose effect is masked by the
partition's schedule, which sign-off's own proof on the whole cluster left
undecided. Each is answered by a
property of one partition that implies the mutant changes no output:

- ``decoder_busy_covers_ac_valid``: ``ac_valid`` is never the only high
  term of the decoder's ``busy``, so the OR without it is the same signal
  in every reachable cycle.
- ``relay_decisions_odd_after_load``: with its flop's output inverted, bit
  1 of the solution count toggles in every cycle that holds it and reads
  back right exactly when an odd number of held cycles lie between its last
  load and the read. Every read that reaches an output or a register is in
  a deciding cycle (the count's next value, the stop by solutions, the
  header's count, and ``decide_better`` and ``decide_use_test``, which the
  candidate store uses only with ``decide`` or ``decide_stop``). The
  property is that every decision comes an odd number of held cycles after
  the count's last load by reset, window start or decision.

``make mutant-proofs`` (``scripts/mutant_proofs.py`` with
``tests/mutant_proofs.toml``) adds each property as a wire to a copy of its
module, builds the partition with the macros as free inputs and outputs,
the clock gate cell as its latch, the lanes' unsatisfied flags and the
candidate store's ``test_lower`` as free inputs, and ``scan_en`` at 0.
Every register starts at any value (the model gives each an initial value
of its own as a free input), reset is held for two clock edges, and then
every input is free. A one-register model without a reset, written the same way,
was refuted at proof step 0, which shows that the initial values are free. Yosys writes the model (17,885 latches, 464 in the
property's cone after ABC's signal correspondence), and ABC's PDR and BMC
run side by side; the first answer stands. Two control properties that are
false (``ac_valid`` never rises; a decision after an even count) must be
reached, which shows that both situations occur in the model.

MP1 ran at commit 13c7973 (2,088 s, four properties side by side)::

    decoder_busy_covers_ac_valid: expected holds, got holds (proved by pdr in 2065 s): pass
    relay_decisions_odd_after_load: expected holds, got holds (proved by pdr in 120 s): pass
    control_ac_valid_rises: expected fails, got fails (reached by pdr at proof step 33 (clock cycle 16), 5 s): pass
    control_decision_after_even_count: expected fails, got fails (reached by bmc at proof step 173 (clock cycle 86), 5 s): pass
    mutant proofs: 4 of 4 as expected

With a control's expectation turned to ``holds`` the check fails, as it
must::

    control_ac_valid_rises: expected holds, got fails (reached by pdr at proof step 33 (clock cycle 16), 5 s): FAIL
    mutant proofs: 0 of 1 as expected

What these proofs do not cover
------------------------------

- The proofs are of the partition alone, with all its inputs free, which
  includes every sequence that the top can give it. They hold ``scan_en``
  at 0 throughout, as the mission mode does, and begin with two reset edges.
- The step from each property to "changes no output" is the argument
  above, read from the RTL, not a proof of the two mutated designs against
  the original. A direct proof of each mutant against the RTL (two
  partitions side by side) was tried first and had no answer after
  more than 40 minutes.
- Sign-off's mutant score does not count these answers, and the draw's
  bar is met without them.
- Neither ``make rounds-bench`` (56 min) nor ``make mutant-proofs``
  (35 min) is part of ``make ci``.

CI
--

``.ci/run`` with an empty ``HOME``, in a fresh clone of commit 7672ba7,
passed 11 of 11 steps in 816 s. Its cluster mutant check drew the same
three survivors (97, 101 and 104) and passed its bars, so the draw did not
move.

Before and after
----------------

=====================  ============================  =========================================
                       R5                            after RB1 and MP1
=====================  ============================  =========================================
sign-off mutants       partition 30/30, 20/20;       unchanged (sign-off's draw and benches
                       cluster 30/30, 17/20          are unchanged)
cluster survivors      3, reasoned from probes       1 caught by the ROUNDS bench, 2 shown to
                                                     change no output
=====================  ============================  =========================================
