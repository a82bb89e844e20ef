# bpd_partition_eco: release 1.2, the UNSOLVED counter as an ECO on release 1.1's layout
include = ["signoff/bpd_partition.limits.toml", "signoff/bpd_partition_eco.frozen.toml"]
design = "designs/bpd_partition_eco.json"

[files]
synth = "build/eco/bpd_partition/synth/synth.v"
def = "build/eco/bpd_partition/final/final.def"
gds = "build/eco/bpd_partition/final/final.gds"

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

# Targets of the ECO
[[goal]]
figure = "cells_added"
max = 600

[[goal]]
figure = "cells_removed"
max = 200

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 1500

# Slack no worse than release 1.1's (R6: setup +43.0 ps at SS, hold +10.0 ps
# at FF) by more than 5 ps
[[goal]]
figure = "setup_slack_ns"
min = 0.038

[[goal]]
figure = "hold_slack_ns"
min = 0.005

# Faults of the own checks on the ECO'd layout
[[fault]]
name = "cut_scan_chain"
build = "python3 tests/faults/cut_scan_chain.py build/eco/bpd_partition/final/bpd_partition.v build/eco/bpd_partition/final/scan_chains.txt"
command = "make --no-print-directory scan-shift-bpd_partition PART_FINAL_STAGES= SIM_THREADS=1 GATE_PART_NETLIST=build/eco/bpd_partition/final/bpd_partition.v GATE_PART_CHAINS=build/eco/bpd_partition/final/scan_chains.txt GATESIM=build/eco/gatesim"
says = "scan shift: FAIL"
needs = ["build/eco/bpd_partition/final/bpd_partition.v"]
release = true

[[fault]]
name = "reset_tied_off"
build = "python3 tests/faults/drop_reset.py bpd_partition build/eco/bpd_partition/final/bpd_partition.v"
command = "make --no-print-directory reset-x-bpd_partition PART_FINAL_STAGES= SIM_THREADS=1 GATE_PART_NETLIST=build/eco/bpd_partition/final/bpd_partition.v GATESIM=build/eco/gatesim"
says = "reset: FAIL"
needs = ["build/eco/bpd_partition/final/bpd_partition.v"]
release = true

[[fault]]
name = "slvt_swapped"
build = "FAULT_DB=build/eco/bpd_partition/final/bpd_partition.odb FAULT_CELLS=6000 make --no-print-directory CHECK_THREADS=1 --eval 'fault-edit: ; $(call check_run,tests/faults/swap_slvt.tcl,build/fault_edit.log); status=$$?; cat build/fault_edit.log; exit $$status' fault-edit"
command = "make --no-print-directory eco-layout-targets ECO_TOP_FINAL_STAGES= CHECK_THREADS=1"
says = "limit 28%, FAIL"
needs = ["build/bpd_partition/floorplan/bpd_partition.odb", "build/eco/bpd_partition/final/bpd_partition.odb", "build/eco/bpd_partition/views/bpd_partition_ss.lib", "build/bpd_cluster/final/bpd_cluster.odb"]
release = true

[[fault]]
name = "idle_activity"
build = "python3 tests/faults/raise_activity.py build/eco/power/bpd_partition/sim/idle.saif"
command = "python3 tests/faults/rebase_dumps.py build/eco/power/bpd_partition/sim && make --no-print-directory eco-power-ratio-bpd_partition ECO_PART_FINAL_STAGES= POWER_THREADS=1 POWER_OPTIONS='--out build/power_fault --dump workload=build/eco/power/bpd_partition/sim/workload.saif --dump idle=build/eco/power/bpd_partition/sim/idle.saif --dump typical=build/eco/power/bpd_partition/sim/typical.saif'"
says = "FAIL: idle at"
needs = ["build/eco/bpd_partition/final/bpd_partition.def", "build/eco/bpd_partition/final/bpd_partition.v", "build/eco/power/bpd_partition/sim/workload.saif", "build/eco/power/bpd_partition/sim/idle.saif", "build/eco/power/bpd_partition/sim/typical.saif"]
release = true
