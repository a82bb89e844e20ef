// Correction spine stage

module bpd_cor_stage #(
    parameter       INDEX    = 0,
    parameter       HEAD     = 0,
    parameter [7:0] UPSTREAM = 8'h00
) (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        in_valid,
    input  wire        in_token,
    input  wire        in_last,
    input  wire [63:0] in_data,
    output wire        in_ready,

    output wire        out_valid,
    output wire        out_token,
    output wire        out_last,
    output wire [63:0] out_data,
    input  wire        out_ready,

    input  wire        grant_in_valid,
    input  wire [2:0]  grant_in_id,
    output wire        grant_out_valid,
    output wire [2:0]  grant_out_id,

    input  wire [7:0]  request_in,
    output wire [7:0]  request_out,

    input  wire [63:0] cor_data,
    input  wire        cor_valid,
    output wire        cor_ready,
    input  wire        cor_last
);

    localparam [2:0] ID = INDEX;

    wire        source_valid;
    wire        source_token;
    wire        source_last;
    wire [63:0] source_data;
    wire        source_take;

    wire        skid_ready;
    wire        head_valid;
    wire [65:0] head;

    reg         local_mode;
    reg         requested;

    // The partition holds clk_req while cor_valid is high, so its root gate
    // passes every edge on which a beat can move.
    wire local_take = local_mode & cor_valid & skid_ready;
    wire local_end  = local_take & cor_last;
    wire match      = source_token & (source_data[2:0] == ID);

    assign source_take = ~local_mode & source_valid & skid_ready;

    // upstream source: the grant queue at the head, else the stage east
    generate
        if (HEAD != 0) begin : g_head
            wire       queue_valid;
            wire [2:0] queue_id;

            bpd_token_fifo u_tokens (
                .clk       (clk),
                .rst_n     (rst_n),
                .push      (grant_in_valid),
                .push_id   (grant_in_id),
                .out_valid (queue_valid),
                .out_id    (queue_id),
                .pop       (source_take)
            );

            assign source_valid    = queue_valid;
            assign source_token    = 1'b1;
            assign source_last     = 1'b0;
            assign source_data     = {61'd0, queue_id};
            assign in_ready        = 1'b0;
            assign grant_out_valid = 1'b0;
            assign grant_out_id    = 3'd0;

            wire unused_upstream = &{1'b0, in_valid, in_token, in_last, in_data};
        end else begin : g_chain
            reg       grant_valid;
            reg [2:0] grant_id;

            // grant tokens travel east to the head
            always @(posedge clk) begin
                if (!rst_n) begin
                    grant_valid <= 1'b0;
                end else begin
                    grant_valid <= grant_in_valid;
                end
            end

            always @(posedge clk) begin
                if (grant_in_valid) begin
                    grant_id <= grant_in_id;
                end
            end

            assign source_valid    = in_valid;
            assign source_token    = in_token;
            assign source_last     = in_last;
            assign source_data     = in_data;
            assign in_ready        = ~local_mode & skid_ready;
            assign grant_out_valid = grant_valid;
            assign grant_out_id    = grant_id;
        end
    endgenerate

    // The own token passes on ahead of the packet, which then enters
    // behind it, so packets keep the order in which they were granted.
    always @(posedge clk) begin
        if (!rst_n) begin
            local_mode <= 1'b0;
        end else if (source_take && match) begin
            local_mode <= 1'b1;
        end else if (local_end) begin
            local_mode <= 1'b0;
        end
    end

    // one request for each packet
    always @(posedge clk) begin
        if (!rst_n) begin
            requested <= 1'b0;
        end else if (local_end) begin
            requested <= 1'b0;
        end else if (cor_valid) begin
            requested <= 1'b1;
        end
    end

    // skid stage
    bpd_skid_buffer #(
        .WIDTH (66)
    ) u_skid (
        .clk       (clk),
        .rst_n     (rst_n),
        .in_valid  (local_mode ? cor_valid : source_valid),
        .in_data   (local_mode ? {1'b0, cor_last, cor_data} : {source_token, source_last, source_data}),
        .in_ready  (skid_ready),
        .out_valid (head_valid),
        .out_data  (head),
        .out_pop   (head_valid & out_ready)
    );

    // request pulses towards the merger
    genvar bit_index;
    generate
        for (bit_index = 0; bit_index < 8; bit_index = bit_index + 1) begin : g_request
            if (bit_index == INDEX) begin : g_own
                reg pulse;

                always @(posedge clk) begin
                    if (!rst_n) begin
                        pulse <= 1'b0;
                    end else begin
                        pulse <= cor_valid & ~requested;
                    end
                end

                assign request_out[bit_index] = pulse;
            end else if (UPSTREAM[bit_index]) begin : g_pass
                reg pulse;

                always @(posedge clk) begin
                    if (!rst_n) begin
                        pulse <= 1'b0;
                    end else begin
                        pulse <= request_in[bit_index];
                    end
                end

                assign request_out[bit_index] = pulse;
            end else begin : g_none
                assign request_out[bit_index] = 1'b0;
            end
        end
    endgenerate

    wire unused_requests = &{1'b0, request_in};

    assign cor_ready = local_mode & skid_ready;
    assign out_valid = head_valid;
    assign out_token = head[65];
    assign out_last  = head[64];
    assign out_data  = head[63:0];

endmodule
