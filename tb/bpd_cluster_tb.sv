// Cluster testbench
`timescale 1ns/1ps

module bpd_cluster_tb;

`include "bpd_tb_util.svh"

  localparam int PARTS = 8;
  localparam real RING_PERIOD = 10.0;
  localparam real RING_PHASE = 3.37;
  localparam real RING_RESET_MIN = 3.0 * RING_PERIOD;
  localparam int WINDOW_BUDGET = 2550;
  localparam int ROUND_INTERVAL = 850;
  localparam logic [63:0] ABORT_BEAT = 64'h0000_0000_0000_004F;
  localparam int ORDER_INTERVAL = 250;
  localparam int SKIP_INTERVAL = 300;
  localparam int SKIP_PART = 5;
  localparam int SKIP_BEAT_WAIT = 12;

  // ring commands and status codes
  localparam logic [7:0] CMD_WRITE = 8'h80;
  localparam logic [7:0] CMD_FETCH = 8'h40;
  localparam logic [7:0] ST_ACCEPTED = 8'h01;
  localparam logic [7:0] ST_BUSY     = 8'h02;
  localparam logic [7:0] ST_RESET    = 8'h03;
  localparam logic [7:0] ST_TARGET   = 8'h04;
  localparam logic [7:0] ST_DATA     = 8'h10;
  localparam logic [7:0] ST_PENDING  = 8'h11;
  localparam logic [7:0] ST_NONE     = 8'h12;
  localparam logic [3:0] CLUSTER = 4'd8;

  // cluster and partition registers
  localparam logic [7:0] CL_ID = 8'd0, CL_STATUS = 8'd1, CL_DROPPED = 8'd2, CL_ROUNDS = 8'd3, CL_RESULTS = 8'd4;
  localparam logic [7:0] P_ID = 8'd0, P_CONTROL = 8'd1, P_SEED = 8'd8, P_WINDOWS = 8'd16, P_ITER_CYCLES = 8'd19;
  localparam int ITERATION_CYCLES = 81;

  // clocks and resets
  logic   core_clk = 1'b0;
  logic   ring_clk = 1'b0;
  logic   core_rst_n = 1'b0;
  logic   ring_rst_n = 1'b0;
  bit     core_pause = 1'b0;
  longint cycle = 0;
  longint rcycle = 0;
  real    t_high, t_low, t_drive, t_step;

  // cluster ports
  logic [63:0] syn_tdata = '0;
  logic        syn_tvalid = 1'b0;
  wire         syn_tready;
  logic        syn_tlast = 1'b0;
  wire  [63:0] cor_tdata;
  wire         cor_tvalid;
  logic        cor_tready = 1'b1;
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
    .m_axis_cor_tready (cor_tready),
    .m_axis_cor_tlast  (cor_tlast),
    .ring_in_data      (ring_in_data),
    .ring_in_valid     (ring_in_valid),
    .ring_out_data     (ring_out_data),
    .ring_out_valid    (ring_out_valid),
    .scan_en           (1'b0),
    .scan_in           (8'd0),
    .scan_out          (scan_out)
  );

  // case data
  logic [31:0] meta_words   [0:7];
  logic [47:0] config_words [0:255];
  logic [71:0] round_words  [0:8191];
  logic [63:0] expect_words [0:8191];
  logic [23:0] skip_words   [0:255];
  string       case_name = "";
  int          n_config, n_rounds, n_packets, n_skipped, total_packets;
  int          part_packets [PARTS];
  int          part_first [PARTS];

  // syndrome source
  logic [64:0] syn_queue [$];
  int          syn_tags [$];
  int          syn_gap_max = 0;
  int          syn_gap = 0;
  bit          syn_fire = 1'b0;
  longint      round_done_edge [0:1023];
  int          rounds_sent = 0;

  // correction sink
  int          cor_mode = 0;
  bit          cor_fire = 1'b0;
  bit          awaiting_abort = 1'b1;
  int          aborts_seen = 0;
  int          beat_index = 0;
  logic [63:0] packet_beats [0:3];
  int          expect_next [0:PARTS-1];
  int          packets_taken = 0;
  bit          align_lost = 1'b0;
  longint      window_done_edge [0:1023];
  bit          last_cor_wait = 1'b0;
  logic [64:0] last_cor_beat;
  longint      progress_cycle = 0;
  int          served [$];
  bit          beat_watch = 1'b0;
  int          beat_wait = 0;
  int          beat_wait_worst = 0;

  // reset bookkeeping
  bit          core_armed = 1'b0;
  real         core_reset_at = 0.0;
  real         core_release_at = 0.0;
  bit          ring_armed = 1'b0;
  real         ring_reset_at = 0.0;
  real         ring_release_at = 0.0;

  // ring history, one entry per ring cycle
  logic [8:0]  ring_in_hist  [0:255];
  logic [8:0]  ring_out_hist [0:255];
  bit          ring_strict = 1'b1;

  // clock generators
  task automatic start_clocks();
    t_high  = $rtoi(period_ns * 500.0) / 1000.0;
    t_low   = period_ns - t_high;
    t_drive = period_ns / 8.0;
    t_step  = period_ns / 4.0;
    fork
      forever begin
        #(t_low);
        while (core_pause) #(period_ns);
        core_clk = 1'b1;
        cycle++;
        #(t_high);
        core_clk = 1'b0;
      end
      begin
        #(RING_PHASE);
        forever begin
          ring_clk = 1'b1;
          rcycle++;
          #(RING_PERIOD / 2.0);
          ring_clk = 1'b0;
          #(RING_PERIOD / 2.0);
        end
      end
    join_none
  endtask

  task automatic tick();
    @(posedge core_clk);
    #(t_step);
  endtask

  task automatic ticks(input int n);
    repeat (n) tick();
  endtask

  task automatic ring_tick();
    @(posedge ring_clk);
    #(RING_PERIOD / 4.0);
  endtask

  function automatic bit in_core_reset_deep();
    return !core_rst_n && $realtime > core_reset_at + 12.0 * period_ns;
  endfunction

  // core monitor: mid-cycle, outputs settled
  always @(negedge core_clk) begin
    syn_fire = syn_tvalid && syn_tready === 1'b1;
    cor_fire = core_rst_n && cor_tvalid === 1'b1 && cor_tready;
    if (core_armed) begin
      if (core_rst_n && $realtime > core_release_at + 2.0 * period_ns &&
          $isunknown({syn_tready, cor_tvalid}))
        fail($sformatf("unknown stream control: tready %b tvalid %b", syn_tready, cor_tvalid));
      if (cor_tvalid === 1'b1 && $isunknown({cor_tlast, cor_tdata}))
        fail("unknown m_axis_cor_tdata while tvalid is high");
      if (in_core_reset_deep() && (syn_tready !== 1'b0 || cor_tvalid !== 1'b0))
        fail("s_axis_syn_tready or m_axis_cor_tvalid high during core reset");
      if (last_cor_wait && core_rst_n && (cor_tvalid !== 1'b1 || {cor_tlast, cor_tdata} !== last_cor_beat))
        fail("correction beat changed or dropped before it was taken");
      if (cor_fire) take_beat(cor_tdata, cor_tlast);

      // rounds paced for the partitions that decode are taken without a stall
      if (beat_watch) begin
        beat_wait = (syn_tvalid && syn_tready !== 1'b1) ? beat_wait + 1 : 0;
        if (beat_wait > beat_wait_worst) beat_wait_worst = beat_wait;
        if (beat_wait == SKIP_BEAT_WAIT + 1)
          fail($sformatf("s_axis_syn_tready low for over %0d cycles with one partition disabled", SKIP_BEAT_WAIT));
      end
    end
    last_cor_wait = core_armed && core_rst_n && cor_tvalid === 1'b1 && !cor_tready;
    last_cor_beat = {cor_tlast, cor_tdata};
  end

  // one correction beat at the cluster output
  task automatic take_beat(input logic [63:0] data, input logic last);
    int part, window, base;
    logic [63:0] want;
    bit bad;
    progress_cycle = cycle;
    if (awaiting_abort) begin
      if (data === ABORT_BEAT && last === 1'b1) begin
        awaiting_abort = 1'b0;
        aborts_seen++;
      end else if (core_rst_n && $realtime > core_release_at) begin
        fail($sformatf("beat %h before the abort beat", data));
      end
      return;
    end
    if (beat_index == 0 && data === ABORT_BEAT) fail("abort beat without a core reset");
    packet_beats[beat_index] = data;
    if (last !== (beat_index == 3)) fail($sformatf("m_axis_cor_tlast is %b on beat %0d", last, beat_index));
    if (beat_index < 3 && last !== 1'b1) begin
      beat_index++;
      return;
    end
    beat_index = 0;
    part = packet_beats[0][3:0];
    if (part >= PARTS) begin
      fail($sformatf("header %h names partition %0d", packet_beats[0], part));
      return;
    end
    served.push_back(part);
    window = expect_next[part];
    if (window >= part_packets[part]) begin
      fail($sformatf("case %s: partition %0d sent an extra packet, header %h", case_name, part, packet_beats[0]));
      return;
    end
    base = 4 * (part_first[part] + window);
    bad = 1'b0;
    for (int i = 0; i < 4; i++) begin
      want = expect_words[base + i];
      if (i == 0 && align_lost) want[5] = 1'b1;
      if (packet_beats[i] !== want) bad = 1'b1;
    end
    if (bad) begin
      for (int i = 0; i < 4; i++) begin
        want = expect_words[base + i];
        if (i == 0 && align_lost) want[5] = 1'b1;
        $display("  beat %0d: got %h expected %h%s", i, packet_beats[i], want, packet_beats[i] === want ? "" : "  <-");
      end
      fail($sformatf("case %s: partition %0d window %0d differs from the model", case_name, part, window));
    end
    expect_next[part]++;
    packets_taken++;
    if (cycle + 1 > window_done_edge[window]) window_done_edge[window] = cycle + 1;
    if (!bad && (expect_next[part] == part_packets[part] || part == 0))
      $display("case %s: partition %0d window %0d ok", case_name, part, packet_beats[0][23:8]);
  endtask

  // syndrome driver
  always begin
    @(posedge core_clk);
    #(t_drive);
    if (syn_fire && syn_tvalid && syn_queue.size() > 0) begin
      if (syn_tags[0] >= 0 && syn_tags[0] % 16 == 8) begin
        round_done_edge[syn_tags[0] / 16] = cycle;
        rounds_sent++;
      end
      void'(syn_queue.pop_front());
      void'(syn_tags.pop_front());
      syn_tvalid = 1'b0;
      syn_gap = syn_gap_max > 0 && ($urandom % 3 == 0) ? random_range(1, syn_gap_max) : 0;
      progress_cycle = cycle;
    end
    if (!syn_tvalid && syn_queue.size() > 0) begin
      if (syn_gap > 0) begin
        syn_gap--;
      end else begin
        syn_tvalid = 1'b1;
        {syn_tlast, syn_tdata} = syn_queue[0];
      end
    end
    if (!syn_tvalid) begin
      syn_tdata = {$urandom, $urandom};
      syn_tlast = $urandom;
    end
  end

  // correction ready driver
  int cor_stall = 0;
  always begin
    @(posedge core_clk);
    #(t_drive);
    if (cor_mode == 0) begin
      cor_tready = 1'b1;
    end else if (cor_mode == 1) begin
      if (cor_stall > 0) begin
        cor_stall--;
        cor_tready = 1'b0;
      end else begin
        cor_tready = ($urandom % 100) < 60;
        if ($urandom % 500 == 0) cor_stall = random_range(50, 1500);
      end
    end
  end

  // ring monitor: records both sides and checks forwarding timing
  always @(negedge ring_clk) begin
    int prev;
    prev = int'((rcycle - 1) & 255);
    ring_in_hist[rcycle & 255] = {ring_in_valid, ring_in_data};
    ring_out_hist[rcycle & 255] = {ring_out_valid, ring_out_data};
    if (ring_armed) begin
      if (ring_rst_n && $realtime > ring_release_at + 2.0 * RING_PERIOD && $isunknown(ring_out_valid))
        fail("unknown ring_out_valid");
      if (!ring_rst_n && $realtime > ring_reset_at + 3.0 * RING_PERIOD && ring_out_valid !== 1'b0)
        fail("ring_out_valid high during ring reset");
      if (ring_strict && ring_rst_n && $realtime > ring_release_at + 5.0 * RING_PERIOD &&
          ring_out_valid !== ring_in_hist[prev][8])
        fail($sformatf("ring_out_valid %b one cycle after ring_in_valid %b", ring_out_valid, ring_in_hist[prev][8]));
    end
  end

  // case loading
  task automatic load_case(input string name);
    case_name = name;
    for (int i = 0; i < 8; i++) meta_words[i] = '1;
    for (int i = 0; i < 256; i++) config_words[i] = '1;
    for (int i = 0; i < 8192; i++) round_words[i] = '1;
    for (int i = 0; i < 8192; i++) expect_words[i] = '1;
    $readmemh(case_file(name, "meta.hex"), meta_words);
    if (meta_words[2] === '1) begin
      halt($sformatf("case %s: cannot read %s", name, case_file(name, "meta.hex")));
    end
    n_config = meta_words[0];
    n_rounds = meta_words[1];
    n_packets = meta_words[2];
    if (n_config > 255 || 8 * n_rounds > 8000 || 4 * PARTS * n_packets > 8000 || (n_packets > 0 && n_rounds < 7)) begin
      halt($sformatf("case %s: meta.hex out of range", name));
    end
    if (n_config > 0) $readmemh(case_file(name, "config.hex"), config_words);
    if (n_rounds > 0) $readmemh(case_file(name, "rounds.hex"), round_words);
    if (n_packets > 0) $readmemh(case_file(name, "expect.hex"), expect_words);
    load_skipped(name);
    for (int i = 0; i < n_config; i++)
      if (config_words[i][47:40] > CLUSTER) begin
        halt($sformatf("case %s: config.hex line %0d unreadable", name, i));
      end
    if (config_words[n_config] !== '1 || round_words[8 * n_rounds] !== '1 ||
        expect_words[4 * total_packets] !== '1 || (n_rounds > 0 && round_words[8 * n_rounds - 1] === '1)) begin
      halt($sformatf("case %s: file lengths disagree with meta.hex", name));
    end
    for (int p = 0; p < PARTS; p++)
      for (int i = part_first[p]; i < part_first[p] + part_packets[p]; i++)
        if (expect_words[4 * i] === '1 || expect_words[4 * i + 3] === '1 || expect_words[4 * i][3:0] != p) begin
          halt($sformatf("case %s: expect.hex packet %0d unreadable", name, i));
        end
    $display("case %s: %0d config writes, %0d rounds, %0d windows per partition", name, n_config, n_rounds, n_packets);
  endtask

  // windows that the case skips, if it has a skip.hex, and where each partition's packets start
  task automatic load_skipped(input string name);
    int fd;
    for (int i = 0; i < 256; i++) skip_words[i] = '1;
    for (int p = 0; p < PARTS; p++) part_packets[p] = n_packets;
    n_skipped = 0;
    fd = $fopen(case_file(name, "skip.hex"), "r");
    if (fd != 0) begin
      $fclose(fd);
      $readmemh(case_file(name, "skip.hex"), skip_words);
      while (n_skipped < 255 && skip_words[n_skipped] !== '1) begin
        if (skip_words[n_skipped][23:16] >= PARTS || skip_words[n_skipped][15:0] >= n_packets)
          halt($sformatf("case %s: skip.hex line %0d unreadable", name, n_skipped));
        part_packets[skip_words[n_skipped][23:16]]--;
        n_skipped++;
      end
    end
    total_packets = 0;
    for (int p = 0; p < PARTS; p++) begin
      part_first[p] = total_packets;
      total_packets += part_packets[p];
    end
  endtask

  // syndrome packets
  task automatic push_round(input int r);
    logic [575:0] packet;
    for (int p = 0; p < PARTS; p++) packet[72 * p +: 72] = round_words[8 * r + p];
    for (int b = 0; b < 9; b++) begin
      syn_queue.push_back({b == 8, packet[64 * b +: 64]});
      syn_tags.push_back(16 * r + b);
    end
  endtask

  task automatic push_beats(input int beats, input int last_at);
    for (int b = 0; b < beats; b++) begin
      syn_queue.push_back({b == last_at, $urandom, $urandom});
      syn_tags.push_back(-1);
    end
  endtask

  task automatic clear_syn();
    syn_queue.delete();
    syn_tags.delete();
    syn_tvalid = 1'b0;
  endtask

  // ring frames
  task automatic ring_drive_frame(input logic [7:0] bytes [8], output longint start);
    start = rcycle;
    for (int i = 0; i < 8; i++) begin
      ring_in_valid = 1'b1;
      ring_in_data = bytes[i];
      ring_tick();
    end
    ring_in_valid = 1'b0;
    ring_in_data = $urandom;
  endtask

  // ring server: every frame goes through this one process
  bit          ring_request = 1'b0;
  logic [7:0]  request_hop, request_command, request_addr;
  logic [31:0] request_data;
  bit          request_now = 1'b0;
  logic [7:0]  answer_status;
  logic [31:0] answer_data;
  bit          answer_raw;

  always begin
    logic [7:0] bytes [8];
    logic [8:0] out [8];
    longint start;
    bit raw;
    wait (ring_request);
    bytes[0] = request_hop;
    bytes[1] = request_command;
    bytes[2] = request_addr;
    {bytes[6], bytes[5], bytes[4], bytes[3]} = request_data;
    bytes[7] = 8'hA5;
    if (!request_now) ring_tick();
    ring_drive_frame(bytes, start);
    ring_tick();
    for (int i = 0; i < 8; i++) out[i] = ring_out_hist[(start + 1 + i) & 255];
    answer_status = out[7][7:0];
    answer_data = {out[6][7:0], out[5][7:0], out[4][7:0], out[3][7:0]};
    raw = 1'b1;
    for (int i = 0; i < 8; i++) if (out[i] !== {1'b1, bytes[i]}) raw = 1'b0;
    answer_raw = raw;
    if (ring_strict) check_forwarded(bytes, out);
    ring_request = 1'b0;
  end

  // what the node forwards of a frame
  task automatic check_forwarded(input logic [7:0] bytes [8], input logic [8:0] out [8]);
    for (int i = 0; i < 8; i++)
      if (out[i][8] !== 1'b1) begin
        fail($sformatf("ring byte %0d of a frame not forwarded one cycle later", i));
        return;
      end
    if (out[0][7:0] !== bytes[0] - 8'd1 || out[1][7:0] !== bytes[1] || out[2][7:0] !== bytes[2])
      fail($sformatf("ring frame header forwarded as %h %h %h, sent %h %h %h", out[0][7:0], out[1][7:0],
                     out[2][7:0], bytes[0], bytes[1], bytes[2]));
    if (bytes[0] != 0) begin
      for (int i = 3; i < 8; i++)
        if (out[i][7:0] !== bytes[i]) fail($sformatf("ring byte %0d changed in a frame for another node", i));
    end else if (!bytes[1][6]) begin
      for (int i = 3; i < 7; i++)
        if (out[i][7:0] !== bytes[i]) fail($sformatf("ring data byte %0d changed in an access frame", i));
    end
  endtask

  // send one frame and check what the node forwards
  task automatic ring_frame(input logic [7:0] hop, input logic [7:0] command, input logic [7:0] addr,
                            input logic [31:0] data, input bit now, output logic [7:0] status,
                            output logic [31:0] rdata, output bit forwarded_raw);
    request_hop = hop;
    request_command = command;
    request_addr = addr;
    request_data = data;
    request_now = now;
    ring_request = 1'b1;
    wait (!ring_request);
    status = answer_status;
    rdata = answer_data;
    forwarded_raw = answer_raw;
  endtask

  task automatic ring_access(input bit write, input logic [3:0] target, input logic [7:0] addr,
                             input logic [31:0] data, output logic [7:0] status);
    logic [31:0] unused;
    bit raw;
    ring_frame(8'd0, {write, 3'd0, target}, addr, data, 1'b0, status, unused, raw);
  endtask

  task automatic ring_fetch(input logic [3:0] target, output logic [7:0] status, output logic [31:0] data);
    bit raw;
    ring_frame(8'd0, {CMD_FETCH[7:4], target}, $urandom, $urandom, 1'b0, status, data, raw);
  endtask

  // fetch until the access completes
  task automatic ring_complete(input logic [3:0] target, output logic [7:0] status, output logic [31:0] data);
    int tries = 0;
    do begin
      ring_fetch(target, status, data);
      tries++;
    end while (status == ST_PENDING && tries < 8);
  endtask

  task automatic ring_read(input logic [3:0] target, input logic [7:0] addr, output logic [31:0] data);
    logic [7:0] status;
    ring_access(1'b0, target, addr, 32'd0, status);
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

  task automatic ring_write(input logic [3:0] target, input logic [7:0] addr, input logic [31:0] data);
    logic [7:0] status;
    logic [31:0] back;
    ring_access(1'b1, target, addr, data, status);
    if (status !== ST_ACCEPTED) begin
      fail($sformatf("ring write of target %0d address %0d: status %h", target, addr, status));
      return;
    end
    ring_complete(target, status, back);
    if (status !== ST_DATA || back !== 32'd0)
      fail($sformatf("fetch after a write to target %0d: status %h data %h", target, status, back));
  endtask

  task automatic expect_ring(input logic [3:0] target, input logic [7:0] addr, input logic [31:0] value,
                             input string what);
    logic [31:0] got;
    ring_read(target, addr, got);
    if (got !== value)
      fail($sformatf("%s: target %0d address %0d reads %h, expected %h", what, target, addr, got, value));
  endtask

  // resets
  task automatic assert_core_reset();
    core_rst_n = 1'b0;
    core_reset_at = $realtime;
    awaiting_abort = 1'b1;
    beat_index = 0;
    last_cor_wait = 1'b0;
    for (int p = 0; p < PARTS; p++) expect_next[p] = 0;
    served.delete();
    for (int w = 0; w < 1024; w++) window_done_edge[w] = 0;
    align_lost = 1'b0;
    rounds_sent = 0;
    clear_syn();
  endtask

  // release in a sequencer step and offer the framing beat in the same cycle
  task automatic release_core_reset(input bit framing_beat);
    core_rst_n = 1'b1;
    core_release_at = $realtime;
    if (framing_beat) begin
      push_beats(1, 0);
      syn_tvalid = 1'b1;
      {syn_tlast, syn_tdata} = syn_queue[0];
    end
  endtask

  task automatic assert_ring_reset();
    ring_rst_n = 1'b0;
    ring_reset_at = $realtime;
  endtask

  task automatic release_ring_reset();
    ring_rst_n = 1'b1;
    ring_release_at = $realtime;
  endtask

  task automatic core_reset_pulse(input real length_ns);
    tick();
    assert_core_reset();
    #(length_ns);
    tick();
    release_core_reset(1'b1);
  endtask

  // both resets, as after power-up
  task automatic full_reset();
    ring_strict = 1'b1;
    assert_core_reset();
    assert_ring_reset();
    #(random_range(60, 90) * 1.0);
    ring_tick();
    release_ring_reset();
    tick();
    release_core_reset(1'b1);
    core_armed = 1'b1;
    ring_armed = 1'b1;
    ticks(40);
    wait_abort("reset");
  endtask

  task automatic wait_abort(input string what);
    int waited = 0;
    while (awaiting_abort) begin
      tick();
      if (++waited > 400) begin
        fail($sformatf("%s: no abort beat after core reset", what));
        awaiting_abort = 1'b0;
      end
    end
  endtask

  task automatic apply_config();
    for (int i = 0; i < n_config; i++)
      ring_write(config_words[i][43:40], config_words[i][39:32], config_words[i][31:0]);
  endtask

  // feed rounds, a fixed interval apart or back to back
  bit feeding = 1'b0;

  task automatic feed_rounds(input int first, input int last, input int interval);
    longint start = cycle;
    feeding = 1'b1;
    for (int r = first; r <= last; r++) begin
      if (interval > 0) while (cycle < start + longint'(r - first) * interval) tick();
      push_round(r);
    end
    feeding = 1'b0;
  endtask

  task automatic feed_background(input int first, input int last, input int interval);
    feeding = 1'b1;
    fork
      feed_rounds(first, last, interval);
    join_none
  endtask

  function automatic int taken_all();
    int n = 0;
    for (int p = 0; p < PARTS; p++) n += expect_next[p];
    return n;
  endfunction

  task automatic wait_windows(input int windows, input int stall_limit);
    progress_cycle = cycle;
    while (taken_all() < PARTS * windows) begin
      tick();
      if (cycle - progress_cycle > stall_limit) begin
        fail($sformatf("case %s: no progress for %0d cycles, %0d rounds taken, %0d of %0d packets", case_name,
                       stall_limit, rounds_sent, taken_all(), PARTS * windows));
        return;
      end
    end
  endtask

  // one case from reset to its last packet
  task automatic run_case(input string name, input int interval, input int gap_max, input int ready_mode);
    load_case(name);
    cor_mode = 0;
    syn_gap_max = 0;
    full_reset();
    apply_config();
    syn_gap_max = gap_max;
    cor_mode = ready_mode;
    feed_background(0, n_rounds - 1, interval);
    wait_windows(n_packets, interval * 4 + 8000);
    while (feeding) tick();
    cor_mode = 0;
    syn_gap_max = 0;
  endtask

  // counters after a whole case
  task automatic check_counters(input string what);
    logic [31:0] value;
    ticks(50);
    expect_ring(CLUSTER, CL_DROPPED, 32'd0, what);
    expect_ring(CLUSTER, CL_ROUNDS, n_rounds, what);
    expect_ring(CLUSTER, CL_RESULTS, total_packets, what);
    ring_read(CLUSTER, CL_STATUS, value);
    if (value[0] || value[7:1] != 0 || value[31:16] != 0)
      fail($sformatf("%s: STATUS reads %h", what, value));
    for (int p = 0; p < PARTS; p++) expect_ring(p[3:0], P_WINDOWS, part_packets[p], what);

    // with every partition idle, the last iteration spans exactly the 81 cycles of the schedule
    for (int p = 0; p < PARTS; p++) expect_ring(p[3:0], P_ITER_CYCLES, ITERATION_CYCLES, what);
    $display("%s: cluster counters ok", what);
  endtask

  // runs
  task automatic test_workload();
    longint span, worst = 0;
    logic [31:0] status;
    int interval;
    interval = ROUND_INTERVAL;
    load_case("cluster_workload");
    full_reset();
    apply_config();
    feed_background(0, n_rounds - 1, interval);
    // every partition busy shortly after window 1 starts
    while (rounds_sent < 10) tick();
    ticks(300);
    ring_read(CLUSTER, CL_STATUS, status);
    if (status[15:8] !== 8'hFF) fail($sformatf("STATUS %h while every partition decodes", status));
    wait_windows(n_packets, interval * 4 + 8000);
    while (feeding) tick();
    for (int w = 0; w < n_packets; w++) begin
      for (int p = 0; p < PARTS; p++)
        if (expect_words[4 * (p * n_packets + w)][31:24] != 8'd28)
          fail($sformatf("workload: partition %0d window %0d is not capped", p, w));
      span = window_done_edge[w] - round_done_edge[3 * w + 6];
      if (span > WINDOW_BUDGET) fail($sformatf("window %0d takes %0d cycles, over %0d", w, span, WINDOW_BUDGET));
      if (span > worst) worst = span;
    end
    $display("FIGURE window_cycles %0d", worst);
    check_counters("workload");
  endtask

  task automatic test_typical();
    run_case("cluster_typical", ROUND_INTERVAL, 0, 0);
    check_counters("typical");
  endtask

  task automatic test_basic();
    run_case("cluster_basic", 0, 0, 0);
    check_counters("basic");
    run_case("cluster_strengths", 0, 0, 0);
    check_counters("strengths");
    test_merger_order();
  endtask

  // append the grant order of partitions whose requests reach the merger in one cycle
  function automatic void grant_order(input logic [7:0] met, inout int last, inout int order [$]);
    for (int k = 1; k <= PARTS; k++)
      if (met[(last + k) % PARTS]) begin
        order.push_back((last + k) % PARTS);
      end
    last = order[$];
  endfunction

  // Every window of the order case runs to its cap, 2 iterations in all partitions but 3 and 6 in
  // partition 3. With rounds 250 cycles apart, the seven start each window on the same syndrome packet
  // and request in one cycle, and partition 3 requests alone some 290 cycles later. From window 1 on,
  // the pass after partition 3 has partition 7 and partitions below 3 meeting.
  task automatic test_merger_order();
    int order [$];
    int last;
    string got, want;
    load_case("cluster_order");
    cor_mode = 0;
    syn_gap_max = 0;
    full_reset();
    apply_config();
    feed_background(0, n_rounds - 1, ORDER_INTERVAL);
    wait_windows(n_packets, ORDER_INTERVAL * 4 + 8000);
    while (feeding) tick();

    // compare the packet order with the round-robin rule
    last = PARTS - 1;
    for (int w = 0; w < n_packets; w++) begin
      grant_order(8'hF7, last, order);
      grant_order(8'h08, last, order);
    end
    got = "";
    want = "";
    foreach (served[i]) got = {got, $sformatf(" %0d", served[i])};
    foreach (order[i]) want = {want, $sformatf(" %0d", order[i])};
    if (got != want) fail($sformatf("merger order: packets from partitions%s, expected%s", got, want));
    else $display("merger order: packets from partitions%s ok", got);
    check_counters("merger order");
  endtask

  task automatic test_backpressure();
    run_case("cluster_basic", 0, 12, 1);
    check_counters("backpressure");
  endtask

  task automatic test_idle();
    load_case("cluster_idle");
    full_reset();
    for (int i = 0; i < 16; i++) begin
      expect_ring(CLUSTER, CL_ID, 32'h4250_4401, "idle");
      expect_ring(CLUSTER, CL_STATUS, 32'd0, "idle");
      expect_ring(i[2:0], P_ID, 32'h4250_4450, "idle");
      ticks(random_range(200, 1200));
    end
    if (aborts_seen != 1 || packets_taken != 0 || beat_index != 0)
      fail($sformatf("idle: %0d abort beats, %0d packets", aborts_seen, packets_taken));
    expect_ring(CLUSTER, CL_RESULTS, 32'd0, "idle");
    $display("idle: only the abort beat came out");
  endtask

  // register reset value of a partition
  function automatic logic [31:0] part_reset_value(input logic [7:0] addr);
    case (addr)
      8'd0: return 32'h4250_4450;
      8'd1: return 32'h0000_0001;
      8'd2: return 32'h0014_0014;
      8'd3: return 32'h0000_0001;
      8'd4: return 32'd28;
      8'd5: return 32'd8;
      8'd6: return 32'd1;
      8'd7: return 32'h0007_0408;
      8'd8: return 32'h0000_ACE1;
      default: return 32'd0;
    endcase
  endfunction

  function automatic logic [31:0] part_mask(input logic [7:0] addr);
    case (addr)
      8'd1: return 32'h0000_0001;
      8'd2: return 32'h00FF_00FF;
      8'd3: return 32'h0000_0007;
      8'd4: return 32'h0000_001F;
      8'd5: return 32'h0000_001F;
      8'd6: return 32'h0000_000F;
      8'd7: return 32'h000F_1F1F;
      8'd8: return 32'h0000_FFFF;
      default: return 32'd0;
    endcase
  endfunction

  task automatic test_registers();
    logic [7:0] status;
    logic [31:0] value, written;
    bit raw;
    int target;
    load_case("cluster_idle");
    full_reset();

    // fetch before any access
    ring_fetch(CLUSTER, status, value);
    if (status !== ST_NONE) fail($sformatf("fetch after reset: status %h", status));

    // cluster registers
    expect_ring(CLUSTER, CL_ID, 32'h4250_4401, "cluster ID");
    for (int a = 1; a <= 4; a++) begin
      ring_read(CLUSTER, a[7:0], value);
      if (value !== 32'd0) fail($sformatf("cluster register %0d reads %h after reset", a, value));
    end
    for (int a = 0; a <= 7; a++) ring_write(CLUSTER, a[7:0], 32'hFFFF_FFFF);
    ring_write(CLUSTER, 8'd200, 32'h1234_5678);
    expect_ring(CLUSTER, CL_ID, 32'h4250_4401, "cluster ID after a write");
    expect_ring(CLUSTER, CL_STATUS, 32'd0, "cluster STATUS after a write");
    expect_ring(CLUSTER, CL_DROPPED, 32'd0, "cluster DROPPED after a write");
    expect_ring(CLUSTER, CL_ROUNDS, 32'd0, "cluster ROUNDS after a write");
    for (int a = 5; a < 256; a += 37) expect_ring(CLUSTER, a[7:0], 32'd0, "unlisted cluster address");
    expect_ring(CLUSTER, 8'd200, 32'd0, "unlisted cluster address after a write");
    $display("registers: cluster registers ok");

    // unknown targets
    for (int t = 9; t < 16; t++) begin
      ring_access(t[0], t[3:0], 8'd0, 32'd0, status);
      if (status !== ST_TARGET) fail($sformatf("access to target %0d: status %h", t, status));
    end
    $display("registers: unknown targets refused");

    // one partition through the ring
    target = 5;
    for (int a = 0; a < 64; a++)
      if (a <= 8 || (a >= 16 && a <= 21) || a % 7 == 3)
        expect_ring(target[3:0], a[7:0], part_reset_value(a[7:0]), "partition reset value");
    for (int a = 1; a <= 8; a++) begin
      for (int k = 0; k < 3; k++) begin
        written = k == 0 ? 32'hFFFF_FFFF : k == 1 ? 32'h5A5A_5A5A : 32'hA5A5_A5A5;
        if (a == 4) written = written & 32'hFFFF_FFF7;
        ring_write(target[3:0], a[7:0], written);
        expect_ring(target[3:0], a[7:0], written & part_mask(a[7:0]), "partition read-back");
      end
    end
    for (int a = 16; a <= 21; a++) ring_write(target[3:0], a[7:0], 32'hFFFF_FFFF);
    ring_write(target[3:0], 8'd0, 32'hFFFF_FFFF);
    ring_write(target[3:0], 8'd40, 32'hFFFF_FFFF);
    for (int a = 16; a <= 21; a++) expect_ring(target[3:0], a[7:0], 32'd0, "partition read-only register");
    expect_ring(target[3:0], 8'd0, 32'h4250_4450, "partition ID after a write");
    expect_ring(target[3:0], 8'd40, 32'd0, "unlisted partition address after a write");
    for (int p = 0; p < PARTS; p++)
      if (p != target) expect_ring(p[3:0], P_SEED, 32'h0000_ACE1, "other partition untouched");
    $display("registers: partition %0d registers through the ring ok", target);

    // frames for other nodes pass with the hop count decremented
    for (int hop = 1; hop < 256; hop = hop * 3 + 1) begin
      ring_frame(hop[7:0], {CMD_WRITE[7:4], 4'(target)}, P_SEED, 32'h0000_0BAD, 1'b0, status, value, raw);
      ring_frame(hop[7:0], {CMD_FETCH[7:4], 4'(target)}, 8'd0, 32'h0000_0BAD, 1'b0, status, value, raw);
    end
    expect_ring(target[3:0], P_SEED, 32'h0000_A5A5, "frames for other nodes not executed");
    $display("registers: frames for other nodes forwarded, not executed");

    // a write completes without a fetch; the fetch then gives data 0
    ring_access(1'b1, target[3:0], P_SEED, 32'h0000_1357, status);
    if (status !== ST_ACCEPTED) fail($sformatf("write access: status %h", status));
    ring_fetch(target[3:0], status, value);
    if (status !== ST_DATA || value !== 32'd0) fail($sformatf("fetch after a write: status %h data %h", status, value));

    // stop the core clock to hold an access in progress
    ring_access(1'b0, target[3:0], P_SEED, 32'd0, status);
    if (status !== ST_ACCEPTED) fail($sformatf("read access: status %h", status));
    ring_fetch(target[3:0], status, value);
    if (status !== ST_DATA || value !== 32'h0000_1357) fail($sformatf("fetch: status %h data %h", status, value));
    ring_tick();
    core_pause = 1'b1;
    ring_access(1'b0, target[3:0], P_ID, 32'd0, status);
    if (status !== ST_ACCEPTED) fail($sformatf("access with the core clock stopped: status %h", status));
    ring_fetch(target[3:0], status, value);
    if (status !== ST_PENDING) fail($sformatf("fetch of an access in progress: status %h", status));
    ring_access(1'b1, target[3:0], P_SEED, 32'h0000_7777, status);
    if (status !== ST_BUSY) fail($sformatf("write while an access is in progress: status %h", status));
    ring_access(1'b0, CLUSTER, CL_ID, 32'd0, status);
    if (status !== ST_BUSY) fail($sformatf("read while an access is in progress: status %h", status));
    core_pause = 1'b0;
    ring_complete(target[3:0], status, value);
    if (status !== ST_DATA || value !== 32'h4250_4450)
      fail($sformatf("fetch after the core clock restarts: status %h data %h", status, value));
    expect_ring(target[3:0], P_SEED, 32'h0000_1357, "refused write not executed");
    $display("registers: status codes 01 02 04 10 11 12 ok");
  endtask

  // the case's first window from a fresh core reset, checked for every partition
  task automatic first_window();
    feed_rounds(0, 6, 0);
    wait_windows(1, 8000);
  endtask

  task automatic test_framing();
    logic [31:0] value;
    int stall;
    load_case("cluster_basic");
    full_reset();
    apply_config();

    // core reset at each syndrome beat
    for (int b = 0; b < 9; b++) begin
      feed_rounds(0, 2, 0);
      stall = 0;
      while (!(syn_tvalid && syn_tags.size() > 0 && syn_tags[0] == 16 + b)) begin
        tick();
        if (++stall > 2000) begin
          fail("framing: syndrome beat never offered");
          break;
        end
      end
      assert_core_reset();
      #(RING_RESET_MIN + 9.0 * period_ns);
      tick();
      release_core_reset(1'b1);
      first_window();
      $display("framing: core reset at syndrome beat %0d, window 0 ok after it", b);
    end

    // core reset at each correction beat
    for (int k = 0; k < 4; k++) begin
      assert_core_reset();
      #(RING_RESET_MIN + 9.0 * period_ns);
      tick();
      release_core_reset(1'b1);
      cor_mode = 2;
      cor_tready = 1'b0;
      feed_rounds(0, 6, 0);
      stall = 0;
      while (!(cor_tvalid === 1'b1 && !awaiting_abort && beat_index == k)) begin
        cor_tready = awaiting_abort || beat_index < k;
        tick();
        if (++stall > 8000) begin
          fail("framing: no correction packet");
          break;
        end
      end
      cor_tready = 1'b1;
      assert_core_reset();
      cor_mode = 0;
      #(RING_RESET_MIN + 9.0 * period_ns);
      tick();
      release_core_reset(1'b1);
      first_window();
      $display("framing: core reset at correction beat %0d, window 0 ok after it", k);
    end

    // malformed packets: dropped whole, counted, alignment lost until core reset
    core_reset_pulse(RING_RESET_MIN + 9.0 * period_ns);
    feed_rounds(0, 6, 0);
    wait_windows(1, 8000);
    push_beats(5, 4);
    while (syn_queue.size() > 0) tick();
    ticks(20);
    align_lost = 1'b1;
    expect_ring(CLUSTER, CL_DROPPED, 32'd1, "after a short packet");
    ring_read(CLUSTER, CL_STATUS, value);
    if (!value[0]) fail($sformatf("STATUS %h after a short packet", value));
    feed_rounds(7, 9, 0);
    wait_windows(2, 8000);
    push_beats(12, 11);
    feed_rounds(10, n_rounds - 1, 0);
    wait_windows(n_packets, 8000);
    expect_ring(CLUSTER, CL_DROPPED, 32'd2, "after a long packet");
    expect_ring(CLUSTER, CL_ROUNDS, n_rounds, "after malformed packets");
    $display("framing: short and long packets dropped, alignment lost flagged");
    core_reset_pulse(RING_RESET_MIN + 9.0 * period_ns);
    first_window();
    expect_ring(CLUSTER, CL_DROPPED, 32'd0, "after core reset");
    expect_ring(CLUSTER, CL_STATUS, 32'd0, "after core reset");
    $display("framing: core reset recovers the alignment");
  endtask

  // a reset of one domain, or both, at an offset from the start of a read access frame
  int refused_in_reset = 0;

  task automatic reset_timer(input bit ring_side, input bit core_side, input real offset_ns, input real length_ns);
    #(offset_ns);
    if (ring_side) assert_ring_reset();
    if (core_side) assert_core_reset();
    #(length_ns);
    if (ring_side) release_ring_reset();
    if (core_side) begin
      tick();
      release_core_reset(1'b1);
    end
  endtask

  task automatic reset_during_access(input bit ring_side, input bit core_side, input real offset_ns,
                                     input real length_ns, input int round, input logic [31:0] seed_value);
    logic [7:0] status, first_status;
    logic [31:0] value;
    bit raw;
    ring_tick();
    ring_strict = 1'b0;
    fork
      reset_timer(ring_side, core_side, offset_ns, length_ns);
    join_none
    ring_frame(8'd0, {4'd0, 4'd3}, P_SEED, 32'd0, 1'b1, first_status, value, raw);
    if ($test$plusargs("verbose"))
      $display("%0.1f: access around reset (offset %0.1f): status %h, core reset %0.1f to %0.1f, ring reset %0.1f to %0.1f",
               $realtime, offset_ns, first_status, core_reset_at, core_release_at, ring_reset_at, ring_release_at);
    if (core_side && first_status === ST_RESET) refused_in_reset++;
    if (!ring_side && first_status !== ST_ACCEPTED && first_status !== ST_RESET)
      fail($sformatf("access around a core reset: status %h", first_status));
    while (!ring_rst_n || !core_rst_n) #(1.0);

    // a ring access and a syndrome beat in the first cycle after the reset ends
    if (round >= 0 && !core_side) push_round(round);
    ring_frame(8'd0, {4'd0, 4'd3}, P_ID, 32'd0, 1'b0, status, value, raw);
    if ($test$plusargs("verbose")) $display("%0.1f: access after the reset: status %h", $realtime, status);
    if (!ring_side && status !== ST_ACCEPTED && status !== ST_RESET)
      fail($sformatf("access right after a core reset: status %h", status));
    repeat (6) ring_tick();
    ring_strict = 1'b1;
    if (core_side) wait_abort("reset during an access");

    // the node and the handshake work again, with no stale answer
    ring_complete(4'd3, status, value);
    if (!(status === ST_NONE || (status === ST_DATA && value === 32'h4250_4450) ||
          (status === ST_DATA && value === seed_value && first_status === ST_ACCEPTED && !ring_side)))
      fail($sformatf("first fetch after the reset: status %h data %h", status, value));
    expect_ring(4'd3, P_SEED, seed_value, "after the reset");
    expect_ring(CLUSTER, CL_ID, 32'h4250_4401, "after the reset");
  endtask

  task automatic test_resets();
    logic [7:0] status;
    logic [31:0] value;
    longint start;
    logic [7:0] bytes [8];
    logic [8:0] out;
    int round = 0;
    real offset;
    load_case("cluster_basic");
    full_reset();
    apply_config();
    ring_write(4'd3, P_SEED, 32'h0000_2468);

    // ring reset alone at its minimum length, across an access and a frame
    for (offset = -10.0; offset <= 130.0; offset += 5.0) begin
      reset_during_access(1'b1, 1'b0, offset < 0.0 ? 0.0 : offset, RING_RESET_MIN, round < n_rounds ? round : -1,
                          32'h0000_2468);
      round++;
    end
    $display("resets: ring reset at %0d points of an access, registers kept", round);
    wait_windows(n_packets, 8000);
    $display("resets: the case decoded through the ring resets");

    // core reset alone at its minimum length
    for (offset = -10.0; offset <= 130.0; offset += 5.0)
      reset_during_access(1'b0, 1'b1, offset < 0.0 ? 0.0 : offset, RING_RESET_MIN + 8.0 * period_ns, -1,
                          32'h0000_ACE1);
    if (refused_in_reset == 0) fail("no ring access got status 03 during a core reset");
    $display("resets: core reset at 29 points of an access, %0d accesses refused with 03", refused_in_reset);

    // an access wholly inside a long core reset
    tick();
    assert_core_reset();
    repeat (2) ring_tick();
    ring_access(1'b0, 4'd3, P_ID, 32'd0, status);
    if (status !== ST_RESET) fail($sformatf("partition access during core reset: status %h", status));
    ring_access(1'b0, CLUSTER, CL_ID, 32'd0, status);
    if (status !== ST_RESET) fail($sformatf("cluster access during core reset: status %h", status));
    tick();
    release_core_reset(1'b1);
    wait_abort("long core reset");
    repeat (4) ring_tick();
    ring_fetch(4'd3, status, value);
    if (status !== ST_NONE) fail($sformatf("fetch after refused accesses: status %h", status));
    $display("resets: accesses during core reset refused with 03");

    // ring reset released during a frame: forwarded as it is, not executed
    ring_tick();
    assert_ring_reset();
    ring_strict = 1'b0;
    repeat (3) ring_tick();
    bytes = '{8'd0, {CMD_WRITE[7:4], 4'd3}, P_SEED, 8'h11, 8'h11, 8'h00, 8'h00, 8'h5C};
    fork
      begin
        #(2.0 * RING_PERIOD + 2.0);
        release_ring_reset();
      end
    join_none
    ring_drive_frame(bytes, start);
    ring_tick();
    for (int i = 0; i < 8; i++) begin
      out = ring_out_hist[(start + 1 + i) & 255];
      if (i < 2 && out[8] !== 1'b0) fail($sformatf("byte %0d forwarded while the ring is in reset", i));
      if (out[8] === 1'b1 && out[7:0] !== bytes[i]) fail($sformatf("byte %0d of a frame cut by ring reset changed", i));
      if (i >= 6 && out !== {1'b1, bytes[i]}) fail($sformatf("byte %0d of a frame cut by ring reset not forwarded", i));
    end
    repeat (6) ring_tick();
    ring_strict = 1'b1;
    expect_ring(4'd3, P_SEED, 32'h0000_ACE1, "frame cut by ring reset");
    $display("resets: frame in progress at ring reset release forwarded, not executed");

    // both together from a random start
    for (int k = 0; k < 3; k++) begin
      reset_during_access(1'b1, 1'b1, random_range(0, 150) * 1.0, RING_RESET_MIN + 8.0 * period_ns +
                          random_range(0, 40), -1, 32'h0000_ACE1);
    end
    $display("resets: both resets together ok");

    // the case from its start after the last reset
    apply_config();
    feed_rounds(0, n_rounds - 1, 0);
    wait_windows(n_packets, 8000);
    $display("resets: the case decoded after the resets");
  endtask

  // wait for the given number of packets from all partitions together
  task automatic wait_taken(input int count, input int stall_limit, input string what);
    progress_cycle = cycle;
    while (taken_all() < count) begin
      tick();
      if (cycle - progress_cycle > stall_limit) begin
        fail($sformatf("case %s: %s: no progress for %0d cycles, %0d rounds taken, %0d of %0d packets", case_name,
                       what, stall_limit, rounds_sent, taken_all(), count));
        return;
      end
    end
  endtask

  // Partition 5 decodes window 0, is disabled for windows 1 to 5 while the others decode them with
  // rounds 300 cycles apart, and decodes windows 6 and 7 after it is enabled again. The 15 rounds of
  // the disabled stretch are more than its store and buffer hold.
  task automatic test_skip();
    int others;
    logic [31:0] value;
    load_case("cluster_skip");
    if (n_skipped != 5) halt("case cluster_skip: skip.hex is not windows 1 to 5 of partition 5");
    for (int i = 0; i < n_skipped; i++)
      if (skip_words[i] != {8'(SKIP_PART), 16'(i + 1)}) halt("case cluster_skip: skip.hex is not windows 1 to 5 of partition 5");
    cor_mode = 0;
    syn_gap_max = 0;
    full_reset();
    apply_config();

    // window 0 everywhere
    feed_rounds(0, 6, 0);
    wait_taken(PARTS, 8000, "window 0");
    ring_write(4'(SKIP_PART), P_CONTROL, 32'd0);

    // windows 1 to 5 with partition 5 disabled: the stream keeps its pace
    beat_wait = 0;
    beat_wait_worst = 0;
    beat_watch = 1'b1;
    feed_rounds(7, 21, SKIP_INTERVAL);
    others = PARTS + 5 * (PARTS - 1);
    wait_taken(others, SKIP_INTERVAL * 4 + 8000, "windows 1 to 5");
    beat_watch = 1'b0;
    if (syn_queue.size() > 0) begin
      fail($sformatf("skip: %0d syndrome beats not taken", syn_queue.size()));
      return;
    end
    if (expect_next[SKIP_PART] != 1)
      fail($sformatf("skip: partition %0d sent %0d packets while disabled", SKIP_PART, expect_next[SKIP_PART] - 1));
    expect_ring(4'(SKIP_PART), P_WINDOWS, 32'd1, "skip: partition 5 disabled");
    ring_read(CLUSTER, CL_STATUS, value);
    if (value[8 + SKIP_PART]) fail($sformatf("skip: STATUS %h, partition %0d busy while disabled", value, SKIP_PART));
    $display("skip: windows 1 to 5 decoded by seven partitions, rounds %0d cycles apart, tready low for at most %0d cycles",
             SKIP_INTERVAL, beat_wait_worst);

    // partition 5 again from window 6
    ring_write(4'(SKIP_PART), P_CONTROL, 32'd1);
    feed_rounds(22, n_rounds - 1, 0);
    wait_taken(total_packets, 8000, "windows 6 and 7");
    $display("skip: partition %0d resumed with window %0d as the model", SKIP_PART,
             expect_words[4 * part_first[SKIP_PART] + 4][23:8]);
    check_counters("skip");
  endtask

  // run selection
  initial begin
    read_options();
    start_clocks();
    $display("bench bpd_cluster_tb: test %s, core period %0.3f ns, ring period %0.1f ns", test_name, period_ns,
             RING_PERIOD);
    start_watchdog(period_ns * 150000.0);
    case (test_name)
      "workload":     test_workload();
      "typical":      test_typical();
      "idle":         test_idle();
      "basic":        test_basic();
      "backpressure": test_backpressure();
      "registers":    test_registers();
      "framing":      test_framing();
      "resets":       test_resets();
      "skip":         test_skip();
      default:        fail($sformatf("unknown test '%s'", test_name));
    endcase
    ticks(20);
    bench_done();
  end

endmodule
