// Two-flop synchronizer

module bpd_sync #(
    parameter RESET_VALUE = 1'b0
) (
    input  wire clk,
    input  wire rst_n,
    input  wire d,
    output wire q
);

    reg meta;
    reg sync;

    always @(posedge clk) begin
        if (!rst_n) begin
            meta <= RESET_VALUE;
            sync <= RESET_VALUE;
        end else begin
            meta <= d;
            sync <= meta;
        end
    end

    assign q = sync;

endmodule
