// Cluster ROUNDS counter bench
`timescale 1ns/1ps

module bpd_cluster_rounds_tb;

`include "bpd_tb_util.svh"

  localparam int PARTS = 8;
  localparam real RING_PERIOD = 10.0;
  localparam real RING_PHASE = 3.37;
  localparam longint HALF_WRAP = 64'd65536;
  localparam longint UPPER_STEP = 64'd1048576;
  localparam longint PROGRESS_EVERY = 64'd131072;
  localparam int PACKET_CYCLES = 30;
  localparam int STALL_LIMIT = 20000;
  localparam int DRAIN_CYCLES = 400;

  // ring commands and status codes
  localparam logic [7:0] CMD_FETCH = 8'h40;
  localparam logic [7:0] ST_ACCEPTED = 8'h01;
  localparam logic [7:0] ST_DATA = 8'h10;
  localparam logic [7:0] ST_PENDING = 8'h11;
  localparam logic [3:0] CLUSTER = 4'd8;
  localparam logic [7:0] CL_DROPPED = 8'd2, CL_ROUNDS = 8'd3, CL_RESULTS = 8'd4;
  localparam logic [63:0] ABORT_BEAT = 64'h0000_0000_0000_004F;

  // clocks and resets
  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  real  t_high, t_low;

  // cluster ports
  logic [63:0] syn_tdata = '0;
  logic        syn_tvalid = 1'b0;
  wire         syn_tready;
  logic        syn_tlast = 1'b0;
  wire  [63:0] cor_tdata;
  wire         cor_tvalid;
  wire         cor_tlast;
  logic [7:0]  ring_in_data = '0;
  logic        ring_in_valid = 1'b0;
  wire  [7:0]  ring_out_data;
  wire         ring_out_valid;
  wire  [7:0]  scan_out;

  bpd_cluster dut (
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .ring_clk          (ring_clk),
    .ring_rst_n        (ring_rst_n),
    .s_axis_syn_tdata  (syn_tdata),
    .s_axis_syn_tvalid (syn_tvalid),
    .s_axis_syn_tready (syn_tready),
    .s_axis_syn_tlast  (syn_tlast),
    .m_axis_cor_tdata  (cor_tdata),
    .m_axis_cor_tvalid (cor_tvalid),
    .m_axis_cor_tready (1'b1),
    .m_axis_cor_tlast  (cor_tlast),
    .ring_in_data      (ring_in_data),
    .ring_in_valid     (ring_in_valid),
    .ring_out_data     (ring_out_data),
    .ring_out_valid    (ring_out_valid),
    .scan_en           (1'b0),
    .scan_in           (8'd0),
    .scan_out          (scan_out)
  );

  // clock generators
  task automatic start_clocks();
    t_high = $rtoi(period_ns * 500.0) / 1000.0;
    t_low  = period_ns - t_high;
    fork
      forever begin
        #(t_low);
        core_clk = 1'b1;
        #(t_high);
        core_clk = 1'b0;
      end
      begin
        #(RING_PHASE);
        forever begin
          ring_clk = 1'b1;
          #(RING_PERIOD / 2.0);
          ring_clk = 1'b0;
          #(RING_PERIOD / 2.0);
        end
      end
    join_none
  endtask

  task automatic ticks(input int n);
    repeat (n) @(posedge core_clk);
  endtask

  task automatic ring_tick();
    @(posedge ring_clk);
    #(RING_PERIOD / 4.0);
  endtask

  // Syndrome stream. The driver runs on the core clock edge and changes its
  // outputs with nonblocking assignments, so tready is its registered value
  // from before the edge. A packet once begun is always finished. Every
  // round is zero, so the detectors are zero and each window stops at the
  // test of the all-zero decision.
  bit     framed = 1'b0;
  longint packets = 0;
  longint packet_limit = 0;
  int     beat = 0;
  int     stalled = 0;

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      framed = 1'b0;
      beat = 0;
      stalled = 0;
      syn_tvalid <= 1'b0;
    end else begin
      if (syn_tvalid && syn_tready === 1'b1) begin
        stalled = 0;
        if (!framed) begin
          framed = 1'b1;
        end else if (beat == 8) begin
          beat = 0;
          packets++;
          if (packets % PROGRESS_EVERY == 0)
            $display("rounds: %0d packets delivered at %0.3f us", packets, $realtime / 1000.0);
        end else begin
          beat++;
        end
      end else if (syn_tvalid) begin
        stalled++;
        if (stalled > STALL_LIMIT)
          halt($sformatf("stream stalled for %0d cycles after %0d packets", STALL_LIMIT, packets));
      end

      // offer the framing beat, then beats of whole packets up to the limit
      syn_tvalid <= !framed || beat != 0 || packets < packet_limit;
      syn_tlast <= !framed || beat == 8;
    end
  end

  // correction sink: the abort beat, then solved packets of four beats
  bit  abort_seen = 1'b0;
  int  cor_beat = 0;
  int  results = 0;

  always @(posedge core_clk) begin
    if (core_rst_n && cor_tvalid === 1'b1) begin
      if (!abort_seen) begin
        if (cor_tdata !== ABORT_BEAT || cor_tlast !== 1'b1) fail($sformatf("beat %h before the abort beat", cor_tdata));
        abort_seen = 1'b1;
      end else begin
        if (cor_beat == 0 && (cor_tdata[3:0] >= PARTS || cor_tdata[4] !== 1'b1))
          fail($sformatf("correction header %h: not a solved window of a partition", cor_tdata));
        if (cor_tlast !== (cor_beat == 3)) fail($sformatf("m_axis_cor_tlast is %b on beat %0d", cor_tlast, cor_beat));
        cor_beat = cor_beat == 3 ? 0 : cor_beat + 1;
        if (cor_beat == 0) results++;
      end
    end
  end

  // send one read or fetch frame to the node at hop 0 and take what it forwards
  task automatic ring_frame(input logic [7:0] command, input logic [7:0] addr, output logic [7:0] status,
                            output logic [31:0] read_data);
    logic [7:0] frame [8];
    logic [7:0] seen [8];
    frame = '{8'd0, command, addr, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00};
    ring_tick();
    for (int i = 0; i < 8; i++) begin
      ring_in_valid = 1'b1;
      ring_in_data = frame[i];
      ring_tick();
      if (ring_out_valid !== 1'b1) fail($sformatf("ring byte %0d of a frame not forwarded", i));
      seen[i] = ring_out_data;
    end
    ring_in_valid = 1'b0;
    ring_in_data = 8'h00;
    status = seen[7];
    read_data = {seen[6], seen[5], seen[4], seen[3]};
  endtask

  // fetch until the access in flight completes
  task automatic ring_complete(input logic [3:0] target, output logic [7:0] status, output logic [31:0] data);
    int tries = 0;
    do begin
      ring_frame({CMD_FETCH[7:4], target}, 8'd0, status, data);
      tries++;
    end while (status == ST_PENDING && tries < 8);
  endtask

  task automatic ring_read(input logic [3:0] target, input logic [7:0] addr, output logic [31:0] data);
    logic [7:0] status;
    logic [31:0] unused;
    ring_frame({4'd0, target}, addr, status, unused);
    if (status !== ST_ACCEPTED) begin
      fail($sformatf("ring read of target %0d address %0d: status %h", target, addr, status));
      data = 'x;
      return;
    end
    ring_complete(target, status, data);
    if (status !== ST_DATA) begin
      fail($sformatf("ring fetch of target %0d address %0d: status %h", target, addr, status));
      data = 'x;
    end
  endtask

  // stream up to a packet count, let the partitions drain and compare the counters
  task automatic check_rounds_at(input longint count);
    logic [31:0] rounds, dropped, sent;
    packet_limit = count;
    wait (packets >= count);
    ticks(DRAIN_CYCLES);
    ring_read(CLUSTER, CL_ROUNDS, rounds);
    ring_read(CLUSTER, CL_DROPPED, dropped);
    ring_read(CLUSTER, CL_RESULTS, sent);
    $display("rounds: ROUNDS reads %0d (0x%h) after %0d packets, DROPPED %0d, RESULTS %0d of %0d packets seen",
             rounds, rounds, packets, dropped, sent, results);
    if (rounds !== packets[31:0]) fail($sformatf("ROUNDS reads %0d after %0d packets", rounds, packets));
    if (dropped !== 32'd0) fail($sformatf("DROPPED reads %0d after %0d well-formed packets", dropped, packets));
    if (sent !== results || cor_beat != 0)
      fail($sformatf("RESULTS reads %0d, %0d packets and %0d beats seen", sent, results, cor_beat));
  endtask

  // Decoding stays on at its reset value, so every window sends a packet
  // that the RESULTS count can be checked against.
  task automatic test_rounds();
    // reset both domains, then the core with the framing beat on offer
    #(80.0);
    ring_tick();
    ring_rst_n = 1'b1;
    @(posedge core_clk);
    core_rst_n = 1'b1;
    ticks(40);

    // carry into the upper half, the step of the upper half from 15 to 16, and past it
    check_rounds_at(HALF_WRAP + 8);
    check_rounds_at(UPPER_STEP - 8);
    check_rounds_at(UPPER_STEP + 64);
    if (!abort_seen) fail("no abort beat after the core reset");
  endtask

  // run selection
  initial begin
    read_options();
    start_clocks();
    $display("bench bpd_cluster_rounds_tb: test %s, core period %0.3f ns, ring period %0.1f ns", test_name,
             period_ns, RING_PERIOD);
    start_watchdog(period_ns * 1.25 * real'(PACKET_CYCLES) * real'(UPPER_STEP + 64));
    case (test_name)
      "rounds": test_rounds();
      default:  halt($sformatf("unknown test '%s'", test_name));
    endcase
    ticks(20);
    bench_done();
  end

endmodule
