// Write queue of one data block

module bpd_write_queue #(
    parameter WIDTH = 110,
    parameter META  = 8
) (
    input  wire               clk,
    input  wire               rst_n,

    // up to three completed columns a cycle, in slot order
    input  wire [2:0]         in_valid,
    input  wire [3*WIDTH-1:0] in_data,

    // head, taken by the variable unit in every cycle it is valid, with its
    // low META bits straight from a register
    output wire                  head_valid,
    output wire [WIDTH-META-1:0] head_data,
    output reg  [META-1:0]       head_meta
);

    // Four entries: rows with two completions each, three in a row, leave
    // four columns stored at once, counting the one being read at the head.
    reg [WIDTH-1:0] entry [0:3];
    reg [1:0]       read_ptr;
    reg [1:0]       write_ptr;
    reg [2:0]       count;

    wire [1:0] offset_1 = {1'b0, in_valid[0]};
    wire [1:0] offset_2 = {1'b0, in_valid[0]} + {1'b0, in_valid[1]};
    wire [2:0] added = {2'b0, in_valid[0]} + {2'b0, in_valid[1]} + {2'b0, in_valid[2]};
    wire [1:0] slot_0 = write_ptr;
    wire [1:0] slot_1 = write_ptr + offset_1;
    wire [1:0] slot_2 = write_ptr + offset_2;

    assign head_valid = (count != 3'd0);
    assign head_data = entry[read_ptr][WIDTH-1:META];

    // pointers
    always @(posedge clk) begin
        if (!rst_n) begin
            read_ptr <= 2'd0;
            write_ptr <= 2'd0;
            count <= 3'd0;
        end else begin
            read_ptr <= read_ptr + {1'b0, head_valid};
            write_ptr <= write_ptr + added[1:0];
            count <= count + added - {2'b0, head_valid};
        end
    end

    // entries
    wire [4*META-1:0] meta_next;

    genvar e;

    generate
        for (e = 0; e < 4; e = e + 1) begin : g_entry
            localparam [1:0] INDEX = e;

            wire take_0 = in_valid[0] & (slot_0 == INDEX);
            wire take_1 = in_valid[1] & (slot_1 == INDEX);
            wire take_2 = in_valid[2] & (slot_2 == INDEX);
            wire [WIDTH-1:0] incoming = ({WIDTH{take_0}} & in_data[0 +: WIDTH])
                                      | ({WIDTH{take_1}} & in_data[WIDTH +: WIDTH])
                                      | ({WIDTH{take_2}} & in_data[2*WIDTH +: WIDTH]);
            wire             take = take_0 | take_1 | take_2;

            always @(posedge clk) begin
                if (take) begin
                    entry[e] <= incoming;
                end
            end

            assign meta_next[META*e +: META] = take ? incoming[META-1:0] : entry[e][META-1:0];
        end
    endgenerate

    // head field of the next cycle
    wire [1:0] read_next = read_ptr + {1'b0, head_valid};

    always @(posedge clk) begin
        head_meta <= meta_next[META*read_next +: META];
    end

endmodule
