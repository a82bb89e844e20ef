Schedule check of the row order and write slots
===============================================

Run: ``python3 model/schedule.py`` on commit 75a5b9a.

The check simulates the row issue, completions, write queues and bank
writes of the specification cycle by cycle, for X and Z checks, in the
first window and later ones, over three iterations and the read-only pass.

Six lanes pass every rule::

    six lanes: worst loop 9, iteration span 81, smallest margin before the next read 53
    SCHEDULE PASS

The four-lane mapping (lane i mod 4, row 18r + 6(i mod 3) + j) maps every
edge correctly but fails the loop::

    four-lane result: EXPECTED FAILURE (worst write wait 12 against 3, loop 18 against 10)

All 18 columns of one block complete in the round's last six rows, three a
row, and the three banks of the block take one write a cycle. The
four-lane build was withdrawn, so ``CHECK_LANES`` is 6.

=====================  ==========  ==========
figure                 six lanes   four lanes
=====================  ==========  ==========
worst write wait       3           12
worst posterior loop   9           18
first issue to last    81          not run
write (cycles)
=====================  ==========  ==========

Each rule was seen to fail on a planted fault (``--inject rotation``,
``offset``, ``depth2``, ``noarray``, ``latency``), each exiting 1.
