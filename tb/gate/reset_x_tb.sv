// Reset from an unknown state, gate netlists
`timescale 1ns/100fs

module reset_x_tb;

  localparam real CORE_PERIOD = 0.941;
  localparam real RING_PERIOD = 10.0;
  localparam int  RUN_CYCLES = `RESET_RUN_CYCLES;

  // Shortest resets of the interface specification
  localparam int  PART_RESET_CYCLES = 8;
  localparam real CORE_RESET = 3 * RING_PERIOD + 8 * CORE_PERIOD;
  localparam real RING_RESET = 3 * RING_PERIOD;

  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  // Idle inputs; data may be left unknown while their valid is low
`ifdef DATA_X
  localparam logic IDLE_DATA = 1'bx;
`else
  localparam logic IDLE_DATA = 1'b0;
`endif

`ifdef LEVEL_CLUSTER
  wire        s_axis_syn_tready;
  wire [63:0] m_axis_cor_tdata;
  wire        m_axis_cor_tvalid;
  wire        m_axis_cor_tlast;
  wire [7:0]  ring_out_data;
  wire        ring_out_valid;
  wire [7:0]  scan_out;

  bpd_cluster dut (
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .ring_clk          (ring_clk),
    .ring_rst_n        (ring_rst_n),
    .s_axis_syn_tdata  ({64{IDLE_DATA}}),
    .s_axis_syn_tvalid (1'b0),
    .s_axis_syn_tready (s_axis_syn_tready),
    .s_axis_syn_tlast  (IDLE_DATA),
    .m_axis_cor_tdata  (m_axis_cor_tdata),
    .m_axis_cor_tvalid (m_axis_cor_tvalid),
    .m_axis_cor_tready (1'b1),
    .m_axis_cor_tlast  (m_axis_cor_tlast),
    .ring_in_data      ({8{IDLE_DATA}}),
    .ring_in_valid     (1'b0),
    .ring_out_data     (ring_out_data),
    .ring_out_valid    (ring_out_valid),
    .scan_en           (1'b0),
    .scan_in           (8'd0),
    .scan_out          (scan_out)
  );
`else
  logic       reg_valid = 1'b0;
  logic       reg_write = IDLE_DATA;
  logic [5:0] reg_addr = {6{IDLE_DATA}};
  wire        syn_ready;
  wire [63:0] cor_data;
  wire        cor_valid;
  wire        cor_last;
  wire        reg_ack;
  wire [31:0] reg_rdata;
  wire        clk_req;
  wire [6:0]  scan_out;

  bpd_partition dut (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .code_type  (1'b0),
    .syn_data   ({72{IDLE_DATA}}),
    .syn_valid  (1'b0),
    .syn_ready  (syn_ready),
    .cor_data   (cor_data),
    .cor_valid  (cor_valid),
    .cor_ready  (1'b1),
    .cor_last   (cor_last),
    .reg_valid  (reg_valid),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  ({32{IDLE_DATA}}),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .clk_req    (clk_req),
    .scan_en    (1'b0),
    .scan_in    (7'd0),
    .scan_out   (scan_out)
  );
`endif

  // Clocks run from the start
  always #(CORE_PERIOD / 2) core_clk = ~core_clk;
  always #(RING_PERIOD / 2) ring_clk = ~ring_clk;

  // Sample every output just before each rising edge of its clock
  int core_edge = 0;
  int ring_edge = 0;

  initial begin
    #(CORE_PERIOD / 2 - 0.01);
    forever begin
      core_edge++;
`ifdef LEVEL_CLUSTER
      $write("edge core %0d %s s_axis_syn_tready=%b m_axis_cor_tvalid=%b m_axis_cor_tlast=%b", core_edge,
             core_rst_n ? "run" : "reset", s_axis_syn_tready, m_axis_cor_tvalid, m_axis_cor_tlast);
      $display(" m_axis_cor_tdata=%b scan_out=%b", m_axis_cor_tdata, scan_out);
`else
      $write("edge core %0d %s syn_ready=%b cor_valid=%b cor_last=%b reg_ack=%b clk_req=%b", core_edge,
             core_rst_n ? "run" : "reset", syn_ready, cor_valid, cor_last, reg_ack, clk_req);
      $display(" cor_data=%b reg_rdata=%b scan_out=%b", cor_data, reg_rdata, scan_out);
`endif
      #(CORE_PERIOD);
    end
  end

`ifdef LEVEL_CLUSTER
  initial begin
    #(RING_PERIOD / 2 - 0.01);
    forever begin
      ring_edge++;
      $display("edge ring %0d %s ring_out_valid=%b ring_out_data=%b", ring_edge, ring_rst_n ? "run" : "reset",
               ring_out_valid, ring_out_data);
      #(RING_PERIOD);
    end
  end
`endif

  // Shortest reset, then run
  initial begin
`ifdef LEVEL_CLUSTER
    $display("reset: core %0.3f ns, ring %0.3f ns, then %0d core cycles", CORE_RESET, RING_RESET, RUN_CYCLES);
    fork
      #(RING_RESET) ring_rst_n = 1'b1;
      #(CORE_RESET) core_rst_n = 1'b1;
    join
`else
    $display("reset: %0d core cycles, then %0d", PART_RESET_CYCLES, RUN_CYCLES);
    repeat (PART_RESET_CYCLES) @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
`endif
    $display("reset: released at %0.3f ns", $realtime);
`ifdef REGISTER_READ
    // One read of the ID register, 20 cycles after the release
    repeat (20) @(posedge core_clk);
    @(negedge core_clk);
    reg_valid = 1'b1;
    reg_write = 1'b0;
    reg_addr = 6'd0;
    @(negedge core_clk);
    reg_valid = 1'b0;
    reg_write = IDLE_DATA;
    reg_addr = {6{IDLE_DATA}};
    $display("reset: ID register read");
    repeat (RUN_CYCLES - 21) @(posedge core_clk);
`else
    repeat (RUN_CYCLES) @(posedge core_clk);
`endif
    #(CORE_PERIOD / 4);
    $display("reset: done");
    $finish;
  end

endmodule
