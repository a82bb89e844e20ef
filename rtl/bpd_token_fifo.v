// Grant token queue at the head of the correction spine

module bpd_token_fifo (
    input  wire       clk,
    input  wire       rst_n,

    input  wire       push,
    input  wire [2:0] push_id,

    output wire       out_valid,
    output wire [2:0] out_id,
    input  wire       pop
);

    // The merger holds at most one grant for each partition, so eight
    // entries never overflow and the queue needs no ready.
    reg [2:0] slot [0:7];
    reg [2:0] write_pointer;
    reg [2:0] read_pointer;
    reg [3:0] count;

    // pointers and fill level
    always @(posedge clk) begin
        if (!rst_n) begin
            write_pointer <= 3'd0;
            read_pointer  <= 3'd0;
            count         <= 4'd0;
        end else begin
            if (push) begin
                write_pointer <= write_pointer + 3'd1;
            end
            if (pop) begin
                read_pointer <= read_pointer + 3'd1;
            end
            if (push && !pop) begin
                count <= count + 4'd1;
            end else if (pop && !push) begin
                count <= count - 4'd1;
            end
        end
    end

    // token store
    always @(posedge clk) begin
        if (push) begin
            slot[write_pointer] <= push_id;
        end
    end

    assign out_valid = (count != 4'd0);
    assign out_id    = slot[read_pointer];

endmodule
