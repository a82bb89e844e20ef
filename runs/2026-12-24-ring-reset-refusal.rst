Ring accesses refused after a core reset
========================================

Run: cluster bench, ``+test=resets``, on commit 2b77826 (Verilator and the
four-state simulator alike).

After a core reset of the minimum length, a new ring access was answered
with status 0x02 (previous access not completed), both when the reset
overlapped an access frame and when it hit an access in flight. The
interface requires completion within 20 ``core_clk`` cycles plus two
``ring_clk`` cycles and says that a core reset clears the core side.

A trace of the handshake showed the ring side leaving busy 30 ns after
acceptance, within the bound. The node, however, took its 0x02 decision
from a flag sampled at byte 0 of the next frame and used it at byte 7,
about 70 ns later, and no reset cleared that flag.

Fix (commit 686d57f): the node judges 0x03 and 0x02 from the live state
when it writes the status byte, and bytes 1 to 6 go to a frame register
that loads the held request only on acceptance, so a refused frame never
changes an access in flight. The interface now states when refusals are
judged.

==========================  ================  ==============
cluster bench run           before            after
==========================  ================  ==============
resets (Verilator)          FAIL, 10 errors   PASS
resets (four-state)         FAIL              PASS
other seven runs            PASS              PASS
==========================  ================  ==============
