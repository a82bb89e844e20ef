// Linear part of the strength mix, folded to eight bits

module bpd_mix_fold (
    input  wire [15:0] word,
    output wire [7:0]  folded
);

    wire [15:0] mix_b = word ^ {7'd0, word[15:7]};
    wire [15:0] mix_c = mix_b ^ {mix_b[6:0], 9'd0};
    wire [15:0] mix_d = mix_c ^ {13'd0, mix_c[15:13]};

    assign folded = {mix_d[7:4] ^ mix_d[15:12], mix_d[3:0] ^ mix_d[11:8]};

endmodule
