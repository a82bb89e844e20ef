// Round loader and detector store

module bpd_loader (
    input  wire        clk,
    input  wire        store_clk,
    input  wire        rst_n,

    input  wire [71:0] syn_data,
    input  wire        syn_valid,
    output reg         syn_ready,

    output wire        store_enable,
    input  wire        window_start,
    input  wire        fold,
    input  wire [71:0] fold_bits,
    output wire        window_ready,
    output wire [1:0]  buffered,
    output wire        pending,

    input  wire        row_valid,
    input  wire [2:0]  row_round,
    input  wire [3:0]  row_col,
    output reg  [5:0]  issue_det
);

    // intake register
    reg        intake_valid;
    reg [71:0] intake_data;

    // control state
    reg        have_reference;
    reg        locked;
    reg [2:0]  fill;
    reg [1:0]  count;

    // store data, behind the unit gate
    reg [71:0]  last_raw;
    reg [431:0] store;
    reg [215:0] buffer;

    wire accept = syn_valid & syn_ready;
    wire intake_move = intake_valid;
    wire take_reference = intake_move & ~have_reference;
    wire take_round = intake_move & have_reference;

    // A round that moves in with a fold goes behind the shifted rounds, so
    // the intake never holds a round while the next one is accepted.
    wire [2:0] fill_base = fold ? (3'd3 + {1'b0, count}) : fill;
    wire [1:0] count_base = fold ? 2'd0 : count;
    wire to_store = take_round & (fold | ~locked) & (fill_base != 3'd6);
    wire to_buffer = take_round & ~to_store;

    wire [71:0] detectors = intake_data ^ last_raw;

    assign store_enable = intake_move | fold;

    // next control state
    reg       locked_next;
    reg [2:0] fill_next;
    reg [1:0] count_next;
    reg       intake_next;

    always @(*) begin
        locked_next = locked;
        fill_next = fill_base;
        count_next = count_base;
        if (fold) begin
            locked_next = 1'b0;
        end else if (window_start) begin
            locked_next = 1'b1;
        end
        if (to_store) begin
            fill_next = fill_base + 3'd1;
        end
        if (to_buffer) begin
            count_next = count_base + 2'd1;
        end
        intake_next = accept;
    end

    // free places for rounds after this cycle
    wire [3:0] store_space = locked_next ? 4'd0 : (4'd6 - {1'b0, fill_next});
    wire [3:0] buffer_space = 4'd3 - {2'b00, count_next};
    wire [3:0] total_space = store_space + buffer_space;

    always @(posedge clk) begin
        if (!rst_n) begin
            intake_valid <= 1'b0;
            have_reference <= 1'b0;
            locked <= 1'b0;
            fill <= 3'd0;
            count <= 2'd0;
            syn_ready <= 1'b0;
        end else begin
            intake_valid <= intake_next;
            locked <= locked_next;
            fill <= fill_next;
            count <= count_next;
            if (take_reference) begin
                have_reference <= 1'b1;
            end
            syn_ready <= (total_space > {3'd0, intake_next});
        end
    end

    always @(posedge clk) begin
        if (accept) begin
            intake_data <= syn_data;
        end
    end

    // last raw round
    always @(posedge store_clk) begin
        if (intake_move) begin
            last_raw <= intake_data;
        end
    end

    // detector store: direct fill, or shift by three rounds with the fold
    integer row;

    always @(posedge store_clk) begin
        if (fold) begin
            store[71:0] <= store[287:216] ^ fold_bits;
            store[143:72] <= store[359:288];
            store[215:144] <= store[431:360];
            store[431:216] <= buffer;
        end
        if (to_store) begin
            for (row = 0; row < 6; row = row + 1) begin
                if (fill_base == row[2:0]) begin
                    store[row * 72 +: 72] <= detectors;
                end
            end
        end
    end

    // next-round buffer, filled in arrival order
    integer entry;

    always @(posedge store_clk) begin
        if (to_buffer) begin
            for (entry = 0; entry < 3; entry = entry + 1) begin
                if (count_base == entry[1:0]) begin
                    buffer[entry * 72 +: 72] <= detectors;
                end
            end
        end
    end

    // detectors of the next row: round first, then column
    reg [71:0] round_word;
    reg [5:0]  row_det;

    always @(*) begin
        case (row_round)
            3'd0:    round_word = store[71:0];
            3'd1:    round_word = store[143:72];
            3'd2:    round_word = store[215:144];
            3'd3:    round_word = store[287:216];
            3'd4:    round_word = store[359:288];
            default: round_word = store[431:360];
        endcase
        case (row_col)
            4'd0:    row_det = round_word[5:0];
            4'd1:    row_det = round_word[11:6];
            4'd2:    row_det = round_word[17:12];
            4'd3:    row_det = round_word[23:18];
            4'd4:    row_det = round_word[29:24];
            4'd5:    row_det = round_word[35:30];
            4'd6:    row_det = round_word[41:36];
            4'd7:    row_det = round_word[47:42];
            4'd8:    row_det = round_word[53:48];
            4'd9:    row_det = round_word[59:54];
            4'd10:   row_det = round_word[65:60];
            default: row_det = round_word[71:66];
        endcase
    end

    // zero while no row is issued, so no reset is needed
    always @(posedge clk) begin
        if (row_valid) begin
            issue_det <= row_det;
        end else begin
            issue_det <= 6'd0;
        end
    end

    assign window_ready = ~locked & (fill == 3'd6);
    assign buffered = count;
    assign pending = intake_valid;

endmodule
