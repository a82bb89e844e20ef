# bpd_cluster scan shift mode

# Tester clock at both clock pins
# The tester drives core_clk and ring_clk from one 10 ns clock, in phase.
# Each pin keeps a clock of its own name so that its port budgets count from
# its own tree, but both have the same period and edges and no exception
# lies between them, so every path from one to the other, chain 0's two
# lockup-latch hops included, is timed for setup and hold with both trees.
create_clock -name core_clk -period 10000 -waveform {0 5000} [get_ports core_clk]
create_clock -name ring_clk -period 10000 -waveform {0 5000} [get_ports ring_clk]
set_clock_uncertainty -setup 28 [get_clocks {core_clk ring_clk}]
set_clock_uncertainty -hold 8 [get_clocks {core_clk ring_clk}]

# Hold every chain in shift. The clock gates take scan_en on their test input,
# so every gate is open in this mode.
set_case_analysis 1 [get_ports scan_en]

# Port loads
# The neighbours take each output into a register beside the pin: one input
# and about 30 um of wire, 6 fF.
set_load 6 [all_outputs]

# Port drivers
# The readout neighbour, the sequencer and the ring drive the pins from
# registers with BUFx4 outputs; the clock pins come from BUFx4 drivers too.
if {![info exists ::ideal_port_drivers]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Design rules
set_max_transition 200 [current_design]
set_max_fanout 32 [current_design]

# Register ring handshake
# The handshake crosses between the clocks from the registers below, as in
# mission mode. In shift every scan flop loads its scan input and the
# synchronizers that take the toggles are off the chains, so none of these
# paths carries a chain bit: the scan shift simulation starts every flop
# unknown, with both clocks from one source, and needs every bit that leaves
# each chain to be known and right. These paths keep mission mode's bound of
# one period without hold, while the chain's own crossings, which start at
# the lockup latches, are timed in full.
set handshake_from_ring [get_cells {u_ring_node.access_* u_ring_bridge.request_toggle*}]
set handshake_from_core [get_cells {u_ring_bridge.response_data* u_ring_bridge.acknowledge_toggle*}]
set_max_delay 10000 -ignore_clock_latency -from $handshake_from_ring -to [get_clocks core_clk]
set_false_path -hold -from $handshake_from_ring -to [get_clocks core_clk]
set_max_delay 10000 -ignore_clock_latency -from $handshake_from_core -to [get_clocks ring_clk]
set_false_path -hold -from $handshake_from_core -to [get_clocks ring_clk]

# Port budgets
# Budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set ring_outside [at_mean_arrival ring_clk]

# Syndrome stream, from the readout neighbour in the notch
set_input_delay {*}$core_outside -max 380 [get_ports {s_axis_syn_tdata[*] s_axis_syn_tvalid s_axis_syn_tlast}]
set_input_delay {*}$core_outside -min 0 [get_ports {s_axis_syn_tdata[*] s_axis_syn_tvalid s_axis_syn_tlast}]
set_output_delay {*}$core_outside -max 380 [get_ports s_axis_syn_tready]
set_output_delay {*}$core_outside -min 0 [get_ports s_axis_syn_tready]

# Correction stream, to the sequencer across the die
set_input_delay {*}$core_outside -max 470 [get_ports m_axis_cor_tready]
set_input_delay {*}$core_outside -min 0 [get_ports m_axis_cor_tready]
set_output_delay {*}$core_outside -max 470 [get_ports {m_axis_cor_tdata[*] m_axis_cor_tvalid m_axis_cor_tlast}]
set_output_delay {*}$core_outside -min 0 [get_ports {m_axis_cor_tdata[*] m_axis_cor_tvalid m_axis_cor_tlast}]

# Register ring
set_input_delay {*}$ring_outside -max 4500 [get_ports {ring_in_data[*] ring_in_valid}]
set_input_delay {*}$ring_outside -min 0 [get_ports {ring_in_data[*] ring_in_valid}]
set_output_delay {*}$ring_outside -max 4500 [get_ports {ring_out_data[*] ring_out_valid}]
set_output_delay {*}$ring_outside -min 0 [get_ports {ring_out_data[*] ring_out_valid}]

# Scan chain ends
# The test controller sits beside the west edge; its chain registers get 40%
# of the shift period, as the partitions' scan ports do.
set_input_delay {*}$core_outside -max [expr {0.40 * 10000}] [get_ports {scan_in[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core_outside -max [expr {0.40 * 10000}] [get_ports {scan_out[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {scan_out[*]}]

# Asynchronous resets
# Both resets are asserted asynchronously and reach only two-flop
# synchronizers: core_rst_n the reset controller's in each domain and the
# syndrome intake's own in the core domain, ring_rst_n the reset
# controller's in each domain. They are bounded like a crossing and get no
# hold check. The bound ignores clock latency at the capture end, so the
# input delay is counted from the clock's source edge, not from the mean
# register arrival.
set_input_delay -clock core_clk 0 [get_ports core_rst_n]
set_input_delay -clock ring_clk 0 [get_ports ring_rst_n]
set_max_delay 10000 -ignore_clock_latency -from [get_ports {core_rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]
