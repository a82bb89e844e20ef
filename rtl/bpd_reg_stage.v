// Register spine stage

module bpd_reg_stage #(
    parameter       INDEX    = 0,
    parameter [7:0] UPSTREAM = 8'h00
) (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        bus_in_valid,
    input  wire [2:0]  bus_in_select,
    input  wire        bus_in_write,
    input  wire [5:0]  bus_in_addr,
    input  wire [31:0] bus_in_wdata,

    output reg         bus_out_valid,
    output reg  [2:0]  bus_out_select,
    output reg         bus_out_write,
    output reg  [5:0]  bus_out_addr,
    output reg  [31:0] bus_out_wdata,

    input  wire        return_a_ack,
    input  wire [31:0] return_a_rdata,
    input  wire [7:0]  return_a_busy,
    input  wire        return_b_ack,
    input  wire [31:0] return_b_rdata,
    input  wire [7:0]  return_b_busy,

    output reg         return_ack,
    output reg  [31:0] return_rdata,
    output wire [7:0]  return_busy,

    output reg         reg_valid,
    output wire        reg_write,
    output wire [5:0]  reg_addr,
    output wire [31:0] reg_wdata,
    input  wire        reg_ack,
    input  wire [31:0] reg_rdata,
    input  wire        clk_req,

    output reg         request_pending
);

    localparam [2:0] ID = INDEX;

    wire strobe  = bus_in_valid & (bus_in_select == ID);
    wire ack_any = return_a_ack | return_b_ack | reg_ack;

    // request bus, copied east
    always @(posedge clk) begin
        if (!rst_n) begin
            bus_out_valid <= 1'b0;
            reg_valid     <= 1'b0;
        end else begin
            bus_out_valid <= bus_in_valid;
            reg_valid     <= strobe;
        end
    end

    always @(posedge clk) begin
        if (bus_in_valid) begin
            bus_out_select <= bus_in_select;
            bus_out_write  <= bus_in_write;
            bus_out_addr   <= bus_in_addr;
            bus_out_wdata  <= bus_in_wdata;
        end
    end

    // Keep the root gate open from the strobe until the acknowledge has
    // been seen, so that the partition also sees the acknowledge fall.
    always @(posedge clk) begin
        if (!rst_n) begin
            request_pending <= 1'b0;
        end else if (strobe) begin
            request_pending <= 1'b1;
        end else if (reg_ack) begin
            request_pending <= 1'b0;
        end
    end

    // Merge the answers west. Only one access is in flight, and each
    // read data word counts only with its own acknowledge.
    always @(posedge clk) begin
        if (!rst_n) begin
            return_ack <= 1'b0;
        end else begin
            return_ack <= ack_any;
        end
    end

    always @(posedge clk) begin
        if (ack_any) begin
            return_rdata <= ({32{return_a_ack}} & return_a_rdata) | ({32{return_b_ack}} & return_b_rdata) | ({32{reg_ack}} & reg_rdata);
        end
    end

    // partition clock requests for the status register
    genvar bit_index;
    generate
        for (bit_index = 0; bit_index < 8; bit_index = bit_index + 1) begin : g_busy
            if (bit_index == INDEX) begin : g_own
                reg busy;

                always @(posedge clk) begin
                    if (!rst_n) begin
                        busy <= 1'b0;
                    end else begin
                        busy <= clk_req;
                    end
                end

                assign return_busy[bit_index] = busy;
            end else if (UPSTREAM[bit_index]) begin : g_pass
                reg busy;

                always @(posedge clk) begin
                    if (!rst_n) begin
                        busy <= 1'b0;
                    end else begin
                        busy <= return_a_busy[bit_index] | return_b_busy[bit_index];
                    end
                end

                assign return_busy[bit_index] = busy;
            end else begin : g_none
                assign return_busy[bit_index] = 1'b0;
            end
        end
    endgenerate

    wire unused_busy = &{1'b0, return_a_busy, return_b_busy};

    assign reg_write = bus_out_write;
    assign reg_addr  = bus_out_addr;
    assign reg_wdata = bus_out_wdata;

endmodule
