First clock tree and route of the cluster
=========================================

Run C3: ``make route-bpd_cluster THREADS=6`` with the RTL of commit bd9cc07 and
the flow scripts of commit f8047e3, using partition timing views written
from the routed partition (run P3) with the clock propagated. The views of
the placed partition carry no clock tree (zero insertion delay, a 483 fF
clock pin), and the clock-tree stage now stops on them.

=======================  ===============  ==============  ========  =========
stage                    setup WNS / TNS  hold SS / FF    overflow  router
                         (ps, SS)         (ps)                      DRC
=======================  ===============  ==============  ========  =========
place                    +59.9 / 0
clock tree               -928 / -6,555    +25.0 / +4.8
global route, repaired   -842 / -8,128    +25.4 / +4.5    0
routed, extracted        -647 / -5,577    +18.1 / +3.6              134
=======================  ===============  ==============  ========  =========

Clock tree
----------

The tree builder alone left 300 to 450 um of the channel trunk unbuffered
and gave 480 to 650 ps of skew in every setting tried, with 1,019 hold
endpoints unrepaired. Those runs were stopped. The final tree is laid by
the script: each root gate on its partition's clock pin, 30 BUFx12f
repeaters from the west pin to the middle of the channel, then three
levels of equal-depth taps, with the tree builder growing a balanced tree
under each tap. Root gates' clock pins arrive at 623 to 716 ps and the
partitions' pins at 653 to 757 ps, balanced against the partitions' 250 to
306 ps insertion delay; the top's own registers arrive at 1.0 to 1.12 ns.

Failures and causes
-------------------

- Reset inputs, 10 endpoints down to -647 ps: the reset input delay is
  counted from the mean clock arrival (about 1 ns) while the
  ``set_max_delay -ignore_clock_latency`` bound drops the latency at the
  capture end only. The constraint needs changing.
- ``scan_en`` into the root gates' test inputs, 3 endpoints down to
  -279 ps: the layout-only SDC frees ``scan_en`` at the functional period.
- ``m_axis_cor_tready`` into the merger's output clock-gate enables, 20
  endpoints at -131 ps: those gates are clocked 130 ps ahead of their
  registers, which the 470 ps budget cannot absorb. A register on
  ``tready`` in the RTL, or an ungated output stage, is the fix.
- 134 router markers (67 end-of-line, 67 shorts on M5), all at the
  syndrome pins on the notch edge, which the router treats as an
  obstruction: the pin placement must move off the notch boundary.
- 112 slew misses up to 723 ps against 200 ps: long spine hops on weak
  buffers (a BUFx2 driving 180 um between ``u_syn_tap2`` and
  ``u_syn_tap1``); repair at global route found no room in rows crowded by
  about 1,400 hold buffers.

The channel itself did not overflow: at its busiest (x 700 to 710 um) it
uses 26% of its east-west tracks.

Not run: fill, GDS, sign-off, IR drop, repair after detailed routing.
