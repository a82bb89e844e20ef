// Offset min-sum check lane

module bpd_lane (
    input  wire        clk,

    // RD: posterior entries of edges A1 to M1 (priors in iteration 1) and the stored message
    input  wire [79:0] rd_post,
    input  wire [20:0] rd_message,
    input  wire        rd_first,
    input  wire        rd_m1_present,
    input  wire        rd_det,

    input  wire [2:0]  offset,

    // RD: old messages of edges A1 to M1 in ones' complement, the sign to be added as a carry
    output wire [47:0] rd_old,

    // MN: satisfying test of the stored decisions
    output reg         mn_unsat,

    // AC: new compressed message
    output reg  [20:0] ac_new
);

    // pair of sorted magnitudes: {idx, min2, min1}
    function [14:0] sort_pair;
        input [5:0] mag_a;
        input [5:0] mag_b;
        input [2:0] index_a;
        begin
            if (mag_a <= mag_b) begin
                sort_pair = {index_a, mag_b, mag_a};
            end else begin
                sort_pair = {index_a + 3'd1, mag_a, mag_b};
            end
        end
    endfunction

    // merge two sorted pairs, the lower edges in pair_a
    function [14:0] merge_pairs;
        input [14:0] pair_a;
        input [14:0] pair_b;
        begin
            if (pair_a[5:0] <= pair_b[5:0]) begin
                merge_pairs = {pair_a[14:12], (pair_a[11:6] <= pair_b[5:0]) ? pair_a[11:6] : pair_b[5:0], pair_a[5:0]};
            end else begin
                merge_pairs = {pair_b[14:12], (pair_a[5:0] <= pair_b[11:6]) ? pair_a[5:0] : pair_b[11:6], pair_b[5:0]};
            end
        end
    endfunction

    // saturated offset: min(max(m - o, 0), 31)
    function [4:0] offset_out;
        input [5:0] magnitude;
        input [2:0] off;
        reg   [6:0] less;
        begin
            less = {1'b0, magnitude} - {4'd0, off};
            if (less[6]) begin
                offset_out = 5'd0;
            end else if (less[5]) begin
                offset_out = 5'd31;
            end else begin
                offset_out = less[4:0];
            end
        end
    endfunction

    // RD: iteration 1 reads no message
    wire [20:0] old_message = rd_first ? 21'd0 : rd_message;
    wire [47:0] rd_mag;
    wire [7:0]  rd_sign;
    wire [7:0]  rd_dec;

    genvar e;

    generate
        for (e = 0; e < 8; e = e + 1) begin : g_edge
            localparam [2:0] EDGE = e;

            wire [8:0] post = rd_post[10*e +: 9];
            wire       dec = rd_post[10*e + 9];

            // nu = B - mu(t-1), subtracting the magnitude by inversion and carry
            wire [4:0] old_mag = (old_message[12:10] == EDGE) ? old_message[9:5] : old_message[4:0];
            wire       add_mag = old_message[13+e];
            wire [9:0] old_term = {{5{~add_mag}}, old_mag ^ {5{~add_mag}}};
            wire [9:0] nu = {post[8], post} + old_term + {9'd0, ~add_mag};

            assign rd_old[6*e +: 6] = {add_mag, old_mag ^ {5{add_mag}}};

            // min(|nu|, 63): only six bits need negating below the limit
            wire       nu_over = nu[9] ? ((nu[8:6] != 3'b111) | (nu[5:0] == 6'd0)) : (nu[8:6] != 3'b000);
            wire [5:0] nu_low = nu[9] ? (6'd0 - nu[5:0]) : nu[5:0];
            wire [5:0] nu_mag = nu_over ? 6'd63 : nu_low;

            if (e == 7) begin : g_m1
                // absent edge: magnitude 63, positive, decision 0
                assign rd_mag[6*e +: 6] = rd_m1_present ? nu_mag : 6'd63;
                assign rd_sign[e] = rd_m1_present & nu[9];
                assign rd_dec[e] = rd_m1_present & dec;
            end else begin : g_present
                assign rd_mag[6*e +: 6] = nu_mag;
                assign rd_sign[e] = nu[9];
                assign rd_dec[e] = dec;
            end
        end
    endgenerate

    // RD to MN
    reg [47:0] mn_mag;
    reg [7:0]  mn_sign;
    reg        mn_parity;

    always @(posedge clk) begin
        mn_mag <= rd_mag;
        mn_sign <= rd_sign;
        mn_parity <= rd_det ^ (^rd_sign);
        mn_unsat <= rd_det ^ (^rd_dec);
    end

    // MN: min1, min2 and idx over the eight edges
    wire [14:0] pair_01 = sort_pair(mn_mag[5:0], mn_mag[11:6], 3'd0);
    wire [14:0] pair_23 = sort_pair(mn_mag[17:12], mn_mag[23:18], 3'd2);
    wire [14:0] pair_45 = sort_pair(mn_mag[29:24], mn_mag[35:30], 3'd4);
    wire [14:0] pair_67 = sort_pair(mn_mag[41:36], mn_mag[47:42], 3'd6);
    wire [14:0] quad_low = merge_pairs(pair_01, pair_23);
    wire [14:0] quad_high = merge_pairs(pair_45, pair_67);
    wire [14:0] octet = merge_pairs(quad_low, quad_high);

    // MN to MS
    reg [5:0]  ms_min1;
    reg [5:0]  ms_min2;
    reg [2:0]  ms_idx;
    reg [7:0]  ms_sign;

    always @(posedge clk) begin
        ms_min1 <= octet[5:0];
        ms_min2 <= octet[11:6];
        ms_idx <= octet[14:12];
        ms_sign <= mn_sign ^ {8{mn_parity}};
    end

    // MS: compressed new message
    always @(posedge clk) begin
        ac_new <= {ms_sign, ms_idx, offset_out(ms_min2, offset), offset_out(ms_min1, offset)};
    end

endmodule
