Partition sign-off pass
=======================

Run P5: ``make final-bpd_partition THREADS=8`` with the bank clock buffers
centred under the core straps (commit 426e20a), then
``signoff run signoff/bpd_partition.toml --record -j 4``. Verdict:
SIGNOFF PASS, 28 checks passed, the rest not applicable. Run P4 was the
same layout; the rebuild after the synthesis script's change gave the same
DEF byte for byte, and P4's ``--only power,ir`` run gave the drop figures
below first.

Cause and fix
-------------

In run P3 the worst static drop sat at ``bank_clock_buffer_2``, one of the
twelve BUFx12f buffers that hang the banks on the register tree. The clock
stage placed each at the edge of its bank's halo, where the row's M1 and M2
rails run several microns before the first core M5 strap pair. The clock
stage now centres each buffer under the first strap pair beyond the halo.

=============================  ===========  ===========
figure                         P3           P5
=============================  ===========  ===========
drop, VDD (limit 0.8%)         0.93%        0.61%
drop, VSS (limit 0.8%)         1.06%        0.73%
setup slack, func SS           +33.6 ps     +39.9 ps
hold slack, func FF            +10.2 ps     +9.3 ps
utilization                    58.4%        58.4%
=============================  ===========  ===========

The worst drop is still at ``bank_clock_buffer_2`` (4.28 mV on VDD,
5.13 mV on VSS), now under its strap.

Sign-off figures
----------------

Lines from the run's report::

    PASS  slack        36 of 36 items passed
    PASS  clocks       10 of 10 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    SIGNOFF PASS bpd_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

=========================  =====================================
figure                     value
=========================  =====================================
setup slack                +39.9 ps (func SS), shift +3.81 ns
hold slack                 +9.3 ps (func FF)
clock latency, skew        291 ps, 22.5 ps (SS)
port skew                  14.1 ps against 47.1 ps
clock-pin slew (TT)        41.9 ps against 60 ps
power (workload, TT)       68.7 mW, of which macros 56.1 mW
coverage                   lines 99.8%, branches 99.3%
mutants                    29 of 30, control 19 of 20
synthesized cells          38,156
window / iteration         2,109 / 81 cycles
=========================  =====================================

The uncovered lines are two default branches of the candidate store's
case statements (``rtl/bpd_candidates.v`` lines 341 and 363), which no
legal state reaches. The memories have typical-only timing views, so paths
that touch them rest on the 10% derate; power and drop rest on the
specification's per-access macro figures. Both are estimates.

The figures went to ``runs/signoff.csv`` with ``--record``; later runs
compare with them.
