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

The worst drop sits at the flow's clock buffer for message bank 1
(``bank_clock_buffer_2``, at 25.2, 33.8 um), a BUFx12f inside the bank's
halo; a smaller buffer or one placed off the halo is the next try.
Utilization rose from 54.8% at placement to 58.4% with the tree, hold
buffers and repair.

The DRC markers came from the fake memories' own LEF shapes, streamed into
the GDS: each bank pin lies 24 nm from a supply pin on the same M4 track.
The GDS now leaves the fake memories empty, as they have no real layout.
On that GDS ``signoff run --only drc,lvs,routing`` passes all three (the
deck ran on 45 of 225 windows); the whole run was not repeated.

A first route before this run stopped with 1,404 violations, nearly all M4
spacing at the east bank column, whose pins lay 4 to 6 nm from an M5
track. The floorplan now grows the core by 0.54 um so that the east column
lands midway between M5 tracks; the route then ended with 0 violations.

Stage figures of the partition flow:

===========================  =========  =====  =========  =======
stage                        setup WNS  TNS    hold WNS   util
===========================  =========  =====  =========  =======
place                        +0.5       0                 54.1%
clock tree                   +6.6       0      +10.0      58.2%
global route, repaired       +21.2      0      +10.6
routed, extracted            +26.7      0      +10.2      58.4%
===========================  =========  =====  =========  =======

(ps at SS; hold at FF with a 10 ps margin.) The tree has 318 to 335 ps of
insertion and 17 ps of skew, with 1,195 hold buffers at the tree and 715
at global route. Global route used 18.6% of the tracks with no overflow.

Next: the IR drop at the bank clock buffers and a recorded whole run.
