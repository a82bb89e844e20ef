First synthesis and placement of both levels
============================================

Runs P1 and C1 (commit 5c2a3bb) and P2 and C2 (commit bd9cc07):
``make place THREADS=8``, synthesis effort high, SS libraries of all three
threshold flavours, clock gating kept and inferred.

Cell counts
-----------

=====================  ============  =========  ==========  ==========
figure                 planned       P1 / C1    P2 / C2     limit
=====================  ============  =========  ==========  ==========
partition cells        26,000        39,736     38,168      78,000
partition flops        6,000-9,600   9,084      8,706
cluster own cells      14,000        15,329     15,437      42,000
cluster total cells    222,000       333,217    320,781
=====================  ============  =========  ==========  ==========

(The limits are 1.5 times the locked ``cells`` setting.) The partition is
about 47% over its planned size. Most of the excess follows from structure
that the specification fixes: B carried through three pipeline stages
(1,296 flops), the measurement delay line (864), the round-5 array (720),
the partial sums (1,008) and the write queues (880). Every ASAP7 flop also
brings an inverter, because only the QN-output flops have scan twins and
registers keep their polarity. Six lanes is the smallest build that the
schedule allows, since the four-lane mapping fails the posterior loop (run
S1), so ``CHECK_LANES`` stays 6 and the planned size is corrected to about
38,000 cells per partition.

Placement
---------

The partition core is sized for 53% utilization from the synthesized area
plus the scan swap, taps and macros: a die of 142.56 um square. The
cluster outline follows as an L of 871.6 by 298.1 um with an 11.88 um
channel.

=======================  =======  =======  =======  =======
figure                   P1       P2       C1       C2
=======================  =======  =======  =======  =======
setup WNS (ps)           +8.7     -18.7    +124.7   +92.5
setup TNS (ps)           0        -263.9   0        0
utilization              54.7%    54.8%    84%      84%
SLVT share of cells      16.9%    18.4%    0.1%     0.2%
=======================  =======  =======  =======  =======

P2's worst path, from the posterior bank read to the old-message
difference in stage RD::

    u_decoder.mn_memory[61]$_DFF_P_/D   required 868.30  actual 887.00  slack -18.70

Placed slow-corner timing is within 5% of the period at both levels (the
milestone asks for a WNS no worse than -47 ps). P2 is worse than P1
because the decoder moved the old-message sum into RD. Two paths are left
for an RTL fix rather than the flow: the V2 write data into banks M0 and
M1, which lie in opposite outer columns about 60 um apart, and the raw
reset synchronizer at the syndrome intake, 900 um from the reset pin,
which meets the bound only with a repeater chain.

Not run: clock tree, routing, hold, parasitic extraction.
