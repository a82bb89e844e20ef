// Syndrome intake and framing

module bpd_syn_intake (
    input  wire        clk,
    input  wire        core_rst_n,
    input  wire        pipe_rst_n,

    input  wire [63:0] s_axis_syn_tdata,
    input  wire        s_axis_syn_tvalid,
    output wire        s_axis_syn_tready,
    input  wire        s_axis_syn_tlast,

    output wire        out_valid,
    output wire [3:0]  out_index,
    output wire [63:0] out_data,
    input  wire        out_ready,

    output reg         drop_pulse,
    output reg         round_pulse
);

    localparam [3:0] LAST_BEAT = 4'd8;

    wire        local_rst_n;
    wire        rst_n;
    wire        head_valid;
    wire [64:0] head;
    wire        head_last = head[64];
    wire        pop;

    reg         synced;
    reg         discard;
    reg  [3:0]  index;

    // Assert reset from a synchronizer at the pins so that tready falls
    // within two edges, and release it with the slower reset pipeline so
    // that the spine behind is out of reset first.
    bpd_sync #(
        .RESET_VALUE (1'b0)
    ) u_rst_sync (
        .clk   (clk),
        .rst_n (core_rst_n),
        .d     (1'b1),
        .q     (local_rst_n)
    );

    assign rst_n = local_rst_n & pipe_rst_n;

    // input register
    bpd_skid_buffer #(
        .WIDTH (65)
    ) u_input (
        .clk       (clk),
        .rst_n     (rst_n),
        .in_valid  (s_axis_syn_tvalid),
        .in_data   ({s_axis_syn_tlast, s_axis_syn_tdata}),
        .in_ready  (s_axis_syn_tready),
        .out_valid (head_valid),
        .out_data  (head),
        .out_pop   (pop)
    );

    // classify the head beat
    wire in_packet   = synced & ~discard;
    wire ninth       = (index == LAST_BEAT);
    wire well_formed = (ninth == head_last);
    wire forward     = head_valid & in_packet & well_formed;
    wire malformed   = head_valid & in_packet & ~well_formed;

    // drop at once, forward when the spine takes it
    assign pop = (head_valid & ~forward) | (forward & out_ready);

    // framing state
    always @(posedge clk) begin
        if (!rst_n) begin
            synced  <= 1'b0;
            discard <= 1'b0;
            index   <= 4'd0;
        end else if (pop) begin
            if (!synced) begin
                synced <= head_last;
            end else if (discard) begin
                discard <= ~head_last;
            end else if (malformed) begin
                discard <= ~head_last;
                index   <= 4'd0;
            end else if (ninth) begin
                index   <= 4'd0;
            end else begin
                index   <= index + 4'd1;
            end
        end
    end

    // counter pulses towards the hub
    always @(posedge clk) begin
        if (!rst_n) begin
            drop_pulse  <= 1'b0;
            round_pulse <= 1'b0;
        end else begin
            drop_pulse  <= malformed;
            round_pulse <= forward & out_ready & ninth;
        end
    end

    assign out_valid = forward;
    assign out_index = index;
    assign out_data  = head[63:0];

endmodule
