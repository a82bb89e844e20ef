# bpd_cluster: configuration that follows the implementation
include = ["signoff/bpd_cluster.limits.toml", "signoff/bpd_cluster.bumps.toml"]
design = "designs/bpd_cluster.json"

# The partition's views: those of the routed partition for the whole run,
# the placed partition's abstract for the early check, which runs before the
# partition is routed (signoff run ... -D partition_views=build/bpd_partition/abstract)
[vars]
partition_views = "build/bpd_partition/views"

[files]
synth = "build/bpd_cluster/synth/synth.v"
def = "build/bpd_cluster/final/final.def"
gds = "build/bpd_cluster/final/final.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.v"]

[[macro]]
name = "bpd_partition"
lef = "$partition_views/bpd_partition.lef"
gds = "build/bpd_partition/views/bpd_partition.gds"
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
reason = "bpd_rotate only chooses the X or the Z rotation by code_type. u_part1, u_part3, u_part5 and u_part7 tie code_type to 1'b1 (rtl/bpd_cluster.v line 1181 for u_part5), and bpd_partition copies it into code_type_q on the partition clock, whose edges the root gate passes throughout the core reset, so a select stuck at 1 changes nothing in those partitions once reset has acted (mutant 16 of the last draw). The keep covers the module in all eight partitions, so the same fault in the X partitions u_part0, u_part2, u_part4 and u_part6, where it is real, is not drawn either."

# Power of each partition copy in the cluster's power and drop analysis: the
# partition's own workload figure from its sign-off run (P5). Full load runs
# every partition's every window to its cap, as that workload does.
[power]
macro_mw.bpd_partition = 68.704

# Faults of the own checks
# Each damages a built file of the copy and runs one own check on it, with
# the final or placed stages emptied so that no layout is remade in the copy.
[[fault]]
name = "cut_scan_chain"
build = "python3 tests/faults/cut_scan_chain.py build/bpd_cluster/final/bpd_cluster.v build/bpd_cluster/place/scan_chains.txt"
command = "make --no-print-directory scan-shift-bpd_cluster TOP_FINAL_STAGES= SIM_THREADS=1"
says = "scan shift: FAIL"
needs = ["build/bpd_cluster/final/bpd_cluster.v", "build/bpd_partition/final/bpd_partition.v"]
release = true

[[fault]]
name = "reset_tied_off"
build = "python3 tests/faults/drop_reset.py bpd_cluster build/bpd_cluster/final/bpd_cluster.v --partition-netlist build/bpd_partition/final/bpd_partition.v"
command = "make --no-print-directory reset-x-bpd_cluster TOP_FINAL_STAGES= SIM_THREADS=1"
says = "reset: FAIL"
needs = ["build/bpd_cluster/final/bpd_cluster.v", "build/bpd_partition/final/bpd_partition.v"]
release = true

[[fault]]
name = "slowed_wires"
build = "python3 tests/faults/scale_parasitics.py build/bpd_partition/views/bpd_partition.spef --factor 3"
command = "make --no-print-directory flat-timing FLAT_STAGES= FLAT_MODES=func FLAT_CORNERS=SS CHECK_THREADS=1"
says = "FAIL, setup slack"
needs = ["build/bpd_cluster/final/bpd_cluster.v", "build/bpd_cluster/final/bpd_cluster.spef", "build/bpd_partition/views/bpd_partition.v", "build/bpd_partition/views/bpd_partition.spef"]
release = true

[[fault]]
name = "partition_off_row"
build = "FAULT_DB=build/bpd_cluster/final/bpd_cluster.odb FAULT_INSTANCE=u_part7 FAULT_MICRONS=10 make --no-print-directory CHECK_THREADS=1 --eval 'fault-edit: ; $(call check_run,tests/faults/move_partition.tcl,build/fault_edit.log); status=$$?; cat build/fault_edit.log; exit $$status' fault-edit"
command = "make --no-print-directory layout-targets-bpd_cluster TOP_FINAL_STAGES= CHECK_THREADS=1"
says = "out of range"
needs = ["build/bpd_cluster/final/bpd_cluster.odb"]
release = true

# The power check reuses the dumps of its last run in build/power, whose logs
# name them by absolute path
[[fault]]
name = "idle_activity"
build = "python3 tests/faults/raise_activity.py build/power/bpd_cluster/sim/idle.saif"
command = "python3 tests/faults/rebase_dumps.py build/power/bpd_cluster/sim && make --no-print-directory power-ratio-bpd_cluster TOP_FINAL_STAGES= POWER_THREADS=1 POWER_OPTIONS='--out build/power_fault --dump workload=build/power/bpd_cluster/sim/workload.saif --dump idle=build/power/bpd_cluster/sim/idle.saif --dump typical=build/power/bpd_cluster/sim/typical.saif'"
says = "FAIL: idle at"
needs = ["build/bpd_cluster/final/bpd_cluster.def", "build/bpd_cluster/final/bpd_cluster.v", "build/bpd_partition/final/bpd_partition.def", "build/bpd_partition/final/bpd_partition.v", "build/power/bpd_cluster/sim/workload.saif", "build/power/bpd_cluster/sim/idle.saif", "build/power/bpd_cluster/sim/typical.saif"]
release = true

# The summed drop reads the reports that its last pass kept in build/ir_sum,
# since each sign-off run empties its own folder first
[[fault]]
name = "higher_drop"
build = "python3 tests/faults/raise_drop.py build/ir_sum/bpd_cluster/report.json"
command = "make --no-print-directory ir-sum IR_REPORTS=build/ir_sum"
says = "ir-sum: FAIL"
release = true

[[fault]]
name = "partition_off_slot"
build = "python3 tests/faults/move_partition_def.py build/bpd_cluster/place/bpd_cluster.def"
command = "make --no-print-directory check-floorplan PLACED_STAGES="
says = "not in slot"
needs = ["build/bpd_partition/place/bpd_partition.def", "build/bpd_cluster/place/bpd_cluster.def"]
release = true

[[fault]]
name = "grid_via_missing"
build = "python3 tests/faults/drop_grid_via.py build/bpd_cluster/final/final.def"
command = "make --no-print-directory grid-vias"
says = "grid-vias: FAIL"
needs = ["build/bpd_cluster/final/final.def", "build/bpd_partition/views/bpd_partition.lef"]
release = true
