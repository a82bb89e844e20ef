# bpd_partition_spares: release 1.3, spare groups added to release 1.2's final partition
include = ["signoff/bpd_partition.limits.toml"]
design = "designs/bpd_partition_eco.json"

# Release 1.2's RTL and netlist, with the spares in the layout
[files]
synth = "build/eco/bpd_partition/synth/synth.v"
def = "build/spares/bpd_partition/final/final.def"
gds = "build/spares/bpd_partition/final/final.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.v"]

[[mode]]
name = "func"
sdc = ["constraints/bpd_partition/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bpd_partition/shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after the first global placement"

# Port budgets of the partition, derived in the specification's timing section
[[timing.port]]
name = "syn_*"
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "cor_*"
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "reg_*"
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "core_rst_n"
input_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "scan_*"
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "clk_req"
output_pct = [0, 60]
load_ff = 4

[[timing.port]]
name = "code_type"
input_pct = [0, 10]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "core_clk"
driver = "BUFx4_ASAP7_75t_R"

[[allow]]
what = "unread_input"
names = ["reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "no partition register has a field above bit 23; the top drives whole 32-bit words"

# The structure check reports nothing of the spares, whose inputs are held
# by tie cells and whose outputs are open: allowances for them (kinds
# constant_output and undriven, names spare_*) fail as names that match no
# finding, so none is listed.

# Release 1.2's layout, with the spare groups as the only change
[frozen]
start = "build/eco/bpd_partition/final/final.def"
keep = ["ports", "netlist", "logic", "placement", "clock_tree", "pins", "pin_order", "outline"]
except = ["spare_*"]
reason = "release 1.3 adds only the spare groups and their tie nets to release 1.2's routed partition, in free sites where filler stood; every other cell, net and pin stays"

# Targets of the spare insertion, from the specification's floorplan section
[[goal]]
figure = "cells_added"
min = 484
max = 484

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# The 44 new tie nets and the neighbours that the router moves aside
[[goal]]
figure = "nets_rerouted"
max = 200

# Slack no worse than release 1.2's (R8: setup +43.0 ps at SS, hold +10.0 ps
# at FF) by more than 2 ps
[[goal]]
figure = "setup_slack_ns"
min = 0.041

[[goal]]
figure = "hold_slack_ns"
min = 0.008

# Faults of the own checks on the spared layout
[[fault]]
name = "cut_scan_chain"
build = "python3 tests/faults/cut_scan_chain.py build/spares/bpd_partition/final/bpd_partition.v build/spares/bpd_partition/final/scan_chains.txt"
command = "make --no-print-directory scan-shift-bpd_partition PART_FINAL_STAGES= SIM_THREADS=1 GATE_PART_NETLIST=build/spares/bpd_partition/final/bpd_partition.v GATE_PART_CHAINS=build/spares/bpd_partition/final/scan_chains.txt GATESIM=build/spares/gatesim"
says = "scan shift: FAIL"
needs = ["build/spares/bpd_partition/final/bpd_partition.v"]
release = true

[[fault]]
name = "reset_tied_off"
build = "python3 tests/faults/drop_reset.py bpd_partition build/spares/bpd_partition/final/bpd_partition.v"
command = "make --no-print-directory reset-x-bpd_partition PART_FINAL_STAGES= SIM_THREADS=1 GATE_PART_NETLIST=build/spares/bpd_partition/final/bpd_partition.v GATESIM=build/spares/gatesim"
says = "reset: FAIL"
needs = ["build/spares/bpd_partition/final/bpd_partition.v"]
release = true

[[fault]]
name = "slvt_swapped"
build = "FAULT_DB=build/spares/bpd_partition/final/bpd_partition.odb FAULT_CELLS=6000 make --no-print-directory CHECK_THREADS=1 --eval 'fault-edit: ; $(call check_run,tests/faults/swap_slvt.tcl,build/fault_edit.log); status=$$?; cat build/fault_edit.log; exit $$status' fault-edit"
command = "make --no-print-directory spares-layout-targets-bpd_partition SPR_PART_FINAL_STAGES= CHECK_THREADS=1"
says = "limit 28%, FAIL"
needs = ["build/bpd_partition/floorplan/bpd_partition.odb", "build/spares/bpd_partition/final/bpd_partition.odb", "build/spares/bpd_partition/views/bpd_partition_ss.lib"]
release = true

[[fault]]
name = "idle_activity"
build = "python3 tests/faults/raise_activity.py build/spares/power/bpd_partition/sim/idle.saif"
command = "python3 tests/faults/rebase_dumps.py build/spares/power/bpd_partition/sim && make --no-print-directory spares-power-ratio-bpd_partition SPR_PART_FINAL_STAGES= POWER_THREADS=1 POWER_OPTIONS='--out build/power_fault --dump workload=build/spares/power/bpd_partition/sim/workload.saif --dump idle=build/spares/power/bpd_partition/sim/idle.saif --dump typical=build/spares/power/bpd_partition/sim/typical.saif'"
says = "FAIL: idle at"
needs = ["build/spares/bpd_partition/final/bpd_partition.def", "build/spares/bpd_partition/final/bpd_partition.v", "build/spares/power/bpd_partition/sim/workload.saif", "build/spares/power/bpd_partition/sim/idle.saif", "build/spares/power/bpd_partition/sim/typical.saif"]
release = true

[[fault]]
name = "spare_group_deleted"
build = "FAULT_DB=build/spares/bpd_partition/final/bpd_partition.odb FAULT_GROUP=g17 make --no-print-directory CHECK_THREADS=1 --eval 'fault-edit: ; $(call check_run,tests/faults/delete_spare_group.tcl,build/fault_edit.log); status=$$?; cat build/fault_edit.log; exit $$status' fault-edit"
command = "make --no-print-directory spares-layout-targets-bpd_partition SPR_PART_FINAL_STAGES= CHECK_THREADS=1"
says = "target spare_groups: 43 groups, limit 44 groups, FAIL"
needs = ["build/bpd_partition/floorplan/bpd_partition.odb", "build/spares/bpd_partition/final/bpd_partition.odb", "build/spares/bpd_partition/views/bpd_partition_ss.lib"]
release = true
