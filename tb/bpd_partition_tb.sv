// Partition testbench
`timescale 1ns/1ps

module bpd_partition_tb;

`include "bpd_tb_util.svh"

  // register map
  localparam logic [5:0] REG_ID          = 6'd0;
  localparam logic [5:0] REG_CONTROL     = 6'd1;
  localparam logic [5:0] REG_PRIOR       = 6'd2;
  localparam logic [5:0] REG_DECODE      = 6'd3;
  localparam logic [5:0] REG_CAP         = 6'd4;
  localparam logic [5:0] REG_LEG_LENGTH  = 6'd5;
  localparam logic [5:0] REG_SOLUTIONS   = 6'd6;
  localparam logic [5:0] REG_STRENGTH    = 6'd7;
  localparam logic [5:0] REG_SEED        = 6'd8;
  localparam logic [5:0] REG_WINDOWS     = 6'd16;
  localparam logic [5:0] REG_LAST_ITER   = 6'd17;
  localparam logic [5:0] REG_LAST_CYCLES = 6'd18;
  localparam logic [5:0] REG_ITER_CYCLES = 6'd19;
  localparam logic [5:0] REG_LAST_RESULT = 6'd20;
  localparam logic [5:0] REG_STATE       = 6'd21;

  localparam int ROUND_INTERVAL   = 850;
  localparam int WINDOW_BUDGET    = 2550;
  localparam int ITERATION_CYCLES = 81;
  localparam int PASS_ROWS        = 72;
  localparam int LONG_STALL       = 70000;
  localparam int SKIP_READY_WAIT  = 3;

  // clock, root gate and reset
  logic   core_clk = 1'b0;
  logic   gate_open = 1'b1;
  logic   core_rst_n = 1'b0;
  int     release_hold = 4;
  longint cycle = 0;
  real    t_high, t_low, t_drive, t_step;
  wire    gated_clk = core_clk & gate_open;

  // partition ports
  logic        code_type = 1'b0;
  logic [71:0] syn_data = '0;
  logic        syn_valid = 1'b0;
  wire         syn_ready;
  wire  [63:0] cor_data;
  wire         cor_valid;
  logic        cor_ready = 1'b1;
  wire         cor_last;
  logic        reg_valid = 1'b0;
  logic        reg_write = 1'b0;
  logic [5:0]  reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  wire         reg_ack;
  wire  [31:0] reg_rdata;
  wire         clk_req;
  wire  [6:0]  scan_out;

  bpd_partition dut (
    .core_clk   (gated_clk),
    .core_rst_n (core_rst_n),
    .code_type  (code_type),
    .syn_data   (syn_data),
    .syn_valid  (syn_valid),
    .syn_ready  (syn_ready),
    .cor_data   (cor_data),
    .cor_valid  (cor_valid),
    .cor_ready  (cor_ready),
    .cor_last   (cor_last),
    .reg_valid  (reg_valid),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .clk_req    (clk_req),
    .scan_en    (1'b0),
    .scan_in    (7'd0),
    .scan_out   (scan_out)
  );

  // case data
  logic [31:0] meta_words   [0:7];
  logic [39:0] config_words [0:255];
  logic [71:0] round_words  [0:4095];
  logic [63:0] expect_words [0:4095];
  logic [15:0] skip_words   [0:2047];
  string       case_name = "";
  int          n_config, n_rounds, n_packets, case_max_iter, n_skipped;

  // stream state
  bit          syn_run = 1'b0;
  int          syn_next = 0;
  int          syn_total = 0;
  int          syn_interval = 0;
  int          syn_gap_max = 0;
  longint      syn_next_time = 0;
  longint      syn_accept_edge [0:4095];
  int          cor_mode = 0;
  int          cor_stall = 0;

  // monitor state
  bit          armed = 1'b0;
  bit          syn_fire = 1'b0, cor_fire = 1'b0, reg_fire = 1'b0;
  bit          last_syn_fire = 1'b0, last_reg_fire = 1'b0, last_cor_wait = 1'b0;
  logic [64:0] last_cor_beat;
  bit          was_open = 1'b1;
  longint      closed_cycles = 0;
  longint      open_edges = 0;
  int          reset_edges = 0;
  bit          reg_pending = 1'b0;
  bit          reg_pending_write = 1'b0;
  int          reg_age = 0;
  int          reg_done = 0;
  logic [31:0] reg_result;
  int          since_ack = 100;
  bit          idle_watch = 1'b0;
  longint      release_cycle = 0;
  bit          allow_extra = 1'b0;
  int          beat_index = 0;
  logic [63:0] packet_beats [0:3];
  int          pkt_next = 0;
  int          extra_count = 0;
  logic [63:0] extra_header;
  longint      pkt_last_edge [0:1023];
  longint      cor_rise_edge [0:1023];
  logic [63:0] pkt_header [0:1023];
  longint      progress_cycle = 0;
  int          pass_offset = -1;

  // decoding disabled: rounds taken at once, no correction beat
  bit          skip_watch = 1'b0;
  bit          quiet_watch = 1'b0;
  int          ready_wait = 0;
  int          ready_wait_worst = 0;

  // access accounting, one window per correction packet
  int          access_window = 0;
  bit          access_open = 1'b0;
  bit          last_cor_valid = 1'b0;
  int          cap_now = 28;
  int          cap_first = 28;
  int          cap_boundary = 28;
  int          base_reads [bpd_access::MACROS];
  int          base_writes [bpd_access::MACROS];
  int          expect_reads [bpd_access::MACROS];
  int          expect_writes [bpd_access::MACROS];

  // clock generator
  task automatic start_clock();
    t_high  = $rtoi(period_ns * 500.0) / 1000.0;
    t_low   = period_ns - t_high;
    t_drive = period_ns / 8.0;
    t_step  = period_ns / 4.0;
    fork
      forever begin
        #(t_low);
        core_clk = 1'b1;
        cycle++;
        #(t_high);
        core_clk = 1'b0;
      end
    join_none
  endtask

  // sequencer step: a quarter period after the edge
  task automatic tick();
    @(posedge core_clk);
    #(t_step);
  endtask

  task automatic ticks(input int n);
    repeat (n) tick();
  endtask

  // monitor: runs mid-cycle, gates the coming edge and checks the outputs
  always @(negedge core_clk) begin
    logic en;

    if (core_rst_n && !armed && reset_edges >= 8) begin
      armed = 1'b1;
      release_cycle = cycle;
      check_counters();
    end
    if (!core_rst_n) access_restart();
    if (reg_pending && was_open) reg_age++;

    en = clk_req | syn_valid | reg_valid | !core_rst_n | (release_hold > 0);
    if (armed && $isunknown(clk_req)) en = 1'b1;
    gate_open = en;
    if (core_rst_n && release_hold > 0) release_hold--;
    if (!core_rst_n && gate_open) reset_edges++;

    syn_fire = gate_open && core_rst_n && syn_valid && syn_ready;
    cor_fire = gate_open && core_rst_n && armed && cor_valid && cor_ready;
    reg_fire = gate_open && core_rst_n && reg_valid;
    if (reg_fire && reg_write && reg_addr == REG_CAP) cap_now = clamp_cap(reg_wdata[4:0]);

    if (armed) begin
      // outputs known after reset
      if ($isunknown({syn_ready, cor_valid, reg_ack, clk_req}))
        fail($sformatf("unknown control output: syn_ready %b cor_valid %b reg_ack %b clk_req %b",
                       syn_ready, cor_valid, reg_ack, clk_req));
      if (cor_valid === 1'b1 && $isunknown({cor_last, cor_data}))
        fail("unknown cor_data while cor_valid is high");
      if (reg_ack === 1'b1 && $isunknown(reg_rdata))
        fail("unknown reg_rdata with reg_ack");

      // clock request rules
      if ((last_syn_fire || last_reg_fire) && clk_req !== 1'b1)
        fail("clk_req low in the cycle after an accepted round or register request");
      if (cor_valid === 1'b1 && clk_req !== 1'b1)
        fail("clk_req low while cor_valid is high");
      if (reg_pending && clk_req !== 1'b1)
        fail("clk_req low while a register acknowledge is outstanding");
      if (idle_watch && clk_req === 1'b1 && !reg_pending && !last_reg_fire && since_ack > 2 &&
          cycle > release_cycle + 8)
        fail("clk_req high in an idle partition");

      // held correction beat
      if (last_cor_wait && (cor_valid !== 1'b1 || {cor_last, cor_data} !== last_cor_beat))
        fail("correction beat changed or dropped before it was taken");

      // a partition with decoding disabled takes every round within a few cycles and sends nothing
      if (skip_watch) begin
        ready_wait = (syn_valid && syn_ready !== 1'b1) ? ready_wait + 1 : 0;
        if (ready_wait > ready_wait_worst) ready_wait_worst = ready_wait;
        if (ready_wait == SKIP_READY_WAIT + 1)
          fail($sformatf("syn_ready low for over %0d cycles with decoding disabled", SKIP_READY_WAIT));
      end
      if (quiet_watch && cor_valid === 1'b1) begin
        fail("correction beat with decoding disabled");
        quiet_watch = 1'b0;
      end

      // register acknowledge two cycles after the capturing edge
      since_ack++;
      if (reg_pending && reg_age >= 2) begin
        if (reg_ack !== 1'b1) fail("no reg_ack two cycles after the capturing edge");
        else if (reg_pending_write && reg_rdata !== 32'd0) fail("reg_rdata not 0 on a write acknowledge");
        reg_result = reg_rdata;
        reg_pending = 1'b0;
        since_ack = 0;
        reg_done++;
      end else if (reg_ack === 1'b1) begin
        if (reg_pending) fail($sformatf("reg_ack %0d cycle(s) after the capturing edge", reg_age));
        else fail("reg_ack without a request");
      end
    end

    if (reg_fire) begin
      if (reg_pending) fail("bench issued a register request before the last acknowledge");
      reg_pending = 1'b1;
      reg_pending_write = reg_write;
      reg_age = -1;
    end

    // correction beats
    if (cor_fire) begin
      packet_beats[beat_index] = cor_data;
      if (cor_last !== (beat_index == 3)) fail($sformatf("cor_last is %b on beat %0d", cor_last, beat_index));
      if (beat_index == 3 || cor_last === 1'b1) begin
        packet_done(beat_index + 1);
        beat_index = 0;
      end else begin
        beat_index++;
      end
    end

    last_syn_fire = armed && syn_fire;
    last_reg_fire = armed && reg_fire;
    last_cor_wait = armed && core_rst_n && cor_valid === 1'b1 && !cor_fire;
    last_cor_beat = {cor_last, cor_data};

    // close the window's count as its packet appears, between its last access and the next window's first
    if (core_rst_n && !access_open && access_seen()) begin
      access_open = 1'b1;
      cap_first = cap_now;
    end
    if (armed && core_rst_n && cor_valid === 1'b1 && !last_cor_valid) begin
      cor_rise_edge[pkt_next] = cycle;
      window_accesses();
    end
    last_cor_valid = core_rst_n && cor_valid === 1'b1;
    was_open = gate_open;
    if (gate_open) begin
      closed_cycles = 0;
      open_edges++;
    end else begin
      closed_cycles++;
    end
    if (syn_fire) progress_cycle = cycle;
  end

  // Every bank and the store must have exactly one counting model. None means that the access package
  // was compiled after the macro models, which then leave counting out.
  task automatic check_counters();
    for (int i = 0; i < bpd_access::MACROS; i++)
      if (bpd_access::placed[i] != 1)
        halt($sformatf("%0d counting models for %s, expected 1", bpd_access::placed[i], bpd_access::LABEL[i]));
  endtask

  task automatic access_restart();
    bpd_access::clear();
    foreach (base_reads[i]) begin
      base_reads[i] = 0;
      base_writes[i] = 0;
    end
    access_window = 0;
    access_open = 1'b0;
    last_cor_valid = 1'b0;
    cap_now = 28;
    cap_first = 28;
    cap_boundary = 28;
  endtask

  function automatic int clamp_cap(input logic [4:0] value);
    if (value == 0) return 1;
    if (value > 28) return 28;
    return value;
  endfunction

  function automatic bit access_seen();
    for (int i = 0; i < bpd_access::MACROS; i++)
      if (bpd_access::reads[i] != base_reads[i] || bpd_access::writes[i] != base_writes[i]) return 1'b1;
    return 1'b0;
  endfunction

  // Expected accesses of one window. A stop before the cap lets rows 0 to 2 of the next pass run,
  // and the column that completes at row 2 is a right-block column for X and a left-block one for Z.
  task automatic expected_accesses(input int cap, input int iterations, input bit first, input bit zero_result);
    bit early, early_writes;
    int passes, m1_rows;
    early = iterations < cap;
    early_writes = iterations + 2 <= cap;
    passes = early ? iterations + 1 : cap;
    m1_rows = first ? 72 : 60;
    for (int k = 0; k < 6; k++) begin
      expect_reads[k] = 72 * iterations + 3 * early;
      expect_writes[k] = 72 * passes + int'(early_writes && ((k >= 3) == (code_type == 1'b0)));
    end
    expect_reads[6] = 60 * iterations + 3 * early;
    expect_writes[6] = 60 * passes;
    expect_reads[7] = m1_rows * iterations + 3 * (first && early);
    expect_writes[7] = m1_rows * passes + 3 * (first && early_writes);
    for (int q = 8; q < 11; q++) begin
      expect_reads[q] = 72 * (passes - 1) + 3 * early_writes;
      expect_writes[q] = 72 * passes + 3 * early_writes;
    end
    expect_reads[bpd_access::STORE] = zero_result ? 0 : 8;
    expect_writes[bpd_access::STORE] = 8 * passes;
  endtask

  // The first window after a reset, and the first one decoded after a skip, add the m(-1) variables.
  // A skip shows as a gap in the case's window numbers.
  function automatic bit first_after_skip(input int index);
    if (index == 0) return 1'b1;
    if (index >= n_packets) return 1'b0;
    return expect_words[4 * index][23:8] != expect_words[4 * (index - 1)][23:8] + 16'd1;
  endfunction

  // compare the accesses since the last packet with the window whose packet starts now
  task automatic window_accesses();
    logic [63:0] header;
    int cap, iterations, got_reads, got_writes;
    int post_reads = 0, post_writes = 0, message_reads = 0, message_writes = 0;
    bit first, zero_result, bad = 1'b0;
    header = cor_data;
    iterations = int'(header[31:24]);
    first = first_after_skip(access_window);

    // A window copies CAP at its start, somewhere between the last packet and its first access. Take the
    // value at the last packet, or at the first access after a reset, so avoid CAP writes in that gap.
    cap = first ? cap_first : cap_boundary;

    // with both priors above 0 only the all-zero decision d(0) has weight 0
    zero_result = header[4] && header[55:36] == 20'd0;
    expected_accesses(cap, iterations, first, zero_result);

    for (int i = 0; i < bpd_access::MACROS; i++) begin
      got_reads = bpd_access::reads[i] - base_reads[i];
      got_writes = bpd_access::writes[i] - base_writes[i];
      if (got_reads != expect_reads[i] || got_writes != expect_writes[i]) begin
        fail($sformatf("case %s: window %0d (cap %0d, %0d iterations): %s took %0d reads and %0d writes, %s",
                       case_name, header[23:8], cap, iterations, bpd_access::LABEL[i], got_reads, got_writes,
                       $sformatf("expected %0d and %0d", expect_reads[i], expect_writes[i])));
        bad = 1'b1;
      end
      if (bpd_access::unknown[i] != 0) begin
        fail($sformatf("case %s: window %0d: %s saw %0d clock edges with an unknown enable", case_name,
                       header[23:8], bpd_access::LABEL[i], bpd_access::unknown[i]));
        bpd_access::unknown[i] = 0;
        bad = 1'b1;
      end
      if (i < 8) begin
        post_reads += got_reads;
        post_writes += got_writes;
      end else if (i < bpd_access::STORE) begin
        message_reads += got_reads;
        message_writes += got_writes;
      end
      base_reads[i] = bpd_access::reads[i];
      base_writes[i] = bpd_access::writes[i];
    end
    if (!bad)
      $display("case %s: window %0d accesses ok (reads/writes: posterior %0d/%0d, message %0d/%0d, store %0d/%0d)",
               case_name, header[23:8], post_reads, post_writes, message_reads, message_writes,
               expect_reads[bpd_access::STORE], expect_writes[bpd_access::STORE]);
    access_window++;
    access_open = 1'b0;
    cap_boundary = cap_now;
  endtask

  // no macro access outside a window
  task automatic check_quiet(input string what);
    for (int i = 0; i < bpd_access::MACROS; i++) begin
      if (bpd_access::reads[i] != base_reads[i] || bpd_access::writes[i] != base_writes[i])
        fail($sformatf("%s: %s took %0d reads and %0d writes outside a window", what, bpd_access::LABEL[i],
                       bpd_access::reads[i] - base_reads[i], bpd_access::writes[i] - base_writes[i]));
      if (bpd_access::unknown[i] != 0)
        fail($sformatf("%s: %s saw %0d clock edges with an unknown enable", what, bpd_access::LABEL[i],
                       bpd_access::unknown[i]));
    end
    if (bpd_access::strays != 0)
      fail($sformatf("%s: %0d accesses to a macro of no known bank", what, bpd_access::strays));
  endtask

  // compare one received packet with the case
  task automatic packet_done(input int beats);
    int base;
    bit bad;
    progress_cycle = cycle;
    if (pkt_next < n_packets) begin
      base = 4 * pkt_next;
      bad = (beats != 4);
      for (int i = 0; i < 4; i++)
        if (packet_beats[i] !== expect_words[base + i]) bad = 1'b1;
      if (bad) begin
        for (int i = 0; i < 4; i++)
          $display("  beat %0d: got %h expected %h%s", i, packet_beats[i], expect_words[base + i],
                   packet_beats[i] === expect_words[base + i] ? "" : "  <-");
        fail($sformatf("case %s: packet %0d differs from the model", case_name, pkt_next));
      end else begin
        $display("case %s: window %0d ok (%0d iterations, solved %0d, weight %0d)", case_name,
                 packet_beats[0][23:8], packet_beats[0][31:24], packet_beats[0][4], packet_beats[0][55:36]);
      end
      pkt_last_edge[pkt_next] = cycle + 1;
      pkt_header[pkt_next] = packet_beats[0];
      pkt_next++;
    end else if (allow_extra) begin
      extra_header = packet_beats[0];
      extra_count++;
      $display("case %s: extra window %0d done (%0d iterations)", case_name, packet_beats[0][23:8],
               packet_beats[0][31:24]);
    end else begin
      fail($sformatf("case %s: unexpected packet, header %h", case_name, packet_beats[0]));
    end
  endtask

  // syndrome driver
  always begin
    @(posedge core_clk);
    #(t_drive);
    if (!core_rst_n) begin
      syn_valid = 1'b0;
    end else if (syn_run) begin
      if (syn_fire && syn_valid) begin
        syn_accept_edge[syn_next] = cycle;
        syn_next++;
        syn_valid = 1'b0;
        syn_next_time = syn_interval > 0 ? syn_next_time : cycle + (syn_gap_max > 0 ? random_range(0, syn_gap_max) : 0);
      end
      if (!syn_valid && syn_next < syn_total && cycle >= syn_next_time) begin
        syn_valid = 1'b1;
        syn_data = round_words[syn_next];
        if (syn_interval > 0) syn_next_time = cycle + syn_interval;
      end
    end
    if (!syn_valid) syn_data = {$urandom, $urandom, $urandom};
  end

  // correction ready driver
  always begin
    @(posedge core_clk);
    #(t_drive);
    if (cor_mode == 0) begin
      cor_ready = 1'b1;
    end else if (cor_mode == 1) begin
      if (cor_stall > 0) begin
        cor_stall--;
        cor_ready = 1'b0;
      end else begin
        cor_ready = ($urandom % 100) < 55;
        if ($urandom % 700 == 0) cor_stall = random_range(100, 3000);
      end
    end
  end

  // load one case folder
  task automatic load_case(input string name);
    case_name = name;
    for (int i = 0; i < 8; i++) meta_words[i] = '1;
    for (int i = 0; i < 256; i++) config_words[i] = '1;
    for (int i = 0; i < 4096; i++) round_words[i] = '1;
    for (int i = 0; i < 4096; i++) expect_words[i] = '1;
    $readmemh(case_file(name, "meta.hex"), meta_words);
    if (meta_words[0] > 1 || meta_words[4] === '1) begin
      halt($sformatf("case %s: cannot read %s", name, case_file(name, "meta.hex")));
    end
    n_config = meta_words[1];
    n_rounds = meta_words[2];
    n_packets = meta_words[3];
    case_max_iter = meta_words[4];
    if (n_config > 255 || n_rounds < 7 || n_rounds > 4000 || n_packets < 1 || 4 * n_packets > 4000) begin
      halt($sformatf("case %s: meta.hex out of range (%0d config, %0d rounds, %0d packets)", name,
               n_config, n_rounds, n_packets));
    end
    if (n_config > 0) $readmemh(case_file(name, "config.hex"), config_words);
    $readmemh(case_file(name, "rounds.hex"), round_words);
    $readmemh(case_file(name, "expect.hex"), expect_words);
    load_skipped(name);
    for (int i = 0; i < n_config; i++)
      if (config_words[i][39:32] > 63) begin
        halt($sformatf("case %s: config.hex line %0d unreadable", name, i));
      end
    if (config_words[n_config] !== '1 || round_words[n_rounds] !== '1 || expect_words[4 * n_packets] !== '1 ||
        round_words[n_rounds - 1] === '1) begin
      halt($sformatf("case %s: file lengths disagree with meta.hex", name));
    end
    for (int i = 0; i < n_packets; i++)
      if (expect_words[4 * i] === '1 || expect_words[4 * i + 3] === '1) begin
        halt($sformatf("case %s: expect.hex packet %0d unreadable", name, i));
      end
    code_type = meta_words[0][0];
    $display("case %s: code type %0d, %0d config writes, %0d rounds, %0d windows, up to %0d iterations",
             name, code_type, n_config, n_rounds, n_packets, case_max_iter);
  endtask

  // windows that the case skips, if it has a skip.hex
  task automatic load_skipped(input string name);
    int fd;
    for (int i = 0; i < 2048; i++) skip_words[i] = '1;
    n_skipped = 0;
    fd = $fopen(case_file(name, "skip.hex"), "r");
    if (fd == 0) return;
    $fclose(fd);
    $readmemh(case_file(name, "skip.hex"), skip_words);
    while (n_skipped < 2047 && skip_words[n_skipped] !== '1) n_skipped++;
  endtask

  // register access, one at a time
  task automatic reg_strobe(input bit write, input logic [5:0] addr, input logic [31:0] data);
    reg_valid = 1'b1;
    reg_write = write;
    reg_addr  = addr;
    reg_wdata = data;
  endtask

  task automatic reg_wait(input int done_count, output logic [31:0] rdata);
    int waited = 0;
    tick();
    reg_valid = 1'b0;
    reg_write = $urandom;
    reg_addr  = $urandom;
    reg_wdata = $urandom;
    while (reg_done == done_count) begin
      tick();
      if (++waited > 12) begin
        fail("register access never acknowledged");
        reg_pending = 1'b0;
        break;
      end
    end
    rdata = reg_result;
  endtask

  task automatic reg_access(input bit write, input logic [5:0] addr, input logic [31:0] data,
                            output logic [31:0] rdata);
    int done_count;
    done_count = reg_done;
    reg_strobe(write, addr, data);
    reg_wait(done_count, rdata);
  endtask

  task automatic reg_read(input logic [5:0] addr, output logic [31:0] rdata);
    reg_access(1'b0, addr, 32'd0, rdata);
  endtask

  task automatic reg_write_word(input logic [5:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    reg_access(1'b1, addr, data, unused);
  endtask

  task automatic expect_reg(input logic [5:0] addr, input logic [31:0] value, input string what);
    logic [31:0] got;
    reg_read(addr, got);
    if (got !== value) fail($sformatf("%s: register %0d reads %h, expected %h", what, addr, got, value));
  endtask

  // forget what the last reset cut off
  task automatic clear_stream();
    syn_run = 1'b0;
    syn_next = 0;
    syn_total = n_rounds;
    syn_next_time = 0;
    beat_index = 0;
    pkt_next = 0;
    extra_count = 0;
    reg_pending = 1'b0;
    last_syn_fire = 1'b0;
    last_reg_fire = 1'b0;
    last_cor_wait = 1'b0;
  endtask

  // core reset at the partition; optionally a round and a register request in the first cycle after it
  task automatic core_reset(input int length, input bit round_at_release, input bit reg_at_release,
                            input bit reg_write_at_release, input logic [5:0] addr, input logic [31:0] data);
    core_rst_n = 1'b0;
    armed = 1'b0;
    reset_edges = 0;
    release_hold = 4;
    clear_stream();
    ticks(length);
    reg_valid = 1'b0;
    core_rst_n = 1'b1;
    if (round_at_release) begin
      syn_valid = 1'b1;
      syn_data = round_words[0];
      syn_next = 0;
      syn_run = 1'b1;
      syn_next_time = 0;
      syn_total = 1;
    end
    if (reg_at_release) reg_strobe(reg_write_at_release, addr, data);
  endtask

  task automatic plain_reset();
    core_reset(random_range(8, 12), 1'b0, 1'b0, 1'b0, 6'd0, 32'd0);
    tick();
  endtask

  // write the case's configuration
  task automatic apply_config(input int first);
    for (int i = first; i < n_config; i++)
      reg_write_word(config_words[i][37:32], config_words[i][31:0]);
  endtask

  // compare the status registers with the packet just taken
  task automatic cross_check(input int index, inout int worst_iter_cycles);
    logic [63:0] header;
    logic [31:0] value, iterations, state;
    int offset;
    header = pkt_header[index];
    reg_read(REG_LAST_ITER, iterations);
    if (iterations !== {24'd0, header[31:24]})
      fail($sformatf("window %0d: LAST_ITER %0d, header says %0d", index, iterations, header[31:24]));
    reg_read(REG_LAST_RESULT, value);
    if (value[3:0] !== header[35:32] || value[4] !== header[4] || value[7:5] !== 3'd0 ||
        value[31:8] !== {4'd0, header[55:36]})
      fail($sformatf("window %0d: LAST_RESULT %h, header %h", index, value, header));
    reg_read(REG_WINDOWS, value);
    if (value !== index + 1) fail($sformatf("window %0d: WINDOWS reads %0d", index, value));

    // The schedule has no stalls, so with the pipeline idle the last iteration spans exactly 81 cycles.
    // A window that has started since may be in the tail of its own iteration.
    reg_read(REG_ITER_CYCLES, value);
    reg_read(REG_STATE, state);
    if (!state[0] && value !== ITERATION_CYCLES)
      fail($sformatf("window %0d: ITER_CYCLES %0d with the pipeline idle, expected %0d", index, value,
                     ITERATION_CYCLES));
    else if (value <= PASS_ROWS || value > ITERATION_CYCLES)
      fail($sformatf("window %0d: ITER_CYCLES %0d outside %0d to %0d", index, value, PASS_ROWS + 1,
                     ITERATION_CYCLES));
    if (value > worst_iter_cycles) worst_iter_cycles = value;

    // LAST_CYCLES: a fixed latency on top of 72 cycles a pass while the result register is free
    reg_read(REG_LAST_CYCLES, value);
    offset = int'(value) - PASS_ROWS * (int'(iterations) + 1);
    if (offset < 0 || offset > 60) begin
      fail($sformatf("window %0d: LAST_CYCLES %0d for %0d iterations", index, value, iterations));
    end else if (cor_mode == 0) begin
      if (pass_offset < 0) pass_offset = offset;
      else if (offset != pass_offset)
        fail($sformatf("window %0d: LAST_CYCLES %0d is 72 a pass plus %0d, earlier windows plus %0d", index,
                       value, offset, pass_offset));
    end
  endtask

  // wait for the case's packets, cross-checking the status registers after each
  task automatic wait_packets(input bit registers, inout int worst_iter_cycles, input int stall_limit);
    int seen = pkt_next;
    progress_cycle = cycle;
    while (pkt_next < n_packets) begin
      tick();
      if (pkt_next != seen) begin
        seen = pkt_next;
        if (registers) cross_check(seen - 1, worst_iter_cycles);
      end
      if (cycle - progress_cycle > stall_limit) begin
        fail($sformatf("case %s: no progress for %0d cycles, %0d of %0d rounds taken, %0d of %0d windows",
                       case_name, stall_limit, syn_next, syn_total, pkt_next, n_packets));
        break;
      end
    end
  endtask

  // run one case from reset to its last packet
  task automatic run_case(input string name, input int interval, input int gap_max, input int ready_mode,
                          input bit registers, inout int worst_iter_cycles);
    load_case(name);
    cor_mode = 0;
    plain_reset();
    apply_config(0);
    syn_interval = interval;
    syn_gap_max = gap_max;
    syn_next_time = cycle;
    syn_run = 1'b1;
    cor_mode = ready_mode;
    wait_packets(registers, worst_iter_cycles, interval * 4 + 6000);
    cor_mode = 0;
    syn_run = 1'b0;
    if (syn_next != n_rounds)
      fail($sformatf("case %s: %0d of %0d rounds taken", name, syn_next, n_rounds));
    check_quiet($sformatf("case %s", name));
  endtask

  // runs
  task automatic test_workload();
    int worst_iter = 0;
    longint worst_window = 0;
    longint span;
    logic [31:0] cap;
    run_case("part_workload", ROUND_INTERVAL, 0, 0, 1'b1, worst_iter);
    reg_read(REG_CAP, cap);
    for (int w = 0; w < n_packets; w++) begin
      if (expect_words[4 * w][31:24] != cap[7:0])
        fail($sformatf("workload window %0d does not run to its cap (%0d of %0d)", w, expect_words[4 * w][31:24], cap));
      span = pkt_last_edge[w] - syn_accept_edge[3 * w + 6];
      if (span > WINDOW_BUDGET) fail($sformatf("window %0d takes %0d cycles, over %0d", w, span, WINDOW_BUDGET));
      if (span > worst_window) worst_window = span;
    end
    $display("FIGURE window_cycles %0d", worst_window);
    $display("FIGURE iteration_cycles %0d", worst_iter);
  endtask

  task automatic test_typical();
    int worst_iter = 0;
    run_case("part_typical", ROUND_INTERVAL, 0, 0, 1'b1, worst_iter);
  endtask

  task automatic test_basic();
    int worst_iter = 0;
    run_case("part_x_basic", 0, 0, 0, 1'b1, worst_iter);
    run_case("part_z_basic", 0, 0, 0, 1'b1, worst_iter);
  endtask

  task automatic test_relay();
    int worst_iter = 0;
    string names[9] = '{"part_r4", "part_legend", "part_seed_a", "part_seed_b", "part_minus1", "part_r9",
                        "part_meas_clip", "part_strengths_x", "part_strengths_z"};
    foreach (names[i]) run_case(names[i], 0, 0, 0, 1'b1, worst_iter);
  endtask

  // hold the first packet until the next window has waited longer than LAST_CYCLES counts
  task automatic long_stall();
    logic [31:0] value;
    int worst_iter = 0;
    load_case("part_x_basic");
    plain_reset();
    apply_config(0);
    cor_mode = 2;
    cor_ready = 1'b0;
    syn_interval = 0;
    syn_gap_max = 0;
    syn_next_time = cycle;
    syn_run = 1'b1;
    progress_cycle = cycle;
    while (cor_valid !== 1'b1) begin
      tick();
      if (cycle - progress_cycle > 8000) begin
        fail("long stall: no correction packet");
        return;
      end
    end
    ticks(LONG_STALL);
    reg_read(REG_STATE, value);
    if (!value[0]) fail($sformatf("long stall: STATE %h, window 1 not held behind the first packet", value));
    reg_read(REG_WINDOWS, value);
    if (value !== 32'd1) fail($sformatf("long stall: WINDOWS %0d while the first packet waits", value));
    cor_ready = 1'b1;
    cor_mode = 0;
    progress_cycle = cycle;
    while (pkt_next < 2) begin
      tick();
      if (cycle - progress_cycle > 8000) begin
        fail("long stall: window 1 never sent after the stall");
        return;
      end
    end
    // no window ends within 72 cycles of the last, so this still reads window 1
    expect_reg(REG_LAST_CYCLES, 32'h0000_FFFF, "window 1 held by a long stall");
    $display("long stall: window 1 held %0d cycles, LAST_CYCLES holds at 65535", LONG_STALL);
    wait_packets(1'b1, worst_iter, 6000);
    syn_run = 1'b0;
  endtask

  task automatic test_backpressure();
    int worst_iter = 0;
    run_case("part_z_basic", 0, 40, 1, 1'b0, worst_iter);
    run_case("part_x_basic", 0, 6, 1, 1'b0, worst_iter);
    long_stall();
  endtask

  task automatic test_idle();
    longint edges_before;
    int accesses = 0;
    load_case("part_x_basic");
    plain_reset();
    idle_watch = 1'b1;
    ticks(20);
    edges_before = open_edges;
    for (int i = 0; i < 12; i++) begin
      ticks(random_range(800, 2400));
      if (!syn_ready) fail("syn_ready low in an idle partition");
      expect_reg(REG_ID, 32'h42504450, "idle");
      expect_reg(REG_STATE, 32'd0, "idle");
      expect_reg(REG_WINDOWS, 32'd0, "idle");
      accesses += 3;
      $display("idle: %0d register reads, %0d clock edges", accesses, open_edges - edges_before);
    end
    ticks(10);
    if (open_edges - edges_before > 5 * accesses)
      fail($sformatf("idle partition took %0d clock edges for %0d register reads", open_edges - edges_before, accesses));
    if (pkt_next != 0 || beat_index != 0) fail("idle partition sent a correction beat");
    idle_watch = 1'b0;
  endtask

  // read-back value of a register field after a write, or -1 where either of two is allowed
  function automatic logic [31:0] field_mask(input logic [5:0] addr);
    case (addr)
      REG_CONTROL:    return 32'h0000_0001;
      REG_PRIOR:      return 32'h00FF_00FF;
      REG_DECODE:     return 32'h0000_0007;
      REG_CAP:        return 32'h0000_001F;
      REG_LEG_LENGTH: return 32'h0000_001F;
      REG_SOLUTIONS:  return 32'h0000_000F;
      REG_STRENGTH:   return 32'h000F_1F1F;
      REG_SEED:       return 32'h0000_FFFF;
      default:        return 32'h0000_0000;
    endcase
  endfunction

  function automatic logic [31:0] reset_value(input logic [5:0] addr);
    case (addr)
      REG_ID:         return 32'h4250_4450;
      REG_CONTROL:    return 32'h0000_0001;
      REG_PRIOR:      return 32'h0014_0014;
      REG_DECODE:     return 32'h0000_0001;
      REG_CAP:        return 32'd28;
      REG_LEG_LENGTH: return 32'd8;
      REG_SOLUTIONS:  return 32'd1;
      REG_STRENGTH:   return 32'h0007_0408;
      REG_SEED:       return 32'h0000_ACE1;
      default:        return 32'h0000_0000;
    endcase
  endfunction

  // CAP, LEG_LENGTH and SOLUTIONS may read back the written or the clamped value
  function automatic bit readback_ok(input logic [5:0] addr, input logic [31:0] written, input logic [31:0] got);
    logic [31:0] raw;
    raw = written & field_mask(addr);
    if (got === raw) return 1'b1;
    if ((addr == REG_CAP || addr == REG_LEG_LENGTH || addr == REG_SOLUTIONS) && raw == 0 && got === 32'd1)
      return 1'b1;
    if (addr == REG_CAP && raw > 28 && got === 32'd28) return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit is_listed(input logic [5:0] addr);
    return addr <= REG_SEED || (addr >= REG_WINDOWS && addr <= REG_STATE);
  endfunction

  function automatic bit is_writable(input logic [5:0] addr);
    return addr >= REG_CONTROL && addr <= REG_SEED;
  endfunction

  // wait for the window in the partition to run, by STATE
  task automatic wait_running(input string what);
    logic [31:0] state;
    int tries = 0;
    do begin
      reg_read(REG_STATE, state);
      if (++tries > 3000) begin
        fail($sformatf("%s: no window starts", what));
        break;
      end
    end while (!state[0]);
  endtask

  // three random rounds for one more window; check its iterations against the cap in force
  task automatic extra_window(input int window, input int iterations, input bit write_cap, input logic [31:0] cap);
    logic [31:0] state;
    int stall = 0;
    for (int i = 0; i < 3; i++) round_words[syn_total + i] = {$urandom, $urandom, $urandom};
    syn_total += 3;
    wait_running("extra window");
    if (write_cap) begin
      reg_write_word(REG_CAP, cap);
      reg_read(REG_STATE, state);
      if (!state[0]) fail($sformatf("window %0d finished before the CAP write was acknowledged", window));
    end
    while (extra_count < window - n_packets + 1) begin
      tick();
      if (++stall > 8000) begin
        fail($sformatf("extra window %0d never finished", window));
        return;
      end
    end
    if (extra_header[23:8] != window || extra_header[31:24] != iterations)
      fail($sformatf("extra window: header %h, expected window %0d with %0d iterations", extra_header, window,
                     iterations));
    expect_reg(REG_LAST_ITER, iterations, "extra window");
  endtask

  task automatic test_registers();
    logic [31:0] value, written;
    logic [31:0] patterns[5] = '{32'hFFFF_FFFF, 32'h0000_0000, 32'hA5A5_A5A5, 32'h5A5A_5A5A, 32'h1357_9BDF};
    logic [31:0] shadow[64];
    int worst_iter = 0;

    load_case("part_workload");
    plain_reset();

    // reset values of every address
    for (int a = 0; a < 64; a++) expect_reg(a[5:0], reset_value(a[5:0]), "reset value");
    $display("registers: reset values ok");

    // read-back of each writable field
    for (int a = REG_CONTROL; a <= REG_SEED; a++) begin
      foreach (patterns[p]) begin
        reg_write_word(a[5:0], patterns[p]);
        reg_read(a[5:0], value);
        if (!readback_ok(a[5:0], patterns[p], value))
          fail($sformatf("register %0d: wrote %h, reads %h", a, patterns[p], value));
      end
      written = $urandom;
      reg_write_word(a[5:0], written);
      reg_read(a[5:0], value);
      if (!readback_ok(a[5:0], written, value)) fail($sformatf("register %0d: wrote %h, reads %h", a, written, value));
      shadow[a] = value;
    end
    $display("registers: read-back of every field ok");

    // read-only and unlisted addresses ignore writes
    for (int a = 0; a < 64; a++) if (!is_writable(a[5:0])) reg_write_word(a[5:0], 32'hFFFF_FFFF);
    for (int a = 0; a < 64; a++) begin
      reg_read(a[5:0], value);
      if (is_writable(a[5:0])) begin
        if (value !== shadow[a]) fail($sformatf("register %0d changed to %h by writes elsewhere", a, value));
      end else if (value !== reset_value(a[5:0])) begin
        fail($sformatf("address %0d reads %h after a write, expected %h", a, value, reset_value(a[5:0])));
      end
    end
    $display("registers: read-only and unlisted addresses ok");

    // windows 0 to 2 as the case, then a CAP write during window 3
    plain_reset();
    apply_config(0);
    syn_interval = 0;
    syn_gap_max = 0;
    syn_next_time = cycle;
    syn_run = 1'b1;
    while (pkt_next < 3) begin
      tick();
      if (cycle - progress_cycle > 10000) begin
        fail("registers: no packets after decode enable");
        return;
      end
    end
    while (syn_next < 16) tick();
    wait_running("registers");
    reg_write_word(REG_CAP, 32'd5);
    reg_read(REG_STATE, value);
    if (!value[0]) fail("registers: window 3 finished before the CAP write was acknowledged");
    allow_extra = 1'b1;
    wait_packets(1'b0, worst_iter, 12000);
    $display("registers: CAP write during window 3 left it at %0d iterations", expect_words[12][31:24]);

    // the written cap applies from the next window; 0 and over 28 clamp
    extra_window(4, 5, 1'b1, 32'd0);
    extra_window(5, 1, 1'b1, 32'd31);
    extra_window(6, 28, 1'b0, 32'd0);
    allow_extra = 1'b0;
    syn_run = 1'b0;
    $display("registers: CAP 5, 0 and 31 gave 5, 1 and 28 iterations");
  endtask

  // round, read and write offered to a sleeping partition
  task automatic wait_asleep(input string what);
    int waited = 0;
    while (closed_cycles < 8) begin
      tick();
      if (++waited > 20000) begin
        fail($sformatf("%s: the partition never stops its clock", what));
        return;
      end
    end
  endtask

  task automatic sleeping_access(input bit write, input logic [5:0] addr, input logic [31:0] data,
                                 output logic [31:0] rdata);
    wait_asleep("wake");
    reg_access(write, addr, data, rdata);
  endtask

  task automatic test_wake();
    logic [31:0] value, seed_value, unused;
    longint accept;
    int worst_iter = 0;
    load_case("part_x_basic");
    plain_reset();
    apply_config(0);
    for (int k = 0; k < n_rounds; k++) begin
      wait_asleep("wake");
      if (syn_ready !== 1'b1) fail("syn_ready low in a sleeping partition");
      syn_valid = 1'b1;
      syn_data = round_words[k];
      tick();
      if (!syn_fire) fail($sformatf("round %0d not taken on the single edge of a sleeping partition", k));
      while (!syn_fire) tick();
      syn_valid = 1'b0;
      accept = cycle;
      syn_accept_edge[k] = cycle;
      syn_next = k + 1;
      if (k >= 6 && (k - 6) % 3 == 0) begin
        // window start within four cycles of its last round
        while (cycle < accept + 4) tick();
        reg_read(REG_STATE, value);
        if (!value[0]) fail($sformatf("window %0d not started four cycles after its last round", (k - 6) / 3));
        else $display("wake: window %0d started within four cycles of round %0d", (k - 6) / 3, k);
      end else if (k % 2 == 1) begin
        sleeping_access(1'b0, REG_SEED, 32'd0, seed_value);
        sleeping_access(1'b1, REG_SEED, seed_value ^ 32'h0000_5A3C, unused);
        sleeping_access(1'b0, REG_SEED, 32'd0, value);
        if (value !== (seed_value ^ 32'h0000_5A3C)) fail($sformatf("wake: SEED reads %h after a write", value));
        sleeping_access(1'b1, REG_SEED, seed_value, unused);
        sleeping_access(1'b0, REG_ID, 32'd0, value);
        if (value !== 32'h4250_4450) fail($sformatf("wake: ID reads %h", value));
        if (k == 1) $display("wake: read and write of a sleeping partition ok");
      end
    end
    syn_total = n_rounds;
    wait_packets(1'b0, worst_iter, 20000);
  endtask

  // core reset in mid-traffic, then the case again from its start
  task automatic reset_replay(input string point);
    logic [5:0] addr;
    logic [31:0] value;
    int done_count;
    addr = n_config > 0 ? config_words[0][37:32] : REG_SEED;
    done_count = reg_done;
    cor_mode = 0;
    core_reset(8, 1'b1, 1'b1, 1'b0, addr, 32'd0);
    reg_wait(done_count, value);
    if (value !== reset_value(addr)) fail($sformatf("after reset %s: register %0d reads %h", point, addr, value));
    apply_config(0);
    syn_interval = 0;
    syn_gap_max = 0;
    syn_total = n_rounds;
    syn_next_time = cycle;
    syn_run = 1'b1;
  endtask

  task automatic test_reset();
    int worst_iter = 0;
    string point;
    load_case("part_x_basic");
    for (int p = 0; p < 6; p++) begin
      plain_reset();
      apply_config(0);
      syn_interval = 0;
      syn_gap_max = 0;
      syn_next_time = cycle;
      syn_run = 1'b1;
      case (p)
        0: begin
          point = "during a round transfer";
          while (!(syn_valid && syn_ready && syn_next == 4)) tick();
        end
        1: begin
          point = "during a window";
          while (syn_next < 7) tick();
          wait_running(point);
          ticks(random_range(5, 60));
        end
        default: begin
          point = $sformatf("at correction beat %0d", p - 2);
          cor_mode = 2;
          cor_ready = 1'b0;
          while (!(cor_valid && beat_index == p - 2)) begin
            cor_ready = beat_index < p - 2;
            tick();
            if (cycle - progress_cycle > 20000) break;
          end
          cor_ready = 1'b1;
        end
      endcase
      $display("reset: core reset %s", point);
      reset_replay(point);
      wait_packets(1'b1, worst_iter, 6000);
    end
  endtask

  // status registers that a skipped window leaves as they were
  logic [31:0] kept_status [5];
  localparam logic [5:0] KEPT_ADDR [5] = '{REG_WINDOWS, REG_LAST_ITER, REG_LAST_CYCLES, REG_ITER_CYCLES,
                                           REG_LAST_RESULT};

  task automatic keep_status();
    foreach (KEPT_ADDR[i]) reg_read(KEPT_ADDR[i], kept_status[i]);
  endtask

  // let rounds in up to the given count
  task automatic feed_to(input int total, input string what);
    longint start = cycle;
    syn_total = total;
    while (syn_next < total) begin
      tick();
      if (cycle - start > 20000) begin
        fail($sformatf("%s: %s: %0d of %0d rounds taken", test_name, what, syn_next, total));
        return;
      end
    end
  endtask

  task automatic wait_packet(input int count, input string what, inout int worst_iter_cycles);
    longint start = cycle;
    while (pkt_next < count) begin
      tick();
      if (cycle - start > 20000) begin
        fail($sformatf("%s: %s: %0d of %0d packets", test_name, what, pkt_next, count));
        return;
      end
    end
    cross_check(count - 1, worst_iter_cycles);
  endtask

  // rounds go on with decoding disabled: watch syn_ready and the correction output
  task automatic disabled_start();
    ready_wait = 0;
    ready_wait_worst = 0;
    skip_watch = 1'b1;
    quiet_watch = 1'b1;
  endtask

  // after the skipped windows: no window ran, the status is the one kept
  task automatic disabled_end(input string what);
    logic [31:0] value;
    ticks(8);
    skip_watch = 1'b0;
    foreach (KEPT_ADDR[i]) begin
      reg_read(KEPT_ADDR[i], value);
      if (value !== kept_status[i])
        fail($sformatf("skip: %s: register %0d reads %h, %h before the skipped windows", what, KEPT_ADDR[i],
                       value, kept_status[i]));
    end
    reg_read(REG_STATE, value);
    if (value[0]) fail($sformatf("skip: %s: STATE %h, a window runs with decoding disabled", what, value));
    check_quiet($sformatf("skip: %s", what));
    quiet_watch = 1'b0;
    $display("skip: %s: %0d rounds taken, syn_ready low for at most %0d cycles, WINDOWS %0d, no packet",
             what, syn_next, ready_wait_worst, kept_status[0]);
  endtask

  // offer one window's last round and write CONTROL with the strobe captured by the edge after the one
  // that takes the round, so that the write lands in the cycle that decides the window
  task automatic control_at_decision(input int round, input logic [31:0] control);
    logic [31:0] value;
    longint start = cycle;
    syn_total = round + 1;
    while (syn_next <= round) begin
      tick();
      if (cycle - start > 20000) begin
        fail($sformatf("skip: round %0d not taken", round));
        return;
      end
    end
    reg_write_word(REG_CONTROL, control);
    reg_read(REG_CONTROL, value);
    if (value !== control) fail($sformatf("skip: CONTROL reads %h after writing %h", value, control));
  endtask

  // Decoding is off from the reset to window 1, is cleared while window 3 runs so that window 4 is
  // skipped, and is off for windows 8 and 9. The writes that end the last two stretches land in the
  // cycles that decide windows 7 and 9, which take the value before them. Rounds are offered the given
  // number of cycles apart, 0 for every cycle.
  task automatic test_skip(input int interval);
    logic [31:0] value;
    int worst_iter = 0;
    string listed = "";
    load_case("part_skip");
    for (int i = 0; i < n_skipped; i++) listed = {listed, $sformatf(" %0d", skip_words[i])};
    if (listed != " 0 1 4 8 9") halt($sformatf("case part_skip: skip.hex lists windows%s, not 0 1 4 8 9", listed));
    cor_mode = 0;
    plain_reset();
    apply_config(0);
    reg_write_word(REG_CONTROL, 32'd0);
    syn_interval = interval;
    syn_gap_max = 0;
    syn_next_time = cycle;
    syn_total = 0;
    syn_run = 1'b1;

    // windows 0 and 1 skipped from the reset
    keep_status();
    disabled_start();
    feed_to(12, "from the reset");
    disabled_end("windows 0 and 1");

    // windows 2 and 3 decoded, the bit cleared while window 3 runs
    reg_write_word(REG_CONTROL, 32'd1);
    feed_to(19, "windows 2 and 3");
    wait_packet(1, "window 2", worst_iter);
    wait_running("window 3");
    reg_write_word(REG_CONTROL, 32'd0);
    reg_read(REG_STATE, value);
    if (!value[0]) fail("skip: window 3 finished before the CONTROL write was acknowledged");
    wait_packet(2, "window 3", worst_iter);
    keep_status();
    disabled_start();
    feed_to(21, "window 4");
    disabled_end("window 4");

    // windows 5 and 6 decoded, the bit cleared in the cycle that decides window 7
    reg_write_word(REG_CONTROL, 32'd1);
    feed_to(27, "windows 5 and 6");
    wait_packet(3, "window 5", worst_iter);
    wait_packet(4, "window 6", worst_iter);
    ticks(200);
    control_at_decision(27, 32'd0);
    feed_to(31, "window 7");
    wait_packet(5, "window 7", worst_iter);
    keep_status();
    disabled_start();
    feed_to(33, "window 8");
    disabled_end("window 8");

    // the bit set in the cycle that decides window 9, so window 9 is skipped too
    disabled_start();
    control_at_decision(33, 32'd1);
    disabled_end("window 9");
    feed_to(n_rounds, "windows 10 and 11");
    wait_packet(6, "window 10", worst_iter);
    wait_packet(7, "window 11", worst_iter);
    syn_run = 1'b0;
    check_quiet("skip: end");
    $display("skip: rounds %0d cycles apart, windows 0, 1, 4, 8 and 9 skipped, the others as the model",
             interval > 0 ? interval : 1);

    // 1030 windows skipped from the reset, so the window number passes 512 and 1024 in skips
    load_case("part_skip_long");
    if (n_skipped != 1030 || skip_words[0] != 0 || skip_words[1029] != 1029)
      halt("case part_skip_long: skip.hex is not windows 0 to 1029");
    plain_reset();
    reg_write_word(REG_CONTROL, 32'd0);
    syn_interval = interval;
    syn_next_time = cycle;
    syn_total = 0;
    syn_run = 1'b1;
    keep_status();
    disabled_start();
    feed_to(3 * 1029 + 7, "windows 0 to 1029");
    disabled_end("windows 0 to 1029");
    reg_write_word(REG_CONTROL, 32'd1);
    feed_to(n_rounds, "windows 1030 and 1031");
    wait_packet(1, "window 1030", worst_iter);
    wait_packet(2, "window 1031", worst_iter);
    syn_run = 1'b0;
  endtask

  // The loader folds at the edge that ends the result read, the edge that raises cor_valid. A window
  // that waits for its last round starts a fixed time after taking it and then runs 72 cycles a pass,
  // so that edge is known in advance from the case's iterations once one window has been measured.
  int fold_offset = -1;
  int fold_pairs = 0;
  int fold_hits = 0;

  // Hold window w+1's rounds back, then offer two of them so that they are taken at the edge before
  // window w's fold and at the fold itself. Odd windows have one round buffered ahead of the pair.
  task automatic fold_case(input string name, inout int worst_iter);
    int last, first, iterations, offset;
    longint fold_edge, predicted;
    bit paired;
    string taken;
    load_case(name);
    cor_mode = 0;
    plain_reset();
    apply_config(0);
    syn_interval = 0;
    syn_gap_max = 0;
    syn_next_time = cycle;
    syn_total = 0;
    syn_run = 1'b1;

    for (int w = 0; w < n_packets; w++) begin
      last = 3 * w + 6;
      iterations = int'(expect_words[4 * w][31:24]);
      first = last + 1 + w % 2;
      paired = fold_offset >= 0 && first + 1 < n_rounds;

      // let window w's rounds in, and the round ahead of an odd window's pair
      feed_to(last + 1, $sformatf("case %s window %0d", name, w));
      if (paired && w % 2 == 1) feed_to(last + 2, $sformatf("case %s round ahead of window %0d", name, w + 1));

      // offer the pair at the predicted fold, then the rest of window w+1
      if (paired) begin
        predicted = syn_accept_edge[last] + PASS_ROWS * (iterations + 1) + fold_offset;
        if (cycle >= predicted - 2) begin
          fail($sformatf("fold_burst: case %s window %0d: too late to offer rounds for edge %0d", name, w,
                         predicted));
          return;
        end
        syn_next_time = predicted - 2;
        syn_total = last + 4;
        fold_pairs++;
      end

      // wait for the packet; after an unpaired fold, feed window w+1 so that it too waits for its last round
      wait_packet(w + 1, $sformatf("case %s window %0d", name, w), worst_iter);
      if (pkt_next <= w) return;
      if (!paired) syn_total = last + 4 < n_rounds ? last + 4 : n_rounds;
      fold_edge = cor_rise_edge[w];
      offset = int'(fold_edge - syn_accept_edge[last]) - PASS_ROWS * (iterations + 1);

      // take the offset from the first window, then hold every later one to it
      if (fold_offset < 0) begin
        fold_offset = offset;
        $display("fold_burst: case %s window %0d folds %0d cycles after its last round, 72 a pass plus %0d",
                 name, w, fold_edge - syn_accept_edge[last], offset);
      end else if (offset != fold_offset) begin
        fail($sformatf("fold_burst: case %s window %0d folds at 72 a pass plus %0d, expected plus %0d", name,
                       w, offset, fold_offset));
      end

      // check that the pair was taken at the edge before the fold and at the fold
      if (paired) begin
        taken = $sformatf("case %s window %0d folds at edge %0d, raw rounds %0d and %0d taken at %0d and %0d",
                          name, w, fold_edge, first - 1, first, syn_accept_edge[first], syn_accept_edge[first + 1]);
        if (syn_accept_edge[first] == fold_edge - 1 && syn_accept_edge[first + 1] == fold_edge) begin
          fold_hits++;
          $display("fold_burst: %s", taken);
        end else begin
          fail($sformatf("fold_burst: %s", taken));
        end
      end
    end
    syn_run = 1'b0;
    if (syn_next != n_rounds)
      fail($sformatf("fold_burst: case %s: %0d of %0d rounds taken", name, syn_next, n_rounds));
    check_quiet($sformatf("fold_burst: case %s", name));
  endtask

  task automatic test_fold_burst();
    int worst_iter = 0;
    fold_case("part_x_basic", worst_iter);
    fold_case("part_z_basic", worst_iter);
    $display("fold_burst: %0d of %0d pairs met a fold edge", fold_hits, fold_pairs);
    if (fold_pairs != 7 || fold_hits != 7)
      fail($sformatf("fold_burst: %0d of %0d pairs met a fold edge, expected 7 of 7", fold_hits, fold_pairs));
  endtask

  // run selection
  initial begin
    read_options();
    start_clock();
    $display("bench bpd_partition_tb: test %s, core period %0.3f ns", test_name, period_ns);
    case (test_name)
      "workload":     start_watchdog(period_ns * 60000.0);
      "registers":    start_watchdog(period_ns * 80000.0);
      "idle":         start_watchdog(period_ns * 60000.0);
      default:        start_watchdog(period_ns * 200000.0);
    endcase
    case (test_name)
      "workload":     test_workload();
      "typical":      test_typical();
      "idle":         test_idle();
      "basic":        test_basic();
      "backpressure": test_backpressure();
      "registers":    test_registers();
      "relay":        test_relay();
      "wake":         test_wake();
      "reset":        test_reset();
      "skip":         test_skip(2);
      "skip_burst":   test_skip(0);
      "fold_burst":   test_fold_burst();
      default:        fail($sformatf("unknown test '%s'", test_name));
    endcase
    ticks(20);
    check_quiet($sformatf("end of test %s", test_name));
    bench_done();
  end

endmodule
