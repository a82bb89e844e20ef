// Ring to core access handshake

module bpd_ring_bridge (
    input  wire        ring_clk,
    input  wire        ring_rst_n,
    input  wire        launch,
    output wire        busy,
    output reg         seen,
    output reg  [31:0] read_data,

    input  wire        core_clk,
    input  wire        core_rst_n,
    output wire        start,
    input  wire        complete,
    input  wire [31:0] complete_data
);

    reg        request_toggle;
    reg        waiting;
    wire       acknowledge_seen;

    reg        request_taken;
    reg        acknowledge_toggle;
    reg [31:0] response_data;
    wire       request_seen;

    // ring side
    bpd_sync #(
        .RESET_VALUE (1'b0)
    ) u_acknowledge_sync (
        .clk   (ring_clk),
        .rst_n (ring_rst_n),
        .d     (acknowledge_toggle),
        .q     (acknowledge_seen)
    );

    assign busy = request_toggle ^ acknowledge_seen;

    always @(posedge ring_clk) begin
        if (!ring_rst_n) begin
            request_toggle <= 1'b0;
            seen           <= 1'b0;
            waiting        <= 1'b0;
        end else begin
            request_toggle <= request_toggle ^ launch;
            seen           <= seen | launch;
            waiting        <= busy;
        end
    end

    // The response word is held from the acknowledge toggle until the next
    // request, so it is taken once, when the synchronized toggle arrives.
    // It has no reset: seen marks it valid, and a fetch that has already
    // reported it complete must send it whole even if a reset arrives mid-frame.
    always @(posedge ring_clk) begin
        if (waiting && !busy) begin
            read_data <= response_data;
        end
    end

    // core side
    bpd_sync #(
        .RESET_VALUE (1'b0)
    ) u_request_sync (
        .clk   (core_clk),
        .rst_n (core_rst_n),
        .d     (request_toggle),
        .q     (request_seen)
    );

    assign start = request_seen ^ request_taken;

    always @(posedge core_clk) begin
        if (!core_rst_n) begin
            request_taken      <= 1'b0;
            acknowledge_toggle <= 1'b0;
            response_data      <= 32'd0;
        end else begin
            request_taken <= request_seen;
            if (complete) begin
                acknowledge_toggle <= ~acknowledge_toggle;
                response_data      <= complete_data;
            end
        end
    end

endmodule
