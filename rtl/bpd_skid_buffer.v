// Two-entry skid buffer

module bpd_skid_buffer #(
    parameter WIDTH      = 64,
    parameter RESET_DATA = 0
) (
    input  wire             clk,
    input  wire             rst_n,

    input  wire             in_valid,
    input  wire [WIDTH-1:0] in_data,
    output wire             in_ready,

    output wire             out_valid,
    output wire [WIDTH-1:0] out_data,
    input  wire             out_pop
);

    reg             ready;
    reg             head_valid;
    reg             spare_valid;
    reg [WIDTH-1:0] head;
    reg [WIDTH-1:0] spare;

    wire push = in_valid & ready;

    // The caller raises out_pop only while out_valid is high.
    wire head_valid_next  = spare_valid | push | (head_valid & ~out_pop);
    wire spare_valid_next = (spare_valid & ~out_pop) | (head_valid & push & ~out_pop);
    wire head_load        = (~head_valid & push) | (out_pop & (spare_valid | push));
    wire spare_load       = push & head_valid & ~out_pop;

    // occupancy and registered ready
    always @(posedge clk) begin
        if (!rst_n) begin
            ready       <= 1'b0;
            head_valid  <= 1'b0;
            spare_valid <= 1'b0;
        end else begin
            ready       <= ~spare_valid_next;
            head_valid  <= head_valid_next;
            spare_valid <= spare_valid_next;
        end
    end

    // head entry, refilled from the spare first
    always @(posedge clk) begin
        if ((RESET_DATA != 0) && !rst_n) begin
            head <= {WIDTH{1'b0}};
        end else if (head_load) begin
            head <= spare_valid ? spare : in_data;
        end
    end

    // spare entry
    always @(posedge clk) begin
        if ((RESET_DATA != 0) && !rst_n) begin
            spare <= {WIDTH{1'b0}};
        end else if (spare_load) begin
            spare <= in_data;
        end
    end

    assign in_ready  = ready;
    assign out_valid = head_valid;
    assign out_data  = head;

endmodule
