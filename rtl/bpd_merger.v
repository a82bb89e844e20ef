// Correction merger and output stage

module bpd_merger (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        in_valid,
    input  wire        in_token,
    input  wire        in_last,
    input  wire [63:0] in_data,
    output wire        in_ready,

    input  wire [7:0]  request,
    output reg         grant_valid,
    output reg  [2:0]  grant_id,

    input  wire        alignment_lost,

    output wire [63:0] m_axis_cor_tdata,
    output wire        m_axis_cor_tvalid,
    input  wire        m_axis_cor_tready,
    output wire        m_axis_cor_tlast,

    output reg         result_pulse
);

    localparam [63:0] ABORT_BEAT = 64'h0000_0000_0000_004F;

    reg  [7:0]  pending;
    reg  [7:0]  above;
    reg         abort_due;
    reg         abort_sent;
    reg  [2:0]  source;
    reg         header_next;

    reg         upper_valid;
    reg  [2:0]  upper_id;
    reg  [2:0]  lower_id;
    integer     bit_index;

    wire        output_ready;
    wire        beat_take;
    wire [63:0] beat_data;

    // Round-robin pick: the lowest pending partition above the one served
    // last, else the lowest pending one. The mask of partitions above the
    // last one served is kept in a register, so no rotation is needed.
    wire [7:0] upper = pending & above;

    always @* begin
        upper_valid = 1'b0;
        upper_id    = 3'd0;
        lower_id    = 3'd0;
        for (bit_index = 7; bit_index >= 0; bit_index = bit_index - 1) begin
            if (upper[bit_index]) begin
                upper_valid = 1'b1;
                upper_id    = bit_index[2:0];
            end
            if (pending[bit_index]) begin
                lower_id = bit_index[2:0];
            end
        end
    end

    wire       pick_valid = |pending;
    wire [2:0] pick_id    = upper_valid ? upper_id : lower_id;

    // pending requests and grant tokens
    always @(posedge clk) begin
        if (!rst_n) begin
            pending     <= 8'd0;
            above       <= 8'd0;
            grant_valid <= 1'b0;
        end else begin
            pending     <= (pending & ~(pick_valid ? (8'd1 << pick_id) : 8'd0)) | request;
            grant_valid <= pick_valid;
            if (pick_valid) begin
                above <= 8'hFE << pick_id;
            end
        end
    end

    always @(posedge clk) begin
        if (pick_valid) begin
            grant_id <= pick_id;
        end
    end

    // A token names the partition whose packet follows it.
    assign in_ready  = ~abort_due & (in_token | output_ready);
    assign beat_take = in_valid & ~in_token & ~abort_due & output_ready;

    always @(posedge clk) begin
        if (!rst_n) begin
            header_next <= 1'b0;
        end else if (in_valid && in_ready) begin
            header_next <= in_token | in_last;
        end
    end

    always @(posedge clk) begin
        if (in_valid && in_token && !abort_due) begin
            source <= in_data[2:0];
        end
    end

    // header fields written here
    assign beat_data = header_next ? {in_data[63:6], alignment_lost, in_data[4], 1'b0, source} : in_data;

    // abort beat once after reset
    always @(posedge clk) begin
        if (!rst_n) begin
            abort_due <= 1'b1;
        end else if (output_ready) begin
            abort_due <= 1'b0;
        end
    end

    // registered output stage
    bpd_skid_buffer #(
        .WIDTH      (65),
        .RESET_DATA (1)
    ) u_output (
        .clk       (clk),
        .rst_n     (rst_n),
        .in_valid  (abort_due | beat_take),
        .in_data   (abort_due ? {1'b1, ABORT_BEAT} : {in_last, beat_data}),
        .in_ready  (output_ready),
        .out_valid (m_axis_cor_tvalid),
        .out_data  ({m_axis_cor_tlast, m_axis_cor_tdata}),
        .out_pop   (m_axis_cor_tvalid & m_axis_cor_tready)
    );

    // packets sent, the abort beat being the first last beat out
    wire last_out = m_axis_cor_tvalid & m_axis_cor_tready & m_axis_cor_tlast;

    always @(posedge clk) begin
        if (!rst_n) begin
            abort_sent   <= 1'b0;
            result_pulse <= 1'b0;
        end else begin
            abort_sent   <= abort_sent | last_out;
            result_pulse <= last_out & abort_sent;
        end
    end

endmodule
