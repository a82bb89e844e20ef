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
