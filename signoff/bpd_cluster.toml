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
reason = "each reset input reaches only two-flop synchronizers, one in each domain"

# Power of each partition copy in the cluster's power and drop analysis: the
# partition's own workload figure from its sign-off run (P5). Full load runs
# every partition's every window to its cap, as that workload does.
[power]
macro_mw.bpd_partition = 68.704
