// Decoder partition

module bpd_partition (
    input  wire        core_clk,
    input  wire        core_rst_n,
    input  wire        code_type,

    input  wire [71:0] syn_data,
    input  wire        syn_valid,
    output wire        syn_ready,

    output wire [63:0] cor_data,
    output wire        cor_valid,
    input  wire        cor_ready,
    output wire        cor_last,

    input  wire        reg_valid,
    input  wire        reg_write,
    input  wire [5:0]  reg_addr,
    input  wire [31:0] reg_wdata,
    output reg         reg_ack,
    output reg  [31:0] reg_rdata,

    output reg         clk_req,

    input  wire        scan_en,
    input  wire [6:0]  scan_in,
    output wire [6:0]  scan_out
);

    wire clk = core_clk;
    wire rst_n = core_rst_n;

    // code type is a static strap; the flop keeps the port out of the lane paths
    reg code_type_q;

    always @(posedge clk) begin
        code_type_q <= code_type;
    end

    // register request capture
    reg        req_valid;
    reg        req_write;
    reg [5:0]  req_addr;
    reg [31:0] req_wdata;

    always @(posedge clk) begin
        if (!rst_n) begin
            req_valid <= 1'b0;
        end else begin
            req_valid <= reg_valid;
        end
    end

    always @(posedge clk) begin
        if (reg_valid) begin
            req_write <= reg_write;
            req_addr <= reg_addr;
            req_wdata <= reg_wdata;
        end
    end

    // register block
    wire        resp_valid;
    wire [31:0] resp_rdata;
    wire        cfg_enable;
    wire [7:0]  cfg_lambda_d;
    wire [7:0]  cfg_lambda_m;
    wire [2:0]  cfg_offset;
    wire [4:0]  cfg_cap;
    wire [4:0]  cfg_leg_length;
    wire [3:0]  cfg_solutions;
    wire [4:0]  cfg_strength0;
    wire [4:0]  cfg_base;
    wire [3:0]  cfg_mask;
    wire [15:0] cfg_seed;

    wire        result_ready;
    wire [19:0] result_weight;
    wire [4:0]  iterations_used;
    wire [3:0]  solutions_found;
    wire [15:0] window_cycles;
    wire        iter_strobe;
    wire [7:0]  iter_cycles;
    wire        window_active;
    wire [1:0]  buffered;

    bpd_regs u_regs (
        .clk               (clk),
        .rst_n             (rst_n),
        .req_valid         (req_valid),
        .req_write         (req_write),
        .req_addr          (req_addr),
        .req_wdata         (req_wdata),
        .resp_valid        (resp_valid),
        .resp_rdata        (resp_rdata),
        .cfg_enable        (cfg_enable),
        .cfg_lambda_d      (cfg_lambda_d),
        .cfg_lambda_m      (cfg_lambda_m),
        .cfg_offset        (cfg_offset),
        .cfg_cap           (cfg_cap),
        .cfg_leg_length    (cfg_leg_length),
        .cfg_solutions     (cfg_solutions),
        .cfg_strength0     (cfg_strength0),
        .cfg_base          (cfg_base),
        .cfg_mask          (cfg_mask),
        .cfg_seed          (cfg_seed),
        .result_strobe     (result_ready),
        .result_iterations (iterations_used),
        .result_cycles     (window_cycles),
        .result_solutions  (solutions_found),
        .result_solved     (solutions_found != 4'd0),
        .result_weight     (result_weight),
        .iter_strobe       (iter_strobe),
        .iter_cycles       (iter_cycles),
        .state_running     (window_active),
        .state_buffered    (buffered)
    );

    // acknowledge two edges after the capturing edge
    always @(posedge clk) begin
        if (!rst_n) begin
            reg_ack <= 1'b0;
            reg_rdata <= 32'd0;
        end else begin
            reg_ack <= resp_valid;
            reg_rdata <= resp_rdata;
        end
    end

    // unit clock gates
    wire store_enable;
    wire store_clk;
    wire pipe_clk;
    reg  pipe_enable;
    wire row_valid;
    wire issue_valid;
    wire decoder_busy;

    always @(posedge clk) begin
        if (!rst_n) begin
            pipe_enable <= 1'b1;
        end else begin
            pipe_enable <= row_valid | issue_valid | decoder_busy;
        end
    end

    bpd_clock_gate u_pipe_gate (
        .clk         (clk),
        .enable      (pipe_enable),
        .test_enable (scan_en),
        .gated_clk   (pipe_clk)
    );

    bpd_clock_gate u_store_gate (
        .clk         (clk),
        .enable      (store_enable),
        .test_enable (scan_en),
        .gated_clk   (store_clk)
    );

    // loader
    wire        window_start;
    wire        loader_ready;
    wire        loader_pending;
    wire [71:0] fold_bits;
    wire        window_skip;

    // a skipped window folds with no committed measurement
    wire        loader_fold = result_ready | window_skip;
    wire [71:0] loader_fold_bits = fold_bits & {72{~window_skip}};
    wire [2:0]  row_round;
    wire [3:0]  row_col;
    wire [5:0]  issue_det;

    bpd_loader u_loader (
        .clk          (clk),
        .store_clk    (store_clk),
        .rst_n        (rst_n),
        .syn_data     (syn_data),
        .syn_valid    (syn_valid),
        .syn_ready    (syn_ready),
        .store_enable (store_enable),
        .window_start (window_start),
        .fold         (loader_fold),
        .fold_bits    (loader_fold_bits),
        .window_ready (loader_ready),
        .buffered     (buffered),
        .pending      (loader_pending),
        .row_valid    (row_valid),
        .row_round    (row_round),
        .row_col      (row_col),
        .issue_det    (issue_det)
    );

    // relay controller
    wire        can_start;
    wire        window0;
    wire [2:0]  win_offset;
    wire [7:0]  win_lambda_d;
    wire [7:0]  win_lambda_m;
    wire [4:0]  win_strength0;
    wire [4:0]  win_base;
    wire [3:0]  win_mask;
    wire [6:0]  issue_row;
    wire        issue_first;
    wire        issue_test_only;
    wire        issue_window0;
    wire        issue_parity;
    wire [1:0]  leg_uniform;
    wire [15:0] leg_seed0;
    wire [15:0] leg_seed1;
    wire        test_valid;
    wire        test_unsat;
    wire        post_write;
    wire        post_write_parity;
    wire        decide;
    wire        decide_parity;
    wire        decide_better;
    wire        decide_stop;
    wire        decide_use_test;
    wire        test_lower;
    wire [15:0] window_number;

    bpd_relay u_relay (
        .clk               (clk),
        .rst_n             (rst_n),
        .cfg_enable        (cfg_enable),
        .cfg_lambda_d      (cfg_lambda_d),
        .cfg_lambda_m      (cfg_lambda_m),
        .cfg_offset        (cfg_offset),
        .cfg_cap           (cfg_cap),
        .cfg_leg_length    (cfg_leg_length),
        .cfg_solutions     (cfg_solutions),
        .cfg_strength0     (cfg_strength0),
        .cfg_base          (cfg_base),
        .cfg_mask          (cfg_mask),
        .cfg_seed          (cfg_seed),
        .loader_ready      (loader_ready),
        .pipe_idle         (~decoder_busy & ~pipe_enable),
        .window_start      (window_start),
        .window_active     (window_active),
        .can_start         (can_start),
        .window_skip       (window_skip),
        .window0           (window0),
        .win_offset        (win_offset),
        .win_lambda_d      (win_lambda_d),
        .win_lambda_m      (win_lambda_m),
        .win_strength0     (win_strength0),
        .win_base          (win_base),
        .win_mask          (win_mask),
        .row_valid         (row_valid),
        .row_round         (row_round),
        .row_col           (row_col),
        .issue_valid       (issue_valid),
        .issue_row         (issue_row),
        .issue_first       (issue_first),
        .issue_test_only   (issue_test_only),
        .issue_window0     (issue_window0),
        .issue_parity      (issue_parity),
        .leg_uniform       (leg_uniform),
        .leg_seed0         (leg_seed0),
        .leg_seed1         (leg_seed1),
        .test_valid        (test_valid),
        .test_unsat        (test_unsat),
        .post_write        (post_write),
        .post_write_parity (post_write_parity),
        .decide            (decide),
        .decide_parity     (decide_parity),
        .decide_better     (decide_better),
        .decide_stop       (decide_stop),
        .decide_use_test   (decide_use_test),
        .test_lower        (test_lower),
        .result_ready      (result_ready),
        .window_number     (window_number),
        .iterations_used   (iterations_used),
        .solutions_found   (solutions_found),
        .window_cycles     (window_cycles),
        .iter_strobe       (iter_strobe),
        .iter_cycles       (iter_cycles)
    );

    // decoder
    wire       done_l_valid;
    wire [2:0] done_l_round;
    wire [3:0] done_l_col;
    wire [5:0] done_l_dec;
    wire       done_l_parity;
    wire       done_r_valid;
    wire [2:0] done_r_round;
    wire [3:0] done_r_col;
    wire [5:0] done_r_dec;
    wire       done_r_parity;
    wire       done_m_valid;
    wire [2:0] done_m_round;
    wire [3:0] done_m_col;
    wire [5:0] done_m_dec;
    wire       done_m_parity;
    wire       done_x_valid;
    wire [2:0] done_x_round;
    wire [3:0] done_x_col;
    wire [5:0] done_x_dec;
    wire       done_x_parity;

    bpd_decoder u_decoder (
        .clk               (pipe_clk),
        .rst_n             (rst_n),
        .code_type         (code_type_q),
        .cfg_offset        (win_offset),
        .cfg_lambda_d      (win_lambda_d),
        .cfg_lambda_m      (win_lambda_m),
        .cfg_strength0     (win_strength0),
        .cfg_base          (win_base),
        .cfg_mask          (win_mask),
        .issue_valid       (issue_valid),
        .issue_row         (issue_row),
        .issue_first       (issue_first),
        .issue_test_only   (issue_test_only),
        .issue_window0     (issue_window0),
        .issue_parity      (issue_parity),
        .issue_det         (issue_det),
        .leg_uniform       (leg_uniform),
        .leg_seed0         (leg_seed0),
        .leg_seed1         (leg_seed1),
        .test_valid        (test_valid),
        .test_unsat        (test_unsat),
        .done_l_valid      (done_l_valid),
        .done_l_round      (done_l_round),
        .done_l_col        (done_l_col),
        .done_l_dec        (done_l_dec),
        .done_l_parity     (done_l_parity),
        .done_r_valid      (done_r_valid),
        .done_r_round      (done_r_round),
        .done_r_col        (done_r_col),
        .done_r_dec        (done_r_dec),
        .done_r_parity     (done_r_parity),
        .done_m_valid      (done_m_valid),
        .done_m_round      (done_m_round),
        .done_m_col        (done_m_col),
        .done_m_dec        (done_m_dec),
        .done_m_parity     (done_m_parity),
        .done_x_valid      (done_x_valid),
        .done_x_round      (done_x_round),
        .done_x_col        (done_x_col),
        .done_x_dec        (done_x_dec),
        .done_x_parity     (done_x_parity),
        .post_write        (post_write),
        .post_write_parity (post_write_parity),
        .busy              (decoder_busy)
    );

    // candidates and correction packet
    wire candidates_busy;

    bpd_candidates u_candidates (
        .clk             (clk),
        .rst_n           (rst_n),
        .window_start    (window_start),
        .window0         (window0),
        .lambda_d        (win_lambda_d),
        .lambda_m        (win_lambda_m),
        .done_l_valid    (done_l_valid),
        .done_l_round    (done_l_round),
        .done_l_col      (done_l_col),
        .done_l_dec      (done_l_dec),
        .done_l_parity   (done_l_parity),
        .done_r_valid    (done_r_valid),
        .done_r_round    (done_r_round),
        .done_r_col      (done_r_col),
        .done_r_dec      (done_r_dec),
        .done_r_parity   (done_r_parity),
        .done_m_valid    (done_m_valid),
        .done_m_round    (done_m_round),
        .done_m_col      (done_m_col),
        .done_m_dec      (done_m_dec),
        .done_m_parity   (done_m_parity),
        .done_x_valid    (done_x_valid),
        .done_x_dec      (done_x_dec),
        .done_x_parity   (done_x_parity),
        .decide          (decide),
        .decide_parity   (decide_parity),
        .decide_better   (decide_better),
        .decide_stop     (decide_stop),
        .decide_use_test (decide_use_test),
        .test_lower      (test_lower),
        .window_number   (window_number),
        .iterations_used (iterations_used),
        .solutions_found (solutions_found),
        .result_ready    (result_ready),
        .fold_bits       (fold_bits),
        .result_weight   (result_weight),
        .busy            (candidates_busy),
        .cor_data        (cor_data),
        .cor_valid       (cor_valid),
        .cor_ready       (cor_ready),
        .cor_last        (cor_last)
    );

    // clock request for the next edge
    wire clk_wanted = (syn_valid & syn_ready) | loader_pending
                    | reg_valid | req_valid | resp_valid
                    | cor_valid | window_active | can_start | candidates_busy
                    | decoder_busy | pipe_enable;

    always @(posedge clk) begin
        if (!rst_n) begin
            clk_req <= 1'b0;
        end else begin
            clk_req <= clk_wanted;
        end
    end

    // scan chains are stitched after placement
    assign scan_out = 7'd0;

    wire unused_ports = &{1'b0, scan_in, done_x_round, done_x_col};

endmodule
