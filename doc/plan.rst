Foamflower-BPD specification
============================

Foamflower-BPD is the relay belief-propagation decoder cluster of the
decoding ASIC. The top, ``bpd_cluster``, holds eight copies of one hardened
partition, ``bpd_partition``. Partition p decodes check type p mod 2
(0 is X, 1 is Z) of bivariate-bicycle code module p/2. The cluster runs at
941 ps (1.06 GHz) at the SS corner of ASAP7. Ports, registers and packet
formats are in the interface specification (``doc/interface.rst``).

The code
--------

Each module carries the [[144,12,12]] bivariate-bicycle code with l = 12,
m = 6, A = x^3 + y + y^2 and B = y^3 + x + x^2, where x and y are the cyclic
shifts of Z12 and Z6. A monomial x^a y^b maps index (i, j) to
(i + a mod 12, j + b mod 6). Data qubits are L(i, j) and R(i, j), 72 in each
block. The check matrices are H_X = [A | B] and H_Z = [B^T | A^T], so X
check (i, j) touches L(i+3, j), L(i, j+1), L(i, j+2), R(i, j+3), R(i+1, j)
and R(i+2, j), and Z check (i, j) touches L(i, j-3), L(i-1, j), L(i-2, j),
R(i-3, j), R(i, j-1) and R(i, j-2).

The six data edges of a check are named A1, A2, A3 (left block) and B1, B2,
B3 (right block), in the order of the terms above. Each edge k has a row
offset off_k (the x exponent) and a lane rotation rot_k (the y exponent):

==========  ======  ======  ======  ======  ======  ======
edge        A1      A2      A3      B1      B2      B3
==========  ======  ======  ======  ======  ======  ======
X off, rot  3, 0    0, 1    0, 2    0, 3    1, 0    2, 0
Z off, rot  0, 3    11, 0   10, 0   9, 0    0, 5    0, 4
==========  ======  ======  ======  ======  ======  ======

Edge k of check (i, j) reaches column (i + off_k) mod 12, element
(j + rot_k) mod 6 of its block.

The window
----------

A partition decodes a sliding window of six syndrome rounds under
phenomenological noise. Window round r (0 to 5) has 144 data variables
D(r, q), one for each data qubit, and 72 measurement variables m(r, c), one
for each check. Detector (r, c) is the XOR of raw rounds r and r-1 of check
c. It has eight edges: the six data variables of round r through A1 to B3,
m(r, c) through edge M0 and m(r-1, c) through edge M1. That gives 432 checks
and 1,296 variables.

Round 5's measurement variables have one check each. In round 0 the M1 edge
is the committed measurement decision of the previous window, already
folded into the detector bit, so the edge is absent: the lane takes it as
magnitude 63, positive, decision 0.

In the first window after a core reset there is no previous window, so
raw round -1, the reference round, is as noisy as the rest. The same holds
for the first window decoded after a skipped one (a window that becomes
ready while decoding is disabled, see the interface document, section
Partition registers): no decision of round 3w-1 is folded in. Such a window
adds 72 measurement variables m(-1, c), each with one check, on the M1 edge
of round 0. They count in the weight like the other measurement variables
and are never committed.

The window advances three rounds. Window w covers raw rounds 3w to 3w+5.
Its result commits rounds 0 to 2: the frame update is the XOR of the data
decisions of rounds 0, 1 and 2 (144 bits), and the round-2 measurement
decisions m(2, c) are folded into the round-0 detectors of window w+1.

Variable numbering
~~~~~~~~~~~~~~~~~~

The strength function and the weight use a variable index v:

=====================  ========================
variable               v
=====================  ========================
D(r, L(i, j))          216 r + 6 i + j
D(r, R(i, j))          216 r + 72 + 6 i + j
m(r, c = (i, j))       216 r + 144 + 6 i + j
m(-1, c = (i, j))      1296 + 6 i + j
=====================  ========================

The frame update bit of qubit L(i, j) is bit 6i + j, and of R(i, j) bit
72 + 6i + j.

Decoding
--------

Priors
~~~~~~

Every data variable has the prior lambda_d and every measurement variable
lambda_m, taken from the PRIOR register. A prior is a positive log-likelihood
ratio, so the decision before any iteration is 0 everywhere. The detector
bit signs the check. The reset value of both priors is 20, below the message
clip of 31, so that the single check of a round-5 or round -1 measurement
variable can flip it in leg 0. With a prior above 31 such a variable flips
only in a leg that gives it a large strength.

Fixed point
~~~~~~~~~~~

=================  ==========================  ==============================
quantity           format                      rule
=================  ==========================  ==============================
mu (message)       6-bit signed                magnitude at most mu_max = 31
Lambda (memory)    9-bit signed                clipped to +-162 (data) or
                                               +-193 (measurement)
B, M (posterior)   9-bit signed                never clips: B = Lambda + sum
                                               of at most 3 (2) messages
nu (extrinsic)     10-bit signed               B - mu
magnitude \|nu|    6 bits                      min(\|nu|, 63)
strength g         5-bit signed, gamma = g/16  -16 to 15
weight             20 bits unsigned
=================  ==========================  ==============================

A prior above its clip point (162 for lambda_d, 193 for lambda_m) is used
as the clip point, in the iterations and in the weight.

Iteration t
~~~~~~~~~~~

The schedule is flooding. For iteration t = 1, 2, ... the decoder computes:

1. The posterior B_v(t). B_v(1) is the prior and all messages mu(0) are 0.
2. For each check c and edge e to v: nu = B_v(t) - mu_cv(t-1),
   mag_e = min(\|nu\|, 63), sgn_e = 1 when nu < 0. An absent edge has
   mag_e = 63 and sgn_e = 0.
3. Offset min-sum over the eight edges. min1 is the smallest magnitude,
   idx the lowest edge index that holds it, and min2 the smallest magnitude
   among the other seven. With OFFSET o from the DECODE register:
   out(m) = min(max(m - o, 0), 31). The new message on edge e has magnitude
   out(min2) if e = idx and out(min1) otherwise, and sign
   det XOR (XOR of all sgn) XOR sgn_e. A magnitude of 0 is the value 0
   whatever its sign bit.
4. For each variable: M_v(t) = B_v(t) + sum over c of (mu_cv(t) -
   mu_cv(t-1)). The decision d_v(t) is 1 when M_v(t) < 0.
5. The memory term for the next iteration, with the strength g_v of the
   leg that applies at these completions and the effective prior lambda:
   Lambda_v(t+1) = clip(lambda + ((g_v * (M_v(t) - lambda) + 8) >>> 4)),
   where >>> is an arithmetic shift and clip is the bound of the table.
6. B_v(t+1) = Lambda_v(t+1) + sum over c of mu_cv(t).

Edge indices are A1 = 0, A2 = 1, A3 = 2, B1 = 3, B2 = 4, B3 = 5, M0 = 6,
M1 = 7. The message on an absent edge is discarded.

Satisfying test
~~~~~~~~~~~~~~~

Decision d(t) satisfies when, for every check, the detector bit equals the
XOR of the decisions on its edges (an absent edge gives 0). The lanes read
each check's stored decisions with the posteriors, so d(t) is tested during
the reads of iteration t+1. d(0), the all-zero decision of the priors, is
tested during iteration 1. After the last iteration N of a window, a
read-only pass (no message or posterior writes) tests d(N).

The weight of a decision is lambda_d times its number of data ones plus
lambda_m times its number of measurement ones, with the effective priors.

Relay legs
~~~~~~~~~~

The window runs a chain of legs. Leg 0 applies the uniform strength
STRENGTH0 to every variable. Leg k >= 1 applies per-variable strengths
g_v = BASE + (h(seed_k, v) AND MASK), from the STRENGTH register, where
seed_k is the SEED register stepped k times through the 16-bit Galois LFSR
s -> (s >> 1) XOR (0xB400 if bit 0 of s is 1). The LFSR restarts from SEED
in every window. The sum BASE + (h AND MASK) is taken modulo 32 as a 5-bit
signed value. The mix function h(s, v), on 16-bit values, is::

    a = s XOR v XOR ((v << 5) AND 0xFFFF)
    b = a XOR (a >> 7)
    c = b XOR ((b << 9) AND 0xFFFF)
    d = c XOR (c >> 13)
    h = ((d[3:0] XOR d[11:8]) + (d[7:4] XOR d[15:12])) mod 16

Strengths are never stored. Write s(u) for the leg whose strengths form
B(u+1) at the completions of iteration u, and tag decision d(u) with the
leg l(u) = s(u-1), with s(0) = 0 and l(0) = 0. Then:

- s(1) = 0.
- The test of d(u-1) ends before the completions of iteration u+1 begin.
  s(u+1) = s(u) + 1 when that test passed and counted and
  l(u-1) = s(u), or when leg s(u) has applied at LEG_LENGTH iterations'
  completions (a leg's length counts the iterations u >= 1 whose
  completions it applied). Otherwise s(u+1) = s(u).
- A passing test counts as a solution only if its leg l(u) has not counted
  one yet. So each leg counts at most one solution, and the tests of d(u+1)
  and d(u+2) after a counted d(u) are discarded.
- A solution that passes after its leg was ended by LEG_LENGTH counts for
  its own leg. It neither ends the leg in force nor discards that leg's
  tests.
- A solution replaces the best one only when its weight is lower, so a tie
  keeps the earlier solution.

The window stops at the test that brings the count to SOLUTIONS, or after
the test of d(N) in the read-only pass, where N is the CAP register. The
iterations used are u for a stop at the test of d(u) (0 where the all-zero
decision satisfies), and N at the cap.
The result is the best solution, or d(N) with the solved flag clear when no
test counted. LEG_LENGTH, SOLUTIONS and CAP read back the value written; a
window takes 1 for 0, and 28 for a CAP above 28.

Configuration is copied when a window starts, so a register write during a
window takes effect at the next one.

Row order and lanes
-------------------

The build has six check lanes (``CHECK_LANES`` = 6). Check (r, i, j) runs in
lane j at row n = 12r + i, so one iteration issues 72 rows back to back.
A four-lane mapping (lane i mod 4, row 18r + 6(i mod 3) + j) was checked
by the reference model's schedule check and fails the posterior loop: all
18 columns of one block (the right block for X, the left for Z) complete
in the round's last six rows, three a row, so the last write waits 12
cycles against 3. The four-lane build is
therefore not offered.

Posterior banks
~~~~~~~~~~~~~~~

Posterior bank k (A1, A2, A3, B1, B2, B3, M0, M1) holds at row n the word
that edge k of row n's checks reads, in variable order: element j' of the
word is the j'-th variable of one column. For data edge k at row
n = 12r + i the word is column (i + off_k) mod 12 of round r's block. Bank
M0 row 12r + i holds m(r, i, \*), bank M1 row 12r + i holds m(r-1, i, \*).
Rows 0 to 11 of M1 hold m(-1, i, \*) in the first window and nothing later.
Rows 60 to 71 of M0 are unused: round 5's measurement variables live in a
72-entry register array (the round-5 array) that rows 60 to 71 read in place
of M0.

The read path rotates each data word by rot_k, so lane j receives element
(j + rot_k) mod 6. M0 and M1 never rotate. The message path applies the
inverse rotation, so element j' receives the message of lane
(j' - rot_k) mod 6.

A posterior entry is 10 bits: B (9-bit signed) in bits 8:0 and the decision
in bit 9. Entry j' of a word occupies bits 10j'+9 to 10j'. Bits 63:60 are
written 0.

Message banks
~~~~~~~~~~~~~

Message bank q (0 to 2) holds lanes 2q (bits 31:0) and 2q+1 (bits 63:32) at
row n. A lane's compressed message is 21 bits: out(min1) in bits 4:0,
out(min2) in 9:5, idx in 12:10 and the eight output sign bits in 20:13
(edge e at bit 13+e). The lane recovers mu_cv(t-1) on edge e as the stored
sign and out(min2) if e = idx, else out(min1). In iteration 1 the banks are
not read and every old message is 0.

Completions
~~~~~~~~~~~

A column completes at the row of its last read. Data column c of a block is
read by edge k at row (c - off_k) mod 12 of its round. Measurement column
m(r, i) is read through M0 at row 12r + i and through M1 at 12(r+1) + i;
round 5 and round -1 columns have one read each.

========  =================================  ==================================
type      left block completes               right block completes
========  =================================  ==================================
X         rows 3-8 one, rows 9-11 two        rows 2-10 one, row 11 three
Z         rows 2-10 one, row 11 three        rows 3-8 one, rows 9-11 two
========  =================================  ==================================

(rows within a round). Every row from 12 to 71 completes one measurement
column m(r-1, i), and rows 60 to 71 also complete one round-5 column.
Rows 0 to 11 complete one m(-1) column in the first window.

A completed column is written to every copy with no rotation: a data column
to the three banks of its block at row 12r + ((c - off_k) mod 12), a
measurement column to M0 row 12r + i and M1 row 12(r+1) + i, a round-5
column to the array, and an m(-1) column to M1 row i.

Write slots
~~~~~~~~~~~

Each block has a write queue of three entries. A queued column holds B, the
new-message sum and the old-message sum of its six variables. The queue
writes one column a cycle, in completion order (the lower column first
within a row), to all three banks of its block at once, so every bank takes
at most one write a cycle. A column takes an entry from the end of AC
until the cycle before its V1, so a column that does not wait takes none. With the
completions of the table, a left-block column of type X waits at most 3
cycles and a right-block column at most 2 (mirrored for Z). Measurement
columns need no queue: exactly one completes a row.

Pipeline
~~~~~~~~

=======  ==================================================================
stage    work, registered at its end
=======  ==================================================================
IS       row counter to the read address of all banks and the array
RD       macro read data; rotation; message decompression; nu, \|nu\|, sign;
         test XOR of the stored decisions
MN       min1, min2, idx and the sign product per lane
MS       new messages and their compressed form (message bank write data)
AC       inverse rotation; partial sums; completed columns into the queues
(wait)   0 to 3 cycles in a write queue
V1       M, decision, strength, M - lambda
V2       product, rounding, clip, next B to the bank's write port
=======  ==================================================================

The bank samples its address at the end of IS and its write data at the end
of V2, so the posterior loop, from a column's completing read to its write
back, is 6 + wait cycles: at most 9 against the 10 allowed. An iteration
issues 72 rows, and its last write lands at most 9 cycles after its last
issue, so the cycles from an iteration's first issue to its last write are
at most 81, counted inclusively, against 82.
Iterations follow back to back; the earliest read of a copy in iteration
t+1 comes 72 cycles after its read in t, and every copy is rewritten at
most 21 cycles after its first read, so every entry is written 51 or more
cycles before its next read.

The lanes give a row's test result 2 cycles after its issue. The result of
d(t) is thus complete 2 cycles after the last row of iteration t+1, and the
controller sets the strengths of iteration t+2 a cycle later. The first
completion of iteration t+2 reaches V1 5 cycles after its row is issued. The
tightest case is m(-1, 0) in the first window, which completes at row 0 and
leaves 2 cycles of margin.

Window timing
-------------

A window that runs to its cap issues N + 1 passes of 72 rows. At N = 28 it
takes about 2,100 cycles from its start to its result, against 2,550 cycles
between windows (three rounds at 800 ns, 941 ps a cycle). The result adds
the candidate read (8 cycles), the packet (4 beats), the round-robin wait of
up to seven other packets (35 cycles: five a packet, one for the grant token
and four beats) and the spines (about 12 cycles), so the last syndrome beat
to the last correction beat is about 2,160 cycles; the cluster bench
measured 2,175 in run R6, within the limit of 2,550.

Candidate store
---------------

The single-port store holds three candidate slots of 8 words. Words 0 to 4
are the frame update (bits 143:0; word 4 holds bits 143:128 in its low 16
bits) and words 5 to 7 are the round-2 measurement decisions (m(2, c) at
bit c). The slots rotate between the decision being written, the decision
under test and the best solution. At the window's end the chosen slot is
read into the result register, which holds the packet and the fold while
the next window runs.

Memory accesses
---------------

A macro is enabled only for the accesses that the schedule needs, so the
accesses of a window follow from its passes. A read is a rising clock edge
at the macro with its read enable high (``ren_in``, or ``ce_in`` with
``we_in`` low), and a write is one with its write enable high (``wen_in``,
or ``ce_in`` with ``we_in`` high). No macro is accessed while no window is
in flight. Every access of a window comes before the first beat of its
correction packet, and the next window's first access comes after it.

For a window with the cap N in force and u iterations used, the passes with
writes are 1 to P, where P = u + 1 when the window stops before the cap
(u < N) and P = N otherwise. Pass 1 reads no bank. The posterior banks are
read in passes 2 to u + 1, which include the read-only pass when u = N.
The candidate store takes the 8 words of each write pass's decision and
gives the 8 words of the result, which is read as zeros without an access
when it is the all-zero decision d(0).

A window that stops before the cap has already issued rows 0 to 2 of pass
u + 2 when the stop takes effect, and these rows run to completion. They
read the posterior banks. Unless pass u + 2 is the read-only pass
(u = N - 1), they also read and write the message banks and write the
column that completes at row 2 (a right-block column for X, a left-block
column for Z), and in the first window m(-1, 0) to m(-1, 2).

Each macro's accesses in a window are given below, with o = 1 for a window
that stops before the cap, f = 1 when in addition u <= N - 2, and w0 = 1 for
the first window after a core reset or after a skipped window (each 0
otherwise). A skipped window makes no macro access.

====================  ============================  ==============================
macro                 reads                         writes
====================  ============================  ==============================
A1 to B3, each        72 u + 3 o                    72 P, plus f in each bank of
                                                    the block that completes at
                                                    row 2
M0                    60 u + 3 o                    60 P
M1                    (60 + 12 w0) u + 3 o w0       (60 + 12 w0) P + 3 f w0
message bank, each    72 (P - 1) + 3 f              72 P + 3 f
candidate store       8, or 0 for the result d(0)   8 P
====================  ============================  ==============================

The first window after a reset that runs to a cap of 28 thus makes 15,792
posterior reads, 15,792 posterior writes, 5,832 message reads, 6,048
message writes and 224 store writes.

Partition structure
-------------------

=======================  ====================================================
module                   contents
=======================  ====================================================
``bpd_partition``        interface flops, ``clk_req``, unit gates, wiring
``bpd_loader``           raw rounds, detector store, next-round buffer, fold
``bpd_relay``            row issue, iteration count, tests, legs, solutions
``bpd_candidates``       candidate store, frame and weight accumulation,
                         result register, correction packet
``bpd_regs``             configuration and status registers behind ``reg_``
``bpd_decoder``          posterior and message banks, round-5 array, rotation,
                         lanes, variable units and write queues
``bpd_lane``             one offset min-sum check lane, stages RD to MS
``bpd_rotate``           lane rotation for one bank word and code type
``bpd_partials``         partial sums and completions of one data block
``bpd_write_queue``      three-entry write queue of one data block
``bpd_var_update``       stages V1 and V2 for one column of six variables
``bpd_strength``         the strength function of one variable
``bpd_sram_2p_128x64``   wrapper of ``fakeregfile_128x64``
``bpd_sram_1p_256x32``   wrapper of ``fakeram7_256x32``
``bpd_clock_gate``       wrapper of the kit's integrated clock gate
``bpd_sync``             two-flop synchronizer
=======================  ====================================================

The decoder and the relay controller meet at these signals, all on the
pipeline's clock:

=======================  ===  ================================================
signal                   dir  function (direction seen from the decoder)
=======================  ===  ================================================
``issue_valid``          in   a row is issued this cycle
``issue_row[6:0]``       in   row 0 to 71
``issue_first``          in   iteration 1: priors and zero messages
``issue_test_only``      in   read-only pass: no writes of any kind
``issue_window0``        in   first window: the m(-1) variables are present
``issue_parity``         in   iteration number mod 2
``issue_det[5:0]``       in   detector bits of the row's six checks
``leg_uniform[1:0]``     in   per parity: 1 uses STRENGTH0 for every variable
``leg_seed0[15:0]``      in   seed of the leg applied at parity 0 completions
``leg_seed1[15:0]``      in   seed of the leg applied at parity 1 completions
``test_valid``           out  a row's satisfying test, in issue order
``test_unsat``           out  some check of the row is unsatisfied
``done_*_valid``         out  a column passes V1 (``*`` is l, r, m or x)
``done_*_round[2:0]``    out  its round (x: 5 for round 5, 7 for m(-1))
``done_*_col[3:0]``      out  its column (i)
``done_*_dec[5:0]``      out  its six decisions, element j at bit j
``done_*_parity``        out  parity of its iteration
``post_write``           out  a posterior bank or the array is written
``post_write_parity``    out  parity of that write's iteration
``busy``                 out  a row or column is still in flight
=======================  ===  ================================================

The leg inputs for a parity must be stable from 4 cycles after the test of
the previous iteration ends until that parity's last completion. The
configuration inputs (code type, offset, effective priors, STRENGTH fields)
are stable through a window.

Clocking and reset
------------------

``core_clk`` enters on the west edge. The top gates it for each partition
with a root gate next to the partition's clock pin. A root gate opens on
the partition's ``clk_req``, a syndrome round waiting at its tap, a
register access to it, or a reset and the four cycles after it. Inside the
partition the interface flops and ``clk_req`` sit on the root-gated clock;
the decoding pipeline (lanes, variable units, queues) and the loader's
detector store each sit behind a unit gate. Every gate's test input is
``scan_en``.

``ring_clk`` (10 ns) clocks the ring node, asynchronous to ``core_clk``.
Each reset is synchronized into both domains by a two-flop synchronizer,
and the syndrome intake has a core-domain synchronizer of its own. Every
flop has a synchronous reset or none, because ASAP7's scan flops have no
asynchronous reset. A register cleared by a synchronizer's output clears
one edge after the synchronizer, so ``s_axis_syn_tready``,
``m_axis_cor_tvalid`` and ``ring_out_valid`` are each the AND of their
register and the synchronized reset of the logic behind them, and fall at
the second edge of a reset (interface, Resets).

Scan
----

Every flop but the synchronizers' is a scan flop after the floorplan. The
partition has seven chains, stitched by location after the first global
placement. The top has eight: chain k runs from ``scan_in[k]`` through about
half of the top's flops nearest partition k, a lockup latch, the seven
chains of partition k in order, a second lockup latch on the partition's
clock, and the other half, to ``scan_out[k]``. The ring clock's flops head
chain 0, with a lockup latch before the core clock's. Each lockup latch is
open while its clock is low, so it holds the launching flop's bit for half
a period across the skew between the top's clock and a partition's gated
clock. In shift both clock pins take one tester clock, in phase, and the
shift mode's constraints say so, so chain 0's hops between the ring and
core clocks are timed for setup and hold like any other. ASAP7's scan
flops shift through QN, so a chain inverts at every stage. The RTL ties the scan outputs low; after stitching each follows the
last flop of its chain, which has no reset, so it is unknown until the
first shift.

Floorplan
---------

The partition is a square with its pins on the north edge. Its twelve
macros stand in four columns of three with pins facing the centre: inner
west A1 to A3, inner east B1 to B3, outer west M0 and message banks 0 and 1,
outer east M1, message bank 2 and the candidate store. A 4.5 um channel
separates each outer column from its inner one. The lanes, rotation network
and variable units fill the centre; the loader, relay controller and pins
lie along the north edge.

The cluster's outline is an L: a rectangle of three partition slots by two
rows, and three more slots in the north-west, with the north-east quarter
left to the readout discriminator. The south row holds six slots, the north
row three. A 12 um channel runs between the rows and continues east along
the notch's south edge. North-row partitions are mirrored so that every
partition's pin edge faces the channel. The south row's west slot is the
top's hub: merger, ring node, register controller, clock root and reset
synchronizers. Partitions u_part0 to u_part4 take the south row east of the
hub, u_part5 to u_part7 the north row from west to east. Syndrome pins sit
on the notch's south-facing inner edge and the rest on the west edge.

Spare cells
~~~~~~~~~~~

From release 1.3 both levels carry spare groups, so that a later fix can be
made by a change of the metal layers alone. A group is a few cells placed
together. The mix follows from the fixes that are most likely after
hand-off:

- A counter bit needs an XOR for its sum, a NAND and an inverter for its
  carry, and a flop.
- A compare of two values needs an XOR for each bit and NAND or NOR gates to
  join the bits.
- A status bit needs a flop and a set and clear term, which an AOI or OAI
  gives in one cell, and an AOI22 with an inverter makes a 2:1 mux.
- A control flag needs a flop and a NAND or NOR to gate it.
- A net that must reach a register far away needs a strong buffer.

Each group therefore holds eleven cells, all of them RVT, since a metal-only
change can't change a cell's threshold voltage and RVT leaks least of the
three flavours:

============================  =====  =====================================
cell                          count  use
============================  =====  =====================================
``SDFHx1_ASAP7_75t_R``        1      the design's own scan flop, so that a
                                     spare flop in use can join a scan
                                     chain by metal
``NAND2xp5_ASAP7_75t_R``      2      carries, gating, joined compares
``NOR2xp33_ASAP7_75t_R``      2      gating, joined compares
``INVx1_ASAP7_75t_R``         1      inversion, a mux with the AOI22
``AOI22xp5_ASAP7_75t_R``      1      set and clear, a mux
``OAI21xp5_ASAP7_75t_R``      1      set and clear
``XOR2xp5_ASAP7_75t_R``       1      sums and compares
``BUFx6f_ASAP7_75t_R``        1      a long net
``TIELOx1_ASAP7_75t_R``       1      holds every input of the group
============================  =====  =====================================

A group takes 4.16 um of row. Every input of a spare, the flop's clock,
scan enable and scan input included, is held low by the group's tie cell on
one net, ``spare_gN_tie``. No spare output is connected, and no spare flop is
in a scan chain or on the clock tree. A fix that uses a spare moves the pins
that it needs from the tie net to the fix's nets, in metal only. Every
spare and tie cell is named ``spare_gN_KIND_I`` (for example
``spare_g17_nand2_0``, and ``spare_g17_tielo_0`` for the tie cell), so a
script finds the groups, their kinds and places by name.

The count is about 1% of a level's placed cells, filler and taps left out.
Release 1.2's partition has 48,020 such cells, so 480 spares are wanted,
and 44 groups give 484 (1.01%). The top's own logic has 23,624 cells in
release 1.4's run (R10), so 236 are wanted, and 22 groups give 242 (1.02%).

Every register of the partition must lie within 25 um of a group's flop.
With 44 groups in the 20,017 um2 partition, there is one group for each
455 um2, about 21 um apart on a square grid, so no point is more than about
15 um from a group. The groups are placed at the centres of 44 clusters of
the partition's 8,738 registers, which keeps them among the registers and
off the macros. Every register of the top's own logic (the hub,
distributor, merger, ring node and spine stages) must lie within 60 um of a
group's flop, and the top's groups go only into rows in which that logic
already stands, within 5 um of one of its cells. The top's 5,337 registers
lie in the hub and along the channels, and 22 groups placed at the centres
of as many register clusters leave the farthest register about 26 um from a
group. A fix that needs two groups finds a second one within about 40 um
in the partition.

The groups are placed in the free sites of a routed layout's rows, where
filler stood: the partition's in release 1.2's, the top's in those of the
new run of release 1.4. Each cell goes to the free site nearest its group's centre,
within a box of at most 6 um on each side of it (the largest group is
about 3 um across). Filler is removed only under the new cells and placed
again around them after routing. No released cell moves or changes.

Sizes
-----

=====================  ================  =======================================
item                   figure            derivation
=====================  ================  =======================================
iteration              72 rows, 81       72 issues plus a last write at most 9
                       cycles            cycles after the last issue
window at the cap      about 2,110       29 passes of 72 rows plus the tail and
                       cycles            the result read, against 2,550
partition cells        about 38,000      first synthesis (``runs/``), six lanes
partition flops        about 8,700
partition side         141.48 um         cells, scan swap, taps and 3,441 um2
                                         of macros at 53% utilization; 58.4%
                                         once routed (run P5)
cluster outline        874.8 x 299.2 um  six slots of 145.8 um in the south row,
                                         three in the north, 11.88 um channel
cluster cells          about 320,000     eight partitions and 15,400 of the
                                         top's own
=====================  ================  =======================================

The first synthesis landed well above the 26,000 cells first planned for a
partition. The four-lane build, which would be smaller, fails the posterior
loop, so six lanes stay and the planned size is corrected.

Power
-----

The partition grid has M1 and M2 rails with M5 and M6 straps and its
supply pins on M6. The straps over the banks are at least as dense as over
the cells. The top adds M7 straps and M8 and M9 straps for power only, fed
at bumps on a 50 um pitch. The 3% IR-drop limit at 1.25 times full-load
power is 2.4% at full load, shared as 0.8% in the partition and 1.6% in
the top.

The top's M8 and M9 straps are 1.6 um wide at a 6.4 um pitch, as dense as
their spacing allows, because M9 has 0.4 ohm a square and each rail's bump
feeds about 5,000 um2 at full load. The bumps stand on a 50 um grid over
the whole L with VDD and VSS in a checkerboard; sign-off feeds each rail at
points on its M9 straps under a 20 um pad. The partition's LEF lists each
M6 supply strap as 13 abutting pieces of about 10.55 um, close to one
pitch of the top's M7 straps (10.8 um), because the top's drop analysis joins a block's supply pin to its
grid at one point of each pin shape. Whole straps would put every
partition's current into the top's grid under the straps' middles. The partition's bank clock
buffers sit under a core strap pair, since at the bank halo's edge their
current ran through several microns of bare rail.

RTL freeze
----------

The RTL was frozen at commit bd9cc07, the RTL of every layout run from P2
to R5. After the freeze an RTL change needs a reason from a report, a
review or a failing test, named in its commit message. The first full pass
needed no change to the RTL: its misses were met in the constraints, the
scan stitching and the clock tree. After release 1.0 two changes went in,
each named with its failing test: the partition skips a window that
becomes ready while decoding is disabled (commit e348784, the stalled
stream of the long ROUNDS bench), and the loader takes a round in the
cycle of a fold (commit 3dc2cf7, the bench test ``skip_burst``).

Release 1.0
-----------

Release 1.0 is commit 4771976. From a fresh clone of it, ``make signoff``
(run R5) gave SIGNOFF PASS at both levels with every own check passing,
and on the same build the sign-off command's release bars (run RL1) passed
at both levels, each planted fault turning its own check from pass to
fail. The hand-off views of both levels were written and read back on that
build (run V1). The figures, and what stays open, are in the README and in
the run record of R5, V1 and RL1 in ``runs/``.

Release 1.1
-----------

Release 1.1 removes release 1.0's one functional limitation: a partition
with decoding disabled now skips its windows and no longer stops the
cluster's syndrome stream. From a fresh clone of the release commit,
``make signoff`` (run R6, which also wrote the recorded figures, since the
new layout moved them) gave SIGNOFF PASS at both levels with every own
check passing, and the sign-off command's release bars (run RL2) then
passed on the same build, the record check judged against the figures
that R6 wrote. The hand-off views were written and read back on that build
(run V2). The figures are in the README and in the run record of R6, RL2
and V2 in ``runs/``.

Release 1.2
-----------

Release 1.2 adds one partition register, UNSOLVED at address 22, so that
the control software can watch each decoder's failure rate. A register read
over the ring takes about 20 core cycles and two ring cycles, and a
partition finishes a window at least every 2.4 us, so the software can't
read LAST_RESULT after every window. It samples UNSOLVED and WINDOWS instead
and takes the differences. The register counts each finished window whose
solved flag is clear, at the edge at which WINDOWS counts, and is cleared by
a core reset. Its exact timing is given in the interface description
(Partition registers).

The change is the first one after hand-off, so it is made as an engineering
change order (ECO) on release 1.1's layout, as the requirements set out for
ECOs under verification and sign-off. Release 1.1's RTL, benches and scripts
stay as they are and still rebuild release 1.1 exactly. The change to the
RTL and the benches is a patch in ``eco/``, which the build applies to a
copy. The patched RTL is synthesized, and the cones of the changed registers
(the UNSOLVED counter and the read data register of ``bpd_regs``) are copied
from that netlist into release 1.1's final partition database. The dead
gates of the old read path are swept, the new cells are placed with every
other cell locked, the new flops are hooked into the clock tree and a scan
chain, and the changed nets are routed incrementally. The floorplan, pins,
macros, grid and the existing cells' places stay. The partition's pins and
outline don't change, so the cluster keeps its own layout and is signed off
again with eight copies of the changed partition.

Release 1.3
-----------

Release 1.3 is release 1.2 with spare groups at both levels (Spare cells,
under Floorplan), as the base on which a later fix can be made in the metal
layers alone. Its RTL and benches are release 1.2's. The groups are added
by a scripted stage on release 1.2's final database of each level, which
removes filler only where a group goes, places the groups, routes their tie
nets incrementally, fills again and writes the DEF, netlist, parasitics and
GDS. Release 1.1's and release 1.2's RTL, scripts, patch and sign-off
configurations stay as they are, and the build still makes both exactly.
The cluster takes eight copies of the spared partition, whose pins and
outline are release 1.2's, and adds its own groups.

Each level has a sign-off configuration of its own, ``bpd_partition_spares``
and ``bpd_cluster_spares``, with the level's limits, a frozen table whose
start is release 1.2's final DEF and which lets only the spares and their
tie nets differ, and goals on the spare cells added (484 and 242), on cells
removed, resized and moved (none), on the nets rerouted (at most 200 at
each level, the new tie nets and the neighbours that the router moves aside)
and on setup and hold slack (no worse than release 1.2's by more than 2 ps
at either level). From a fresh clone of commit 29cf61b, ``make signoff``
(run R9) rebuilt releases 1.1, 1.2 and 1.3 and gave SIGNOFF PASS for all
six configurations with every own check passing. The figures are in the
README and in the run record of R9 in ``runs/``.
