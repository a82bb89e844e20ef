// Lane rotation of one bank word

module bpd_rotate #(
    parameter integer WIDTH   = 10,
    parameter integer ROT_X   = 0,
    parameter integer ROT_Z   = 0,
    parameter integer INVERSE = 0
) (
    input  wire               code_type,
    input  wire [6*WIDTH-1:0] word_in,
    output wire [6*WIDTH-1:0] word_out
);

    genvar j;

    // output j takes element j + rot, or j - rot for the inverse
    generate
        for (j = 0; j < 6; j = j + 1) begin : g_element
            localparam integer FROM_X = (INVERSE != 0) ? (j + 6 - ROT_X) % 6 : (j + ROT_X) % 6;
            localparam integer FROM_Z = (INVERSE != 0) ? (j + 6 - ROT_Z) % 6 : (j + ROT_Z) % 6;
            assign word_out[WIDTH*j +: WIDTH] = code_type ? word_in[WIDTH*FROM_Z +: WIDTH]
                                                          : word_in[WIDTH*FROM_X +: WIDTH];
        end
    endgenerate

endmodule
