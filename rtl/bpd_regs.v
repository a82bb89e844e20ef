// Partition registers

module bpd_regs (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        req_valid,
    input  wire        req_write,
    input  wire [5:0]  req_addr,
    input  wire [31:0] req_wdata,
    output reg         resp_valid,
    output reg  [31:0] resp_rdata,

    output wire        cfg_enable,
    output wire [7:0]  cfg_lambda_d,
    output wire [7:0]  cfg_lambda_m,
    output wire [2:0]  cfg_offset,
    output wire [4:0]  cfg_cap,
    output wire [4:0]  cfg_leg_length,
    output wire [3:0]  cfg_solutions,
    output wire [4:0]  cfg_strength0,
    output wire [4:0]  cfg_base,
    output wire [3:0]  cfg_mask,
    output wire [15:0] cfg_seed,

    input  wire        result_strobe,
    input  wire [4:0]  result_iterations,
    input  wire [15:0] result_cycles,
    input  wire [3:0]  result_solutions,
    input  wire        result_solved,
    input  wire [19:0] result_weight,
    input  wire        iter_strobe,
    input  wire [7:0]  iter_cycles,
    input  wire        state_running,
    input  wire [1:0]  state_buffered
);

    localparam [5:0] ADDR_ID          = 6'd0;
    localparam [5:0] ADDR_CONTROL     = 6'd1;
    localparam [5:0] ADDR_PRIOR       = 6'd2;
    localparam [5:0] ADDR_DECODE      = 6'd3;
    localparam [5:0] ADDR_CAP         = 6'd4;
    localparam [5:0] ADDR_LEG_LENGTH  = 6'd5;
    localparam [5:0] ADDR_SOLUTIONS   = 6'd6;
    localparam [5:0] ADDR_STRENGTH    = 6'd7;
    localparam [5:0] ADDR_SEED        = 6'd8;
    localparam [5:0] ADDR_WINDOWS     = 6'd16;
    localparam [5:0] ADDR_LAST_ITER   = 6'd17;
    localparam [5:0] ADDR_LAST_CYCLES = 6'd18;
    localparam [5:0] ADDR_ITER_CYCLES = 6'd19;
    localparam [5:0] ADDR_LAST_RESULT = 6'd20;
    localparam [5:0] ADDR_STATE       = 6'd21;

    localparam [31:0] ID_VALUE = 32'h4250_4450;

    reg        control_enable;
    reg [7:0]  prior_d;
    reg [7:0]  prior_m;
    reg [2:0]  decode_offset;
    reg [4:0]  cap;
    reg [4:0]  leg_length;
    reg [3:0]  solutions;
    reg [4:0]  strength0;
    reg [4:0]  base;
    reg [3:0]  mask;
    reg [15:0] seed;

    reg [31:0] windows;
    reg [4:0]  last_iterations;
    reg [15:0] last_cycles;
    reg [7:0]  last_iter_cycles;
    reg [3:0]  last_solutions;
    reg        last_solved;
    reg [19:0] last_weight;

    wire write_strobe = req_valid & req_write;

    // configuration writes
    always @(posedge clk) begin
        if (!rst_n) begin
            control_enable <= 1'b1;
            prior_d <= 8'd20;
            prior_m <= 8'd20;
            decode_offset <= 3'd1;
            cap <= 5'd28;
            leg_length <= 5'd8;
            solutions <= 4'd1;
            strength0 <= 5'h08;
            base <= 5'h04;
            mask <= 4'h7;
            seed <= 16'hACE1;
        end else if (write_strobe) begin
            case (req_addr)
                ADDR_CONTROL: begin
                    control_enable <= req_wdata[0];
                end
                ADDR_PRIOR: begin
                    prior_d <= req_wdata[7:0];
                    prior_m <= req_wdata[23:16];
                end
                ADDR_DECODE: begin
                    decode_offset <= req_wdata[2:0];
                end
                ADDR_CAP: begin
                    cap <= req_wdata[4:0];
                end
                ADDR_LEG_LENGTH: begin
                    leg_length <= req_wdata[4:0];
                end
                ADDR_SOLUTIONS: begin
                    solutions <= req_wdata[3:0];
                end
                ADDR_STRENGTH: begin
                    strength0 <= req_wdata[4:0];
                    base <= req_wdata[12:8];
                    mask <= req_wdata[19:16];
                end
                ADDR_SEED: begin
                    seed <= req_wdata[15:0];
                end
                default: begin
                end
            endcase
        end
    end

    // window status
    always @(posedge clk) begin
        if (!rst_n) begin
            windows <= 32'd0;
            last_iterations <= 5'd0;
            last_cycles <= 16'd0;
            last_solutions <= 4'd0;
            last_solved <= 1'b0;
            last_weight <= 20'd0;
        end else if (result_strobe) begin
            windows <= windows + 32'd1;
            last_iterations <= result_iterations;
            last_cycles <= result_cycles;
            last_solutions <= result_solutions;
            last_solved <= result_solved;
            last_weight <= result_weight;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            last_iter_cycles <= 8'd0;
        end else if (iter_strobe) begin
            last_iter_cycles <= iter_cycles;
        end
    end

    // read data, one cycle after capture
    reg [31:0] read_value;

    always @(*) begin
        case (req_addr)
            ADDR_ID:          read_value = ID_VALUE;
            ADDR_CONTROL:     read_value = {31'd0, control_enable};
            ADDR_PRIOR:       read_value = {8'd0, prior_m, 8'd0, prior_d};
            ADDR_DECODE:      read_value = {29'd0, decode_offset};
            ADDR_CAP:         read_value = {27'd0, cap};
            ADDR_LEG_LENGTH:  read_value = {27'd0, leg_length};
            ADDR_SOLUTIONS:   read_value = {28'd0, solutions};
            ADDR_STRENGTH:    read_value = {12'd0, mask, 3'd0, base, 3'd0, strength0};
            ADDR_SEED:        read_value = {16'd0, seed};
            ADDR_WINDOWS:     read_value = windows;
            ADDR_LAST_ITER:   read_value = {27'd0, last_iterations};
            ADDR_LAST_CYCLES: read_value = {16'd0, last_cycles};
            ADDR_ITER_CYCLES: read_value = {24'd0, last_iter_cycles};
            ADDR_LAST_RESULT: read_value = {4'd0, last_weight, 3'd0, last_solved, last_solutions};
            ADDR_STATE:       read_value = {28'd0, state_buffered, 1'b0, state_running};
            default:          read_value = 32'd0;
        endcase
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            resp_valid <= 1'b0;
            resp_rdata <= 32'd0;
        end else begin
            resp_valid <= req_valid;
            if (req_valid && !req_write) begin
                resp_rdata <= read_value;
            end else begin
                resp_rdata <= 32'd0;
            end
        end
    end

    wire unused_wdata = &{1'b0, req_wdata[31:24]};

    assign cfg_enable = control_enable;
    assign cfg_lambda_d = prior_d;
    assign cfg_lambda_m = prior_m;
    assign cfg_offset = decode_offset;
    assign cfg_cap = cap;
    assign cfg_leg_length = leg_length;
    assign cfg_solutions = solutions;
    assign cfg_strength0 = strength0;
    assign cfg_base = base;
    assign cfg_mask = mask;
    assign cfg_seed = seed;

endmodule
