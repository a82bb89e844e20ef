# bpd_partition functional mode

# Core clock
create_clock -name core_clk -period 941 [get_ports core_clk]
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Hold scan shift off in mission mode; shift.sdc times the chains.
set_case_analysis 0 [get_ports scan_en]

# Port loads
# Every output of the partition ends at a register or buffer of the top in the
# channel next to the pin: about 20 um of wire and one input, 4 fF.
set_load 4 [all_outputs]

# Port drivers
# The top drives each pin from a register or repeater in the channel, no
# weaker than a BUFx4; the root clock gate is an ICG of the same strength.
# The partition's timing views are written without drivers, since the top
# times its own (abstract.sdc sets ideal_port_drivers).
if {![info exists ::ideal_port_drivers]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The register files and the candidate RAM have a typical view only, so they
# get twice the derate of the cells.
set typical_only [get_lib_cells {*/fakeregfile_128x64 */fakeram7_256x32}]
set_timing_derate -early 0.90 -cell_delay $typical_only
set_timing_derate -late 1.10 -cell_delay $typical_only

# Design rules
set_max_transition 200 [current_design]
set_max_fanout 32 [current_design]

# Port budgets
# Budgets count from the mean clock arrival at the partition's registers.
# The top registers every stream and register signal in a spine stage in the
# channel beside the pin (clock-to-output 60 ps, up to 120 um of channel wire
# with repeaters 150 ps, tree skew between the levels 60 ps), about 270 ps, so
# the outside gets 40% of the period and the interface flops at the pins keep
# the rest.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set period 941
set channel_share [expr {0.40 * $period}]

# Syndrome stream
set_input_delay {*}$outside -max $channel_share [get_ports {syn_data[*] syn_valid}]
set_input_delay {*}$outside -min 0 [get_ports {syn_data[*] syn_valid}]
set_output_delay {*}$outside -max $channel_share [get_ports syn_ready]
set_output_delay {*}$outside -min 0 [get_ports syn_ready]

# Correction stream
set_input_delay {*}$outside -max $channel_share [get_ports cor_ready]
set_input_delay {*}$outside -min 0 [get_ports cor_ready]
set_output_delay {*}$outside -max $channel_share [get_ports {cor_data[*] cor_valid cor_last}]
set_output_delay {*}$outside -min 0 [get_ports {cor_data[*] cor_valid cor_last}]

# Register access
set_input_delay {*}$outside -max $channel_share [get_ports {reg_valid reg_write reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$outside -min 0 [get_ports {reg_valid reg_write reg_addr[*] reg_wdata[*]}]
set_output_delay {*}$outside -max $channel_share [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$outside -min 0 [get_ports {reg_ack reg_rdata[*]}]

# Reset from the top's reset pipeline, a register in the channel like the spines
set_input_delay {*}$outside -max $channel_share [get_ports core_rst_n]
set_input_delay {*}$outside -min 0 [get_ports core_rst_n]

# Clock request
# clk_req feeds the root gate's enable, which is sampled ahead of the
# partition's clock tree. The outside part therefore holds the partition's
# insertion delay (about 250 ps), the enable OR and the gate's setup (100 ps)
# and the channel wire (60 ps): 60% of the period.
set_output_delay {*}$outside -max [expr {0.60 * $period}] [get_ports clk_req]
set_output_delay {*}$outside -min 0 [get_ports clk_req]

# Code type
# The top ties code_type to a tie cell beside the pin, so nothing launches
# it; 10% of the period covers that cell and its wire, and keeps the fan-out
# to the rotation network within one cycle.
set_input_delay {*}$outside -max [expr {0.10 * $period}] [get_ports code_type]
set_input_delay {*}$outside -min 0 [get_ports code_type]

# Scan chain ends
# Chains of the top enter and leave through lock-up latches in the channel,
# so scan ports get the channel share too.
set_input_delay {*}$outside -max $channel_share [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max $channel_share [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
