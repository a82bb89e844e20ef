Foamflower-BPD interface
========================

This page gives what is seen at the ports and registers of ``bpd_cluster``
and ``bpd_partition``. The decoding itself is in the specification
(``doc/plan.rst``). Every bus is little-endian: bit 0 is the first bit of a
field.

Cluster ports
-------------

================================  ===  =====  ================================
port                              dir  clock  function
================================  ===  =====  ================================
``core_clk``                      in          core clock, 941 ps
``core_rst_n``                    in          core reset, active low, async
``ring_clk``                      in          register ring clock, 10 ns
``ring_rst_n``                    in          ring reset, active low, async
``s_axis_syn_tdata[63:0]``        in   core   syndrome stream
``s_axis_syn_tvalid``             in   core
``s_axis_syn_tready``             out  core
``s_axis_syn_tlast``              in   core   ninth beat of a packet
``m_axis_cor_tdata[63:0]``        out  core   correction stream
``m_axis_cor_tvalid``             out  core
``m_axis_cor_tready``             in   core
``m_axis_cor_tlast``              out  core   fourth beat of a packet
``ring_in_data[7:0]``             in   ring   ring frames in
``ring_in_valid``                 in   ring
``ring_out_data[7:0]``            out  ring   ring frames out
``ring_out_valid``                out  ring
``scan_en``                       in          scan shift enable
``scan_in[7:0]``                  in          chain inputs
``scan_out[7:0]``                 out         chain outputs, not reset
================================  ===  =====  ================================

Both streams follow AXI4-Stream: a beat transfers on a rising ``core_clk``
edge where valid and ready are both high. Valid never waits for ready, and
data are held while valid is high and ready low.

Syndrome packet
~~~~~~~~~~~~~~~

A packet carries one measurement round for all eight partitions in nine
beats (576 bits, beat b holding packet bits 64b+63 to 64b). Partition p's
72 raw check outcomes are packet bits 72p+71 to 72p, with check (i, j) at
bit 72p + 6i + j. ``tlast`` is high on the ninth beat only.

The distributor frames on ``tlast``. After a core reset it drops every beat
up to and including the first one with ``tlast``. These beats are not
counted in DROPPED and don't set the flag.

A packet whose ``tlast`` comes before its ninth beat is dropped up to and
including that ``tlast``; one whose ninth beat lacks ``tlast`` is dropped up
to and including the next beat with ``tlast``. Such a packet is counted in
DROPPED and sets the sticky alignment-lost flag, which stays set until the
next core reset. The distributor drops, counts and flags the packet when
it reaches the beat that shows the fault, at the latest 9 ``core_clk``
cycles after the first edge after that beat at which ``s_axis_syn_tready``
is high. The flag then marks every correction header that enters the
output stage, which holds two beats, so every window that uses a later
round carries it. A core reset is the recovery from a lost alignment.

Correction packet
~~~~~~~~~~~~~~~~~

A packet carries one partition's result for one window in four beats, with
``tlast`` on the fourth. A partition requests the output once its packet
is ready, and the merger forwards whole packets in the order in which it
grants the requests. A partition's packets leave in window order.

The merger grants one request a cycle. Of the partitions waiting, it
grants the first one after the partition granted last, counting upwards
and wrapping from 7 to 0. After a core reset it counts from partition 0.
The order shows only when requests meet, since a request that finds none
waiting is granted in the cycle after it arrives. The syndrome and correction spines
are balanced, so partitions that start a window on the same syndrome
packet and need the same number of cycles for it request in the same
cycle. This holds, for example, for windows that all run to the same
iteration cap, as long as no loader is full: the partitions behind a
full one take the round later (Loader and windows). If partition 3 was
granted last and partitions 0, 2, 5 and 7 request in one cycle, their
packets leave in the order 5, 7, 0, 2.

Header beat:

=======  ================================================================
bits     field
=======  ================================================================
3:0      partition index (0 to 7; 15 in an abort beat)
4        solved: at least one solution was found
5        alignment lost since the last core reset
6        abort beat
7        0
23:8     window number w, from 0 after a core reset, wrapping at 65,536;
         skipped windows count, so the window covers raw rounds 3w to 3w+5
31:24    iterations used
35:32    solutions found
55:36    weight of the returned decision
63:56    0
=======  ================================================================

Beats 1 to 3 carry frame update bits 63:0, 127:64 and 143:128 (beat 3's
bits 63:16 are 0). Where no solution was found, the packet returns the last
decision d(N) with the solved flag clear.

After every core reset, the merger sends one abort beat before any result:
a header with bit 6 set, partition index 15, the other fields 0, and
``tlast`` high. A receiver discards everything it holds of a packet up to
and including the abort beat, so a packet cut by the reset is never joined
to the next one.

Ring frames
~~~~~~~~~~~

The ring carries frames of eight bytes on ``ring_clk``. A frame starts on
a rising ``ring_in_valid`` and its bytes come on consecutive cycles with
valid high. The node forwards every byte to ``ring_out`` one cycle later.

====  ==========================================================
byte  field
====  ==========================================================
0     hop count: the node whose input sees 0 executes the frame
1     command: bit 7 write, bit 6 fetch, bits 3:0 target
2     register address (word index)
3-6   data, byte 3 least significant
7     status, written by the executing node
====  ==========================================================

The node decrements byte 0 as it forwards it, so the executing node sends
255 on and no later node executes the frame. Targets 0 to 7 are the
partitions' registers and target 8 the cluster's. For a frame that it
executes, the node rewrites byte 7, and for a fetch also bytes 3 to 6,
which are 0 unless the status is 0x10:

==========  ========================================================
status      meaning
==========  ========================================================
0x01        access accepted (read or write)
0x02        refused: the previous access has not completed
0x03        refused: the core is in reset
0x04        refused: unknown target
0x10        fetch: the last access completed, data are its read data
0x11        fetch: the last access is still in progress
0x12        fetch: no access since the ring or core reset
==========  ========================================================

The node judges an access when it writes the status byte, in the order
0x04, then 0x03 while it sees the core in reset, then 0x02 while the
previous access is in flight, so an access whose status byte comes after the
previous access has completed is accepted. A core reset drops any access in
flight, including one accepted in the ring cycle in which the reset arrives,
and a later fetch returns 0x12 until a new access is accepted.

A command with bit 6 set is a fetch, whatever bit 7. A fetch answers for
the last accepted access, whatever target it names. A fetch takes the state
of the last access at the ``ring_clk`` edge that takes its byte 2.

A read is thus two frames: the access, then a fetch. A write completes
without a fetch, and a fetch after it returns status 0x10 with data 0. An
access crosses into ``core_clk`` by a toggle handshake with held data and
completes within 20 ``core_clk`` cycles plus two ``ring_clk`` cycles. The
node frames on a rising valid: its previous-valid flop resets to 1, so a
frame already in progress when the ring reset ends is forwarded as it is
and not executed.

Cluster registers (target 8)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=======  =======  ====  ==============================================
address  name     acc   function
=======  =======  ====  ==============================================
0        ID       R     0x42504401
1        STATUS   R     bit 0 alignment lost; bits 15:8 partitions busy
2        DROPPED  R     syndrome packets dropped since core reset
3        ROUNDS   R     syndrome packets delivered since core reset
4        RESULTS  R     correction packets sent since core reset
=======  =======  ====  ==============================================

STATUS bit 0 is the alignment-lost flag, set as Syndrome packet gives.
Bit 8 + p follows partition p's ``clk_req`` (Partition ports), a few cycles
late. A packet counts in ROUNDS when the distributor passes its ninth beat
on, which can be before every partition has taken the round. RESULTS does
not count the abort beat.

A write to a read-only address is accepted and ignored. A read of an
address not listed returns 0.

Partition ports
---------------

================================  ===  ========================================
port                              dir  function
================================  ===  ========================================
``core_clk``                      in   root-gated clock from the top
``core_rst_n``                    in   synchronous reset, active low
``code_type``                     in   0 for X checks, 1 for Z checks
``syn_data[71:0]``                in   one raw round, check (i, j) at 6i + j
``syn_valid``                     in
``syn_ready``                     out
``cor_data[63:0]``                out  correction packet beat
``cor_valid``                     out
``cor_ready``                     in
``cor_last``                      out  fourth beat
``reg_valid``                     in   one-cycle register request strobe
``reg_write``                     in   1 for a write
``reg_addr[5:0]``                 in   register word address
``reg_wdata[31:0]``               in   write data
``reg_ack``                       out  one-cycle acknowledge
``reg_rdata[31:0]``               out  read data, valid with ``reg_ack``
``clk_req``                       out  clock wanted at the next edge
``scan_en``                       in   scan shift enable
``scan_in[6:0]``                  in   chain inputs
``scan_out[6:0]``                 out  chain outputs
================================  ===  ========================================

``syn_`` and ``cor_`` follow the valid/ready rules of the streams. The
partition leaves header bits 6:0 at 0 except the solved flag. The merger
writes the partition index and the alignment-lost flag.

A register request is a one-cycle strobe of ``reg_valid``. The partition
answers with a one-cycle ``reg_ack`` exactly two cycles after the edge that
captured the strobe, with ``reg_rdata`` valid in that cycle (0 after a
write). The top issues at most one request to a partition until its
acknowledge.

``clk_req`` is registered. It is high while a window runs or waits to
start, while ``cor_valid`` or an acknowledge is outstanding, and in the
cycle after a round or a register request is accepted, so a partition
woken by a single edge never loses it.

Loader and windows
~~~~~~~~~~~~~~~~~~

After a core reset, the partition takes the first round as raw round -1 and
opens window 0 once rounds 0 to 5 are in. Window w+1 starts when window w
has produced its result and rounds 3w+6 to 3w+8 are in. The loader buffers
up to three rounds ahead; ``syn_ready`` is low while those three are held
and the current window has not finished. A round reaches each partition
when that partition has room: while one partition's loader is full, its
stage of the syndrome spine holds the round's last beat, so the partitions
behind it on the spine take the round later. A round accepted while a
window runs never changes that window.

Partition registers
~~~~~~~~~~~~~~~~~~~

=======  ============  ====  ==========  =====================================
address  name          acc   reset       function
=======  ============  ====  ==========  =====================================
0        ID            R     0x42504450  fixed
1        CONTROL       RW    1           bit 0 decode enable
2        PRIOR         RW    0x00140014  bits 7:0 lambda_d, 23:16 lambda_m
3        DECODE        RW    0x00000001  bits 2:0 OFFSET
4        CAP           RW    28          bits 4:0 iteration cap N
5        LEG_LENGTH    RW    8           bits 4:0
6        SOLUTIONS     RW    1           bits 3:0
7        STRENGTH      RW    0x00070408  bits 4:0 STRENGTH0, 12:8 BASE,
                                         19:16 MASK
8        SEED          RW    0x0000ACE1  bits 15:0
16       WINDOWS       R     0           windows finished since reset
17       LAST_ITER     R     0           iterations used by the last window
18       LAST_CYCLES   R     0           last window, start to result ready
19       ITER_CYCLES   R     0           last full iteration, first issue to
                                         last posterior write, inclusive
20       LAST_RESULT   R     0           bits 3:0 solutions, bit 4 solved,
                                         bits 31:8 weight
21       STATE         R     0           bit 0 window running, bits 3:2
                                         rounds buffered
22       UNSOLVED      R     0           windows finished unsolved since
                                         reset (release 1.2)
=======  ============  ====  ==========  =====================================

LAST_CYCLES is 16 bits and stays at 65,535 once reached, for example for a
window whose result waits behind a stalled correction output. Every
iteration that issues all 72 rows lands its last posterior write 81 cycles
after its first issue, counted inclusively, so ITER_CYCLES reads 81 whenever
no window is running; during an iteration's tail it may read less. STATE
bit 0 stays 1 while a finished window waits for the result register. STATE
bits 3:2 count the rounds that wait for the store while a window runs; a
round taken while no window runs goes into the store and is not counted.
CAP, LEG_LENGTH and SOLUTIONS read back the value written; a window takes 1
for 0, and 28 for a CAP above 28.

UNSOLVED counts the finished windows whose result has the solved flag
(LAST_RESULT bit 4) clear, so the control software can sample it at any
time and take the difference. It changes at the same edge as WINDOWS, the
edge that writes LAST_RESULT: where a window's result is written at edge k,
a read whose strobe is captured at edge k or later returns the new count,
and one captured at edge k-1 the count before. Like WINDOWS it is 32 bits,
wraps from 0xFFFFFFFF to 0, ignores writes, and is cleared only by a core
reset, including one in the middle of a window. A skipped window changes
neither count. UNSOLVED is added in release 1.2. In release 1.1 and earlier
address 22 is not listed, so it reads 0.

Fields not listed read 0 and ignore writes. A read of an address not
listed returns 0 and a write to it is ignored. Configuration registers are
copied when a window starts.

While CONTROL bit 0 is 0 the partition starts no window, and a window that
runs finishes. Each window that becomes ready while the bit is 0 is
skipped: in the first cycle in which its six rounds are in the store, no
window runs and the bit is 0, the partition shifts the store by three
rounds as at the end of a decoded window, folds no measurement decision
into the next window's round-0 detectors, and sends no packet. A skipped
window is skipped at the edge after the one at which its sixth round
enters the store (edge k+2 where that round is accepted at edge k), an edge
that the round's own ``clk_req`` holds. It counts in the
packets' window number but not in WINDOWS or UNSOLVED, and leaves LAST_ITER,
LAST_CYCLES, ITER_CYCLES, LAST_RESULT and STATE bit 0 as they were. Like
the fold at a decoded window's end, it moves the buffered rounds into the
store, so STATE bits 3:2 then read 0, or 1 where the buffer was full and a
round came in on that edge. A
partition with the bit at 0 thus takes rounds as fast as they come, and the
syndrome stream of the other partitions goes on: a partition can be taken
out of service without stopping the cluster.

The first window that a partition decodes after one or more skipped
windows is decoded like the first window after a core reset: no decision
of the window before it is folded in, so it adds the m(-1) variables on the
M1 edge of round 0. Its round-0 detectors are the XOR of raw rounds 3w and
3w-1 with nothing folded in. Windows after it are decoded as usual.

Whether a ready window is decoded or skipped is decided at the first edge
at which it is ready and no window runs. With the bit at 1 and the decoder pipeline
idle the window starts, and with the bit at 0 it is skipped. With the bit
at 1 and the pipeline still busy it waits, and is skipped if the bit is
cleared before it starts. A register write whose strobe is captured at
edge j changes the register at edge j+1.

Where requests meet
~~~~~~~~~~~~~~~~~~~

- A register write and a window start in the same cycle: the window takes
  the value before the write. A write to CONTROL in the cycle that decides
  a ready window likewise acts on the next window: the decision takes the
  bit's value before the write.
- A write to UNSOLVED at the edge at which it counts an unsolved window: the
  count advances and the write is ignored. Where the window's result is
  written at edge k, this is a write whose strobe is captured at edge k-1.
  A write captured at edge k is ignored as well and leaves the new count.
- Two ring accesses overlap only by refusal: the second gets status 0x02.
- The candidate store's port: the result read at a window's end has
  priority over nothing else in that cycle, since no decision is written
  between windows.
- Correction requests in one cycle: the merger grants them in the
  round-robin order given under Correction packet.

Resets
------

================  ====================================================================
reset             effect
================  ====================================================================
``core_rst_n``    clears the distributor, the spines, the merger, the partitions and
                  the core side of the ring handshake. Packets in flight are lost;
                  the merger then sends its abort beat; the distributor drops to the
                  first ``tlast``. Ring accesses to core targets get status 0x03
                  until the ring node sees the end of the reset.
``ring_rst_n``    clears the ring node and the ring side of the handshake, and, through
                  its synchronized copy, the core side's handshake flops. A ring
                  access in flight is dropped; the core registers keep their values.
================  ====================================================================

Both resets are asserted asynchronously and released through
synchronizers. ``core_rst_n`` must stay low for at least three ``ring_clk``
periods plus eight ``core_clk`` cycles; ``ring_rst_n`` for at least three
``ring_clk`` periods. From the second ``core_clk`` edge at which
``core_rst_n`` is low, ``s_axis_syn_tready`` and ``m_axis_cor_tvalid`` are
low, and they stay low until the core is out of reset. A beat transferred
at the first such edge is lost with the reset. ``ring_out_valid`` is low
from the second ``ring_clk`` edge at which ``ring_rst_n`` is low until the
ring node is out of reset. The node frames and executes from the third
``ring_clk`` edge after ``ring_rst_n`` rises.

The ring node sees the end of a core reset through its own synchronizer,
only after the second ``ring_clk`` edge that follows the rise of
``core_rst_n``, whereas every partition is out of reset after the eighth
``core_clk`` edge. An access whose status byte the node takes at the first
or second ``ring_clk`` edge after the rise is refused with 0x03, and one
whose status byte comes at the third edge or later is accepted. An
accepted access thus always finds the partitions out of reset with their
status registers cleared, so a read of UNSOLVED or WINDOWS issued right
after a core reset returns 0, never the count from before the reset.
