// Partition root clock gate and reset stage

module bpd_root_gate (
    input  wire clk,
    input  wire scan_en,

    input  wire rst_in_n,
    output wire rst_out_n,

    input  wire clk_req,
    input  wire round_held,
    input  wire request_pending,

    output wire gated_clk
);

    reg       reset_stage;
    reg [4:0] reset_tail;

    // reset pipeline stage at the partition
    always @(posedge clk) begin
        reset_stage <= rst_in_n;
    end

    // The tail stays high through the partition's last reset edge and the
    // four edges after it.
    always @(posedge clk) begin
        if (!rst_in_n) begin
            reset_tail <= 5'b11111;
        end else begin
            reset_tail <= {reset_tail[3:0], 1'b0};
        end
    end

    // Only clk_req comes from the partition, one gate away from the latch.
    wire enable = clk_req | round_held | request_pending | reset_tail[4];

    bpd_clock_gate u_gate (
        .clk         (clk),
        .enable      (enable),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
    );

    assign rst_out_n = reset_stage;

endmodule
