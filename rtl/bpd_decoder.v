// Partition decoder: banks, check lanes and variable units

module bpd_decoder (
    input  wire        clk,
    input  wire        rst_n,

    // window configuration
    input  wire        code_type,
    input  wire [2:0]  cfg_offset,
    input  wire [7:0]  cfg_lambda_d,
    input  wire [7:0]  cfg_lambda_m,
    input  wire [4:0]  cfg_strength0,
    input  wire [4:0]  cfg_base,
    input  wire [3:0]  cfg_mask,

    // row issue
    input  wire        issue_valid,
    input  wire [6:0]  issue_row,
    input  wire        issue_first,
    input  wire        issue_test_only,
    input  wire        issue_window0,
    input  wire        issue_parity,
    input  wire [5:0]  issue_det,

    // strengths per iteration parity
    input  wire [1:0]  leg_uniform,
    input  wire [15:0] leg_seed0,
    input  wire [15:0] leg_seed1,

    // satisfying test, in issue order
    output wire        test_valid,
    output wire        test_unsat,

    // columns through V1
    output wire        done_l_valid,
    output wire [2:0]  done_l_round,
    output wire [3:0]  done_l_col,
    output wire [5:0]  done_l_dec,
    output wire        done_l_parity,
    output wire        done_r_valid,
    output wire [2:0]  done_r_round,
    output wire [3:0]  done_r_col,
    output wire [5:0]  done_r_dec,
    output wire        done_r_parity,
    output wire        done_m_valid,
    output wire [2:0]  done_m_round,
    output wire [3:0]  done_m_col,
    output wire [5:0]  done_m_dec,
    output wire        done_m_parity,
    output wire        done_x_valid,
    output wire [2:0]  done_x_round,
    output wire [3:0]  done_x_col,
    output wire [5:0]  done_x_dec,
    output wire        done_x_parity,

    output wire        post_write,
    output wire        post_write_parity,
    output wire        busy
);

    localparam integer CHECK_LANES = 6;

    // edge table, A1 to B3, edge k in bits 4k+3:4k
    localparam [23:0] OFFSET_X = {4'd2, 4'd1, 4'd0, 4'd0, 4'd0, 4'd3};
    localparam [23:0] OFFSET_Z = {4'd0, 4'd0, 4'd9, 4'd10, 4'd11, 4'd0};
    localparam [23:0] ROTATE_X = {4'd0, 4'd0, 4'd3, 4'd2, 4'd1, 4'd0};
    localparam [23:0] ROTATE_Z = {4'd4, 4'd5, 4'd0, 4'd0, 4'd0, 4'd3};

    // first variable index of each column kind
    localparam [10:0] BASE_LEFT = 11'd0;
    localparam [10:0] BASE_RIGHT = 11'd72;
    localparam [10:0] BASE_MEAS = 11'd144;
    localparam [10:0] BASE_ROUND5 = 11'd1224;
    localparam [10:0] BASE_MINUS1 = 11'd1296;

    function integer edge_field;
        input [23:0]  table_bits;
        input integer edge_index;
        begin
            edge_field = {28'd0, table_bits[4*edge_index +: 4]};
        end
    endfunction

    function [6:0] times12;
        input [2:0] round;
        begin
            times12 = {1'b0, round, 3'd0} + {2'd0, round, 2'd0};
        end
    endfunction

    function [2:0] row_round;
        input [6:0] row;
        begin
            if (row >= 7'd60) begin
                row_round = 3'd5;
            end else if (row >= 7'd48) begin
                row_round = 3'd4;
            end else if (row >= 7'd36) begin
                row_round = 3'd3;
            end else if (row >= 7'd24) begin
                row_round = 3'd2;
            end else if (row >= 7'd12) begin
                row_round = 3'd1;
            end else begin
                row_round = 3'd0;
            end
        end
    endfunction

    // row - 12 round, modulo 16
    function [3:0] row_index;
        input [3:0] row_low;
        input [1:0] round_low;
        begin
            row_index = row_low - ({round_low[0], 3'd0} + {round_low, 2'd0});
        end
    endfunction

    // bank row of column col read by an edge of row offset off
    function [6:0] bank_row;
        input [2:0] round;
        input [3:0] col;
        input [3:0] off;
        reg   [4:0] shifted;
        begin
            shifted = {1'b0, col} + 5'd12 - {1'b0, off};
            if (shifted >= 5'd12) begin
                shifted = shifted - 5'd12;
            end
            bank_row = times12(round) + {3'd0, shifted[3:0]};
        end
    endfunction

    function [10:0] column_base;
        input [10:0] first;
        input [2:0]  round;
        input [3:0]  col;
        begin
            column_base = first + ({8'd0, round} * 11'd216) + ({7'd0, col} * 11'd6);
        end
    endfunction

    // Message of edge e from a compressed lane word, in ones' complement: a
    // negative message is held as its magnitude inverted, and every sum adds
    // the sign bit back as a carry.
    function [5:0] message_value;
        input [20:0] message;
        input [2:0]  edge_index;
        reg   [4:0]  magnitude;
        reg          negative;
        begin
            magnitude = (message[12:10] == edge_index) ? message[9:5] : message[4:0];
            negative = message[13 + edge_index];
            message_value = {negative, magnitude ^ {5{negative}}};
        end
    endfunction

    genvar j;
    genvar k;
    genvar q;

    // IS: read addresses

    wire [2:0] is_round = row_round(issue_row);
    wire [3:0] is_index = row_index(issue_row[3:0], is_round[1:0]);

    wire read_post = issue_valid & ~issue_first;
    wire read_m0 = read_post & (issue_row < 7'd60);
    wire read_m1 = read_post & ((issue_row >= 7'd12) | issue_window0);
    wire read_message = read_post & ~issue_test_only;

    wire [7:0]   post_ren = {read_m1, read_m0, {6{read_post}}};
    wire [511:0] post_rdata;
    wire [7:0]   post_wen;
    wire [55:0]  post_waddr;
    wire [511:0] post_wdata;

    wire [191:0] message_rdata;
    wire [191:0] message_wdata;

    reg        rd_valid;
    reg        rd_first;
    reg        rd_test_only;
    reg        rd_window0;
    reg        rd_parity;
    reg [5:0]  rd_det;
    reg [2:0]  rd_round;
    reg [3:0]  rd_index;
    reg [6:0]  rd_row;

    always @(posedge clk) begin
        if (!rst_n) begin
            rd_valid <= 1'b0;
        end else begin
            rd_valid <= issue_valid;
        end
    end

    always @(posedge clk) begin
        rd_first <= issue_first;
        rd_test_only <= issue_test_only;
        rd_window0 <= issue_window0;
        rd_parity <= issue_parity;
        rd_det <= issue_det;
        rd_round <= is_round;
        rd_index <= is_index;
        rd_row <= issue_row;
    end

    // RD: bank words to the lanes

    reg  [719:0] round5;
    wire [59:0]  round5_entry [0:15];

    generate
        for (k = 0; k < 16; k = k + 1) begin : g_round5_read
            if (k < 12) begin : g_entry
                assign round5_entry[k] = round5[60*k +: 60];
            end else begin : g_none
                assign round5_entry[k] = 60'd0;
            end
        end
    endgenerate

    // rows 60 to 71 read M0 from the round-5 array
    wire [59:0] m0_word = (rd_round == 3'd5) ? round5_entry[rd_index] : post_rdata[64*6 +: 60];
    wire [59:0] m1_word = post_rdata[64*7 +: 60];
    wire [479:0] read_words = {m1_word, m0_word, post_rdata[64*5 +: 60], post_rdata[64*4 +: 60],
                               post_rdata[64*3 +: 60], post_rdata[64*2 +: 60], post_rdata[64*1 +: 60],
                               post_rdata[0 +: 60]};

    // iteration 1 takes the priors with decision 0 in place of the banks
    wire [479:0] post_words;

    generate
        for (k = 0; k < 8; k = k + 1) begin : g_prior
            wire [7:0] prior;

            if (k < 6) begin : g_data
                assign prior = cfg_lambda_d;
            end else begin : g_meas
                assign prior = cfg_lambda_m;
            end

            for (j = 0; j < 6; j = j + 1) begin : g_element
                assign post_words[60*k + 10*j +: 10] = rd_first ? {2'b00, prior} : read_words[60*k + 10*j +: 10];
            end
        end
    endgenerate

    wire [359:0] lane_view;

    generate
        for (k = 0; k < 6; k = k + 1) begin : g_read_rotate
            bpd_rotate #(
                .WIDTH   (10),
                .ROT_X   (edge_field(ROTATE_X, k)),
                .ROT_Z   (edge_field(ROTATE_Z, k)),
                .INVERSE (0)
            ) u_rotate (
                .code_type (code_type),
                .word_in   (post_words[60*k +: 60]),
                .word_out  (lane_view[60*k +: 60])
            );
        end
    endgenerate

    // B of every bank word in column order
    wire [431:0] rd_post_b;

    generate
        for (k = 0; k < 8; k = k + 1) begin : g_post_b
            for (j = 0; j < 6; j = j + 1) begin : g_element
                assign rd_post_b[54*k + 9*j +: 9] = post_words[60*k + 10*j +: 9];
            end
        end
    endgenerate

    wire rd_m1_present = (rd_round != 3'd0) | rd_window0;

    // spare bank bits, written 0
    wire unused_post_bits = &{1'b0, post_rdata[63:60], post_rdata[127:124], post_rdata[191:188], post_rdata[255:252],
                                post_rdata[319:316], post_rdata[383:380], post_rdata[447:444], post_rdata[511:508]};
    wire unused_message_bits = &{1'b0, message_rdata[31:21], message_rdata[63:53], message_rdata[95:85],
                                   message_rdata[127:117], message_rdata[159:149], message_rdata[191:181]};

    wire [CHECK_LANES-1:0]    lane_unsat;
    wire [21*CHECK_LANES-1:0] lane_new;
    wire [48*CHECK_LANES-1:0] lane_old;

    generate
        for (j = 0; j < CHECK_LANES; j = j + 1) begin : g_lane
            wire [79:0] lane_post;

            for (k = 0; k < 6; k = k + 1) begin : g_data_edge
                assign lane_post[10*k +: 10] = lane_view[60*k + 10*j +: 10];
            end
            assign lane_post[60 +: 10] = post_words[360 + 10*j +: 10];
            assign lane_post[70 +: 10] = post_words[420 + 10*j +: 10];

            bpd_lane u_lane (
                .clk           (clk),
                .rd_post       (lane_post),
                .rd_message    (message_rdata[64*(j/2) + 32*(j%2) +: 21]),
                .rd_first      (rd_first),
                .rd_m1_present (rd_m1_present),
                .rd_det        (rd_det[j]),
                .offset        (cfg_offset),
                .rd_old        (lane_old[48*j +: 48]),
                .mn_unsat      (lane_unsat[j]),
                .ac_new        (lane_new[21*j +: 21])
            );
        end
    endgenerate

    // Old message sums are taken here in RD, where the lanes have the old
    // messages, and leave only B - old sum (the memory term) to carry to AC.
    wire [215:0] bank_old;

    generate
        for (k = 0; k < 6; k = k + 1) begin : g_old_rotate
            wire [35:0] by_lane;

            for (j = 0; j < CHECK_LANES; j = j + 1) begin : g_lane
                assign by_lane[6*j +: 6] = lane_old[48*j + 6*k +: 6];
            end

            bpd_rotate #(
                .WIDTH   (6),
                .ROT_X   (edge_field(ROTATE_X, k)),
                .ROT_Z   (edge_field(ROTATE_Z, k)),
                .INVERSE (1)
            ) u_rotate (
                .code_type (code_type),
                .word_in   (by_lane),
                .word_out  (bank_old[36*k +: 36])
            );
        end
    endgenerate

    wire [431:0] rd_memory;
    wire [2:0]   left_old_done;
    wire [11:0]  left_old_col;
    wire [143:0] left_old_sum;
    wire [2:0]   right_old_done;
    wire [11:0]  right_old_col;
    wire [143:0] right_old_sum;

    bpd_partials #(
        .OFFSETS_X (OFFSET_X[11:0]),
        .OFFSETS_Z (OFFSET_Z[11:0])
    ) u_old_sums_l (
        .clk         (clk),
        .code_type   (code_type),
        .row_valid   (rd_valid),
        .row_index   (rd_index),
        .messages    (bank_old[0 +: 108]),
        .post_b      (rd_post_b[0 +: 162]),
        .done_valid  (left_old_done),
        .done_col    (left_old_col),
        .done_sum    (left_old_sum),
        .done_memory (rd_memory[0 +: 162])
    );

    bpd_partials #(
        .OFFSETS_X (OFFSET_X[23:12]),
        .OFFSETS_Z (OFFSET_Z[23:12])
    ) u_old_sums_r (
        .clk         (clk),
        .code_type   (code_type),
        .row_valid   (rd_valid),
        .row_index   (rd_index),
        .messages    (bank_old[108 +: 108]),
        .post_b      (rd_post_b[162 +: 162]),
        .done_valid  (right_old_done),
        .done_col    (right_old_col),
        .done_sum    (right_old_sum),
        .done_memory (rd_memory[162 +: 162])
    );

    // M0 old messages wait 12 rows for the M1 read, in consecutive cycles as the rows come
    wire [35:0]  m0_old;
    wire [35:0]  m1_old;
    reg  [431:0] old_line;

    generate
        for (j = 0; j < CHECK_LANES; j = j + 1) begin : g_meas_old
            assign m0_old[6*j +: 6] = lane_old[48*j + 36 +: 6];
            assign m1_old[6*j +: 6] = lane_old[48*j + 42 +: 6];
        end
    endgenerate

    always @(posedge clk) begin
        old_line <= {old_line[395:0], m0_old};
    end

    // memory terms of m(r-1), and of round 5 or m(-1)
    wire        rd_round5 = (rd_round == 3'd5);
    wire [53:0] meas_post_b = rd_post_b[54*7 +: 54];
    wire [53:0] extra_post_b = rd_round5 ? rd_post_b[54*6 +: 54] : rd_post_b[54*7 +: 54];

    generate
        for (j = 0; j < 6; j = j + 1) begin : g_meas_memory
            wire [5:0] early = old_line[396 + 6*j +: 6];
            wire [5:0] late = m1_old[6*j +: 6];
            wire [5:0] single = rd_round5 ? m0_old[6*j +: 6] : m1_old[6*j +: 6];

            assign rd_memory[324 + 9*j +: 9] = meas_post_b[9*j +: 9] - {{3{early[5]}}, early} - {{3{late[5]}}, late}
                                             - {8'd0, early[5]} - {8'd0, late[5]};
            assign rd_memory[378 + 9*j +: 9] = extra_post_b[9*j +: 9] - {{3{single[5]}}, single} - {8'd0, single[5]};
        end
    endgenerate

    // MN and MS: row state beside the lanes

    reg         mn_test_valid;
    reg         mn_valid;
    reg         ms_valid;
    reg         ac_valid;
    reg [431:0] mn_memory;
    reg [431:0] ms_memory;
    reg [431:0] ac_memory;
    reg [2:0]   mn_round;
    reg [2:0]   ms_round;
    reg [2:0]   ac_round;
    reg [3:0]   mn_index;
    reg [3:0]   ms_index;
    reg [3:0]   ac_index;
    reg [6:0]   mn_row;
    reg [6:0]   ms_row;
    reg [6:0]   ac_row;
    reg         mn_window0;
    reg         ms_window0;
    reg         ac_window0;
    reg         mn_parity;
    reg         ms_parity;
    reg         ac_parity;

    // a read-only row stops after its test
    always @(posedge clk) begin
        if (!rst_n) begin
            mn_test_valid <= 1'b0;
            mn_valid <= 1'b0;
            ms_valid <= 1'b0;
            ac_valid <= 1'b0;
        end else begin
            mn_test_valid <= rd_valid;
            mn_valid <= rd_valid & ~rd_test_only;
            ms_valid <= mn_valid;
            ac_valid <= ms_valid;
        end
    end

    always @(posedge clk) begin
        mn_memory <= rd_memory;
        ms_memory <= mn_memory;
        ac_memory <= ms_memory;
        mn_round <= rd_round;
        ms_round <= mn_round;
        ac_round <= ms_round;
        mn_index <= rd_index;
        ms_index <= mn_index;
        ac_index <= ms_index;
        mn_row <= rd_row;
        ms_row <= mn_row;
        ac_row <= ms_row;
        mn_window0 <= rd_window0;
        ms_window0 <= mn_window0;
        ac_window0 <= ms_window0;
        mn_parity <= rd_parity;
        ms_parity <= mn_parity;
        ac_parity <= ms_parity;
    end

    assign test_valid = mn_test_valid;
    assign test_unsat = mn_test_valid & (|lane_unsat);

    // AC: messages to the banks, inverse rotation, partial sums

    generate
        for (q = 0; q < 3; q = q + 1) begin : g_message_write
            assign message_wdata[64*q +: 64] = {11'd0, lane_new[21*(2*q+1) +: 21], 11'd0, lane_new[21*(2*q) +: 21]};
        end
    endgenerate

    // new message of lane j, edge k at 48j + 6k
    wire [48*CHECK_LANES-1:0] lane_values;

    generate
        for (j = 0; j < CHECK_LANES; j = j + 1) begin : g_values
            for (k = 0; k < 8; k = k + 1) begin : g_edge
                localparam [2:0] EDGE = k;
                assign lane_values[48*j + 6*k +: 6] = message_value(lane_new[21*j +: 21], EDGE);
            end
        end
    endgenerate

    // data edges back to column order
    wire [215:0] bank_new;

    generate
        for (k = 0; k < 6; k = k + 1) begin : g_new_rotate
            wire [35:0] by_lane;

            for (j = 0; j < CHECK_LANES; j = j + 1) begin : g_lane
                assign by_lane[6*j +: 6] = lane_values[48*j + 6*k +: 6];
            end

            bpd_rotate #(
                .WIDTH   (6),
                .ROT_X   (edge_field(ROTATE_X, k)),
                .ROT_Z   (edge_field(ROTATE_Z, k)),
                .INVERSE (1)
            ) u_rotate (
                .code_type (code_type),
                .word_in   (by_lane),
                .word_out  (bank_new[36*k +: 36])
            );
        end
    endgenerate

    wire [2:0]   left_done;
    wire [11:0]  left_col;
    wire [143:0] left_sum_new;
    wire [2:0]   right_done;
    wire [11:0]  right_col;
    wire [143:0] right_sum_new;
    wire [323:0] new_memory;

    bpd_partials #(
        .OFFSETS_X (OFFSET_X[11:0]),
        .OFFSETS_Z (OFFSET_Z[11:0])
    ) u_new_sums_l (
        .clk         (clk),
        .code_type   (code_type),
        .row_valid   (ac_valid),
        .row_index   (ac_index),
        .messages    (bank_new[0 +: 108]),
        .post_b      (162'd0),
        .done_valid  (left_done),
        .done_col    (left_col),
        .done_sum    (left_sum_new),
        .done_memory (new_memory[0 +: 162])
    );

    bpd_partials #(
        .OFFSETS_X (OFFSET_X[23:12]),
        .OFFSETS_Z (OFFSET_Z[23:12])
    ) u_new_sums_r (
        .clk         (clk),
        .code_type   (code_type),
        .row_valid   (ac_valid),
        .row_index   (ac_index),
        .messages    (bank_new[108 +: 108]),
        .post_b      (162'd0),
        .done_valid  (right_done),
        .done_col    (right_col),
        .done_sum    (right_sum_new),
        .done_memory (new_memory[162 +: 162])
    );

    // the old sums' slots and columns repeat those of the new sums
    wire unused_sum_outputs = &{1'b0, left_old_done, left_old_col, left_old_sum, right_old_done, right_old_col,
                                  right_old_sum, new_memory};

    // queue entry: {new sums, memory terms, parity, col, round}
    wire [329:0] left_entries;
    wire [329:0] right_entries;

    generate
        for (q = 0; q < 3; q = q + 1) begin : g_queue_slot
            assign left_entries[110*q +: 110] = {left_sum_new[48*q +: 48], ac_memory[54*q +: 54], ac_parity,
                                                 left_col[4*q +: 4], ac_round};
            assign right_entries[110*q +: 110] = {right_sum_new[48*q +: 48], ac_memory[162 + 54*q +: 54], ac_parity,
                                                  right_col[4*q +: 4], ac_round};
        end
    endgenerate

    wire         left_head_valid;
    wire [101:0] left_head;
    wire [7:0]   left_head_meta;
    wire         right_head_valid;
    wire [101:0] right_head;
    wire [7:0]   right_head_meta;

    bpd_write_queue #(
        .WIDTH (110),
        .META  (8)
    ) u_queue_l (
        .clk        (clk),
        .rst_n      (rst_n),
        .in_valid   (left_done),
        .in_data    (left_entries),
        .head_valid (left_head_valid),
        .head_data  (left_head),
        .head_meta  (left_head_meta)
    );

    bpd_write_queue #(
        .WIDTH (110),
        .META  (8)
    ) u_queue_r (
        .clk        (clk),
        .rst_n      (rst_n),
        .in_valid   (right_done),
        .in_data    (right_entries),
        .head_valid (right_head_valid),
        .head_data  (right_head),
        .head_meta  (right_head_meta)
    );

    // Measurement line: M0 messages wait 12 rows for the M1 read. Rows of a
    // pass come in consecutive cycles, so the line shifts every cycle. What
    // it gives in rows 0 to 11 is never used.
    wire [35:0]  m0_new;
    wire [35:0]  m1_new;
    reg  [431:0] new_line;

    generate
        for (j = 0; j < CHECK_LANES; j = j + 1) begin : g_meas_new
            assign m0_new[6*j +: 6] = lane_values[48*j + 36 +: 6];
            assign m1_new[6*j +: 6] = lane_values[48*j + 42 +: 6];
        end
    endgenerate

    always @(posedge clk) begin
        new_line <= {new_line[395:0], m0_new};
    end

    // m(r-1) completes at its M1 read, round 5 and m(-1) at their only read
    wire        extra_round5 = (ac_round == 3'd5);
    wire        meas_take = ac_valid & (ac_round != 3'd0);
    wire        extra_take = ac_valid & (extra_round5 | ((ac_round == 3'd0) & ac_window0));
    wire [47:0] meas_sum_new;
    wire [47:0] extra_sum_new;

    generate
        for (j = 0; j < 6; j = j + 1) begin : g_meas_sums
            wire [5:0] early = new_line[396 + 6*j +: 6];
            wire [5:0] late = m1_new[6*j +: 6];
            wire [5:0] single = extra_round5 ? m0_new[6*j +: 6] : m1_new[6*j +: 6];

            assign meas_sum_new[8*j +: 8] = {{2{early[5]}}, early} + {{2{late[5]}}, late} + {7'd0, early[5]} + {7'd0, late[5]};
            assign extra_sum_new[8*j +: 8] = {{2{single[5]}}, single} + {7'd0, single[5]};
        end
    endgenerate

    reg         meas_v1_valid;
    reg [2:0]   meas_v1_round;
    reg [3:0]   meas_v1_col;
    reg         meas_v1_parity;
    reg [53:0]  meas_v1_memory;
    reg [47:0]  meas_v1_sum_new;
    reg         extra_v1_valid;
    reg [2:0]   extra_v1_round;
    reg [3:0]   extra_v1_col;
    reg         extra_v1_parity;
    reg [53:0]  extra_v1_memory;
    reg [47:0]  extra_v1_sum_new;

    always @(posedge clk) begin
        if (!rst_n) begin
            meas_v1_valid <= 1'b0;
            extra_v1_valid <= 1'b0;
        end else begin
            meas_v1_valid <= meas_take;
            extra_v1_valid <= extra_take;
        end
    end

    always @(posedge clk) begin
        meas_v1_round <= ac_round - 3'd1;
        meas_v1_col <= ac_index;
        meas_v1_parity <= ac_parity;
        meas_v1_memory <= ac_memory[324 +: 54];
        meas_v1_sum_new <= meas_sum_new;
        extra_v1_round <= extra_round5 ? 3'd5 : 3'd7;
        extra_v1_col <= ac_index;
        extra_v1_parity <= ac_parity;
        extra_v1_memory <= ac_memory[378 +: 54];
        extra_v1_sum_new <= extra_sum_new;
    end

    // V1 and V2

    wire        left_v2_valid;
    wire [2:0]  left_v2_round;
    wire [3:0]  left_v2_col;
    wire        left_v2_parity;
    wire [5:0]  left_v2_dec;
    wire [59:0] left_v2_entries;
    wire        right_v2_valid;
    wire [2:0]  right_v2_round;
    wire [3:0]  right_v2_col;
    wire        right_v2_parity;
    wire [5:0]  right_v2_dec;
    wire [59:0] right_v2_entries;
    wire        meas_v2_valid;
    wire [2:0]  meas_v2_round;
    wire [3:0]  meas_v2_col;
    wire        meas_v2_parity;
    wire [5:0]  meas_v2_dec;
    wire [59:0] meas_v2_entries;
    wire        extra_v2_valid;
    wire [2:0]  extra_v2_round;
    wire [3:0]  extra_v2_col;
    wire        extra_v2_parity;
    wire [5:0]  extra_v2_dec;
    wire [59:0] extra_v2_entries;

    wire [10:0] extra_first = extra_v1_round[1] ? BASE_MINUS1 : BASE_ROUND5;

    // seeds' share of the strength mix, once for each parity
    wire [7:0] seed_folded0;
    wire [7:0] seed_folded1;

    bpd_mix_fold u_seed_fold0 (
        .word   (leg_seed0),
        .folded (seed_folded0)
    );

    bpd_mix_fold u_seed_fold1 (
        .word   (leg_seed1),
        .folded (seed_folded1)
    );

    bpd_var_update #(
        .CLIP (162)
    ) u_var_l (
        .clk           (clk),
        .rst_n         (rst_n),
        .v1_valid      (left_head_valid),
        .v1_round      (left_head_meta[2:0]),
        .v1_col        (left_head_meta[6:3]),
        .v1_parity     (left_head_meta[7]),
        .v1_var_base   (column_base(BASE_LEFT, left_head_meta[2:0], left_head_meta[6:3])),
        .v1_memory     (left_head[53:0]),
        .v1_sum_new    (left_head[101:54]),
        .lambda        (cfg_lambda_d),
        .strength0     (cfg_strength0),
        .strength_base (cfg_base),
        .strength_mask (cfg_mask),
        .leg_uniform   (leg_uniform),
        .seed_folded0  (seed_folded0),
        .seed_folded1  (seed_folded1),
        .v2_valid      (left_v2_valid),
        .v2_round      (left_v2_round),
        .v2_col        (left_v2_col),
        .v2_parity     (left_v2_parity),
        .v2_dec        (left_v2_dec),
        .v2_entries    (left_v2_entries)
    );

    bpd_var_update #(
        .CLIP (162)
    ) u_var_r (
        .clk           (clk),
        .rst_n         (rst_n),
        .v1_valid      (right_head_valid),
        .v1_round      (right_head_meta[2:0]),
        .v1_col        (right_head_meta[6:3]),
        .v1_parity     (right_head_meta[7]),
        .v1_var_base   (column_base(BASE_RIGHT, right_head_meta[2:0], right_head_meta[6:3])),
        .v1_memory     (right_head[53:0]),
        .v1_sum_new    (right_head[101:54]),
        .lambda        (cfg_lambda_d),
        .strength0     (cfg_strength0),
        .strength_base (cfg_base),
        .strength_mask (cfg_mask),
        .leg_uniform   (leg_uniform),
        .seed_folded0  (seed_folded0),
        .seed_folded1  (seed_folded1),
        .v2_valid      (right_v2_valid),
        .v2_round      (right_v2_round),
        .v2_col        (right_v2_col),
        .v2_parity     (right_v2_parity),
        .v2_dec        (right_v2_dec),
        .v2_entries    (right_v2_entries)
    );

    bpd_var_update #(
        .CLIP (193)
    ) u_var_m (
        .clk           (clk),
        .rst_n         (rst_n),
        .v1_valid      (meas_v1_valid),
        .v1_round      (meas_v1_round),
        .v1_col        (meas_v1_col),
        .v1_parity     (meas_v1_parity),
        .v1_var_base   (column_base(BASE_MEAS, meas_v1_round, meas_v1_col)),
        .v1_memory     (meas_v1_memory),
        .v1_sum_new    (meas_v1_sum_new),
        .lambda        (cfg_lambda_m),
        .strength0     (cfg_strength0),
        .strength_base (cfg_base),
        .strength_mask (cfg_mask),
        .leg_uniform   (leg_uniform),
        .seed_folded0  (seed_folded0),
        .seed_folded1  (seed_folded1),
        .v2_valid      (meas_v2_valid),
        .v2_round      (meas_v2_round),
        .v2_col        (meas_v2_col),
        .v2_parity     (meas_v2_parity),
        .v2_dec        (meas_v2_dec),
        .v2_entries    (meas_v2_entries)
    );

    bpd_var_update #(
        .CLIP (193)
    ) u_var_x (
        .clk           (clk),
        .rst_n         (rst_n),
        .v1_valid      (extra_v1_valid),
        .v1_round      (extra_v1_round),
        .v1_col        (extra_v1_col),
        .v1_parity     (extra_v1_parity),
        .v1_var_base   (column_base(extra_first, 3'd0, extra_v1_col)),
        .v1_memory     (extra_v1_memory),
        .v1_sum_new    (extra_v1_sum_new),
        .lambda        (cfg_lambda_m),
        .strength0     (cfg_strength0),
        .strength_base (cfg_base),
        .strength_mask (cfg_mask),
        .leg_uniform   (leg_uniform),
        .seed_folded0  (seed_folded0),
        .seed_folded1  (seed_folded1),
        .v2_valid      (extra_v2_valid),
        .v2_round      (extra_v2_round),
        .v2_col        (extra_v2_col),
        .v2_parity     (extra_v2_parity),
        .v2_dec        (extra_v2_dec),
        .v2_entries    (extra_v2_entries)
    );

    // V2: bank writes

    generate
        for (k = 0; k < 3; k = k + 1) begin : g_data_write
            wire [3:0] left_off = code_type ? OFFSET_Z[4*k +: 4] : OFFSET_X[4*k +: 4];
            wire [3:0] right_off = code_type ? OFFSET_Z[4*(k+3) +: 4] : OFFSET_X[4*(k+3) +: 4];

            assign post_wen[k] = left_v2_valid;
            assign post_waddr[7*k +: 7] = bank_row(left_v2_round, left_v2_col, left_off);
            assign post_wdata[64*k +: 64] = {4'd0, left_v2_entries};
            assign post_wen[k+3] = right_v2_valid;
            assign post_waddr[7*(k+3) +: 7] = bank_row(right_v2_round, right_v2_col, right_off);
            assign post_wdata[64*(k+3) +: 64] = {4'd0, right_v2_entries};
        end
    endgenerate

    // M1 takes m(-1) from the extra unit in rows 0 to 11, which never write
    // in the same cycle as a measurement column.
    wire extra_m1_write = extra_v2_valid & extra_v2_round[1];
    wire round5_write = extra_v2_valid & ~extra_v2_round[1];

    assign post_wen[6] = meas_v2_valid;
    assign post_waddr[42 +: 7] = times12(meas_v2_round) + {3'd0, meas_v2_col};
    assign post_wdata[64*6 +: 64] = {4'd0, meas_v2_entries};
    assign post_wen[7] = meas_v2_valid | extra_m1_write;
    assign post_waddr[49 +: 7] = extra_m1_write ? {3'd0, extra_v2_col} : (times12(meas_v2_round + 3'd1) + {3'd0, meas_v2_col});
    assign post_wdata[64*7 +: 64] = {4'd0, extra_m1_write ? extra_v2_entries : meas_v2_entries};

    generate
        for (k = 0; k < 12; k = k + 1) begin : g_round5_write
            localparam [3:0] COLUMN = k;
            always @(posedge clk) begin
                if (round5_write & (extra_v2_col == COLUMN)) begin
                    round5[60*k +: 60] <= extra_v2_entries;
                end
            end
        end
    endgenerate

    // banks

    bpd_sram_2p_128x64 u_post_a1 (
        .clk   (clk),
        .ren   (post_ren[0]),
        .raddr (issue_row),
        .rdata (post_rdata[64*0 +: 64]),
        .wen   (post_wen[0]),
        .waddr (post_waddr[7*0 +: 7]),
        .wdata (post_wdata[64*0 +: 64])
    );

    bpd_sram_2p_128x64 u_post_a2 (
        .clk   (clk),
        .ren   (post_ren[1]),
        .raddr (issue_row),
        .rdata (post_rdata[64*1 +: 64]),
        .wen   (post_wen[1]),
        .waddr (post_waddr[7*1 +: 7]),
        .wdata (post_wdata[64*1 +: 64])
    );

    bpd_sram_2p_128x64 u_post_a3 (
        .clk   (clk),
        .ren   (post_ren[2]),
        .raddr (issue_row),
        .rdata (post_rdata[64*2 +: 64]),
        .wen   (post_wen[2]),
        .waddr (post_waddr[7*2 +: 7]),
        .wdata (post_wdata[64*2 +: 64])
    );

    bpd_sram_2p_128x64 u_post_b1 (
        .clk   (clk),
        .ren   (post_ren[3]),
        .raddr (issue_row),
        .rdata (post_rdata[64*3 +: 64]),
        .wen   (post_wen[3]),
        .waddr (post_waddr[7*3 +: 7]),
        .wdata (post_wdata[64*3 +: 64])
    );

    bpd_sram_2p_128x64 u_post_b2 (
        .clk   (clk),
        .ren   (post_ren[4]),
        .raddr (issue_row),
        .rdata (post_rdata[64*4 +: 64]),
        .wen   (post_wen[4]),
        .waddr (post_waddr[7*4 +: 7]),
        .wdata (post_wdata[64*4 +: 64])
    );

    bpd_sram_2p_128x64 u_post_b3 (
        .clk   (clk),
        .ren   (post_ren[5]),
        .raddr (issue_row),
        .rdata (post_rdata[64*5 +: 64]),
        .wen   (post_wen[5]),
        .waddr (post_waddr[7*5 +: 7]),
        .wdata (post_wdata[64*5 +: 64])
    );

    bpd_sram_2p_128x64 u_post_m0 (
        .clk   (clk),
        .ren   (post_ren[6]),
        .raddr (issue_row),
        .rdata (post_rdata[64*6 +: 64]),
        .wen   (post_wen[6]),
        .waddr (post_waddr[7*6 +: 7]),
        .wdata (post_wdata[64*6 +: 64])
    );

    bpd_sram_2p_128x64 u_post_m1 (
        .clk   (clk),
        .ren   (post_ren[7]),
        .raddr (issue_row),
        .rdata (post_rdata[64*7 +: 64]),
        .wen   (post_wen[7]),
        .waddr (post_waddr[7*7 +: 7]),
        .wdata (post_wdata[64*7 +: 64])
    );

    bpd_sram_2p_128x64 u_message0 (
        .clk   (clk),
        .ren   (read_message),
        .raddr (issue_row),
        .rdata (message_rdata[64*0 +: 64]),
        .wen   (ac_valid),
        .waddr (ac_row),
        .wdata (message_wdata[64*0 +: 64])
    );

    bpd_sram_2p_128x64 u_message1 (
        .clk   (clk),
        .ren   (read_message),
        .raddr (issue_row),
        .rdata (message_rdata[64*1 +: 64]),
        .wen   (ac_valid),
        .waddr (ac_row),
        .wdata (message_wdata[64*1 +: 64])
    );

    bpd_sram_2p_128x64 u_message2 (
        .clk   (clk),
        .ren   (read_message),
        .raddr (issue_row),
        .rdata (message_rdata[64*2 +: 64]),
        .wen   (ac_valid),
        .waddr (ac_row),
        .wdata (message_wdata[64*2 +: 64])
    );

    // outputs

    assign done_l_valid = left_v2_valid;
    assign done_l_round = left_v2_valid ? left_v2_round : 3'd0;
    assign done_l_col = left_v2_valid ? left_v2_col : 4'd0;
    assign done_l_dec = left_v2_valid ? left_v2_dec : 6'd0;
    assign done_l_parity = left_v2_valid & left_v2_parity;
    assign done_r_valid = right_v2_valid;
    assign done_r_round = right_v2_valid ? right_v2_round : 3'd0;
    assign done_r_col = right_v2_valid ? right_v2_col : 4'd0;
    assign done_r_dec = right_v2_valid ? right_v2_dec : 6'd0;
    assign done_r_parity = right_v2_valid & right_v2_parity;
    assign done_m_valid = meas_v2_valid;
    assign done_m_round = meas_v2_valid ? meas_v2_round : 3'd0;
    assign done_m_col = meas_v2_valid ? meas_v2_col : 4'd0;
    assign done_m_dec = meas_v2_valid ? meas_v2_dec : 6'd0;
    assign done_m_parity = meas_v2_valid & meas_v2_parity;
    assign done_x_valid = extra_v2_valid;
    assign done_x_round = extra_v2_valid ? extra_v2_round : 3'd0;
    assign done_x_col = extra_v2_valid ? extra_v2_col : 4'd0;
    assign done_x_dec = extra_v2_valid ? extra_v2_dec : 6'd0;
    assign done_x_parity = extra_v2_valid & extra_v2_parity;

    // Two iterations can write in one cycle near their boundary. The parity
    // given is then that of the older one, whose columns are of round 3 or later.
    wire left_late = left_v2_valid & (left_v2_round >= 3'd3);
    wire right_late = right_v2_valid & (right_v2_round >= 3'd3);
    wire meas_late = meas_v2_valid & (meas_v2_round >= 3'd3);
    wire extra_late = round5_write;
    wire any_late = left_late | right_late | meas_late | extra_late;
    wire late_parity = (left_late & left_v2_parity) | (right_late & right_v2_parity)
                     | (meas_late & meas_v2_parity) | (extra_late & extra_v2_parity);
    wire write_parity = (left_v2_valid & left_v2_parity) | (right_v2_valid & right_v2_parity)
                      | (meas_v2_valid & meas_v2_parity) | (extra_v2_valid & extra_v2_parity);

    assign post_write = left_v2_valid | right_v2_valid | meas_v2_valid | extra_v2_valid;
    assign post_write_parity = any_late ? late_parity : write_parity;

    assign busy = rd_valid | mn_test_valid | ms_valid | ac_valid | left_head_valid | right_head_valid
                | meas_v1_valid | extra_v1_valid | left_v2_valid | right_v2_valid | meas_v2_valid
                | extra_v2_valid;

endmodule
