// Relay controller

module bpd_relay (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        cfg_enable,
    input  wire [7:0]  cfg_lambda_d,
    input  wire [7:0]  cfg_lambda_m,
    input  wire [2:0]  cfg_offset,
    input  wire [4:0]  cfg_cap,
    input  wire [4:0]  cfg_leg_length,
    input  wire [3:0]  cfg_solutions,
    input  wire [4:0]  cfg_strength0,
    input  wire [4:0]  cfg_base,
    input  wire [3:0]  cfg_mask,
    input  wire [15:0] cfg_seed,

    input  wire        loader_ready,
    input  wire        pipe_idle,
    output wire        window_start,
    output wire        window_active,
    output wire        can_start,
    output wire        window_skip,
    output reg         window0,

    output reg  [2:0]  win_offset,
    output reg  [7:0]  win_lambda_d,
    output reg  [7:0]  win_lambda_m,
    output reg  [4:0]  win_strength0,
    output reg  [4:0]  win_base,
    output reg  [3:0]  win_mask,

    output reg         row_valid,
    output reg  [2:0]  row_round,
    output reg  [3:0]  row_col,

    output reg         issue_valid,
    output reg  [6:0]  issue_row,
    output reg         issue_first,
    output reg         issue_test_only,
    output reg         issue_window0,
    output reg         issue_parity,
    output reg  [1:0]  leg_uniform,
    output reg  [15:0] leg_seed0,
    output reg  [15:0] leg_seed1,

    input  wire        test_valid,
    input  wire        test_unsat,
    input  wire        post_write,
    input  wire        post_write_parity,

    output wire        decide,
    output wire        decide_parity,
    output wire        decide_better,
    output wire        decide_stop,
    output wire        decide_use_test,
    input  wire        test_lower,
    input  wire        result_ready,

    output reg  [15:0] window_number,
    output reg  [4:0]  iterations_used,
    output reg  [3:0]  solutions_found,
    output reg  [15:0] window_cycles,
    output reg         iter_strobe,
    output reg  [7:0]  iter_cycles
);

    localparam [15:0] LFSR_TAPS = 16'hB400;

    reg        active;
    reg        stopped;

    // window configuration
    reg [4:0]  win_cap;
    reg [4:0]  win_leg_length;
    reg [3:0]  win_solutions;

    wire [4:0] cap_clamped = (cfg_cap == 5'd0) ? 5'd1 : ((cfg_cap > 5'd28) ? 5'd28 : cfg_cap);
    wire [4:0] leg_length_clamped = (cfg_leg_length == 5'd0) ? 5'd1 : cfg_leg_length;
    wire [3:0] solutions_clamped = (cfg_solutions == 4'd0) ? 4'd1 : cfg_solutions;
    wire [7:0] lambda_d_clipped = (cfg_lambda_d > 8'd162) ? 8'd162 : cfg_lambda_d;
    wire [7:0] lambda_m_clipped = (cfg_lambda_m > 8'd193) ? 8'd193 : cfg_lambda_m;

    assign can_start = ~active & cfg_enable & loader_ready;
    assign window_start = can_start & pipe_idle;

    // with decoding disabled, a ready window is folded away undecoded
    assign window_skip = ~active & ~cfg_enable & loader_ready;
    assign window_active = active;

    // row issue, stage A
    reg [4:0]  a_iter;
    reg [6:0]  a_row;

    wire a_last_col = (row_col == 4'd11);
    wire a_last_row = a_last_col & (row_round == 3'd5);
    wire a_last_pass = (a_iter == win_cap + 5'd1);

    // tests
    reg [6:0]  test_rows;
    reg        test_unsat_seen;
    reg        test_done;
    reg        test_pass;
    reg [4:0]  test_index;

    // legs
    reg [4:0]  leg_current;
    reg [4:0]  leg_prev1;
    reg [4:0]  leg_prev2;
    reg [4:0]  leg_applied;
    reg [15:0] seed_current;
    reg [2:0]  leg_counted;
    reg [3:0]  solutions_count;

    wire [15:0] seed_stepped = {1'b0, seed_current[15:1]} ^ (seed_current[0] ? LFSR_TAPS : 16'd0);

    // decision on the test of d(u), u = test_index
    wire        deciding = test_done & active & ~stopped;
    wire [4:0]  test_leg = leg_prev2;
    // counted flags of legs s, s-1 and s-2: a tag is never older than that
    wire [4:0]  leg_distance = leg_current - test_leg;
    wire        leg_has_count = (leg_distance == 5'd0) ? leg_counted[0]
                              : ((leg_distance == 5'd1) ? leg_counted[1] : leg_counted[2]);
    wire        counted_now = test_pass & ~leg_has_count;
    wire [3:0]  count_next = solutions_count + {3'd0, counted_now};
    wire        better = counted_now & ((solutions_count == 4'd0) | test_lower);
    wire        stop_solutions = counted_now & (count_next == win_solutions);
    wire        stop_cap = (test_index == win_cap);
    wire        stop_now = deciding & (stop_solutions | stop_cap);
    wire        leg_advance = (counted_now & (test_leg == leg_current)) | (leg_applied >= win_leg_length);
    wire [4:0]  leg_next = leg_current + {4'd0, leg_advance};
    wire [15:0] seed_next = leg_advance ? seed_stepped : seed_current;
    wire [2:0]  counted_mark = {counted_now & (leg_distance == 5'd2),
                                counted_now & (leg_distance == 5'd1),
                                counted_now & (leg_distance == 5'd0)};
    wire [2:0]  counted_all = leg_counted | counted_mark;
    wire [4:0]  next_iterations = stop_solutions ? test_index : win_cap;

    assign decide = deciding;
    assign decide_parity = test_index[0];
    assign decide_better = better;
    assign decide_stop = stop_now;
    assign decide_use_test = better | (solutions_count == 4'd0);

    // window state
    always @(posedge clk) begin
        if (!rst_n) begin
            active <= 1'b0;
            stopped <= 1'b0;
            window0 <= 1'b1;
            window_number <= 16'd0;
        end else begin
            if (window_start) begin
                active <= 1'b1;
                stopped <= 1'b0;
            end else if (result_ready) begin
                active <= 1'b0;
                stopped <= 1'b0;
                window0 <= 1'b0;
                window_number <= window_number + 16'd1;
            end else if (window_skip) begin
                window0 <= 1'b1;
                window_number <= window_number + 16'd1;
            end else if (stop_now) begin
                stopped <= 1'b1;
            end
        end
    end

    // configuration copy
    always @(posedge clk) begin
        if (!rst_n) begin
            win_cap <= 5'd28;
            win_leg_length <= 5'd8;
            win_solutions <= 4'd1;
            win_offset <= 3'd1;
            win_lambda_d <= 8'd20;
            win_lambda_m <= 8'd20;
            win_strength0 <= 5'h08;
            win_base <= 5'h04;
            win_mask <= 4'h7;
        end else if (window_start) begin
            win_cap <= cap_clamped;
            win_leg_length <= leg_length_clamped;
            win_solutions <= solutions_clamped;
            win_offset <= cfg_offset;
            win_lambda_d <= lambda_d_clipped;
            win_lambda_m <= lambda_m_clipped;
            win_strength0 <= cfg_strength0;
            win_base <= cfg_base;
            win_mask <= cfg_mask;
        end
    end

    // stage A: next row to issue
    always @(posedge clk) begin
        if (!rst_n) begin
            row_valid <= 1'b0;
            row_round <= 3'd0;
            row_col <= 4'd0;
            a_row <= 7'd0;
            a_iter <= 5'd1;
        end else if (window_start) begin
            row_valid <= 1'b1;
            row_round <= 3'd0;
            row_col <= 4'd0;
            a_row <= 7'd0;
            a_iter <= 5'd1;
        end else if (stop_now) begin
            row_valid <= 1'b0;
        end else if (row_valid) begin
            if (a_last_row) begin
                row_round <= 3'd0;
                row_col <= 4'd0;
                a_row <= 7'd0;
                a_iter <= a_iter + 5'd1;
                if (a_last_pass) begin
                    row_valid <= 1'b0;
                end
            end else if (a_last_col) begin
                row_round <= row_round + 3'd1;
                row_col <= 4'd0;
                a_row <= a_row + 7'd1;
            end else begin
                row_col <= row_col + 4'd1;
                a_row <= a_row + 7'd1;
            end
        end
    end

    // stage B: issue to the decoder
    reg issue_row0;
    reg issue_row71;

    always @(posedge clk) begin
        if (!rst_n) begin
            issue_valid <= 1'b0;
            issue_row <= 7'd0;
            issue_first <= 1'b0;
            issue_test_only <= 1'b0;
            issue_window0 <= 1'b0;
            issue_parity <= 1'b0;
            issue_row0 <= 1'b0;
            issue_row71 <= 1'b0;
        end else begin
            issue_valid <= row_valid & ~stop_now;
            issue_row0 <= row_valid & ~stop_now & ~a_last_pass & (a_row == 7'd0);
            issue_row71 <= row_valid & ~stop_now & ~a_last_pass & a_last_row;
            issue_row <= a_row;
            issue_first <= (a_iter == 5'd1);
            issue_test_only <= a_last_pass;
            issue_window0 <= window0;
            issue_parity <= a_iter[0];
        end
    end

    // test accumulation, 72 rows per decision
    always @(posedge clk) begin
        if (!rst_n) begin
            test_rows <= 7'd0;
            test_unsat_seen <= 1'b0;
            test_done <= 1'b0;
            test_pass <= 1'b0;
        end else if (window_start) begin
            test_rows <= 7'd0;
            test_unsat_seen <= 1'b0;
            test_done <= 1'b0;
            test_pass <= 1'b0;
        end else begin
            test_done <= 1'b0;
            if (test_valid && active && !stopped) begin
                if (test_rows == 7'd71) begin
                    test_rows <= 7'd0;
                    test_unsat_seen <= 1'b0;
                    test_done <= 1'b1;
                    test_pass <= ~(test_unsat_seen | test_unsat);
                end else begin
                    test_rows <= test_rows + 7'd1;
                    test_unsat_seen <= test_unsat_seen | test_unsat;
                end
            end
        end
    end

    // leg chain and solution count
    always @(posedge clk) begin
        if (!rst_n) begin
            test_index <= 5'd0;
            leg_current <= 5'd0;
            leg_prev1 <= 5'd0;
            leg_prev2 <= 5'd0;
            leg_applied <= 5'd1;
            seed_current <= 16'd0;
            leg_counted <= 3'd0;
            solutions_count <= 4'd0;
            leg_uniform <= 2'b11;
            leg_seed0 <= 16'd0;
            leg_seed1 <= 16'd0;
        end else if (window_start) begin
            test_index <= 5'd0;
            leg_current <= 5'd0;
            leg_prev1 <= 5'd0;
            leg_prev2 <= 5'd0;
            leg_applied <= 5'd1;
            seed_current <= cfg_seed;
            leg_counted <= 3'd0;
            solutions_count <= 4'd0;
            leg_uniform <= 2'b11;
            leg_seed0 <= cfg_seed;
            leg_seed1 <= cfg_seed;
        end else if (deciding) begin
            test_index <= test_index + 5'd1;
            leg_prev2 <= leg_prev1;
            leg_prev1 <= leg_current;
            leg_current <= leg_next;
            seed_current <= seed_next;
            solutions_count <= count_next;
            if (leg_advance) begin
                leg_counted <= {counted_all[1:0], 1'b0};
                leg_applied <= 5'd1;
            end else begin
                leg_counted <= counted_all;
                leg_applied <= leg_applied + 5'd1;
            end
            // iteration u + 2 has the parity of u
            if (test_index[0]) begin
                leg_uniform[1] <= (leg_next == 5'd0);
                leg_seed1 <= seed_next;
            end else begin
                leg_uniform[0] <= (leg_next == 5'd0);
                leg_seed0 <= seed_next;
            end
        end
    end

    // header fields, held from the stop to the next window
    always @(posedge clk) begin
        if (!rst_n) begin
            iterations_used <= 5'd0;
            solutions_found <= 4'd0;
        end else if (stop_now) begin
            iterations_used <= next_iterations;
            solutions_found <= count_next;
        end
    end

    // window length, start to result
    always @(posedge clk) begin
        if (!rst_n) begin
            window_cycles <= 16'd0;
        end else if (window_start) begin
            window_cycles <= 16'd1;
        end else if (active && window_cycles != 16'hFFFF) begin
            window_cycles <= window_cycles + 16'd1;
        end
    end

    // iteration length per parity, first issue to last posterior write
    reg [7:0] iter_count0;
    reg [7:0] iter_count1;
    reg       iter_full0;
    reg       iter_full1;

    always @(posedge clk) begin
        if (!rst_n) begin
            iter_count0 <= 8'd0;
            iter_count1 <= 8'd0;
            iter_full0 <= 1'b0;
            iter_full1 <= 1'b0;
            iter_strobe <= 1'b0;
            iter_cycles <= 8'd0;
        end else begin
            if (issue_row0 && !issue_parity) begin
                iter_count0 <= 8'd2;
                iter_full0 <= 1'b0;
            end else begin
                if (iter_count0 != 8'hFF) begin
                    iter_count0 <= iter_count0 + 8'd1;
                end
                if (issue_row71 && !issue_parity) begin
                    iter_full0 <= 1'b1;
                end
            end
            if (issue_row0 && issue_parity) begin
                iter_count1 <= 8'd2;
                iter_full1 <= 1'b0;
            end else begin
                if (iter_count1 != 8'hFF) begin
                    iter_count1 <= iter_count1 + 8'd1;
                end
                if (issue_row71 && issue_parity) begin
                    iter_full1 <= 1'b1;
                end
            end
            iter_strobe <= 1'b0;
            if (post_write && !post_write_parity && iter_full0) begin
                iter_strobe <= 1'b1;
                iter_cycles <= iter_count0;
            end
            if (post_write && post_write_parity && iter_full1) begin
                iter_strobe <= 1'b1;
                iter_cycles <= iter_count1;
            end
        end
    end

endmodule
