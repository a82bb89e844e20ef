// Reset synchronizers

module bpd_reset_ctrl (
    input  wire core_clk,
    input  wire ring_clk,
    input  wire core_rst_n,
    input  wire ring_rst_n,

    output wire core_rst_core_n,
    output wire core_handshake_rst_n,

    output wire ring_rst_ring_n,
    output wire core_rst_ring_n,
    output wire ring_handshake_rst_n
);

    wire ring_rst_core_n;

    // Each synchronizer clears at the first edge of a low pin and releases
    // two edges after the pin rises, so assertion needs no asynchronous
    // reset on the flops.
    bpd_sync #(
        .RESET_VALUE (1'b0)
    ) u_core_in_core (
        .clk   (core_clk),
        .rst_n (core_rst_n),
        .d     (1'b1),
        .q     (core_rst_core_n)
    );

    bpd_sync #(
        .RESET_VALUE (1'b0)
    ) u_ring_in_core (
        .clk   (core_clk),
        .rst_n (ring_rst_n),
        .d     (1'b1),
        .q     (ring_rst_core_n)
    );

    bpd_sync #(
        .RESET_VALUE (1'b0)
    ) u_ring_in_ring (
        .clk   (ring_clk),
        .rst_n (ring_rst_n),
        .d     (1'b1),
        .q     (ring_rst_ring_n)
    );

    bpd_sync #(
        .RESET_VALUE (1'b0)
    ) u_core_in_ring (
        .clk   (ring_clk),
        .rst_n (core_rst_n),
        .d     (1'b1),
        .q     (core_rst_ring_n)
    );

    // handshake flops clear on either reset
    assign core_handshake_rst_n = core_rst_core_n & ring_rst_core_n;
    assign ring_handshake_rst_n = ring_rst_ring_n & core_rst_ring_n;

endmodule
