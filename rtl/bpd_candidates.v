// Candidate store and correction packet

module bpd_candidates (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        window_start,
    input  wire        window0,
    input  wire [7:0]  lambda_d,
    input  wire [7:0]  lambda_m,

    input  wire        done_l_valid,
    input  wire [2:0]  done_l_round,
    input  wire [3:0]  done_l_col,
    input  wire [5:0]  done_l_dec,
    input  wire        done_l_parity,
    input  wire        done_r_valid,
    input  wire [2:0]  done_r_round,
    input  wire [3:0]  done_r_col,
    input  wire [5:0]  done_r_dec,
    input  wire        done_r_parity,
    input  wire        done_m_valid,
    input  wire [2:0]  done_m_round,
    input  wire [3:0]  done_m_col,
    input  wire [5:0]  done_m_dec,
    input  wire        done_m_parity,
    input  wire        done_x_valid,
    input  wire [5:0]  done_x_dec,
    input  wire        done_x_parity,

    input  wire        decide,
    input  wire        decide_parity,
    input  wire        decide_better,
    input  wire        decide_stop,
    input  wire        decide_use_test,
    output reg         test_lower,

    input  wire [15:0] window_number,
    input  wire [4:0]  iterations_used,
    input  wire [3:0]  solutions_found,

    output wire        result_ready,
    output reg  [71:0] fold_bits,
    output wire [19:0] result_weight,
    output wire        busy,

    output wire [63:0] cor_data,
    output reg         cor_valid,
    input  wire        cor_ready,
    output reg         cor_last
);

    // frame and round-2 measurement accumulation
    reg [143:0] frame_acc;
    reg [71:0]  meas_acc;
    reg [6:0]   frame_cols;

    wire l_frame = done_l_valid & (done_l_round <= 3'd2);
    wire r_frame = done_r_valid & (done_r_round <= 3'd2);
    wire m_frame = done_m_valid & (done_m_round == 3'd2);
    wire [1:0] frame_hits = {1'b0, l_frame} + {1'b0, r_frame} + {1'b0, m_frame};
    wire [6:0] frame_cols_next = frame_cols + {5'd0, frame_hits};

    // store write of a finished decision
    reg        write_active;
    reg [2:0]  write_word;
    reg [1:0]  write_slot;

    wire write_done = write_active & (write_word == 3'd7);

    // read of the result
    reg        ending;
    reg        read_active;
    reg        read_zero;
    reg [1:0]  read_slot;
    reg [3:0]  read_step;

    // slots
    reg [1:0]  slot_test;
    reg [1:0]  slot_best;
    reg [1:0]  slot_even;
    reg [1:0]  slot_odd;
    reg        zero_slot0;
    reg [19:0] weight0;
    reg [19:0] weight1;
    reg [19:0] weight2;

    wire       frame_complete = ~ending & (frame_cols_next == 7'd84) & (frame_hits != 2'd0);
    wire       frame_odd = m_frame ? done_m_parity : (r_frame ? done_r_parity : done_l_parity);
    wire [1:0] frame_slot = frame_odd ? slot_odd : slot_even;

    integer col;

    always @(posedge clk) begin
        if (window_start || write_done) begin
            frame_acc <= 144'd0;
            meas_acc <= 72'd0;
        end else begin
            for (col = 0; col < 12; col = col + 1) begin
                if (l_frame && done_l_col == col[3:0]) begin
                    frame_acc[col * 6 +: 6] <= frame_acc[col * 6 +: 6] ^ done_l_dec;
                end
                if (r_frame && done_r_col == col[3:0]) begin
                    frame_acc[72 + col * 6 +: 6] <= frame_acc[72 + col * 6 +: 6] ^ done_r_dec;
                end
                if (m_frame && done_m_col == col[3:0]) begin
                    meas_acc[col * 6 +: 6] <= done_m_dec;
                end
            end
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            frame_cols <= 7'd0;
            write_active <= 1'b0;
            write_word <= 3'd0;
            write_slot <= 2'd0;
        end else if (window_start) begin
            frame_cols <= 7'd0;
            write_active <= 1'b0;
            write_word <= 3'd0;
        end else begin
            if (frame_complete) begin
                frame_cols <= 7'd0;
                write_active <= 1'b1;
                write_word <= 3'd0;
                write_slot <= frame_slot;
            end else begin
                frame_cols <= frame_cols_next;
            end
            if (write_active) begin
                write_word <= write_word + 3'd1;
                if (write_word == 3'd7) begin
                    write_active <= 1'b0;
                end
            end
        end
    end

    // ones per parity, and columns seen
    reg [9:0] data_ones0;
    reg [9:0] data_ones1;
    reg [8:0] meas_ones0;
    reg [8:0] meas_ones1;
    reg [7:0] cols0;
    reg [7:0] cols1;

    function [2:0] ones6;
        input [5:0] bits;
        begin
            ones6 = {2'b00, bits[0]} + {2'b00, bits[1]} + {2'b00, bits[2]}
                  + {2'b00, bits[3]} + {2'b00, bits[4]} + {2'b00, bits[5]};
        end
    endfunction

    wire [2:0] l_ones = ones6(done_l_dec);
    wire [2:0] r_ones = ones6(done_r_dec);
    wire [2:0] m_ones = ones6(done_m_dec);
    wire [2:0] x_ones = ones6(done_x_dec);

    wire l0 = done_l_valid & ~done_l_parity;
    wire l1 = done_l_valid & done_l_parity;
    wire r0 = done_r_valid & ~done_r_parity;
    wire r1 = done_r_valid & done_r_parity;
    wire m0 = done_m_valid & ~done_m_parity;
    wire m1 = done_m_valid & done_m_parity;
    wire x0 = done_x_valid & ~done_x_parity;
    wire x1 = done_x_valid & done_x_parity;

    wire [9:0] data_ones0_next = data_ones0 + (l0 ? {7'd0, l_ones} : 10'd0) + (r0 ? {7'd0, r_ones} : 10'd0);
    wire [9:0] data_ones1_next = data_ones1 + (l1 ? {7'd0, l_ones} : 10'd0) + (r1 ? {7'd0, r_ones} : 10'd0);
    wire [8:0] meas_ones0_next = meas_ones0 + (m0 ? {6'd0, m_ones} : 9'd0) + (x0 ? {6'd0, x_ones} : 9'd0);
    wire [8:0] meas_ones1_next = meas_ones1 + (m1 ? {6'd0, m_ones} : 9'd0) + (x1 ? {6'd0, x_ones} : 9'd0);
    wire [7:0] cols0_next = cols0 + {7'd0, l0} + {7'd0, r0} + {7'd0, m0} + {7'd0, x0};
    wire [7:0] cols1_next = cols1 + {7'd0, l1} + {7'd0, r1} + {7'd0, m1} + {7'd0, x1};

    // 216 columns per iteration, 228 with the m(-1) variables; the counts are
    // taken two cycles after the last column and cleared with it
    wire [7:0] cols_total = window0 ? 8'd228 : 8'd216;
    reg        complete0;
    reg        complete1;

    always @(posedge clk) begin
        if (!rst_n || window_start) begin
            complete0 <= 1'b0;
            complete1 <= 1'b0;
        end else begin
            complete0 <= ~ending & ~complete0 & (cols0 == cols_total);
            complete1 <= ~ending & ~complete1 & (cols1 == cols_total);
        end
    end

    always @(posedge clk) begin
        if (!rst_n || window_start) begin
            data_ones0 <= 10'd0;
            data_ones1 <= 10'd0;
            meas_ones0 <= 9'd0;
            meas_ones1 <= 9'd0;
            cols0 <= 8'd0;
            cols1 <= 8'd0;
        end else begin
            if (complete0) begin
                data_ones0 <= 10'd0;
                meas_ones0 <= 9'd0;
                cols0 <= 8'd0;
            end else begin
                data_ones0 <= data_ones0_next;
                meas_ones0 <= meas_ones0_next;
                cols0 <= cols0_next;
            end
            if (complete1) begin
                data_ones1 <= 10'd0;
                meas_ones1 <= 9'd0;
                cols1 <= 8'd0;
            end else begin
                data_ones1 <= data_ones1_next;
                meas_ones1 <= meas_ones1_next;
                cols1 <= cols1_next;
            end
        end
    end

    // weight, one prior bit a cycle from the top
    reg        mul_active;
    reg [2:0]  mul_step;
    reg        mul_parity;
    reg [9:0]  mul_data;
    reg [8:0]  mul_meas;
    reg [7:0]  mul_lambda_d;
    reg [7:0]  mul_lambda_m;
    reg [18:0] mul_sum;

    wire [19:0] mul_sum_next = {mul_sum, 1'b0}
                             + (mul_lambda_d[7] ? {10'd0, mul_data} : 20'd0)
                             + (mul_lambda_m[7] ? {11'd0, mul_meas} : 20'd0);
    wire        mul_done = mul_active & (mul_step == 3'd7);

    always @(posedge clk) begin
        if (!rst_n || window_start) begin
            mul_active <= 1'b0;
            mul_step <= 3'd0;
            mul_parity <= 1'b0;
        end else if (complete0 || complete1) begin
            mul_active <= 1'b1;
            mul_step <= 3'd0;
            mul_parity <= complete1;
        end else if (mul_active) begin
            mul_step <= mul_step + 3'd1;
            if (mul_step == 3'd7) begin
                mul_active <= 1'b0;
            end
        end
    end

    always @(posedge clk) begin
        if (complete0 || complete1) begin
            mul_data <= complete1 ? data_ones1 : data_ones0;
            mul_meas <= complete1 ? meas_ones1 : meas_ones0;
            mul_lambda_d <= lambda_d;
            mul_lambda_m <= lambda_m;
            mul_sum <= 19'd0;
        end else if (mul_active) begin
            mul_lambda_d <= {mul_lambda_d[6:0], 1'b0};
            mul_lambda_m <= {mul_lambda_m[6:0], 1'b0};
            mul_sum <= mul_sum_next[18:0];
        end
    end

    // slot roles and weights
    wire [1:0] mul_slot = mul_parity ? slot_odd : slot_even;
    wire [1:0] slot_written = decide_parity ? slot_even : slot_odd;
    wire [1:0] slot_spare = 2'd3 - slot_test - slot_written;
    wire [1:0] slot_free = decide_better ? slot_spare : slot_test;
    wire       weight_store = mul_done & ~ending;

    always @(posedge clk) begin
        if (!rst_n) begin
            slot_test <= 2'd0;
            slot_best <= 2'd0;
            slot_even <= 2'd2;
            slot_odd <= 2'd1;
            zero_slot0 <= 1'b0;
        end else if (window_start) begin
            slot_test <= 2'd0;
            slot_best <= 2'd0;
            slot_even <= 2'd2;
            slot_odd <= 2'd1;
            zero_slot0 <= 1'b1;
        end else begin
            if (decide && !decide_stop) begin
                slot_test <= slot_written;
                if (decide_better) begin
                    slot_best <= slot_test;
                end
                if (decide_parity) begin
                    slot_odd <= slot_free;
                end else begin
                    slot_even <= slot_free;
                end
            end
            if (frame_complete && frame_slot == 2'd0) begin
                zero_slot0 <= 1'b0;
            end
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            weight0 <= 20'd0;
            weight1 <= 20'd0;
            weight2 <= 20'd0;
        end else if (window_start) begin
            weight0 <= 20'd0;
        end else if (weight_store) begin
            if (mul_slot == 2'd0) begin
                weight0 <= mul_sum_next;
            end
            if (mul_slot == 2'd1) begin
                weight1 <= mul_sum_next;
            end
            if (mul_slot == 2'd2) begin
                weight2 <= mul_sum_next;
            end
        end
    end

    // weight compare, two cycles behind the slot roles; decisions are 72 cycles apart
    reg [19:0] weight_test;
    reg [19:0] weight_best;

    always @(posedge clk) begin
        case (slot_test)
            2'd0:    weight_test <= weight0;
            2'd1:    weight_test <= weight1;
            default: weight_test <= weight2;
        endcase
        case (slot_best)
            2'd0:    weight_best <= weight0;
            2'd1:    weight_best <= weight1;
            default: weight_best <= weight2;
        endcase
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            test_lower <= 1'b0;
        end else begin
            test_lower <= (weight_test < weight_best);
        end
    end

    // end of window: wait for the packet register, then read the chosen slot
    wire [1:0]  stop_slot = decide_use_test ? slot_test : slot_best;
    wire        read_start = ending & ~read_active & ~cor_valid & ~write_active;
    wire        read_last = read_active & (read_step == 4'd9);
    reg  [19:0] read_weight;

    always @(*) begin
        case (read_slot)
            2'd0:    read_weight = weight0;
            2'd1:    read_weight = weight1;
            default: read_weight = weight2;
        endcase
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            ending <= 1'b0;
            read_active <= 1'b0;
            read_zero <= 1'b0;
            read_slot <= 2'd0;
            read_step <= 4'd0;
        end else if (decide_stop) begin
            ending <= 1'b1;
            read_active <= 1'b0;
            read_slot <= stop_slot;
            read_zero <= zero_slot0 & (stop_slot == 2'd0);
            read_step <= 4'd0;
        end else if (read_start) begin
            read_active <= 1'b1;
            read_step <= 4'd0;
        end else if (read_active) begin
            read_step <= read_step + 4'd1;
            if (read_last) begin
                read_active <= 1'b0;
                ending <= 1'b0;
            end
        end
    end

    // header as the partition sends it
    wire [63:0] header = {8'd0, read_weight, solutions_found, 3'd0, iterations_used, window_number,
                          3'b000, (solutions_found != 4'd0), 4'b0000};

    // candidate store port
    wire        read_issue = read_active & (read_step <= 4'd7) & ~read_zero;
    wire [2:0]  read_word = read_step[2:0];
    reg  [31:0] write_data;

    always @(*) begin
        case (write_word)
            3'd0:    write_data = frame_acc[31:0];
            3'd1:    write_data = frame_acc[63:32];
            3'd2:    write_data = frame_acc[95:64];
            3'd3:    write_data = frame_acc[127:96];
            3'd4:    write_data = {16'd0, frame_acc[143:128]};
            3'd5:    write_data = meas_acc[31:0];
            3'd6:    write_data = meas_acc[63:32];
            default: write_data = {24'd0, meas_acc[71:64]};
        endcase
    end

    wire        store_ce = write_active | read_issue;
    wire        store_we = write_active;
    wire [7:0]  store_addr = write_active ? {3'd0, write_slot, write_word} : {3'd0, read_slot, read_word};
    wire [31:0] store_rdata;

    bpd_sram_1p_256x32 u_store (
        .clk   (clk),
        .ce    (store_ce),
        .we    (store_we),
        .addr  (store_addr),
        .wdata (write_data),
        .rdata (store_rdata)
    );

    // read data arrive one cycle after the port access
    reg        capture_valid;
    reg [2:0]  capture_word;

    always @(posedge clk) begin
        if (!rst_n) begin
            capture_valid <= 1'b0;
            capture_word <= 3'd0;
        end else begin
            capture_valid <= read_active & (read_step <= 4'd7);
            capture_word <= read_word;
        end
    end

    wire [31:0] capture_data = read_zero ? 32'd0 : store_rdata;

    // result register and fold bits
    reg [143:0] result_frame;

    always @(posedge clk) begin
        if (capture_valid) begin
            case (capture_word)
                3'd0:    result_frame[31:0] <= capture_data;
                3'd1:    result_frame[63:32] <= capture_data;
                3'd2:    result_frame[95:64] <= capture_data;
                3'd3:    result_frame[127:96] <= capture_data;
                3'd4:    result_frame[143:128] <= capture_data[15:0];
                3'd5:    fold_bits[31:0] <= capture_data;
                3'd6:    fold_bits[63:32] <= capture_data;
                default: fold_bits[71:64] <= capture_data[7:0];
            endcase
        end
    end

    // correction packet, one beat at a time from the result register
    reg [63:0] cor_word;
    reg [1:0]  beat;

    always @(posedge clk) begin
        if (!rst_n) begin
            cor_valid <= 1'b0;
            cor_last <= 1'b0;
            cor_word <= 64'd0;
            beat <= 2'd0;
        end else if (read_last) begin
            cor_valid <= 1'b1;
            cor_last <= 1'b0;
            cor_word <= header;
            beat <= 2'd0;
        end else if (cor_valid && cor_ready) begin
            beat <= beat + 2'd1;
            cor_last <= (beat == 2'd2);
            if (beat == 2'd3) begin
                cor_valid <= 1'b0;
            end
            case (beat)
                2'd0:    cor_word <= result_frame[63:0];
                2'd1:    cor_word <= result_frame[127:64];
                default: cor_word <= {48'd0, result_frame[143:128]};
            endcase
        end
    end

    assign cor_data = cor_word;
    assign result_ready = read_last;
    assign result_weight = read_weight;
    assign busy = ending;

endmodule
