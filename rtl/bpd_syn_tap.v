// Syndrome spine stage and partition tap

module bpd_syn_tap #(
    parameter INDEX = 0
) (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        in_valid,
    input  wire [3:0]  in_index,
    input  wire [63:0] in_data,
    output wire        in_ready,

    output wire        out_valid,
    output wire [3:0]  out_index,
    output wire [63:0] out_data,
    input  wire        out_ready,

    input  wire        drop_in,
    input  wire        round_in,
    output reg         drop_out,
    output reg         round_out,

    output wire [71:0] syn_data,
    output wire        syn_valid,
    input  wire        syn_ready,
    output wire        round_held
);

    // Partition INDEX takes bits 63:8*INDEX of beat INDEX and bits
    // 8*INDEX+7:0 of beat INDEX+1.
    localparam LOW_WIDTH  = 64 - 8 * INDEX;
    localparam HIGH_WIDTH = 8 + 8 * INDEX;

    localparam [3:0] LOW_BEAT  = INDEX;
    localparam [3:0] HIGH_BEAT = INDEX + 1;
    localparam [3:0] LAST_BEAT = 4'd8;

    wire        head_valid;
    wire [67:0] head;
    wire [3:0]  head_index = head[67:64];
    wire [63:0] head_data  = head[63:0];
    wire        round_space;
    wire [71:0] round;
    wire        pass;
    wire        pop;

    reg  [LOW_WIDTH-1:0] low_part;

    // spine skid stage
    bpd_skid_buffer #(
        .WIDTH (68)
    ) u_skid (
        .clk       (clk),
        .rst_n     (rst_n),
        .in_valid  (in_valid),
        .in_data   ({in_index, in_data}),
        .in_ready  (in_ready),
        .out_valid (head_valid),
        .out_data  (head),
        .out_pop   (pop)
    );

    // Hold the ninth beat while both rounds are taken, so that every
    // partition gets each round exactly once.
    wire commit = (head_index == LAST_BEAT);

    assign pass = head_valid & (~commit | round_space);
    assign pop  = pass & out_ready;

    // low part of the round
    always @(posedge clk) begin
        if (pop && (head_index == LOW_BEAT)) begin
            low_part <= head_data[63:8*INDEX];
        end
    end

    // high part of the round
    generate
        if (INDEX == 7) begin : g_high_last
            assign round = {head_data, low_part};
        end else begin : g_high
            reg [HIGH_WIDTH-1:0] high_part;

            always @(posedge clk) begin
                if (pop && (head_index == HIGH_BEAT)) begin
                    high_part <= head_data[HIGH_WIDTH-1:0];
                end
            end

            assign round = {high_part, low_part};
        end
    endgenerate

    // two rounds for the partition
    bpd_skid_buffer #(
        .WIDTH (72)
    ) u_rounds (
        .clk       (clk),
        .rst_n     (rst_n),
        .in_valid  (pop & commit),
        .in_data   (round),
        .in_ready  (round_space),
        .out_valid (syn_valid),
        .out_data  (syn_data),
        .out_pop   (syn_valid & syn_ready)
    );

    // counter pulses
    always @(posedge clk) begin
        if (!rst_n) begin
            drop_out  <= 1'b0;
            round_out <= 1'b0;
        end else begin
            drop_out  <= drop_in;
            round_out <= round_in;
        end
    end

    assign out_valid  = pass;
    assign out_index  = head_index;
    assign out_data   = head_data;
    assign round_held = syn_valid;

endmodule
