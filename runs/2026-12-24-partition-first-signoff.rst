First routed partition and whole sign-off run
=============================================

Run P3: the partition's clock tree, routing and final stages
(``flow/bpd_partition/cts.tcl``, ``route.tcl``, ``final.tcl``) on commit
bd9cc07, then ``signoff run signoff/bpd_partition.toml -j 4`` on the
routed DEF and GDS. Verdict: SIGNOFF FAIL, with 26 checks passing.

===========================  =============================================
check                        result
===========================  =============================================
bench, coverage, mutants     pass (lines 99.8%, branches 99.3%, mutants
                             96.7% general, 95% control)
gatesim, equiv, rtl          pass
slack, clocks, electrical    pass in both modes at SS, TT and FF
placement, routing, lvs      pass; 0 router violations
structure                    fail: ``reg_wdata[31:24]`` unread (now listed,
                             no register has a field there)
ir                           fail: 0.93% (VDD) and 1.06% (VSS) against 0.8%
drc                          fail: 86 markers of M4.S.2 (M4 spacing 40 nm)
record                       error: no ``runs/signoff.csv`` row yet
===========================  =============================================

=========================  ==============
figure                     value
=========================  ==============
setup slack, func SS       +33.6 ps
hold slack, func FF        +10.2 ps
hold slack, func SS        +35.5 ps
clock latency / skew       291 ps / 22 ps
port skew                  14 ps
clock-pin slew (TT)        42 ps (bar 60)
placed cells / area        47,335 / 7,490 um2
utilization                58.4%
die                        141.48 um square
wire length                319,734 um
power (workload)           68.8 mW, of which macros 56.1 mW
IR drop                    1.06% (7.45 mV)
window / iteration cycles  2,109 / 81
=========================  ==============

The worst drop sits at the bank clock buffers beside posterior bank A1
(25.2, 33.8 um), where the M5/M6 straps over the west inner column feed
both the bank and the buffers. The DRC markers lie along the pins of the
east outer column at x = 118 um. Utilization rose from 54.8% at placement
to 58.4% with the tree, hold buffers and repair.

Next: denser straps at the bank columns' clock buffers, the M4 spacing at
the east column's pins, and a recorded whole run.
