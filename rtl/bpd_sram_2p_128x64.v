// Two-port bank wrapper, 128 x 64

module bpd_sram_2p_128x64 (
    input  wire        clk,
    input  wire        ren,
    input  wire [6:0]  raddr,
    output wire [63:0] rdata,
    input  wire        wen,
    input  wire [6:0]  waddr,
    input  wire [63:0] wdata
);

    // Every write is a full word, so the mask is held at all ones.
    fakeregfile_128x64 u_macro (
        .rclk      (clk),
        .wclk      (clk),
        .ren_in    (ren),
        .wen_in    (wen),
        .raddr_in  (raddr),
        .waddr_in  (waddr),
        .wdata_in  (wdata),
        .wmask_in  ({64{1'b1}}),
        .rdata_out (rdata)
    );

endmodule
