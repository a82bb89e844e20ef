// Cluster event counter

module bpd_event_counter (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        pulse,
    output wire [31:0] count
);

    reg [15:0] low;
    reg [15:0] high;
    reg        low_full;

    // A flag of the low half at all ones stands in for its carry, so the
    // upper half counts without a 32-bit carry chain in one cycle.
    always @(posedge clk) begin
        if (!rst_n) begin
            low      <= 16'd0;
            high     <= 16'd0;
            low_full <= 1'b0;
        end else if (pulse) begin
            low      <= low + 16'd1;
            low_full <= (low == 16'hFFFE);
            if (low_full) begin
                high <= high + 16'd1;
            end
        end
    end

    assign count = {high, low};

endmodule
