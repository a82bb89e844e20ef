# bpd_cluster_ports: release 1.4, a new run of the cluster with the ports' reset mend, around eight of release 1.3's spared partitions
include = ["signoff/bpd_cluster.limits.toml", "signoff/bpd_cluster.bumps.toml", "signoff/bpd_cluster_spares.power.toml"]
design = "designs/bpd_cluster_ports.json"

# The spared partition's views, release 1.3's
[vars]
partition_views = "build/spares/bpd_partition/views"

# The synthesized mended RTL is the reference of the equivalence check
[files]
synth = "build/ports/run/bpd_cluster/synth/synth.v"
def = "build/ports/bpd_cluster/final/final.def"
gds = "build/ports/bpd_cluster/final/final.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.v"]

[[macro]]
name = "bpd_partition"
lef = "$partition_views/bpd_partition.lef"
gds = "$partition_views/bpd_partition.gds"
lib = { slow = "$partition_views/bpd_partition_ss.lib", typical = "$partition_views/bpd_partition_tt.lib", fast = "$partition_views/bpd_partition_ff.lib" }

[[mode]]
name = "func"
sdc = ["constraints/bpd_cluster/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bpd_cluster/shift.sdc"]

[[inserted]]
hold = { scan_en = 0, "u_part*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after the first global placement and pass through the partitions' scan inputs, which the RTL ties low; with scan_en at 0 a partition ignores them, as its own equivalence and rtl checks prove with scan_en held at 0"

[[allow]]
what = "latch"
names = ["scan_lockup*"]
reason = "lockup latches where the scan chains cross between the top's clock and a partition's gated clock"

[[timing.port]]
name = "s_axis_syn_*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 6

[[timing.port]]
name = "m_axis_cor_*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 6

[[timing.port]]
name = "ring_*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 6

[[timing.port]]
name = "scan_*"
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 6

[[timing.port]]
name = "*_rst_n"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "core_clk"
driver = "BUFx4_ASAP7_75t_R"

# Shift mode keeps the functional port budgets
[[timing.port]]
name = "s_axis_syn_*"
modes = ["shift"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]

[[timing.port]]
name = "m_axis_cor_*"
modes = ["shift"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name = "ring_in_*"
modes = ["shift"]
input_ns = [0.0, 4.5]

[[timing.port]]
name = "ring_out_*"
modes = ["shift"]
output_ns = [0.0, 4.5]

# Clock-domain crossings of the register ring's bridge
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_bridge.request_toggle", "u_ring_bridge.acknowledge_toggle"]
reason = "toggle handshake between the ring node and the register controller; each toggle passes a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.access_addr", "u_ring_node.access_target", "u_ring_node.access_write", "u_ring_node.access_wdata"]
reason = "held by the ring node from before the request toggle until the acknowledge; the register controller takes them on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_ring_bridge.response_data"]
reason = "held by the core side from before the acknowledge toggle; the bridge takes it on the synchronized acknowledge"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
modes = ["func"]
reason = "each reset input reaches only two-flop synchronizers: core_rst_n the reset controller's two, u_reset_ctrl.u_core_in_core and u_reset_ctrl.u_core_in_ring, and the syndrome intake's u_syn_intake.u_rst_sync in the core domain; ring_rst_n the reset controller's u_reset_ctrl.u_ring_in_ring and u_reset_ctrl.u_ring_in_core"

# The rotation's select is a strap, tied to Z in four partitions
[[mutants.keep]]
module = "bpd_rotate"
reason = "bpd_rotate only chooses the X or the Z rotation by code_type. u_part1, u_part3, u_part5 and u_part7 tie code_type to 1'b1 (rtl/bpd_cluster.v line 1186 for u_part5, in the mended sources), and bpd_partition copies it into code_type_q on the partition clock, whose edges the root gate passes throughout the core reset, so a select stuck at 1 changes nothing in those partitions once reset has acted (mutant 16 of the last draw). The keep covers the module in all eight partitions, so the same fault in the X partitions u_part0, u_part2, u_part4 and u_part6, where it is real, is not drawn either."

# The structure check reports nothing of the spares, whose inputs are held
# by tie cells and whose outputs are open (see the partition's
# configuration), so no allowance is listed.

# Release 1.3's top outline, ports and pins, with a new layout inside
[frozen]
start = "build/spares/bpd_cluster/final/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 1.4 lays out the cluster again from the mended RTL, around the same eight partitions as release 1.3, so that the three ports' gates sit near their synchronizers; the cluster keeps release 1.3's outline, ports and pin places for the chip's integration"

# Faults of the own checks on the new top
[[fault]]
name = "cut_scan_chain"
build = "python3 tests/faults/cut_scan_chain.py build/ports/bpd_cluster/final/bpd_cluster.v build/ports/run/bpd_cluster/place/scan_chains.txt"
command = "make --no-print-directory scan-shift-bpd_cluster TOP_FINAL_STAGES= SIM_THREADS=1 GATE_TOP_NETLIST=build/ports/bpd_cluster/final/bpd_cluster.v GATE_PART_NETLIST=build/spares/bpd_partition/final/bpd_partition.v GATE_TOP_CHAINS=build/ports/run/bpd_cluster/place/scan_chains.txt GATESIM=build/ports/gatesim"
says = "scan shift: FAIL"
needs = ["build/ports/bpd_cluster/final/bpd_cluster.v", "build/spares/bpd_partition/final/bpd_partition.v", "build/ports/run/bpd_cluster/place/scan_chains.txt"]
release = true

[[fault]]
name = "reset_tied_off"
build = "python3 tests/faults/drop_reset.py bpd_cluster build/ports/bpd_cluster/final/bpd_cluster.v --partition-netlist build/spares/bpd_partition/final/bpd_partition.v"
command = "make --no-print-directory reset-x-bpd_cluster TOP_FINAL_STAGES= SIM_THREADS=1 GATE_TOP_NETLIST=build/ports/bpd_cluster/final/bpd_cluster.v GATE_PART_NETLIST=build/spares/bpd_partition/final/bpd_partition.v GATE_TOP_CHAINS=build/ports/run/bpd_cluster/place/scan_chains.txt GATESIM=build/ports/gatesim"
says = "reset: FAIL"
needs = ["build/ports/bpd_cluster/final/bpd_cluster.v", "build/spares/bpd_partition/final/bpd_partition.v", "build/ports/run/bpd_cluster/place/scan_chains.txt"]
release = true

[[fault]]
name = "slowed_wires"
build = "python3 tests/faults/scale_parasitics.py build/spares/bpd_partition/views/bpd_partition.spef --factor 3"
command = "make --no-print-directory ports-flat-timing PRT_TOP_FINAL_STAGES= FLAT_MODES=func FLAT_CORNERS=SS CHECK_THREADS=1"
says = "FAIL, setup slack"
needs = ["build/ports/bpd_cluster/final/bpd_cluster.v", "build/ports/bpd_cluster/final/bpd_cluster.spef", "build/spares/bpd_partition/views/bpd_partition.v", "build/spares/bpd_partition/views/bpd_partition.spef"]
release = true

[[fault]]
name = "partition_off_row"
build = "FAULT_DB=build/ports/bpd_cluster/final/bpd_cluster.odb FAULT_INSTANCE=u_part7 FAULT_MICRONS=10 make --no-print-directory CHECK_THREADS=1 --eval 'fault-edit: ; $(call check_run,tests/faults/move_partition.tcl,build/fault_edit.log); status=$$?; cat build/fault_edit.log; exit $$status' fault-edit"
command = "make --no-print-directory ports-layout-targets PRT_TOP_FINAL_STAGES= CHECK_THREADS=1"
says = "out of range"
needs = ["build/ports/bpd_cluster/final/bpd_cluster.odb", "build/spares/bpd_partition/views/bpd_partition.lef"]
release = true

# The power check reuses the dumps of its last run in build/ports/power, whose
# logs name them by absolute path
[[fault]]
name = "idle_activity"
build = "python3 tests/faults/raise_activity.py build/ports/power/bpd_cluster/sim/idle.saif"
command = "python3 tests/faults/rebase_dumps.py build/ports/power/bpd_cluster/sim && make --no-print-directory ports-power-ratio PRT_TOP_FINAL_STAGES= POWER_THREADS=1 POWER_OPTIONS='--out build/power_fault --dump workload=build/ports/power/bpd_cluster/sim/workload.saif --dump idle=build/ports/power/bpd_cluster/sim/idle.saif --dump typical=build/ports/power/bpd_cluster/sim/typical.saif'"
says = "FAIL: idle at"
needs = ["build/ports/bpd_cluster/final/bpd_cluster.def", "build/ports/bpd_cluster/final/bpd_cluster.v", "build/spares/bpd_partition/final/bpd_partition.def", "build/spares/bpd_partition/final/bpd_partition.v", "build/spares/bpd_partition/views/bpd_partition.lef", "build/spares/bpd_partition/views/bpd_partition_tt.lib", "build/ports/power/bpd_cluster/sim/workload.saif", "build/ports/power/bpd_cluster/sim/idle.saif", "build/ports/power/bpd_cluster/sim/typical.saif"]
release = true

# The summed drop reads the reports that its last pass kept in build/ports/ir_sum
[[fault]]
name = "higher_drop"
build = "python3 tests/faults/raise_drop.py build/ports/ir_sum/bpd_cluster_ports/report.json"
command = "make --no-print-directory ports-ir-sum PRT_IR_REPORTS=build/ports/ir_sum PRT_PART_IR_REPORT=build/ports/ir_sum/bpd_partition_spares/report.json"
says = "ir-sum: FAIL"
release = true

[[fault]]
name = "grid_via_missing"
build = "python3 tests/faults/drop_grid_via.py build/ports/bpd_cluster/final/final.def"
command = "make --no-print-directory ports-grid-vias PRT_TOP_FINAL_STAGES="
says = "grid-vias: FAIL"
needs = ["build/ports/bpd_cluster/final/final.def", "build/spares/bpd_partition/views/bpd_partition.lef"]
release = true

[[fault]]
name = "spare_group_deleted"
build = "FAULT_DB=build/ports/bpd_cluster/final/bpd_cluster.odb FAULT_GROUP=g5 make --no-print-directory CHECK_THREADS=1 --eval 'fault-edit: ; $(call check_run,tests/faults/delete_spare_group.tcl,build/fault_edit.log); status=$$?; cat build/fault_edit.log; exit $$status' fault-edit"
command = "make --no-print-directory ports-layout-targets PRT_TOP_FINAL_STAGES= CHECK_THREADS=1"
says = "target spare_groups: 21 groups, limit 22 groups, FAIL"
needs = ["build/ports/bpd_cluster/final/bpd_cluster.odb", "build/spares/bpd_partition/views/bpd_partition.lef", "build/spares/bpd_partition/views/bpd_partition_ss.lib", "build/spares/bpd_partition/views/bpd_partition_ff.lib"]
release = true
