// Simulation model of fakeregfile_128x64

module fakeregfile_128x64 (
    input  wire        rclk,
    input  wire        wclk,
    input  wire        ren_in,
    input  wire        wen_in,
    input  wire [6:0]  raddr_in,
    input  wire [6:0]  waddr_in,
    input  wire [63:0] wdata_in,
    input  wire [63:0] wmask_in,
    output reg  [63:0] rdata_out
);

    reg [63:0] mem [0:127];

    // read port, output held while idle
    always @(posedge rclk) begin
        if (ren_in) begin
            rdata_out <= mem[raddr_in];
        end
    end

    // write port, bit mask
    always @(posedge wclk) begin
        if (wen_in) begin
            mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
        end
    end

`ifdef BPD_ACCESS_COUNT
    // count reads and writes for the partition bench
    int access_index = -1;
    initial access_index = bpd_access::place($sformatf("%m"));
    always @(posedge rclk) bpd_access::note(access_index, 1'b0, ren_in);
    always @(posedge wclk) bpd_access::note(access_index, 1'b1, wen_in);
`endif

endmodule
