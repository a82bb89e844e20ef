// Variable update of one column, stages V1 and V2

module bpd_var_update #(
    parameter integer CLIP = 162
) (
    input  wire         clk,
    input  wire         rst_n,

    // V1: a completed column, its memory terms B - old sum and new sums
    input  wire         v1_valid,
    input  wire [2:0]   v1_round,
    input  wire [3:0]   v1_col,
    input  wire         v1_parity,
    input  wire [10:0]  v1_var_base,
    input  wire [53:0]  v1_memory,
    input  wire [47:0]  v1_sum_new,

    input  wire [7:0]   lambda,
    input  wire [4:0]   strength0,
    input  wire [4:0]   strength_base,
    input  wire [3:0]   strength_mask,
    input  wire [1:0]   leg_uniform,
    input  wire [7:0]   seed_folded0,
    input  wire [7:0]   seed_folded1,

    // V2: decisions and the next posterior entries
    output reg          v2_valid,
    output reg  [2:0]   v2_round,
    output reg  [3:0]   v2_col,
    output reg          v2_parity,
    output reg  [5:0]   v2_dec,
    output wire [59:0]  v2_entries
);

    localparam signed [11:0] CLIP_HIGH = CLIP[11:0];
    localparam signed [11:0] CLIP_LOW = 12'sd0 - CLIP_HIGH;

    wire        uniform = v1_parity ? leg_uniform[1] : leg_uniform[0];
    wire [7:0]  seed_folded = v1_parity ? seed_folded1 : seed_folded0;

    wire [5:0]  v1_dec;
    wire [59:0] v1_excess;
    wire [29:0] v1_strength;

    reg  [59:0] v2_excess;
    reg  [29:0] v2_strength;
    reg  [47:0] v2_sum_new;

    genvar j;

    generate
        for (j = 0; j < 6; j = j + 1) begin : g_var
            localparam [10:0] ELEMENT = j;

            // V1: M = memory term + new sum, and M - lambda
            wire [8:0] memory_now = v1_memory[9*j +: 9];
            wire [7:0] sum_new = v1_sum_new[8*j +: 8];
            wire [9:0] marginal = {memory_now[8], memory_now} + {{2{sum_new[7]}}, sum_new};

            assign v1_dec[j] = marginal[9];
            assign v1_excess[10*j +: 10] = marginal - {2'd0, lambda};

            bpd_strength u_strength (
                .seed_folded (seed_folded),
                .var_index   (v1_var_base + ELEMENT),
                .uniform     (uniform),
                .strength0   (strength0),
                .base        (strength_base),
                .mask        (strength_mask),
                .strength    (v1_strength[5*j +: 5])
            );

            // V2: lambda + ((g * (M - lambda) + 8) >>> 4), clipped, plus the new sum
            wire signed [9:0]  excess = v2_excess[10*j +: 10];
            wire signed [4:0]  strength = v2_strength[5*j +: 5];
            wire signed [14:0] product = excess * strength;
            wire [7:0]         sum_next = v2_sum_new[8*j +: 8];
            wire [15:0]        scaled = {product[14], product} + {4'd0, lambda, 4'd8};
            wire signed [11:0] memory = scaled[15:4];

            // the unclipped result adds the new sum inside the same tree, beside the clip test
            wire [15:0]        scaled_next = {product[14], product} + {4'd0, lambda, 4'd8} + {{4{sum_next[7]}}, sum_next, 4'd0};
            wire [8:0]         high_next = CLIP_HIGH[8:0] + {sum_next[7], sum_next};
            wire [8:0]         low_next = CLIP_LOW[8:0] + {sum_next[7], sum_next};
            wire [8:0]         post_next = (memory > CLIP_HIGH) ? high_next : ((memory < CLIP_LOW) ? low_next : scaled_next[12:4]);
            wire               unused_fraction = &{1'b0, scaled[3:0], scaled_next[15:13], scaled_next[3:0]};

            assign v2_entries[10*j +: 10] = {v2_dec[j], post_next};
        end
    endgenerate

    // V1 to V2
    always @(posedge clk) begin
        if (!rst_n) begin
            v2_valid <= 1'b0;
        end else begin
            v2_valid <= v1_valid;
        end
    end

    always @(posedge clk) begin
        v2_round <= v1_round;
        v2_col <= v1_col;
        v2_parity <= v1_parity;
        v2_dec <= v1_dec;
        v2_excess <= v1_excess;
        v2_strength <= v1_strength;
        v2_sum_new <= v1_sum_new;
    end

endmodule
