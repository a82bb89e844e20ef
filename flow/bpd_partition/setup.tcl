# bpd_partition settings

set block bpd_partition
set root $::env(FLOW_ROOT)
set build $::env(FLOW_BUILD)
source $root/flow/common/kit.tcl
source $root/flow/common/flow.tcl
source $root/flow/common/scan.tcl

# Inputs
set netlist $build/synth/synth.v
set flow_sdc $root/constraints/bpd_partition/flow.sdc
set block_lefs {}
set block_libs {}

# Layers
set signal_layers M2-M6
set clock_layers M4-M6
set pin_layers {M4 M5}

# Floorplan
set utilization 0.53
set core_margin 2.16
set channel_width 4.5
set macro_halo_x 1.08
set macro_halo_y 1.56
set tap_distance 25

# Macro columns from west to east, each listed from north to south. Inner
# columns hold the data banks of the two blocks, outer ones the measurement
# banks, the message banks and the candidate store. Every column turns its
# pin edge to the centre.
set macro_columns {
    outer_west {M0 MSG0 MSG1}
    inner_west {A1 A2 A3}
    inner_east {B1 B2 B3}
    outer_east {CAND M1 MSG2}
}

# Instance of each bank, by master and path in the netlist
set macro_paths {
    A1   {fakeregfile_128x64 *u_decoder*u_post_a1*}
    A2   {fakeregfile_128x64 *u_decoder*u_post_a2*}
    A3   {fakeregfile_128x64 *u_decoder*u_post_a3*}
    B1   {fakeregfile_128x64 *u_decoder*u_post_b1*}
    B2   {fakeregfile_128x64 *u_decoder*u_post_b2*}
    B3   {fakeregfile_128x64 *u_decoder*u_post_b3*}
    M0   {fakeregfile_128x64 *u_decoder*u_post_m0*}
    M1   {fakeregfile_128x64 *u_decoder*u_post_m1*}
    MSG0 {fakeregfile_128x64 *u_message0*}
    MSG1 {fakeregfile_128x64 *u_message1*}
    MSG2 {fakeregfile_128x64 *u_message2*}
    CAND {fakeram7_256x32 *u_candidates*u_store*}
}

# Pin groups along the north edge, west to east
set pin_groups {
    scan_in    {scan_in[*] scan_en}
    syndrome   {syn_data[*] syn_valid syn_ready}
    control    {core_rst_n code_type core_clk clk_req}
    register   {reg_valid reg_write reg_addr[*] reg_wdata[*] reg_ack reg_rdata[*]}
    correction {cor_data[*] cor_valid cor_ready cor_last}
    scan_out   {scan_out[*]}
}

# Scan
set scan_chains 7
set scan_exclude {*_sync[./]*}
