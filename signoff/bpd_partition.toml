# bpd_partition: configuration that follows the implementation
include = "signoff/bpd_partition.limits.toml"
design = "designs/bpd_partition.json"

[files]
synth = "build/bpd_partition/synth/synth.v"
def = "build/bpd_partition/final/final.def"
gds = "build/bpd_partition/final/final.gds"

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

# Faults of the own checks
# Each damages a built file of the copy and runs one own check on it, with
# the final or placed stages emptied so that no layout is remade in the copy.
[[fault]]
name = "cut_scan_chain"
build = "python3 tests/faults/cut_scan_chain.py build/bpd_partition/final/bpd_partition.v build/bpd_partition/place/scan_chains.txt"
command = "make --no-print-directory scan-shift-bpd_partition PART_FINAL_STAGES= SIM_THREADS=1"
says = "scan shift: FAIL"
needs = ["build/bpd_partition/final/bpd_partition.v"]
release = true

[[fault]]
name = "reset_tied_off"
build = "python3 tests/faults/drop_reset.py bpd_partition build/bpd_partition/final/bpd_partition.v"
command = "make --no-print-directory reset-x-bpd_partition PART_FINAL_STAGES= SIM_THREADS=1"
says = "reset: FAIL"
needs = ["build/bpd_partition/final/bpd_partition.v"]
release = true

[[fault]]
name = "slvt_swapped"
build = "FAULT_DB=build/bpd_partition/final/bpd_partition.odb FAULT_CELLS=6000 make --no-print-directory CHECK_THREADS=1 --eval 'fault-edit: ; $(call check_run,tests/faults/swap_slvt.tcl,build/fault_edit.log); status=$$?; cat build/fault_edit.log; exit $$status' fault-edit"
command = "make --no-print-directory layout-targets-bpd_partition PART_FINAL_STAGES= CHECK_THREADS=1"
says = "limit 28%, FAIL"
needs = ["build/bpd_partition/floorplan/bpd_partition.odb", "build/bpd_partition/final/bpd_partition.odb"]
release = true

# The power check reuses the dumps of its last run in build/power, whose logs
# name them by absolute path
[[fault]]
name = "idle_activity"
build = "python3 tests/faults/raise_activity.py build/power/bpd_partition/sim/idle.saif"
command = "python3 tests/faults/rebase_dumps.py build/power/bpd_partition/sim && make --no-print-directory power-ratio-bpd_partition PART_FINAL_STAGES= POWER_THREADS=1 POWER_OPTIONS='--out build/power_fault --dump workload=build/power/bpd_partition/sim/workload.saif --dump idle=build/power/bpd_partition/sim/idle.saif --dump typical=build/power/bpd_partition/sim/typical.saif'"
says = "FAIL: idle at"
needs = ["build/bpd_partition/final/bpd_partition.def", "build/bpd_partition/final/bpd_partition.v", "build/power/bpd_partition/sim/workload.saif", "build/power/bpd_partition/sim/idle.saif", "build/power/bpd_partition/sim/typical.saif"]
release = true

[[fault]]
name = "pin_off_edge"
build = "python3 tests/faults/move_pin_def.py build/bpd_partition/place/bpd_partition.def"
command = "make --no-print-directory check-floorplan PLACED_STAGES="
says = "is not on the north edge"
needs = ["build/bpd_partition/place/bpd_partition.def", "build/bpd_cluster/place/bpd_cluster.def"]
release = true
