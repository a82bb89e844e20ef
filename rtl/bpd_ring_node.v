// Register ring node

module bpd_ring_node (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        core_in_reset,

    input  wire [7:0]  ring_in_data,
    input  wire        ring_in_valid,
    output reg  [7:0]  ring_out_data,
    output reg         ring_out_valid,

    output wire        launch,
    output reg         access_write,
    output reg  [3:0]  access_target,
    output reg  [7:0]  access_addr,
    output reg  [31:0] access_wdata,
    input  wire        access_busy,
    input  wire        access_seen,
    input  wire [31:0] read_data
);

    localparam [7:0] STATUS_ACCEPTED   = 8'h01;
    localparam [7:0] STATUS_BUSY       = 8'h02;
    localparam [7:0] STATUS_CORE_RESET = 8'h03;
    localparam [7:0] STATUS_BAD_TARGET = 8'h04;
    localparam [7:0] STATUS_FETCH_DONE = 8'h10;
    localparam [7:0] STATUS_FETCH_WAIT = 8'h11;
    localparam [7:0] STATUS_FETCH_NONE = 8'h12;

    localparam [3:0] OUTSIDE        = 4'd8;
    localparam [3:0] CLUSTER_TARGET = 4'd8;

    reg        previous_valid;
    reg  [3:0] position;
    reg        execute;
    reg        fetch;
    reg        bad_target;
    reg        fetch_seen;
    reg        fetch_busy;

    reg        frame_write;
    reg  [3:0] frame_target;
    reg  [7:0] frame_addr;
    reg [31:0] frame_wdata;

    reg  [7:0] status;
    reg  [7:0] read_byte;
    reg  [7:0] out_byte;

    // A frame opens on a rising valid. The previous-valid flop resets to 1,
    // so a frame cut by the ring reset passes unchanged.
    wire       frame_start  = ring_in_valid & ~previous_valid;
    wire [3:0] byte_number  = frame_start ? 4'd0 : position;
    wire       in_frame     = ring_in_valid & ~byte_number[3];
    wire       capture      = in_frame & execute;
    wire       fetch_done   = fetch_seen & ~fetch_busy;

    // frame position
    always @(posedge clk) begin
        if (!rst_n) begin
            previous_valid <= 1'b1;
            position       <= OUTSIDE;
        end else begin
            previous_valid <= ring_in_valid;
            if (in_frame) begin
                position <= byte_number + 4'd1;
            end else begin
                position <= OUTSIDE;
            end
        end
    end

    // frame header
    always @(posedge clk) begin
        if (!rst_n) begin
            execute    <= 1'b0;
            fetch      <= 1'b0;
            bad_target <= 1'b0;
            fetch_seen <= 1'b0;
            fetch_busy <= 1'b0;
        end else if (in_frame) begin
            case (byte_number)
                4'd0: execute <= (ring_in_data == 8'd0);
                4'd1: begin
                    fetch      <= ring_in_data[6];
                    bad_target <= (ring_in_data[3:0] > CLUSTER_TARGET);
                end
                4'd2: begin
                    fetch_seen <= access_seen;
                    fetch_busy <= access_busy;
                end
                default: begin
                end
            endcase
        end
    end

    // frame fields
    always @(posedge clk) begin
        if (capture) begin
            case (byte_number)
                4'd1: begin
                    frame_write  <= ring_in_data[7];
                    frame_target <= ring_in_data[3:0];
                end
                4'd2: frame_addr         <= ring_in_data;
                4'd3: frame_wdata[7:0]   <= ring_in_data;
                4'd4: frame_wdata[15:8]  <= ring_in_data;
                4'd5: frame_wdata[23:16] <= ring_in_data;
                4'd6: frame_wdata[31:24] <= ring_in_data;
                default: begin
                end
            endcase
        end
    end

    // Load the held request only at launch. The core side reads it after the
    // request toggle, and the frame of the next access may arrive while the
    // previous one is still in flight.
    always @(posedge clk) begin
        if (launch) begin
            access_write  <= frame_write;
            access_target <= frame_target;
            access_addr   <= frame_addr;
            access_wdata  <= frame_wdata;
        end
    end

    // Judge an access at its status byte with the live handshake state, so a
    // core reset during the frame or a completion after its first byte counts.
    // A fetch reports the state taken at byte 2, ahead of its data bytes.
    always @* begin
        if (fetch) begin
            if (!fetch_seen) begin
                status = STATUS_FETCH_NONE;
            end else if (fetch_busy) begin
                status = STATUS_FETCH_WAIT;
            end else begin
                status = STATUS_FETCH_DONE;
            end
        end else if (bad_target) begin
            status = STATUS_BAD_TARGET;
        end else if (core_in_reset) begin
            status = STATUS_CORE_RESET;
        end else if (access_busy) begin
            status = STATUS_BUSY;
        end else begin
            status = STATUS_ACCEPTED;
        end
    end

    assign launch = in_frame & execute & (byte_number == 4'd7) & (status == STATUS_ACCEPTED);

    // fetched data, byte 3 least significant
    always @* begin
        case (byte_number)
            4'd3:    read_byte = read_data[7:0];
            4'd4:    read_byte = read_data[15:8];
            4'd5:    read_byte = read_data[23:16];
            default: read_byte = read_data[31:24];
        endcase
    end

    // forwarded byte
    always @* begin
        out_byte = ring_in_data;
        if (byte_number == 4'd0) begin
            out_byte = ring_in_data - 8'd1;
        end else if (execute && (byte_number == 4'd7)) begin
            out_byte = status;
        end else if (execute && fetch && (byte_number >= 4'd3)) begin
            out_byte = fetch_done ? read_byte : 8'd0;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            ring_out_valid <= 1'b0;
            ring_out_data  <= 8'd0;
        end else begin
            ring_out_valid <= ring_in_valid;
            if (in_frame) begin
                ring_out_data <= out_byte;
            end else if (ring_in_valid) begin
                ring_out_data <= ring_in_data;
            end else begin
                ring_out_data <= 8'd0;
            end
        end
    end

endmodule
