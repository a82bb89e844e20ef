// Simulation model of fakeram7_256x32

module fakeram7_256x32 (
    input  wire        clk,
    input  wire        ce_in,
    input  wire        we_in,
    input  wire [7:0]  addr_in,
    input  wire [31:0] wd_in,
    output reg  [31:0] rd_out
);

    reg [31:0] mem [0:255];

    // write, or read with the output held otherwise
    always @(posedge clk) begin
        if (ce_in) begin
            if (we_in) begin
                mem[addr_in] <= wd_in;
            end else begin
                rd_out <= mem[addr_in];
            end
        end
    end

`ifdef BPD_ACCESS_COUNT
    // count reads and writes for the partition bench
    int access_index = -1;
    initial access_index = bpd_access::place($sformatf("%m"));

    // An unknown write enable with the chip enabled counts as unknown.
    always @(posedge clk) begin
        if (ce_in === 1'b1 && $isunknown(we_in)) bpd_access::note(access_index, 1'b0, 1'bx);
        else bpd_access::note(access_index, we_in === 1'b1, ce_in);
    end
`endif

endmodule
