Integrating the cluster
=======================

``bpd_cluster`` is a hard macro in ASAP7 with one supply pair, two clocks,
two streams and a register ring. It holds eight copies of the partition
``bpd_partition`` and the top's own hub. You place it as an L, whose
north-east notch is left to the readout discriminator. The syndrome stream
enters on the notch's south edge, and every other signal on the west edge.
The ports' protocols and the registers are given in the Foamflower-BPD
interface, and the design in the Foamflower-BPD specification.

Measured figures name the run that gave them. Pin places are those of the
current floorplan script. The other layout figures are from the clean
sign-off run R6 of commit 61d3ae4, whose top layout releases 1.1 to 1.3
share, and its views run V2, or, where they name it, from run R10 of
commit 58aa67a, which signs off release 1.4's new layout of the top.

Outline
-------

The die is an L of 874.8 um by 299.16 um, with the notch cut from the
north-east corner. The DEF's ``DIEAREA`` gives these vertices, in um:

======  =======  =======
vertex  x        y
======  =======  =======
1       0        0
2       0        299.16
3       437.4    299.16
4       437.4    155.52
5       874.8    155.52
6       874.8    0
======  =======  =======

The notch is therefore 437.4 um wide and 143.64 um high, and the L covers
198,877 um2. The core keeps a margin of 2.16 um inside every edge, the
notch's included. Your keep-out around the macro should follow the same six
vertices, so that the discriminator can use the whole notch.

The partitions stand in two rows of 141.48 um squares. The south row holds
the hub in its west slot and five partitions, and the north row three
partitions mirrored about the x axis, so that every partition's pin edge
faces the 11.88 um channel between the rows.

==========  =====  ==================  ===========
instance    row    lower left (um)     orientation
==========  =====  ==================  ===========
u_part0     south  147.984, 2.160      N
u_part1     south  293.760, 2.160      N
u_part2     south  439.584, 2.160      N
u_part3     south  585.360, 2.160      N
u_part4     south  731.184, 2.160      N
u_part5     north  2.160, 155.520      FS
u_part6     north  147.984, 155.520    FS
u_part7     north  293.760, 155.520    FS
==========  =====  ==================  ===========

Signal routing uses M2 to M7, and M8 and M9 carry power only. The
abstract blocks every layer that the cluster uses over the whole L, so
plan no chip-level wiring across it. The partitions draw almost all of the
cluster's power (see the power section below).

Pins
----

The cluster has 173 signal pins and the two supply pins VDD and VSS.
Signal pins stand at the places that ``flow/bpd_cluster/floorplan.tcl``
gives them, sorted by name within each group.

Notch edge
~~~~~~~~~~

The 67 pins of the syndrome stream are M5 rectangles 0.024 um wide and
0.084 um long, from y = 155.340 to 155.424 um. Their north end stands
0.096 um (two M5 pitches) below the notch's south edge at y = 155.52 um.
The router takes the notch as an obstruction, and a pin that touches it
became a short and an end-of-line spacing marker that no wire could mend
(134 markers in run C11). Your wire from the discriminator must therefore
cross the edge and end on the pin inside the outline.

The pins run west to east about 1.04 um apart, above the syndrome intake
next to u_part4:

==========================  ===================  ===========
pins, west to east          x centre (um)        direction
==========================  ===================  ===========
``s_axis_syn_tdata[0]``     802.956              in
``s_axis_syn_tdata[31]``    835.212              in
``s_axis_syn_tdata[32]``    836.220              in
``s_axis_syn_tdata[63]``    868.476              in
``s_axis_syn_tlast``        869.532              in
``s_axis_syn_tready``       870.588              out
``s_axis_syn_tvalid``       871.596              in
==========================  ===================  ===========

The data bits between the listed ones follow in order of bit number.

West edge
~~~~~~~~~

The other 106 pins are M4 rectangles 0.084 um long and 0.024 um wide on
the die's west edge (x = 0 to 0.084 um). They lie about 1.3 um apart
along the hub, in four groups from south to north. The clock and the core
reset are nearest the channel, where the clock root feeds the trunk.

=============  =========================================  =====================
group          pins, south to north                       y centres (um)
=============  =========================================  =====================
correction     ``m_axis_cor_tdata[0]`` to ``[63]``,       5.628 to 91.548
               ``m_axis_cor_tlast``, ``_tready``,
               ``_tvalid``
ring           ``ring_clk``, ``ring_in_data[0]`` to       92.844 to 117.612
               ``[7]``, ``ring_in_valid``,
               ``ring_out_data[0]`` to ``[7]``,
               ``ring_out_valid``, ``ring_rst_n``
scan           ``scan_en``, ``scan_in[0]`` to ``[7]``,    118.908 to 139.740
               ``scan_out[0]`` to ``[7]``
core           ``core_clk``, ``core_rst_n``               141.036, 142.332
=============  =========================================  =====================

Supply pins
~~~~~~~~~~~

VDD and VSS are the cluster's M9 straps, each 1.6 um wide and running
north to south. Each rail has 136 straps on a 6.4 um pitch, VDD centred
at x = 7.36 + 6.4k um and VSS at x = 4.16 + 6.4k um (k = 0 to 135). West
of x = 437.4 um they run from y = 2.151 to 297.009 um, and under the
notch from y = 2.151 to 154.52 um. The VDD strap at x = 436.16 um, beside
the notch's west edge, stops at y = 155.36 um. Your bumps or your top grid
connect to these straps. The grid below them is described in the
Foamflower-BPD specification, section Power.

Clocks and resets
-----------------

=============  ========  ===================================================
clock          period    notes
=============  ========  ===================================================
``core_clk``   941 ps    runs the streams, the hub and all partitions
``ring_clk``   10 ns     runs the register ring node, asynchronous to
                         ``core_clk``
=============  ========  ===================================================

Both clocks must run continuously in mission mode. Either clock may run
slower than its period here; every count in cycles still holds. The top
gates ``core_clk`` for each partition on its own, so the clock need not be
stopped while the cluster is idle. The constraints allow 28 ps of setup and
8 ps of hold uncertainty on each clock, with 5% early and late derating on
cells and wires. Your clock's jitter and the skew at the cluster's pin must
fit in that uncertainty.

Inside release 1.4's cluster, ``core_clk`` reaches the top's registers
916.9 to 964.3 ps after the pin at SS and 503.0 to 532.1 ps at FF, and
``ring_clk`` 181.4 to 192.6 ps at SS and 102.9 to 107.3 ps at FF (run
R10; in releases 1.1 to 1.3, 909.7 to 970.2, 501.3 to 531.8, 216.5 to
226.3 and 124.5 to 130.3 ps, run R6).

=================  ====================================  =========================
reset              minimum low time                      at the specified clocks
=================  ====================================  =========================
``core_rst_n``     3 ``ring_clk`` periods plus 8         37.528 ns
                   ``core_clk`` cycles
``ring_rst_n``     3 ``ring_clk`` periods                30 ns
=================  ====================================  =========================

Both resets are active low. You can assert them at any time, and the
cluster releases them through two-flop synchronizers in each clock domain.
The cluster's registers have synchronous resets or none, so both clocks
must run for the whole low time. The Foamflower-BPD interface (section
Resets) gives the effect of each reset and sets no order between them.
Either order of release works, since ring accesses to a core target are
refused with status 0x03 until the ring node sees the end of the core
reset, two ``ring_clk`` edges after ``core_rst_n`` rises, by which time every
partition is out of reset with its status registers cleared. The reset
simulation holds both from time zero and releases ``ring_rst_n`` at 30 ns
and ``core_rst_n`` at 37.528 ns. The interface (Resets) gives the edge
from which ``s_axis_syn_tready``, ``m_axis_cor_tvalid`` and
``ring_out_valid`` are low in a reset.

Port timing
-----------

The constraints are ``constraints/bpd_cluster/func.sdc`` for mission mode
and ``constraints/bpd_cluster/shift.sdc`` for scan shift. Each external
delay below is the share of the period that your side of the port uses.
For an input it is the time from the clock edge to the data at the pin,
and for an output the time from the pin to your capturing register,
setup included. The minimum external delay is 0 on every port. The
cluster's inputs therefore tolerate data that change right at the
reference edge, and its outputs change no earlier than that edge.

=================  ==============================  ========  ==========  ===========
group              ports                           clock     max (func)  max (shift)
=================  ==============================  ========  ==========  ===========
syndrome stream    ``s_axis_syn_*``                core_clk  380 ps      380 ps
correction stream  ``m_axis_cor_*``                core_clk  470 ps      470 ps
register ring      ``ring_in_*``, ``ring_out_*``   ring_clk  4.5 ns      4.5 ns
scan chain ends    ``scan_in``, ``scan_out``       core_clk  376.4 ps    4 ns
=================  ==============================  ========  ==========  ===========

Each figure holds for the group's inputs and outputs alike.

The constraints load every output with 6 fF, which stands for one
register input and about 30 um of wire, and drive every input, the clocks
included, from a ``BUFx4_ASAP7_75t_R``. The scan ports get 40% of the
period, since the test controller sits beside the west edge. In shift mode
both clocks are one 10 ns tester clock, in phase, as the scan steps below
ask, so chain 0's two crossings between them, through its lockup latches,
are timed for setup and hold with both clock trees.

The two resets are asynchronous inputs. Each reaches only two-flop
synchronizers, so it is bounded like a crossing, at most 941 ps (10 ns in
shift) from the clock's source edge to the synchronizers, with no hold
check. The crossings between ``core_clk`` and ``ring_clk`` inside the
cluster are toggle handshakes with held data, bounded the same way in both
modes.
``scan_en`` is held at 0 in mission mode and at 1 in shift mode.

Reference of the budgets
~~~~~~~~~~~~~~~~~~~~~~~~

The budgets count from the mean clock arrival at the top's own registers,
not from the ``core_clk`` pin. The SDC takes that reference from the
procedure ``at_mean_arrival`` in ``/opt/signoff/sdc.tcl``, a file of SDC
procedures that comes with the sign-off command, and sources that file
itself. You need the file to read the cluster's SDC. In a session with a
built clock tree, the procedure returns ``-clock core_clk -reference_pin
PIN``, where ``PIN`` is the clock pin of the register nearest the mean at
every corner. Before the tree is built it returns ``-clock core_clk``
alone, and the budgets count from the clock's source edge. The partitions
are left out of the mean, because they are macros at the top.

To meet the budgets, your registers at these ports must be clocked at the
same time as the cluster's registers. Feed the cluster's ``core_clk`` pin
ahead of your own registers at the ports by the insertion delay given
above, and ``ring_clk`` likewise. The timing models in the views count
every arc from the clock pin, so a chip-level timing run with them takes
the insertion delay into account.

Scan
----

Every register of the cluster except the synchronizers is a scan flop. The
top has eight chains. Chain k runs from ``scan_in[k]`` through a share of
the hub's registers and about half of the top's registers nearest partition
k, a lockup latch, the seven chains of partition k, a second lockup latch,
and the rest of its top and hub registers, to ``scan_out[k]``. Both of a
partition's lockup latches are clocked by its gated clock. Chain 0 also
carries the ring clock's 145 registers after its first core register,
between two more lockup latches. Each lockup latch is open while its clock
is low, so it holds the bit for half a period across the skew between the
two clocks. Release 1.3's partition's seven chains hold 1,243 to 1,270
flops each.

Every scan flop shifts through its inverting output, so a chain can invert
what it carries. The table gives each chain's length in shift cycles as
release 1.4's run stitched it and run R10 simulated it. A new placement
changes the lengths, and a new repair can change the inversion. Take them
from the scan shift simulation of the build you receive.

=====  ==============  =============  =================  ==========
chain  shift cycles    top registers  lockup latches     inverting
=====  ==============  =============  =================  ==========
0      9,649           911            4                  yes
1      9,370           632            2                  no
2      9,578           840            2                  no
3      9,778           1,040          2                  no
4      8,848           110            2                  no
5      9,358           620            2                  no
6      9,396           658            2                  no
7      9,250           512            2                  no
=====  ==============  =============  =================  ==========

Lockup latches add no shift cycle. To shift, follow these steps:

1. Hold ``core_rst_n`` and ``ring_rst_n`` high.
2. Drive ``scan_en`` high. Every clock gate of the cluster takes
   ``scan_en`` on its test input, so every gate is open while it is high.
3. Run ``core_clk`` and ``ring_clk`` from one clock at the shift period of
   10 ns, in phase. Chain 0 crosses between the two clocks only through
   its lockup latches. The shift mode's constraints time both crossings so,
   and the shift simulation runs both clocks in phase.
4. Change ``scan_in`` after each falling edge. Each rising edge shifts
   every chain by one place.
5. Read ``scan_out`` before each rising edge. The bit sent into chain k
   appears at ``scan_out[k]`` after the chain's number of shift cycles,
   inverted on an inverting chain. Loading every chain took 9,778 cycles
   in run R10.

``scan_out`` follows the last flop of its chain, which has no reset, so it
is unknown until the first shift. The scan shift simulation
(``make scan-shift-bpd_cluster``) shifts a random pattern through every
chain of the final netlists and prints each chain's length and inversion.

Power and bumps
---------------

The cluster has a single domain, ``CORE``, on VDD and VSS. At full load
the sign-off power analysis gives 555.2 mW at the typical corner (run
R6), of which 549.6 mW is the eight partitions. The figures, their ratios
and the static drop are in the power and IR drop guide.

The static drop was solved with bumps on a 50 um grid over the whole L,
VDD and VSS in a checkerboard, each 20 um pad wholly on the die. Bump
centres stand at x = 25 + 50i and y = 25 + 50j um. The three south rows
(j = 0 to 2) have 17 bumps each, and the three north rows (j = 3 to 5)
have 9 each, west of the notch. A bump is VDD where i + j is even and VSS
where it is odd, which gives 39 bumps of each rail. The drop analysis
feeds each rail at five points, 4 um apart, on each of its M9 straps under
a pad, 560 points a rail. ``scripts/bump_sources.py`` writes these points
from the final DEF into ``signoff/bpd_cluster.bumps.toml`` when you run
``make final-bpd_cluster``. The drop figures hold for this map only. If
your bump map differs, the feed points must be written from it and the
drop check run again.

Views
-----

``make views`` writes the hand-off views of both levels, one corner in
each session, and ``make views-check`` reads them back. The cluster's
layout files are also in ``build/bpd_cluster/final/`` after
``make final-bpd_cluster``.

.. note::

   ``make views`` is not part of ``make signoff``, and runs after it on the
   same build (in run V2 the cluster's three models and the read-back
   of both levels took about one minute). Without it, take the cluster's
   GDS, DEF, netlist and SPEF from ``build/bpd_cluster/final/`` and its
   constraints from
   ``constraints/bpd_cluster/``.

Each level's views have the same names under ``build/NAME/views/``, where
``NAME`` is ``bpd_partition`` or ``bpd_cluster``. These are release 1.1's.
Release 1.2's set, from the ECO'd partition and the cluster around it,
has the same files under ``build/eco/NAME/views/``, and ``make views``
writes both sets (see Release 1.2 below):

============================  ==============================================
file                          contents
============================  ==============================================
``NAME.lef``                  abstract for placement and routing
``NAME_ss.lib``,              timing model at SS, TT and FF, each written in
``NAME_tt.lib``,              a session of its own
``NAME_ff.lib``
``clock_latency_ss.txt``,     the clock's insertion delay and skew at each
``_tt``, ``_ff``              corner
``NAME.v``                    netlist of the final layout
``NAME.spef``                 parasitics, good for every corner because the
                              kit has one extraction corner
``NAME.gds``                  stream of the final layout
``NAME.func.sdc``,            copies of the level's constraints
``NAME.shift.sdc``
============================  ==============================================

The two abstracts differ in a few ways. The partition's LEF lists each M6
supply strap as 13 abutting pieces of about 10.55 um, close to the 10.8 um
pitch of the top's M7 straps, for the top's drop analysis. The cluster's
LEF has its supply pins on M9 only, and its obstructions are cut back to
the L, so the notch stays free for the discriminator. The cluster's timing
models are written from ``constraints/bpd_cluster/abstract.sdc``, which is
the mission-mode SDC without port drivers, since the model would otherwise
count a driver into every arc.

The cluster's GDS holds the standard cells and the eight partitions'
layouts. The memory cells ``fakeregfile_128x64`` and ``fakeram7_256x32``
(twelve instances in each partition, 96 in all) are empty, because the
kit's memories have no layout. Their LEF pins are not streamed either.
You must put your memories' layouts into those cells before the chip's DRC
and LVS.

Reading the views
~~~~~~~~~~~~~~~~~

For placement, read the kit's technology LEF first, then the cluster's
LEF, and the cluster's Liberty at the corner you time. For a flat timing
run of the whole cluster, link the cluster's netlist with the partition's
and read the partition's parasitics once for each copy::

    read_liberty <kit and memory Liberty at the corner>
    read_verilog build/bpd_partition/views/bpd_partition.v
    read_verilog build/bpd_cluster/views/bpd_cluster.v
    link_design bpd_cluster
    read_spef build/bpd_cluster/views/bpd_cluster.spef
    foreach copy {u_part0 u_part1 u_part2 u_part3 u_part4 u_part5 u_part6 u_part7} {
        read_spef -path $copy build/bpd_partition/views/bpd_partition.spef
    }
    read_sdc build/bpd_cluster/views/bpd_cluster.func.sdc
    set memories [get_lib_cells {*/fakeregfile_128x64 */fakeram7_256x32}]
    set_timing_derate -early 0.90 -cell_delay $memories
    set_timing_derate -late 1.10 -cell_delay $memories

The memories have a typical view only, so the last three lines derate them
by 10% at every corner, as the partition's constraints do.

``make views-check`` reads each level's views back in sessions of their
own. The abstract session reads the LEF beside the kit's technology LEF,
the SS model and the stream. At each of SS, TT and FF, a layout session
times the flat netlist and parasitics, and a model session fails unless
the timing model's slack at every port, setup and hold, lies within 10 ps
of the layout's. The figures of every session go to
``build/views_check/summary.txt``. In run V2 every session passed: the
partition's model has 450 arcs and 233 signal pins, with the largest port
gap 3.9 ps; the cluster's has 348 arcs and 173 signal pins, with the
largest gap 3.4 ps at SS (``s_axis_syn_tdata[49]``). The cluster's model
bounds the setup of ``core_rst_n`` and ``ring_rst_n`` without the clock
latency, so the check prints and does not judge those two ports. The
figures of every corner are in the run record of R6, V2 and RL2.

Taking a partition out of service
---------------------------------

To stop a partition decoding, write 0 to its CONTROL register (bit 0) over
the ring. A window that runs finishes and sends its packet. From then on
each window that becomes ready is skipped: the partition keeps taking its
rounds at the stream's rate, sends nothing, and the other seven partitions
go on as before. Write 1 to take it back into service. Its next packet
carries the stream's window number, so the gap in that partition's window
numbers shows which windows were skipped, and its first window after the
gap is decoded without the previous window's decisions, as after a core
reset. The frame updates of skipped windows are missing, so the frame of
that code module must be restarted or rebuilt by your software (Foamflower-BPD
interface, Partition registers).

Release 1.2
-----------

Release 1.2 adds the read-only partition register UNSOLVED at address 22
(Foamflower-BPD interface, Partition registers). It is made as an ECO on
release 1.1's partition, so the partition's outline, pins, macros, grid
and every released cell's place stay as they were, and the cluster's own
layout is release 1.1's, byte for byte in its DEF. Only the partition's
inside changes: 413 cells are added and 113 removed near the register
block (run R7). Release 1.2's views have the same names as release 1.1's,
under ``build/eco/bpd_partition/views/`` and ``build/eco/bpd_cluster/views/``.
The cluster's LEF, pins, outline and bump map are unchanged, so a chip
floorplan made for release 1.1 takes release 1.2 as it is, but you must
take every timing model, netlist, SPEF and GDS from the new set. In run V3
the models lay within 3.9 ps (partition) and 3.4 ps (cluster) of the
layout at every port. The cluster draws 552.2 mW at full load in its
release 1.2 sign-off configuration, which gives each partition copy its
own 68.341 mW (run R7).

Release 1.3
-----------

Release 1.3 adds spare groups to release 1.2's layouts, so that a later
fix can change the metal layers alone. Each partition holds 44 groups and
the top 22, of eleven cells each: a scan flop ``SDFHx1_ASAP7_75t_R``, two
NAND2, two NOR2, an inverter, an AOI22, an OAI21, an XOR2, a ``BUFx6f`` and
a ``TIELOx1`` (Foamflower-BPD specification, Floorplan, Spare cells). Every
spare and tie cell is named ``spare_gN_KIND_I`` and every spare input is on
its group's net ``spare_gN_tie``, so you find the groups in the netlist or
the DEF by name. Inside a partition copy the names carry the copy's path,
for example ``u_part3/spare_g17_nand2_0``.

To use a spare, move the pins that the fix needs from the tie net to the
fix's nets, and leave the others tied. A spare flop in use takes its clock
from a nearby clock tree leaf and can join a scan chain through its ``SI``
and ``SE`` pins, since it is the design's own scan flop.

The outline, pins, macros, grid and every released cell's place are
release 1.2's. The frozen checks of run R9 found only the spares and their
tie nets added, and 84 (partition) and 87 (top) nets rerouted. Release
1.3's views have the same names as release 1.1's, under
``build/spares/bpd_partition/views/`` and ``build/spares/bpd_cluster/views/``.
The cluster's LEF is release 1.2's, byte for byte, so a chip floorplan made
for release 1.2 takes release 1.3 as it is, but you must take every timing
model, netlist, SPEF and GDS from the new set. Timing and power equal
release 1.2's to within 0.01 ps and 0.01%; the spares leak about 0.4 uW in
all (``doc/power_ir.rst``).

Release 1.4
-----------

Release 1.4 gates ``s_axis_syn_tready``, ``m_axis_cor_tvalid`` and
``ring_out_valid`` with the synchronized reset of the logic behind each,
so each is low from the second edge at which its reset pin is low
(Foamflower-BPD interface, Resets), and its shift-mode SDC gives both
clocks as one tester clock (Port timing). The partition is release 1.3's.
The cluster is laid out again from the mended RTL by release 1.1's
scripts, and its 22 spare groups are placed again in the new layout's
rows, since the mend missed the budget of ``s_axis_syn_tready`` when made
in metal on release 1.3's spares. The outline, ports, pins and pin order
are release 1.3's; every cell of the top's own logic may have moved.
Release 1.4's views are the partition's of release 1.3, under
``build/spares/bpd_partition/views/``, and the cluster's, under
``build/ports/bpd_cluster/views/``, with the same names as release 1.1's.
The cluster's LEF is release 1.3's, byte for byte (run V6), so a chip
floorplan made for release 1.3 takes release 1.4 as it is, but you must
take every timing model, netlist, SPEF and GDS of the cluster from the new
set. In run V6 the cluster's models lay within 7.2 ps of the layout at
every port.

Known limitations
-----------------

- The memories have typical views only. Their timing at SS and FF rests on
  a 10% derate, and their power on the specification's access power, so
  both are estimates.
- The cluster's drop figure rests on the partition's LEF splitting its
  supply pins. With whole straps the same layout read 3.88% (VDD) and
  3.71% (VSS) in run C10, against 0.83% and 0.90% with the split pins in
  run R6. The split pins need a via stack at every M7 crossing of every
  copy's M6 straps, and the grid-via count finds all 5,200.
- Hold across the two levels is thin at FF: flat timing, which reads both
  netlists with each copy's parasitics, finds +10.3 ps (run R6; +9.4 ps
  in R5, +2.0 ps in R3, before the port input hold buffers).
- The scan lockup latches at the chain outputs, ``scan_lockup_in0`` and
  ``scan_lockup_in3`` borrow 23 to 76 ps in mission mode at SS (run R6)
  and show as 0.0 ps of setup slack at the top. The worst setup slack of
  paths into flops is +13.0 ps.
- The scan shift simulation runs without timing, and no capture pattern
  has been run. Shift timing rests on the sign-off's shift mode, which
  times chain 0's two hops between the clocks for setup and hold. The top's
  chains are unequal (8,960 to 9,770 cycles in run R6), because the
  top's registers go to the nearest partition's chain.
- A ring access completes within the specified 20 ``core_clk`` cycles plus
  two ``ring_clk`` cycles with about one core cycle to spare (18.9 core
  cycles for the slowest target).
- In Verilator, a bench that drives the partition from an ``initial``
  block without a falling-edge offset sees flops behind a clock gate take
  the new value one edge early. Drive the inputs on the falling edge, as
  the project's benches do.
