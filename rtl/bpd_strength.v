// Relay strength of one variable

module bpd_strength (
    input  wire [7:0]  seed_folded,
    input  wire [10:0] var_index,
    input  wire        uniform,
    input  wire [4:0]  strength0,
    input  wire [4:0]  base,
    input  wire [3:0]  mask,
    output wire [4:0]  strength
);

    // The mix is linear up to the final add, so the seed's share comes in
    // already folded and only the index is mixed here.
    wire [15:0] index_word = {5'd0, var_index} ^ {var_index, 5'd0};
    wire [7:0]  index_folded;

    bpd_mix_fold u_fold (
        .word   (index_word),
        .folded (index_folded)
    );

    wire [7:0] folded = seed_folded ^ index_folded;
    wire [3:0] hash = folded[3:0] + folded[7:4];

    // wraps modulo 32 as a 5-bit signed value
    wire [4:0] varied = base + {1'b0, hash & mask};

    assign strength = uniform ? strength0 : varied;

endmodule
