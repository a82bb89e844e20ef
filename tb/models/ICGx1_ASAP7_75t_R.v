// Integrated clock gate, simulation model

module ICGx1_ASAP7_75t_R (
    output wire GCLK,
    input  wire ENA,
    input  wire SE,
    input  wire CLK
);

    reg enable_latch;

    // hold the enable while the clock is high
    /* verilator lint_off LATCH */
    always @(CLK or ENA or SE) begin
        if (!CLK)
            enable_latch = ENA | SE;
    end
    /* verilator lint_on LATCH */

    assign GCLK = CLK & enable_latch;

endmodule
