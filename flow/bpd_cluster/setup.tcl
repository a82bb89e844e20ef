# bpd_cluster settings

set block bpd_cluster
set root $::env(FLOW_ROOT)
set build $::env(FLOW_BUILD)
source $root/flow/common/kit.tcl
source $root/flow/common/flow.tcl
source $root/flow/common/scan.tcl
source $root/flow/bpd_cluster/scan.tcl

# Inputs
set netlist $build/synth/synth.v
set flow_sdc $root/constraints/bpd_cluster/flow.sdc
set partition_views [file normalize $build/../bpd_partition/abstract]
set block_lefs [list $partition_views/bpd_partition.lef]
set block_libs [list $partition_views/bpd_partition_ss.lib]

# Timing views of the partition for the clock tree and later stages, the
# abstract's unless PARTITION_TIMING_VIEWS names another folder
set partition_timing_views $partition_views
if {[info exists ::env(PARTITION_TIMING_VIEWS)]} {
    set partition_timing_views [file normalize $::env(PARTITION_TIMING_VIEWS)]
}

# Layers
set signal_layers M2-M7
set clock_layers M4-M7
set west_pin_layer M4
set notch_pin_layer M5

# Outline
# Six partition slots in the south row and three in the north-west row, with
# the channel between the rows running on east under the notch. The channel
# is 44 rows, just under the 12 um that the specification allows.
set core_margin 2.16
set channel_height 11.88
set partition_gap 4.32
set partition_halo_x 2.16
set partition_halo_y 1.08
set tap_distance 25

# Slots by column, west to east
set south_row {hub u_part0 u_part1 u_part2 u_part3 u_part4}
set north_row {u_part5 u_part6 u_part7}


# Pin groups on the west edge, south to north
set west_pins {
    correction {m_axis_cor_tdata[*] m_axis_cor_tvalid m_axis_cor_tready m_axis_cor_tlast}
    ring       {ring_clk ring_rst_n ring_in_data[*] ring_in_valid ring_out_data[*] ring_out_valid}
    scan       {scan_en scan_in[*] scan_out[*]}
    core       {core_rst_n core_clk}
}
set notch_pins {s_axis_syn_tdata[*] s_axis_syn_tvalid s_axis_syn_tready s_axis_syn_tlast}

# Placement of the top's own cells
set place_density 0.60

# Scan
# Synchronizer flops stay off the chains, so no chain ends on a first stage.
set scan_exclude {*.meta$* *.sync$*}
set scan_partitions {u_part0 u_part1 u_part2 u_part3 u_part4 u_part5 u_part6 u_part7}
