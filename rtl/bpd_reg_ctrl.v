// Core-side register controller and cluster registers

module bpd_reg_ctrl (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        handshake_rst_n,

    input  wire        start,
    input  wire        access_write,
    input  wire [3:0]  access_target,
    input  wire [7:0]  access_addr,
    input  wire [31:0] access_wdata,
    output wire        complete,
    output wire [31:0] complete_data,

    output reg         bus_valid,
    output reg  [2:0]  bus_select,
    output reg         bus_write,
    output wire [5:0]  bus_addr,
    output reg  [31:0] bus_wdata,
    input  wire        return_ack,
    input  wire [31:0] return_rdata,
    input  wire [7:0]  return_busy,

    input  wire        drop_pulse,
    input  wire        round_pulse,
    input  wire        result_pulse,
    output reg         alignment_lost
);

    localparam [31:0] ID_VALUE = 32'h4250_4401;

    localparam [7:0] ADDR_ID      = 8'd0;
    localparam [7:0] ADDR_STATUS  = 8'd1;
    localparam [7:0] ADDR_DROPPED = 8'd2;
    localparam [7:0] ADDR_ROUNDS  = 8'd3;
    localparam [7:0] ADDR_RESULTS = 8'd4;

    reg  [7:0]  address;
    reg         cluster;
    reg         local_answer;
    reg         waiting;

    wire [31:0] dropped;
    wire [31:0] rounds;
    wire [31:0] results;
    reg  [31:0] cluster_data;

    // Partition words above 63 do not exist and are answered here with 0.
    wire issue = start & ~access_target[3] & (access_addr[7:6] == 2'd0);

    // take the held request
    always @(posedge clk) begin
        if (start) begin
            address    <= access_addr;
            cluster    <= access_target[3];
            bus_select <= access_target[2:0];
            bus_write  <= access_write;
            bus_wdata  <= access_wdata;
        end
    end

    // access state
    always @(posedge clk) begin
        if (!handshake_rst_n) begin
            bus_valid    <= 1'b0;
            local_answer <= 1'b0;
            waiting      <= 1'b0;
        end else begin
            bus_valid    <= issue;
            local_answer <= start & ~issue;
            if (issue) begin
                waiting <= 1'b1;
            end else if (return_ack) begin
                waiting <= 1'b0;
            end
        end
    end

    // cluster register read
    always @* begin
        case (address)
            ADDR_ID:      cluster_data = ID_VALUE;
            ADDR_STATUS:  cluster_data = {16'd0, return_busy, 7'd0, alignment_lost};
            ADDR_DROPPED: cluster_data = dropped;
            ADDR_ROUNDS:  cluster_data = rounds;
            ADDR_RESULTS: cluster_data = results;
            default:      cluster_data = 32'd0;
        endcase
    end

    // Writes return 0, and every cluster register is read-only.
    assign complete      = local_answer | (waiting & return_ack);
    assign complete_data = bus_write ? 32'd0 : (local_answer ? (cluster ? cluster_data : 32'd0) : return_rdata);
    assign bus_addr      = address[5:0];

    // cluster counters
    bpd_event_counter u_dropped (
        .clk   (clk),
        .rst_n (rst_n),
        .pulse (drop_pulse),
        .count (dropped)
    );

    bpd_event_counter u_rounds (
        .clk   (clk),
        .rst_n (rst_n),
        .pulse (round_pulse),
        .count (rounds)
    );

    bpd_event_counter u_results (
        .clk   (clk),
        .rst_n (rst_n),
        .pulse (result_pulse),
        .count (results)
    );

    always @(posedge clk) begin
        if (!rst_n) begin
            alignment_lost <= 1'b0;
        end else begin
            alignment_lost <= alignment_lost | drop_pulse;
        end
    end

endmodule
