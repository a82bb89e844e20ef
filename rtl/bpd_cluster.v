// Relay decoder cluster

module bpd_cluster (
    input  wire        core_clk,
    input  wire        core_rst_n,
    input  wire        ring_clk,
    input  wire        ring_rst_n,

    input  wire [63:0] s_axis_syn_tdata,
    input  wire        s_axis_syn_tvalid,
    output wire        s_axis_syn_tready,
    input  wire        s_axis_syn_tlast,

    output wire [63:0] m_axis_cor_tdata,
    output wire        m_axis_cor_tvalid,
    input  wire        m_axis_cor_tready,
    output wire        m_axis_cor_tlast,

    input  wire [7:0]  ring_in_data,
    input  wire        ring_in_valid,
    output wire [7:0]  ring_out_data,
    output wire        ring_out_valid,

    input  wire        scan_en,
    input  wire [7:0]  scan_in,
    output wire [7:0]  scan_out
);

    // Spine order from the syndrome pins west to the hub:
    // u_part4, u_part3, u_part2, u_part1, u_part7, u_part0, u_part6, u_part5.
    // The register bus and the reset pipeline branch by column instead:
    // hub, u_part5, then u_part0 and u_part6, u_part1 and u_part7, u_part2,
    // u_part3, u_part4.

    // resets
    wire         core_rst_core_n;
    wire         core_handshake_rst_n;
    wire         ring_rst_ring_n;
    wire         core_rst_ring_n;
    wire         ring_handshake_rst_n;

    // partition ports
    wire [7:0]   part_clk;
    wire [7:0]   part_rst_n;
    wire [575:0] part_syn_data;
    wire [7:0]   part_syn_valid;
    wire [7:0]   part_syn_ready;
    wire [7:0]   round_held;
    wire [511:0] part_cor_data;
    wire [7:0]   part_cor_valid;
    wire [7:0]   part_cor_ready;
    wire [7:0]   part_cor_last;
    wire [7:0]   part_reg_valid;
    wire [7:0]   part_reg_write;
    wire [47:0]  part_reg_addr;
    wire [255:0] part_reg_wdata;
    wire [7:0]   part_reg_ack;
    wire [255:0] part_reg_rdata;
    wire [7:0]   part_clk_req;
    wire [7:0]   request_pending;
    wire [55:0]  part_scan_out;

    // syndrome spine, by the stage that drives it
    wire         intake_valid;
    wire [3:0]   intake_index;
    wire [63:0]  intake_data;
    wire         intake_drop;
    wire         intake_round;
    wire [7:0]   syn_spine_valid;
    wire [31:0]  syn_spine_index;
    wire [511:0] syn_spine_data;
    wire [7:0]   syn_spine_ready;
    wire [7:0]   syn_drop;
    wire [7:0]   syn_round;

    // correction spine
    wire [7:0]   cor_spine_valid;
    wire [7:0]   cor_spine_token;
    wire [7:0]   cor_spine_last;
    wire [511:0] cor_spine_data;
    wire [7:0]   cor_spine_ready;
    wire [7:0]   grant_valid;
    wire [23:0]  grant_id;
    wire [63:0]  request;
    wire         merger_ready;
    wire         merger_grant_valid;
    wire [2:0]   merger_grant_id;
    wire         result_pulse;
    wire         alignment_lost;

    // register spine
    wire         ctrl_bus_valid;
    wire [2:0]   ctrl_bus_select;
    wire         ctrl_bus_write;
    wire [5:0]   ctrl_bus_addr;
    wire [31:0]  ctrl_bus_wdata;
    wire [7:0]   bus_valid;
    wire [23:0]  bus_select;
    wire [7:0]   bus_write;
    wire [47:0]  bus_addr;
    wire [255:0] bus_wdata;
    wire [7:0]   return_ack;
    wire [255:0] return_rdata;
    wire [63:0]  return_busy;

    // ring access
    wire         launch;
    wire         access_write;
    wire [3:0]   access_target;
    wire [7:0]   access_addr;
    wire [31:0]  access_wdata;
    wire         access_busy;
    wire         access_seen;
    wire [31:0]  access_rdata;
    wire         access_start;
    wire         access_complete;
    wire [31:0]  access_complete_data;

    // hub
    bpd_reset_ctrl u_reset_ctrl (
        .core_clk             (core_clk),
        .ring_clk             (ring_clk),
        .core_rst_n           (core_rst_n),
        .ring_rst_n           (ring_rst_n),
        .core_rst_core_n      (core_rst_core_n),
        .core_handshake_rst_n (core_handshake_rst_n),
        .ring_rst_ring_n      (ring_rst_ring_n),
        .core_rst_ring_n      (core_rst_ring_n),
        .ring_handshake_rst_n (ring_handshake_rst_n)
    );

    bpd_ring_node u_ring_node (
        .clk            (ring_clk),
        .rst_n          (ring_rst_ring_n),
        .core_in_reset  (~core_rst_ring_n),
        .ring_in_data   (ring_in_data),
        .ring_in_valid  (ring_in_valid),
        .ring_out_data  (ring_out_data),
        .ring_out_valid (ring_out_valid),
        .launch         (launch),
        .access_write   (access_write),
        .access_target  (access_target),
        .access_addr    (access_addr),
        .access_wdata   (access_wdata),
        .access_busy    (access_busy),
        .access_seen    (access_seen),
        .read_data      (access_rdata)
    );

    bpd_ring_bridge u_ring_bridge (
        .ring_clk      (ring_clk),
        .ring_rst_n    (ring_handshake_rst_n),
        .launch        (launch),
        .busy          (access_busy),
        .seen          (access_seen),
        .read_data     (access_rdata),
        .core_clk      (core_clk),
        .core_rst_n    (core_handshake_rst_n),
        .start         (access_start),
        .complete      (access_complete),
        .complete_data (access_complete_data)
    );

    bpd_reg_ctrl u_reg_ctrl (
        .clk             (core_clk),
        .rst_n           (core_rst_core_n),
        .handshake_rst_n (core_handshake_rst_n),
        .start           (access_start),
        .access_write    (access_write),
        .access_target   (access_target),
        .access_addr     (access_addr),
        .access_wdata    (access_wdata),
        .complete        (access_complete),
        .complete_data   (access_complete_data),
        .bus_valid       (ctrl_bus_valid),
        .bus_select      (ctrl_bus_select),
        .bus_write       (ctrl_bus_write),
        .bus_addr        (ctrl_bus_addr),
        .bus_wdata       (ctrl_bus_wdata),
        .return_ack      (return_ack[5]),
        .return_rdata    (return_rdata[160 +: 32]),
        .return_busy     (return_busy[40 +: 8]),
        .drop_pulse      (syn_drop[5]),
        .round_pulse     (syn_round[5]),
        .result_pulse    (result_pulse),
        .alignment_lost  (alignment_lost)
    );

    bpd_merger u_merger (
        .clk               (core_clk),
        .rst_n             (core_rst_core_n),
        .in_valid          (cor_spine_valid[5]),
        .in_token          (cor_spine_token[5]),
        .in_last           (cor_spine_last[5]),
        .in_data           (cor_spine_data[320 +: 64]),
        .in_ready          (merger_ready),
        .request           (request[40 +: 8]),
        .grant_valid       (merger_grant_valid),
        .grant_id          (merger_grant_id),
        .alignment_lost    (alignment_lost),
        .m_axis_cor_tdata  (m_axis_cor_tdata),
        .m_axis_cor_tvalid (m_axis_cor_tvalid),
        .m_axis_cor_tready (m_axis_cor_tready),
        .m_axis_cor_tlast  (m_axis_cor_tlast),
        .result_pulse      (result_pulse)
    );

    // syndrome pins at the notch
    bpd_syn_intake u_syn_intake (
        .clk               (core_clk),
        .core_rst_n        (core_rst_n),
        .pipe_rst_n        (part_rst_n[4]),
        .s_axis_syn_tdata  (s_axis_syn_tdata),
        .s_axis_syn_tvalid (s_axis_syn_tvalid),
        .s_axis_syn_tready (s_axis_syn_tready),
        .s_axis_syn_tlast  (s_axis_syn_tlast),
        .out_valid         (intake_valid),
        .out_index         (intake_index),
        .out_data          (intake_data),
        .out_ready         (syn_spine_ready[4]),
        .drop_pulse        (intake_drop),
        .round_pulse       (intake_round)
    );

    // partition 4
    bpd_root_gate u_root_gate4 (
        .clk             (core_clk),
        .scan_en         (scan_en),
        .rst_in_n        (part_rst_n[3]),
        .rst_out_n       (part_rst_n[4]),
        .clk_req         (part_clk_req[4]),
        .round_held      (round_held[4]),
        .request_pending (request_pending[4]),
        .gated_clk       (part_clk[4])
    );

    bpd_syn_tap #(
        .INDEX (4)
    ) u_syn_tap4 (
        .clk        (core_clk),
        .rst_n      (part_rst_n[4]),
        .in_valid   (intake_valid),
        .in_index   (intake_index),
        .in_data    (intake_data),
        .in_ready   (syn_spine_ready[4]),
        .out_valid  (syn_spine_valid[4]),
        .out_index  (syn_spine_index[16 +: 4]),
        .out_data   (syn_spine_data[256 +: 64]),
        .out_ready  (syn_spine_ready[3]),
        .drop_in    (intake_drop),
        .round_in   (intake_round),
        .drop_out   (syn_drop[4]),
        .round_out  (syn_round[4]),
        .syn_data   (part_syn_data[288 +: 72]),
        .syn_valid  (part_syn_valid[4]),
        .syn_ready  (part_syn_ready[4]),
        .round_held (round_held[4])
    );

    bpd_cor_stage #(
        .INDEX    (4),
        .HEAD     (1),
        .UPSTREAM (8'h00)
    ) u_cor_stage4 (
        .clk             (core_clk),
        .rst_n           (part_rst_n[4]),
        .in_valid        (1'b0),
        .in_token        (1'b0),
        .in_last         (1'b0),
        .in_data         (64'd0),
        .in_ready        (cor_spine_ready[4]),
        .out_valid       (cor_spine_valid[4]),
        .out_token       (cor_spine_token[4]),
        .out_last        (cor_spine_last[4]),
        .out_data        (cor_spine_data[256 +: 64]),
        .out_ready       (cor_spine_ready[3]),
        .grant_in_valid  (grant_valid[3]),
        .grant_in_id     (grant_id[9 +: 3]),
        .grant_out_valid (grant_valid[4]),
        .grant_out_id    (grant_id[12 +: 3]),
        .request_in      (8'd0),
        .request_out     (request[32 +: 8]),
        .cor_data        (part_cor_data[256 +: 64]),
        .cor_valid       (part_cor_valid[4]),
        .cor_ready       (part_cor_ready[4]),
        .cor_last        (part_cor_last[4])
    );

    bpd_reg_stage #(
        .INDEX    (4),
        .UPSTREAM (8'h00)
    ) u_reg_stage4 (
        .clk             (core_clk),
        .rst_n           (part_rst_n[4]),
        .bus_in_valid    (bus_valid[3]),
        .bus_in_select   (bus_select[9 +: 3]),
        .bus_in_write    (bus_write[3]),
        .bus_in_addr     (bus_addr[18 +: 6]),
        .bus_in_wdata    (bus_wdata[96 +: 32]),
        .bus_out_valid   (bus_valid[4]),
        .bus_out_select  (bus_select[12 +: 3]),
        .bus_out_write   (bus_write[4]),
        .bus_out_addr    (bus_addr[24 +: 6]),
        .bus_out_wdata   (bus_wdata[128 +: 32]),
        .return_a_ack    (1'b0),
        .return_a_rdata  (32'd0),
        .return_a_busy   (8'd0),
        .return_b_ack    (1'b0),
        .return_b_rdata  (32'd0),
        .return_b_busy   (8'd0),
        .return_ack      (return_ack[4]),
        .return_rdata    (return_rdata[128 +: 32]),
        .return_busy     (return_busy[32 +: 8]),
        .reg_valid       (part_reg_valid[4]),
        .reg_write       (part_reg_write[4]),
        .reg_addr        (part_reg_addr[24 +: 6]),
        .reg_wdata       (part_reg_wdata[128 +: 32]),
        .reg_ack         (part_reg_ack[4]),
        .reg_rdata       (part_reg_rdata[128 +: 32]),
        .clk_req         (part_clk_req[4]),
        .request_pending (request_pending[4])
    );

    bpd_partition u_part4 (
        .core_clk   (part_clk[4]),
        .core_rst_n (part_rst_n[4]),
        .code_type  (1'b0),
        .syn_data   (part_syn_data[288 +: 72]),
        .syn_valid  (part_syn_valid[4]),
        .syn_ready  (part_syn_ready[4]),
        .cor_data   (part_cor_data[256 +: 64]),
        .cor_valid  (part_cor_valid[4]),
        .cor_ready  (part_cor_ready[4]),
        .cor_last   (part_cor_last[4]),
        .reg_valid  (part_reg_valid[4]),
        .reg_write  (part_reg_write[4]),
        .reg_addr   (part_reg_addr[24 +: 6]),
        .reg_wdata  (part_reg_wdata[128 +: 32]),
        .reg_ack    (part_reg_ack[4]),
        .reg_rdata  (part_reg_rdata[128 +: 32]),
        .clk_req    (part_clk_req[4]),
        .scan_en    (scan_en),
        .scan_in    (7'd0),
        .scan_out   (part_scan_out[28 +: 7])
    );

    // partition 3
    bpd_root_gate u_root_gate3 (
        .clk             (core_clk),
        .scan_en         (scan_en),
        .rst_in_n        (part_rst_n[2]),
        .rst_out_n       (part_rst_n[3]),
        .clk_req         (part_clk_req[3]),
        .round_held      (round_held[3]),
        .request_pending (request_pending[3]),
        .gated_clk       (part_clk[3])
    );

    bpd_syn_tap #(
        .INDEX (3)
    ) u_syn_tap3 (
        .clk        (core_clk),
        .rst_n      (part_rst_n[3]),
        .in_valid   (syn_spine_valid[4]),
        .in_index   (syn_spine_index[16 +: 4]),
        .in_data    (syn_spine_data[256 +: 64]),
        .in_ready   (syn_spine_ready[3]),
        .out_valid  (syn_spine_valid[3]),
        .out_index  (syn_spine_index[12 +: 4]),
        .out_data   (syn_spine_data[192 +: 64]),
        .out_ready  (syn_spine_ready[2]),
        .drop_in    (syn_drop[4]),
        .round_in   (syn_round[4]),
        .drop_out   (syn_drop[3]),
        .round_out  (syn_round[3]),
        .syn_data   (part_syn_data[216 +: 72]),
        .syn_valid  (part_syn_valid[3]),
        .syn_ready  (part_syn_ready[3]),
        .round_held (round_held[3])
    );

    bpd_cor_stage #(
        .INDEX    (3),
        .HEAD     (0),
        .UPSTREAM (8'h10)
    ) u_cor_stage3 (
        .clk             (core_clk),
        .rst_n           (part_rst_n[3]),
        .in_valid        (cor_spine_valid[4]),
        .in_token        (cor_spine_token[4]),
        .in_last         (cor_spine_last[4]),
        .in_data         (cor_spine_data[256 +: 64]),
        .in_ready        (cor_spine_ready[3]),
        .out_valid       (cor_spine_valid[3]),
        .out_token       (cor_spine_token[3]),
        .out_last        (cor_spine_last[3]),
        .out_data        (cor_spine_data[192 +: 64]),
        .out_ready       (cor_spine_ready[2]),
        .grant_in_valid  (grant_valid[2]),
        .grant_in_id     (grant_id[6 +: 3]),
        .grant_out_valid (grant_valid[3]),
        .grant_out_id    (grant_id[9 +: 3]),
        .request_in      (request[32 +: 8]),
        .request_out     (request[24 +: 8]),
        .cor_data        (part_cor_data[192 +: 64]),
        .cor_valid       (part_cor_valid[3]),
        .cor_ready       (part_cor_ready[3]),
        .cor_last        (part_cor_last[3])
    );

    bpd_reg_stage #(
        .INDEX    (3),
        .UPSTREAM (8'h10)
    ) u_reg_stage3 (
        .clk             (core_clk),
        .rst_n           (part_rst_n[3]),
        .bus_in_valid    (bus_valid[2]),
        .bus_in_select   (bus_select[6 +: 3]),
        .bus_in_write    (bus_write[2]),
        .bus_in_addr     (bus_addr[12 +: 6]),
        .bus_in_wdata    (bus_wdata[64 +: 32]),
        .bus_out_valid   (bus_valid[3]),
        .bus_out_select  (bus_select[9 +: 3]),
        .bus_out_write   (bus_write[3]),
        .bus_out_addr    (bus_addr[18 +: 6]),
        .bus_out_wdata   (bus_wdata[96 +: 32]),
        .return_a_ack    (return_ack[4]),
        .return_a_rdata  (return_rdata[128 +: 32]),
        .return_a_busy   (return_busy[32 +: 8]),
        .return_b_ack    (1'b0),
        .return_b_rdata  (32'd0),
        .return_b_busy   (8'd0),
        .return_ack      (return_ack[3]),
        .return_rdata    (return_rdata[96 +: 32]),
        .return_busy     (return_busy[24 +: 8]),
        .reg_valid       (part_reg_valid[3]),
        .reg_write       (part_reg_write[3]),
        .reg_addr        (part_reg_addr[18 +: 6]),
        .reg_wdata       (part_reg_wdata[96 +: 32]),
        .reg_ack         (part_reg_ack[3]),
        .reg_rdata       (part_reg_rdata[96 +: 32]),
        .clk_req         (part_clk_req[3]),
        .request_pending (request_pending[3])
    );

    bpd_partition u_part3 (
        .core_clk   (part_clk[3]),
        .core_rst_n (part_rst_n[3]),
        .code_type  (1'b1),
        .syn_data   (part_syn_data[216 +: 72]),
        .syn_valid  (part_syn_valid[3]),
        .syn_ready  (part_syn_ready[3]),
        .cor_data   (part_cor_data[192 +: 64]),
        .cor_valid  (part_cor_valid[3]),
        .cor_ready  (part_cor_ready[3]),
        .cor_last   (part_cor_last[3]),
        .reg_valid  (part_reg_valid[3]),
        .reg_write  (part_reg_write[3]),
        .reg_addr   (part_reg_addr[18 +: 6]),
        .reg_wdata  (part_reg_wdata[96 +: 32]),
        .reg_ack    (part_reg_ack[3]),
        .reg_rdata  (part_reg_rdata[96 +: 32]),
        .clk_req    (part_clk_req[3]),
        .scan_en    (scan_en),
        .scan_in    (7'd0),
        .scan_out   (part_scan_out[21 +: 7])
    );

    // partition 2
    bpd_root_gate u_root_gate2 (
        .clk             (core_clk),
        .scan_en         (scan_en),
        .rst_in_n        (part_rst_n[1]),
        .rst_out_n       (part_rst_n[2]),
        .clk_req         (part_clk_req[2]),
        .round_held      (round_held[2]),
        .request_pending (request_pending[2]),
        .gated_clk       (part_clk[2])
    );

    bpd_syn_tap #(
        .INDEX (2)
    ) u_syn_tap2 (
        .clk        (core_clk),
        .rst_n      (part_rst_n[2]),
        .in_valid   (syn_spine_valid[3]),
        .in_index   (syn_spine_index[12 +: 4]),
        .in_data    (syn_spine_data[192 +: 64]),
        .in_ready   (syn_spine_ready[2]),
        .out_valid  (syn_spine_valid[2]),
        .out_index  (syn_spine_index[8 +: 4]),
        .out_data   (syn_spine_data[128 +: 64]),
        .out_ready  (syn_spine_ready[1]),
        .drop_in    (syn_drop[3]),
        .round_in   (syn_round[3]),
        .drop_out   (syn_drop[2]),
        .round_out  (syn_round[2]),
        .syn_data   (part_syn_data[144 +: 72]),
        .syn_valid  (part_syn_valid[2]),
        .syn_ready  (part_syn_ready[2]),
        .round_held (round_held[2])
    );

    bpd_cor_stage #(
        .INDEX    (2),
        .HEAD     (0),
        .UPSTREAM (8'h18)
    ) u_cor_stage2 (
        .clk             (core_clk),
        .rst_n           (part_rst_n[2]),
        .in_valid        (cor_spine_valid[3]),
        .in_token        (cor_spine_token[3]),
        .in_last         (cor_spine_last[3]),
        .in_data         (cor_spine_data[192 +: 64]),
        .in_ready        (cor_spine_ready[2]),
        .out_valid       (cor_spine_valid[2]),
        .out_token       (cor_spine_token[2]),
        .out_last        (cor_spine_last[2]),
        .out_data        (cor_spine_data[128 +: 64]),
        .out_ready       (cor_spine_ready[1]),
        .grant_in_valid  (grant_valid[1]),
        .grant_in_id     (grant_id[3 +: 3]),
        .grant_out_valid (grant_valid[2]),
        .grant_out_id    (grant_id[6 +: 3]),
        .request_in      (request[24 +: 8]),
        .request_out     (request[16 +: 8]),
        .cor_data        (part_cor_data[128 +: 64]),
        .cor_valid       (part_cor_valid[2]),
        .cor_ready       (part_cor_ready[2]),
        .cor_last        (part_cor_last[2])
    );

    bpd_reg_stage #(
        .INDEX    (2),
        .UPSTREAM (8'h18)
    ) u_reg_stage2 (
        .clk             (core_clk),
        .rst_n           (part_rst_n[2]),
        .bus_in_valid    (bus_valid[1]),
        .bus_in_select   (bus_select[3 +: 3]),
        .bus_in_write    (bus_write[1]),
        .bus_in_addr     (bus_addr[6 +: 6]),
        .bus_in_wdata    (bus_wdata[32 +: 32]),
        .bus_out_valid   (bus_valid[2]),
        .bus_out_select  (bus_select[6 +: 3]),
        .bus_out_write   (bus_write[2]),
        .bus_out_addr    (bus_addr[12 +: 6]),
        .bus_out_wdata   (bus_wdata[64 +: 32]),
        .return_a_ack    (return_ack[3]),
        .return_a_rdata  (return_rdata[96 +: 32]),
        .return_a_busy   (return_busy[24 +: 8]),
        .return_b_ack    (1'b0),
        .return_b_rdata  (32'd0),
        .return_b_busy   (8'd0),
        .return_ack      (return_ack[2]),
        .return_rdata    (return_rdata[64 +: 32]),
        .return_busy     (return_busy[16 +: 8]),
        .reg_valid       (part_reg_valid[2]),
        .reg_write       (part_reg_write[2]),
        .reg_addr        (part_reg_addr[12 +: 6]),
        .reg_wdata       (part_reg_wdata[64 +: 32]),
        .reg_ack         (part_reg_ack[2]),
        .reg_rdata       (part_reg_rdata[64 +: 32]),
        .clk_req         (part_clk_req[2]),
        .request_pending (request_pending[2])
    );

    bpd_partition u_part2 (
        .core_clk   (part_clk[2]),
        .core_rst_n (part_rst_n[2]),
        .code_type  (1'b0),
        .syn_data   (part_syn_data[144 +: 72]),
        .syn_valid  (part_syn_valid[2]),
        .syn_ready  (part_syn_ready[2]),
        .cor_data   (part_cor_data[128 +: 64]),
        .cor_valid  (part_cor_valid[2]),
        .cor_ready  (part_cor_ready[2]),
        .cor_last   (part_cor_last[2]),
        .reg_valid  (part_reg_valid[2]),
        .reg_write  (part_reg_write[2]),
        .reg_addr   (part_reg_addr[12 +: 6]),
        .reg_wdata  (part_reg_wdata[64 +: 32]),
        .reg_ack    (part_reg_ack[2]),
        .reg_rdata  (part_reg_rdata[64 +: 32]),
        .clk_req    (part_clk_req[2]),
        .scan_en    (scan_en),
        .scan_in    (7'd0),
        .scan_out   (part_scan_out[14 +: 7])
    );

    // partition 1
    bpd_root_gate u_root_gate1 (
        .clk             (core_clk),
        .scan_en         (scan_en),
        .rst_in_n        (part_rst_n[0]),
        .rst_out_n       (part_rst_n[1]),
        .clk_req         (part_clk_req[1]),
        .round_held      (round_held[1]),
        .request_pending (request_pending[1]),
        .gated_clk       (part_clk[1])
    );

    bpd_syn_tap #(
        .INDEX (1)
    ) u_syn_tap1 (
        .clk        (core_clk),
        .rst_n      (part_rst_n[1]),
        .in_valid   (syn_spine_valid[2]),
        .in_index   (syn_spine_index[8 +: 4]),
        .in_data    (syn_spine_data[128 +: 64]),
        .in_ready   (syn_spine_ready[1]),
        .out_valid  (syn_spine_valid[1]),
        .out_index  (syn_spine_index[4 +: 4]),
        .out_data   (syn_spine_data[64 +: 64]),
        .out_ready  (syn_spine_ready[7]),
        .drop_in    (syn_drop[2]),
        .round_in   (syn_round[2]),
        .drop_out   (syn_drop[1]),
        .round_out  (syn_round[1]),
        .syn_data   (part_syn_data[72 +: 72]),
        .syn_valid  (part_syn_valid[1]),
        .syn_ready  (part_syn_ready[1]),
        .round_held (round_held[1])
    );

    bpd_cor_stage #(
        .INDEX    (1),
        .HEAD     (0),
        .UPSTREAM (8'h1C)
    ) u_cor_stage1 (
        .clk             (core_clk),
        .rst_n           (part_rst_n[1]),
        .in_valid        (cor_spine_valid[2]),
        .in_token        (cor_spine_token[2]),
        .in_last         (cor_spine_last[2]),
        .in_data         (cor_spine_data[128 +: 64]),
        .in_ready        (cor_spine_ready[1]),
        .out_valid       (cor_spine_valid[1]),
        .out_token       (cor_spine_token[1]),
        .out_last        (cor_spine_last[1]),
        .out_data        (cor_spine_data[64 +: 64]),
        .out_ready       (cor_spine_ready[7]),
        .grant_in_valid  (grant_valid[7]),
        .grant_in_id     (grant_id[21 +: 3]),
        .grant_out_valid (grant_valid[1]),
        .grant_out_id    (grant_id[3 +: 3]),
        .request_in      (request[16 +: 8]),
        .request_out     (request[8 +: 8]),
        .cor_data        (part_cor_data[64 +: 64]),
        .cor_valid       (part_cor_valid[1]),
        .cor_ready       (part_cor_ready[1]),
        .cor_last        (part_cor_last[1])
    );

    bpd_reg_stage #(
        .INDEX    (1),
        .UPSTREAM (8'h1C)
    ) u_reg_stage1 (
        .clk             (core_clk),
        .rst_n           (part_rst_n[1]),
        .bus_in_valid    (bus_valid[0]),
        .bus_in_select   (bus_select[0 +: 3]),
        .bus_in_write    (bus_write[0]),
        .bus_in_addr     (bus_addr[0 +: 6]),
        .bus_in_wdata    (bus_wdata[0 +: 32]),
        .bus_out_valid   (bus_valid[1]),
        .bus_out_select  (bus_select[3 +: 3]),
        .bus_out_write   (bus_write[1]),
        .bus_out_addr    (bus_addr[6 +: 6]),
        .bus_out_wdata   (bus_wdata[32 +: 32]),
        .return_a_ack    (return_ack[2]),
        .return_a_rdata  (return_rdata[64 +: 32]),
        .return_a_busy   (return_busy[16 +: 8]),
        .return_b_ack    (1'b0),
        .return_b_rdata  (32'd0),
        .return_b_busy   (8'd0),
        .return_ack      (return_ack[1]),
        .return_rdata    (return_rdata[32 +: 32]),
        .return_busy     (return_busy[8 +: 8]),
        .reg_valid       (part_reg_valid[1]),
        .reg_write       (part_reg_write[1]),
        .reg_addr        (part_reg_addr[6 +: 6]),
        .reg_wdata       (part_reg_wdata[32 +: 32]),
        .reg_ack         (part_reg_ack[1]),
        .reg_rdata       (part_reg_rdata[32 +: 32]),
        .clk_req         (part_clk_req[1]),
        .request_pending (request_pending[1])
    );

    bpd_partition u_part1 (
        .core_clk   (part_clk[1]),
        .core_rst_n (part_rst_n[1]),
        .code_type  (1'b1),
        .syn_data   (part_syn_data[72 +: 72]),
        .syn_valid  (part_syn_valid[1]),
        .syn_ready  (part_syn_ready[1]),
        .cor_data   (part_cor_data[64 +: 64]),
        .cor_valid  (part_cor_valid[1]),
        .cor_ready  (part_cor_ready[1]),
        .cor_last   (part_cor_last[1]),
        .reg_valid  (part_reg_valid[1]),
        .reg_write  (part_reg_write[1]),
        .reg_addr   (part_reg_addr[6 +: 6]),
        .reg_wdata  (part_reg_wdata[32 +: 32]),
        .reg_ack    (part_reg_ack[1]),
        .reg_rdata  (part_reg_rdata[32 +: 32]),
        .clk_req    (part_clk_req[1]),
        .scan_en    (scan_en),
        .scan_in    (7'd0),
        .scan_out   (part_scan_out[7 +: 7])
    );

    // partition 7
    bpd_root_gate u_root_gate7 (
        .clk             (core_clk),
        .scan_en         (scan_en),
        .rst_in_n        (part_rst_n[0]),
        .rst_out_n       (part_rst_n[7]),
        .clk_req         (part_clk_req[7]),
        .round_held      (round_held[7]),
        .request_pending (request_pending[7]),
        .gated_clk       (part_clk[7])
    );

    bpd_syn_tap #(
        .INDEX (7)
    ) u_syn_tap7 (
        .clk        (core_clk),
        .rst_n      (part_rst_n[7]),
        .in_valid   (syn_spine_valid[1]),
        .in_index   (syn_spine_index[4 +: 4]),
        .in_data    (syn_spine_data[64 +: 64]),
        .in_ready   (syn_spine_ready[7]),
        .out_valid  (syn_spine_valid[7]),
        .out_index  (syn_spine_index[28 +: 4]),
        .out_data   (syn_spine_data[448 +: 64]),
        .out_ready  (syn_spine_ready[0]),
        .drop_in    (syn_drop[1]),
        .round_in   (syn_round[1]),
        .drop_out   (syn_drop[7]),
        .round_out  (syn_round[7]),
        .syn_data   (part_syn_data[504 +: 72]),
        .syn_valid  (part_syn_valid[7]),
        .syn_ready  (part_syn_ready[7]),
        .round_held (round_held[7])
    );

    bpd_cor_stage #(
        .INDEX    (7),
        .HEAD     (0),
        .UPSTREAM (8'h1E)
    ) u_cor_stage7 (
        .clk             (core_clk),
        .rst_n           (part_rst_n[7]),
        .in_valid        (cor_spine_valid[1]),
        .in_token        (cor_spine_token[1]),
        .in_last         (cor_spine_last[1]),
        .in_data         (cor_spine_data[64 +: 64]),
        .in_ready        (cor_spine_ready[7]),
        .out_valid       (cor_spine_valid[7]),
        .out_token       (cor_spine_token[7]),
        .out_last        (cor_spine_last[7]),
        .out_data        (cor_spine_data[448 +: 64]),
        .out_ready       (cor_spine_ready[0]),
        .grant_in_valid  (grant_valid[0]),
        .grant_in_id     (grant_id[0 +: 3]),
        .grant_out_valid (grant_valid[7]),
        .grant_out_id    (grant_id[21 +: 3]),
        .request_in      (request[8 +: 8]),
        .request_out     (request[56 +: 8]),
        .cor_data        (part_cor_data[448 +: 64]),
        .cor_valid       (part_cor_valid[7]),
        .cor_ready       (part_cor_ready[7]),
        .cor_last        (part_cor_last[7])
    );

    bpd_reg_stage #(
        .INDEX    (7),
        .UPSTREAM (8'h00)
    ) u_reg_stage7 (
        .clk             (core_clk),
        .rst_n           (part_rst_n[7]),
        .bus_in_valid    (bus_valid[0]),
        .bus_in_select   (bus_select[0 +: 3]),
        .bus_in_write    (bus_write[0]),
        .bus_in_addr     (bus_addr[0 +: 6]),
        .bus_in_wdata    (bus_wdata[0 +: 32]),
        .bus_out_valid   (bus_valid[7]),
        .bus_out_select  (bus_select[21 +: 3]),
        .bus_out_write   (bus_write[7]),
        .bus_out_addr    (bus_addr[42 +: 6]),
        .bus_out_wdata   (bus_wdata[224 +: 32]),
        .return_a_ack    (1'b0),
        .return_a_rdata  (32'd0),
        .return_a_busy   (8'd0),
        .return_b_ack    (1'b0),
        .return_b_rdata  (32'd0),
        .return_b_busy   (8'd0),
        .return_ack      (return_ack[7]),
        .return_rdata    (return_rdata[224 +: 32]),
        .return_busy     (return_busy[56 +: 8]),
        .reg_valid       (part_reg_valid[7]),
        .reg_write       (part_reg_write[7]),
        .reg_addr        (part_reg_addr[42 +: 6]),
        .reg_wdata       (part_reg_wdata[224 +: 32]),
        .reg_ack         (part_reg_ack[7]),
        .reg_rdata       (part_reg_rdata[224 +: 32]),
        .clk_req         (part_clk_req[7]),
        .request_pending (request_pending[7])
    );

    bpd_partition u_part7 (
        .core_clk   (part_clk[7]),
        .core_rst_n (part_rst_n[7]),
        .code_type  (1'b1),
        .syn_data   (part_syn_data[504 +: 72]),
        .syn_valid  (part_syn_valid[7]),
        .syn_ready  (part_syn_ready[7]),
        .cor_data   (part_cor_data[448 +: 64]),
        .cor_valid  (part_cor_valid[7]),
        .cor_ready  (part_cor_ready[7]),
        .cor_last   (part_cor_last[7]),
        .reg_valid  (part_reg_valid[7]),
        .reg_write  (part_reg_write[7]),
        .reg_addr   (part_reg_addr[42 +: 6]),
        .reg_wdata  (part_reg_wdata[224 +: 32]),
        .reg_ack    (part_reg_ack[7]),
        .reg_rdata  (part_reg_rdata[224 +: 32]),
        .clk_req    (part_clk_req[7]),
        .scan_en    (scan_en),
        .scan_in    (7'd0),
        .scan_out   (part_scan_out[49 +: 7])
    );

    // partition 0
    bpd_root_gate u_root_gate0 (
        .clk             (core_clk),
        .scan_en         (scan_en),
        .rst_in_n        (part_rst_n[5]),
        .rst_out_n       (part_rst_n[0]),
        .clk_req         (part_clk_req[0]),
        .round_held      (round_held[0]),
        .request_pending (request_pending[0]),
        .gated_clk       (part_clk[0])
    );

    bpd_syn_tap #(
        .INDEX (0)
    ) u_syn_tap0 (
        .clk        (core_clk),
        .rst_n      (part_rst_n[0]),
        .in_valid   (syn_spine_valid[7]),
        .in_index   (syn_spine_index[28 +: 4]),
        .in_data    (syn_spine_data[448 +: 64]),
        .in_ready   (syn_spine_ready[0]),
        .out_valid  (syn_spine_valid[0]),
        .out_index  (syn_spine_index[0 +: 4]),
        .out_data   (syn_spine_data[0 +: 64]),
        .out_ready  (syn_spine_ready[6]),
        .drop_in    (syn_drop[7]),
        .round_in   (syn_round[7]),
        .drop_out   (syn_drop[0]),
        .round_out  (syn_round[0]),
        .syn_data   (part_syn_data[0 +: 72]),
        .syn_valid  (part_syn_valid[0]),
        .syn_ready  (part_syn_ready[0]),
        .round_held (round_held[0])
    );

    bpd_cor_stage #(
        .INDEX    (0),
        .HEAD     (0),
        .UPSTREAM (8'h9E)
    ) u_cor_stage0 (
        .clk             (core_clk),
        .rst_n           (part_rst_n[0]),
        .in_valid        (cor_spine_valid[7]),
        .in_token        (cor_spine_token[7]),
        .in_last         (cor_spine_last[7]),
        .in_data         (cor_spine_data[448 +: 64]),
        .in_ready        (cor_spine_ready[0]),
        .out_valid       (cor_spine_valid[0]),
        .out_token       (cor_spine_token[0]),
        .out_last        (cor_spine_last[0]),
        .out_data        (cor_spine_data[0 +: 64]),
        .out_ready       (cor_spine_ready[6]),
        .grant_in_valid  (grant_valid[6]),
        .grant_in_id     (grant_id[18 +: 3]),
        .grant_out_valid (grant_valid[0]),
        .grant_out_id    (grant_id[0 +: 3]),
        .request_in      (request[56 +: 8]),
        .request_out     (request[0 +: 8]),
        .cor_data        (part_cor_data[0 +: 64]),
        .cor_valid       (part_cor_valid[0]),
        .cor_ready       (part_cor_ready[0]),
        .cor_last        (part_cor_last[0])
    );

    bpd_reg_stage #(
        .INDEX    (0),
        .UPSTREAM (8'h9E)
    ) u_reg_stage0 (
        .clk             (core_clk),
        .rst_n           (part_rst_n[0]),
        .bus_in_valid    (bus_valid[5]),
        .bus_in_select   (bus_select[15 +: 3]),
        .bus_in_write    (bus_write[5]),
        .bus_in_addr     (bus_addr[30 +: 6]),
        .bus_in_wdata    (bus_wdata[160 +: 32]),
        .bus_out_valid   (bus_valid[0]),
        .bus_out_select  (bus_select[0 +: 3]),
        .bus_out_write   (bus_write[0]),
        .bus_out_addr    (bus_addr[0 +: 6]),
        .bus_out_wdata   (bus_wdata[0 +: 32]),
        .return_a_ack    (return_ack[1]),
        .return_a_rdata  (return_rdata[32 +: 32]),
        .return_a_busy   (return_busy[8 +: 8]),
        .return_b_ack    (return_ack[7]),
        .return_b_rdata  (return_rdata[224 +: 32]),
        .return_b_busy   (return_busy[56 +: 8]),
        .return_ack      (return_ack[0]),
        .return_rdata    (return_rdata[0 +: 32]),
        .return_busy     (return_busy[0 +: 8]),
        .reg_valid       (part_reg_valid[0]),
        .reg_write       (part_reg_write[0]),
        .reg_addr        (part_reg_addr[0 +: 6]),
        .reg_wdata       (part_reg_wdata[0 +: 32]),
        .reg_ack         (part_reg_ack[0]),
        .reg_rdata       (part_reg_rdata[0 +: 32]),
        .clk_req         (part_clk_req[0]),
        .request_pending (request_pending[0])
    );

    bpd_partition u_part0 (
        .core_clk   (part_clk[0]),
        .core_rst_n (part_rst_n[0]),
        .code_type  (1'b0),
        .syn_data   (part_syn_data[0 +: 72]),
        .syn_valid  (part_syn_valid[0]),
        .syn_ready  (part_syn_ready[0]),
        .cor_data   (part_cor_data[0 +: 64]),
        .cor_valid  (part_cor_valid[0]),
        .cor_ready  (part_cor_ready[0]),
        .cor_last   (part_cor_last[0]),
        .reg_valid  (part_reg_valid[0]),
        .reg_write  (part_reg_write[0]),
        .reg_addr   (part_reg_addr[0 +: 6]),
        .reg_wdata  (part_reg_wdata[0 +: 32]),
        .reg_ack    (part_reg_ack[0]),
        .reg_rdata  (part_reg_rdata[0 +: 32]),
        .clk_req    (part_clk_req[0]),
        .scan_en    (scan_en),
        .scan_in    (7'd0),
        .scan_out   (part_scan_out[0 +: 7])
    );

    // partition 6
    bpd_root_gate u_root_gate6 (
        .clk             (core_clk),
        .scan_en         (scan_en),
        .rst_in_n        (part_rst_n[5]),
        .rst_out_n       (part_rst_n[6]),
        .clk_req         (part_clk_req[6]),
        .round_held      (round_held[6]),
        .request_pending (request_pending[6]),
        .gated_clk       (part_clk[6])
    );

    bpd_syn_tap #(
        .INDEX (6)
    ) u_syn_tap6 (
        .clk        (core_clk),
        .rst_n      (part_rst_n[6]),
        .in_valid   (syn_spine_valid[0]),
        .in_index   (syn_spine_index[0 +: 4]),
        .in_data    (syn_spine_data[0 +: 64]),
        .in_ready   (syn_spine_ready[6]),
        .out_valid  (syn_spine_valid[6]),
        .out_index  (syn_spine_index[24 +: 4]),
        .out_data   (syn_spine_data[384 +: 64]),
        .out_ready  (syn_spine_ready[5]),
        .drop_in    (syn_drop[0]),
        .round_in   (syn_round[0]),
        .drop_out   (syn_drop[6]),
        .round_out  (syn_round[6]),
        .syn_data   (part_syn_data[432 +: 72]),
        .syn_valid  (part_syn_valid[6]),
        .syn_ready  (part_syn_ready[6]),
        .round_held (round_held[6])
    );

    bpd_cor_stage #(
        .INDEX    (6),
        .HEAD     (0),
        .UPSTREAM (8'h9F)
    ) u_cor_stage6 (
        .clk             (core_clk),
        .rst_n           (part_rst_n[6]),
        .in_valid        (cor_spine_valid[0]),
        .in_token        (cor_spine_token[0]),
        .in_last         (cor_spine_last[0]),
        .in_data         (cor_spine_data[0 +: 64]),
        .in_ready        (cor_spine_ready[6]),
        .out_valid       (cor_spine_valid[6]),
        .out_token       (cor_spine_token[6]),
        .out_last        (cor_spine_last[6]),
        .out_data        (cor_spine_data[384 +: 64]),
        .out_ready       (cor_spine_ready[5]),
        .grant_in_valid  (grant_valid[5]),
        .grant_in_id     (grant_id[15 +: 3]),
        .grant_out_valid (grant_valid[6]),
        .grant_out_id    (grant_id[18 +: 3]),
        .request_in      (request[0 +: 8]),
        .request_out     (request[48 +: 8]),
        .cor_data        (part_cor_data[384 +: 64]),
        .cor_valid       (part_cor_valid[6]),
        .cor_ready       (part_cor_ready[6]),
        .cor_last        (part_cor_last[6])
    );

    bpd_reg_stage #(
        .INDEX    (6),
        .UPSTREAM (8'h00)
    ) u_reg_stage6 (
        .clk             (core_clk),
        .rst_n           (part_rst_n[6]),
        .bus_in_valid    (bus_valid[5]),
        .bus_in_select   (bus_select[15 +: 3]),
        .bus_in_write    (bus_write[5]),
        .bus_in_addr     (bus_addr[30 +: 6]),
        .bus_in_wdata    (bus_wdata[160 +: 32]),
        .bus_out_valid   (bus_valid[6]),
        .bus_out_select  (bus_select[18 +: 3]),
        .bus_out_write   (bus_write[6]),
        .bus_out_addr    (bus_addr[36 +: 6]),
        .bus_out_wdata   (bus_wdata[192 +: 32]),
        .return_a_ack    (1'b0),
        .return_a_rdata  (32'd0),
        .return_a_busy   (8'd0),
        .return_b_ack    (1'b0),
        .return_b_rdata  (32'd0),
        .return_b_busy   (8'd0),
        .return_ack      (return_ack[6]),
        .return_rdata    (return_rdata[192 +: 32]),
        .return_busy     (return_busy[48 +: 8]),
        .reg_valid       (part_reg_valid[6]),
        .reg_write       (part_reg_write[6]),
        .reg_addr        (part_reg_addr[36 +: 6]),
        .reg_wdata       (part_reg_wdata[192 +: 32]),
        .reg_ack         (part_reg_ack[6]),
        .reg_rdata       (part_reg_rdata[192 +: 32]),
        .clk_req         (part_clk_req[6]),
        .request_pending (request_pending[6])
    );

    bpd_partition u_part6 (
        .core_clk   (part_clk[6]),
        .core_rst_n (part_rst_n[6]),
        .code_type  (1'b0),
        .syn_data   (part_syn_data[432 +: 72]),
        .syn_valid  (part_syn_valid[6]),
        .syn_ready  (part_syn_ready[6]),
        .cor_data   (part_cor_data[384 +: 64]),
        .cor_valid  (part_cor_valid[6]),
        .cor_ready  (part_cor_ready[6]),
        .cor_last   (part_cor_last[6]),
        .reg_valid  (part_reg_valid[6]),
        .reg_write  (part_reg_write[6]),
        .reg_addr   (part_reg_addr[36 +: 6]),
        .reg_wdata  (part_reg_wdata[192 +: 32]),
        .reg_ack    (part_reg_ack[6]),
        .reg_rdata  (part_reg_rdata[192 +: 32]),
        .clk_req    (part_clk_req[6]),
        .scan_en    (scan_en),
        .scan_in    (7'd0),
        .scan_out   (part_scan_out[42 +: 7])
    );

    // partition 5
    bpd_root_gate u_root_gate5 (
        .clk             (core_clk),
        .scan_en         (scan_en),
        .rst_in_n        (core_rst_core_n),
        .rst_out_n       (part_rst_n[5]),
        .clk_req         (part_clk_req[5]),
        .round_held      (round_held[5]),
        .request_pending (request_pending[5]),
        .gated_clk       (part_clk[5])
    );

    bpd_syn_tap #(
        .INDEX (5)
    ) u_syn_tap5 (
        .clk        (core_clk),
        .rst_n      (part_rst_n[5]),
        .in_valid   (syn_spine_valid[6]),
        .in_index   (syn_spine_index[24 +: 4]),
        .in_data    (syn_spine_data[384 +: 64]),
        .in_ready   (syn_spine_ready[5]),
        .out_valid  (syn_spine_valid[5]),
        .out_index  (syn_spine_index[20 +: 4]),
        .out_data   (syn_spine_data[320 +: 64]),
        .out_ready  (1'b1),
        .drop_in    (syn_drop[6]),
        .round_in   (syn_round[6]),
        .drop_out   (syn_drop[5]),
        .round_out  (syn_round[5]),
        .syn_data   (part_syn_data[360 +: 72]),
        .syn_valid  (part_syn_valid[5]),
        .syn_ready  (part_syn_ready[5]),
        .round_held (round_held[5])
    );

    bpd_cor_stage #(
        .INDEX    (5),
        .HEAD     (0),
        .UPSTREAM (8'hDF)
    ) u_cor_stage5 (
        .clk             (core_clk),
        .rst_n           (part_rst_n[5]),
        .in_valid        (cor_spine_valid[6]),
        .in_token        (cor_spine_token[6]),
        .in_last         (cor_spine_last[6]),
        .in_data         (cor_spine_data[384 +: 64]),
        .in_ready        (cor_spine_ready[5]),
        .out_valid       (cor_spine_valid[5]),
        .out_token       (cor_spine_token[5]),
        .out_last        (cor_spine_last[5]),
        .out_data        (cor_spine_data[320 +: 64]),
        .out_ready       (merger_ready),
        .grant_in_valid  (merger_grant_valid),
        .grant_in_id     (merger_grant_id),
        .grant_out_valid (grant_valid[5]),
        .grant_out_id    (grant_id[15 +: 3]),
        .request_in      (request[48 +: 8]),
        .request_out     (request[40 +: 8]),
        .cor_data        (part_cor_data[320 +: 64]),
        .cor_valid       (part_cor_valid[5]),
        .cor_ready       (part_cor_ready[5]),
        .cor_last        (part_cor_last[5])
    );

    bpd_reg_stage #(
        .INDEX    (5),
        .UPSTREAM (8'hDF)
    ) u_reg_stage5 (
        .clk             (core_clk),
        .rst_n           (part_rst_n[5]),
        .bus_in_valid    (ctrl_bus_valid),
        .bus_in_select   (ctrl_bus_select),
        .bus_in_write    (ctrl_bus_write),
        .bus_in_addr     (ctrl_bus_addr),
        .bus_in_wdata    (ctrl_bus_wdata),
        .bus_out_valid   (bus_valid[5]),
        .bus_out_select  (bus_select[15 +: 3]),
        .bus_out_write   (bus_write[5]),
        .bus_out_addr    (bus_addr[30 +: 6]),
        .bus_out_wdata   (bus_wdata[160 +: 32]),
        .return_a_ack    (return_ack[0]),
        .return_a_rdata  (return_rdata[0 +: 32]),
        .return_a_busy   (return_busy[0 +: 8]),
        .return_b_ack    (return_ack[6]),
        .return_b_rdata  (return_rdata[192 +: 32]),
        .return_b_busy   (return_busy[48 +: 8]),
        .return_ack      (return_ack[5]),
        .return_rdata    (return_rdata[160 +: 32]),
        .return_busy     (return_busy[40 +: 8]),
        .reg_valid       (part_reg_valid[5]),
        .reg_write       (part_reg_write[5]),
        .reg_addr        (part_reg_addr[30 +: 6]),
        .reg_wdata       (part_reg_wdata[160 +: 32]),
        .reg_ack         (part_reg_ack[5]),
        .reg_rdata       (part_reg_rdata[160 +: 32]),
        .clk_req         (part_clk_req[5]),
        .request_pending (request_pending[5])
    );

    bpd_partition u_part5 (
        .core_clk   (part_clk[5]),
        .core_rst_n (part_rst_n[5]),
        .code_type  (1'b1),
        .syn_data   (part_syn_data[360 +: 72]),
        .syn_valid  (part_syn_valid[5]),
        .syn_ready  (part_syn_ready[5]),
        .cor_data   (part_cor_data[320 +: 64]),
        .cor_valid  (part_cor_valid[5]),
        .cor_ready  (part_cor_ready[5]),
        .cor_last   (part_cor_last[5]),
        .reg_valid  (part_reg_valid[5]),
        .reg_write  (part_reg_write[5]),
        .reg_addr   (part_reg_addr[30 +: 6]),
        .reg_wdata  (part_reg_wdata[160 +: 32]),
        .reg_ack    (part_reg_ack[5]),
        .reg_rdata  (part_reg_rdata[160 +: 32]),
        .clk_req    (part_clk_req[5]),
        .scan_en    (scan_en),
        .scan_in    (7'd0),
        .scan_out   (part_scan_out[35 +: 7])
    );

    // Scan chains are inserted after synthesis.
    assign scan_out = 8'd0;

    // ends of the spines
    wire unused_ends = &{1'b0, scan_in, part_scan_out,
                         syn_spine_valid[5], syn_spine_index[23:20], syn_spine_data[383:320],
                         cor_spine_ready[4], grant_valid[4], grant_id[14:12],
                         bus_valid[7:6], bus_valid[4], bus_select[23:18], bus_select[14:12],
                         bus_write[7:6], bus_write[4], bus_addr[47:36], bus_addr[29:24],
                         bus_wdata[255:192], bus_wdata[159:128]};

endmodule
