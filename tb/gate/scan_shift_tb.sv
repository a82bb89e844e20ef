// Scan shift bench for the gate netlists
`timescale 1ns/1ps

module scan_shift_tb;

`ifdef LEVEL_CLUSTER
  localparam int CHAINS = 8;
`else
  localparam int CHAINS = 7;
`endif
  localparam real PERIOD = 10.0;
  localparam int CYCLES = `SCAN_CYCLES;

  logic              clk = 1'b0;
  logic              scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  // Every clock runs at the shift period, resets held inactive
`ifdef LEVEL_CLUSTER
  bpd_cluster dut (
    .core_clk          (clk),
    .core_rst_n        (1'b1),
    .ring_clk          (clk),
    .ring_rst_n        (1'b1),
    .s_axis_syn_tdata  (64'd0),
    .s_axis_syn_tvalid (1'b0),
    .s_axis_syn_tready (),
    .s_axis_syn_tlast  (1'b0),
    .m_axis_cor_tdata  (),
    .m_axis_cor_tvalid (),
    .m_axis_cor_tready (1'b1),
    .m_axis_cor_tlast  (),
    .ring_in_data      (8'd0),
    .ring_in_valid     (1'b0),
    .ring_out_data     (),
    .ring_out_valid    (),
    .scan_en           (scan_en),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );
`else
  bpd_partition dut (
    .core_clk   (clk),
    .core_rst_n (1'b1),
    .code_type  (1'b0),
    .syn_data   (72'd0),
    .syn_valid  (1'b0),
    .syn_ready  (),
    .cor_data   (),
    .cor_valid  (),
    .cor_ready  (1'b1),
    .cor_last   (),
    .reg_valid  (1'b0),
    .reg_write  (1'b0),
    .reg_addr   (6'd0),
    .reg_wdata  (32'd0),
    .reg_ack    (),
    .reg_rdata  (),
    .clk_req    (),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );
`endif

  always #(PERIOD / 2) clk = ~clk;

  // Drive each falling edge, sample just before the rising edge
  logic [31:0] state = 32'h1 + `SCAN_SEED;

  initial begin
    $display("scan: %0d chains, %0d cycles of %0.1f ns", CHAINS, CYCLES, PERIOD);
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      state = state ^ (state << 13);
      state = state ^ (state >> 17);
      state = state ^ (state << 5);
      scan_in = state[CHAINS-1:0];
      #(PERIOD / 2 - 0.1);
      $display("shift %0d %b %b", cycle, scan_in, scan_out);
      if (cycle % 2000 == 1999) $display("scan: %0d cycles shifted", cycle + 1);
    end
    $display("scan: done");
    $finish;
  end

endmodule
