diff --git a/rtl/bpd_regs.v b/rtl/bpd_regs.v
index 1601805..dd25be2 100644
--- a/rtl/bpd_regs.v
+++ b/rtl/bpd_regs.v
@@ -50,6 +50,7 @@ module bpd_regs (
     localparam [5:0] ADDR_ITER_CYCLES = 6'd19;
     localparam [5:0] ADDR_LAST_RESULT = 6'd20;
     localparam [5:0] ADDR_STATE       = 6'd21;
+    localparam [5:0] ADDR_UNSOLVED    = 6'd22;
 
     localparam [31:0] ID_VALUE = 32'h4250_4450;
 
@@ -66,6 +67,7 @@ module bpd_regs (
     reg [15:0] seed;
 
     reg [31:0] windows;
+    reg [31:0] unsolved;
     reg [4:0]  last_iterations;
     reg [15:0] last_cycles;
     reg [7:0]  last_iter_cycles;
@@ -143,6 +145,15 @@ module bpd_regs (
         end
     end
 
+    // windows finished without a solution
+    always @(posedge clk) begin
+        if (!rst_n) begin
+            unsolved <= 32'd0;
+        end else if (result_strobe && !result_solved) begin
+            unsolved <= unsolved + 32'd1;
+        end
+    end
+
     always @(posedge clk) begin
         if (!rst_n) begin
             last_iter_cycles <= 8'd0;
@@ -171,6 +182,7 @@ module bpd_regs (
             ADDR_ITER_CYCLES: read_value = {24'd0, last_iter_cycles};
             ADDR_LAST_RESULT: read_value = {4'd0, last_weight, 3'd0, last_solved, last_solutions};
             ADDR_STATE:       read_value = {28'd0, state_buffered, 1'b0, state_running};
+            ADDR_UNSOLVED:    read_value = unsolved;
             default:          read_value = 32'd0;
         endcase
     end
diff --git a/tb/bpd_cluster_tb.sv b/tb/bpd_cluster_tb.sv
index 99a99c5..8bc9685 100644
--- a/tb/bpd_cluster_tb.sv
+++ b/tb/bpd_cluster_tb.sv
@@ -32,6 +32,7 @@ module bpd_cluster_tb;
   // cluster and partition registers
   localparam logic [7:0] CL_ID = 8'd0, CL_STATUS = 8'd1, CL_DROPPED = 8'd2, CL_ROUNDS = 8'd3, CL_RESULTS = 8'd4;
   localparam logic [7:0] P_ID = 8'd0, P_CONTROL = 8'd1, P_SEED = 8'd8, P_WINDOWS = 8'd16, P_ITER_CYCLES = 8'd19;
+  localparam logic [7:0] P_UNSOLVED = 8'd22;
   localparam int ITERATION_CYCLES = 81;
 
   // clocks and resets
@@ -87,6 +88,7 @@ module bpd_cluster_tb;
   logic [71:0] round_words  [0:8191];
   logic [63:0] expect_words [0:8191];
   logic [23:0] skip_words   [0:255];
+  logic [71:0] status_words [0:2047];
   string       case_name = "";
   int          n_config, n_rounds, n_packets, n_skipped, total_packets;
   int          part_packets [PARTS];
@@ -348,6 +350,7 @@ module bpd_cluster_tb;
     if (n_rounds > 0) $readmemh(case_file(name, "rounds.hex"), round_words);
     if (n_packets > 0) $readmemh(case_file(name, "expect.hex"), expect_words);
     load_skipped(name);
+    load_status(name);
     for (int i = 0; i < n_config; i++)
       if (config_words[i][47:40] > CLUSTER) begin
         halt($sformatf("case %s: config.hex line %0d unreadable", name, i));
@@ -388,6 +391,24 @@ module bpd_cluster_tb;
     end
   endtask
 
+  // WINDOWS and UNSOLVED of each partition after each of its decoded windows, in the order of expect.hex
+  task automatic load_status(input string name);
+    for (int i = 0; i < 2048; i++) status_words[i] = '1;
+    if (total_packets == 0) return;
+    $readmemh(case_file(name, "status.hex"), status_words);
+    if (status_words[total_packets] !== '1) halt($sformatf("case %s: status.hex longer than the case", name));
+    for (int p = 0; p < PARTS; p++)
+      for (int k = 0; k < part_packets[p]; k++)
+        if (status_words[part_first[p] + k] === '1 || status_words[part_first[p] + k][71:64] != p ||
+            status_words[part_first[p] + k][63:32] != k + 1)
+          halt($sformatf("case %s: status.hex line %0d missing or unreadable", name, part_first[p] + k));
+  endtask
+
+  // UNSOLVED of a partition after its given decoded window, 0 before the first
+  function automatic logic [31:0] unsolved_after(input int p, input int k);
+    return k < 0 ? 32'd0 : status_words[part_first[p] + k][31:0];
+  endfunction
+
   // syndrome packets
   task automatic push_round(input int r);
     logic [575:0] packet;
@@ -689,6 +710,7 @@ module bpd_cluster_tb;
     if (value[0] || value[7:1] != 0 || value[31:16] != 0)
       fail($sformatf("%s: STATUS reads %h", what, value));
     for (int p = 0; p < PARTS; p++) expect_ring(p[3:0], P_WINDOWS, part_packets[p], what);
+    for (int p = 0; p < PARTS; p++) expect_ring(p[3:0], P_UNSOLVED, unsolved_after(p, part_packets[p] - 1), what);
 
     // with every partition idle, the last iteration spans exactly the 81 cycles of the schedule
     for (int p = 0; p < PARTS; p++) expect_ring(p[3:0], P_ITER_CYCLES, ITERATION_CYCLES, what);
@@ -732,11 +754,42 @@ module bpd_cluster_tb;
   task automatic test_basic();
     run_case("cluster_basic", 0, 0, 0);
     check_counters("basic");
-    run_case("cluster_strengths", 0, 0, 0);
-    check_counters("strengths");
+    strengths_counted();
     test_merger_order();
   endtask
 
+  // Read UNSOLVED of every partition after window 0 and at the end of the case, which leaves unsolved windows
+  // in partitions of both code types.
+  task automatic strengths_counted();
+    string counts = "";
+    bit x_counted = 1'b0, z_counted = 1'b0;
+    load_case("cluster_strengths");
+
+    // odd partitions decode the Z code
+    for (int p = 0; p < PARTS; p++)
+      if (unsolved_after(p, 0) != 0) begin
+        if (p % 2 == 0) x_counted = 1'b1;
+        else z_counted = 1'b1;
+      end
+    if (!x_counted || !z_counted)
+      halt("case cluster_strengths: window 0 is unsolved in no X partition or in no Z partition");
+
+    cor_mode = 0;
+    syn_gap_max = 0;
+    full_reset();
+    apply_config();
+    feed_rounds(0, 6, 0);
+    wait_windows(1, 8000);
+    for (int p = 0; p < PARTS; p++) begin
+      expect_ring(p[3:0], P_UNSOLVED, unsolved_after(p, 0), "strengths after window 0");
+      counts = {counts, $sformatf(" %0d", unsolved_after(p, 0))};
+    end
+    $display("strengths: UNSOLVED after window 0 in partitions 0 to 7:%s", counts);
+    feed_rounds(7, n_rounds - 1, 0);
+    wait_windows(n_packets, 8000);
+    check_counters("strengths");
+  endtask
+
   // append the grant order of partitions whose requests reach the merger in one cycle
   function automatic void grant_order(input logic [7:0] met, inout int last, inout int order [$]);
     for (int k = 1; k <= PARTS; k++)
@@ -866,7 +919,7 @@ module bpd_cluster_tb;
     // one partition through the ring
     target = 5;
     for (int a = 0; a < 64; a++)
-      if (a <= 8 || (a >= 16 && a <= 21) || a % 7 == 3)
+      if (a <= 8 || (a >= 16 && a <= 22) || a % 7 == 3)
         expect_ring(target[3:0], a[7:0], part_reset_value(a[7:0]), "partition reset value");
     for (int a = 1; a <= 8; a++) begin
       for (int k = 0; k < 3; k++) begin
@@ -876,10 +929,10 @@ module bpd_cluster_tb;
         expect_ring(target[3:0], a[7:0], written & part_mask(a[7:0]), "partition read-back");
       end
     end
-    for (int a = 16; a <= 21; a++) ring_write(target[3:0], a[7:0], 32'hFFFF_FFFF);
+    for (int a = 16; a <= 22; a++) ring_write(target[3:0], a[7:0], 32'hFFFF_FFFF);
     ring_write(target[3:0], 8'd0, 32'hFFFF_FFFF);
     ring_write(target[3:0], 8'd40, 32'hFFFF_FFFF);
-    for (int a = 16; a <= 21; a++) expect_ring(target[3:0], a[7:0], 32'd0, "partition read-only register");
+    for (int a = 16; a <= 22; a++) expect_ring(target[3:0], a[7:0], 32'd0, "partition read-only register");
     expect_ring(target[3:0], 8'd0, 32'h4250_4450, "partition ID after a write");
     expect_ring(target[3:0], 8'd40, 32'd0, "unlisted partition address after a write");
     for (int p = 0; p < PARTS; p++)
@@ -1062,6 +1115,95 @@ module bpd_cluster_tb;
     expect_ring(CLUSTER, CL_ID, 32'h4250_4401, "after the reset");
   endtask
 
+  // release the core reset in the ring cycle after the given ring edge
+  longint release_edge = 0;
+
+  task automatic release_after_ring_edge(input longint edge_number);
+    wait (rcycle >= edge_number);
+    tick();
+    release_core_reset(1'b1);
+    release_edge = rcycle;
+  endtask
+
+  // The node sees the end of a core reset through its own synchronizer, so an access whose status byte it
+  // takes at one of the first two ring edges after core_rst_n rises is refused with 03 and one from the
+  // third edge on is accepted. Start reads of UNSOLVED in the reset, back to back, so that one status byte
+  // falls on the third edge, or on the second where early is set, and read on until one is accepted.
+  task automatic read_across_release(input int p, input logic [31:0] counted, input bit early);
+    logic [7:0] status;
+    logic [31:0] value;
+    logic [7:0] statuses [$];
+    longint edges [$];
+    longint release_at;
+    bit raw, probed = 1'b0;
+    string got = "";
+    tick();
+    assert_core_reset();
+    #(RING_RESET_MIN + 8.0 * period_ns);
+    ring_tick();
+
+    // release so that the second frame's status byte, at edge rcycle + 17, comes 3 - early edges later
+    release_at = rcycle + 14 + early;
+    fork
+      release_after_ring_edge(release_at);
+    join_none
+    do begin
+      edges.push_back(rcycle + 8);
+      ring_frame(8'd0, {4'd0, 4'(p)}, P_UNSOLVED, 32'd0, 1'b1, status, value, raw);
+      statuses.push_back(status);
+    end while (status === ST_RESET && statuses.size() < 4);
+
+    // compare each status byte with the edge it came at
+    foreach (statuses[i]) begin
+      got = {got, $sformatf(" %h at edge %0d", statuses[i], edges[i] - release_edge)};
+      if (statuses[i] !== (edges[i] <= release_edge + 2 ? ST_RESET : ST_ACCEPTED))
+        fail($sformatf("resets: read of UNSOLVED with its status byte at ring edge %0d after core_rst_n rose: status %h",
+                       edges[i] - release_edge, statuses[i]));
+      if (edges[i] == release_edge + 3 - early) probed = 1'b1;
+    end
+    if (!probed)
+      fail($sformatf("resets: no read of UNSOLVED with its status byte at ring edge %0d after core_rst_n rose:%s",
+                     3 - early, got));
+
+    // the accepted read returns the cleared count
+    if (status === ST_ACCEPTED) begin
+      ring_complete(4'(p), status, value);
+      if (status !== ST_DATA)
+        fail($sformatf("resets: fetch of UNSOLVED after the core reset: status %h", status));
+      else if (value !== 32'd0)
+        fail($sformatf("resets: UNSOLVED of partition %0d reads %0d after the core reset, %0d before it", p, value,
+                       counted));
+    end
+    wait_abort("reads across the release");
+    $display("resets: UNSOLVED of partition %0d, %0d before the core reset, read with status%s, then %0d", p, counted,
+             got, value);
+  endtask
+
+  // Read UNSOLVED across the end of a core reset with a status byte at the last refused edge, then count
+  // unsolved windows and read it again with a status byte at the first accepted edge.
+  task automatic unsolved_across_reset();
+    int p = -1;
+    int by_reset_depth [PARTS] = '{4, 3, 2, 1, 7, 0, 6, 5};
+    logic [31:0] counted;
+
+    // take the partition that leaves reset last among those with window 0 unsolved
+    load_case("cluster_strengths");
+    foreach (by_reset_depth[i]) if (p < 0 && unsolved_after(by_reset_depth[i], 0) != 0) p = by_reset_depth[i];
+    if (p < 0) halt("case cluster_strengths: window 0 is unsolved in no partition");
+    ring_read(4'(p), P_UNSOLVED, counted);
+    read_across_release(p, counted, 1'b1);
+
+    // window 0 of the case leaves an unsolved count
+    apply_config();
+    feed_rounds(0, 6, 0);
+    wait_windows(1, 8000);
+    ring_read(4'(p), P_UNSOLVED, counted);
+    if (counted !== unsolved_after(p, 0) || counted === 32'd0)
+      fail($sformatf("resets: UNSOLVED of partition %0d reads %0d ahead of the core reset, the model %0d", p,
+                     counted, unsolved_after(p, 0)));
+    read_across_release(p, counted, 1'b0);
+  endtask
+
   task automatic test_resets();
     logic [7:0] status;
     logic [31:0] value;
@@ -1145,6 +1287,7 @@ module bpd_cluster_tb;
     feed_rounds(0, n_rounds - 1, 0);
     wait_windows(n_packets, 8000);
     $display("resets: the case decoded after the resets");
+    unsolved_across_reset();
   endtask
 
   // wait for the given number of packets from all partitions together
diff --git a/tb/bpd_partition_tb.sv b/tb/bpd_partition_tb.sv
index d5bd1c3..9fa6592 100644
--- a/tb/bpd_partition_tb.sv
+++ b/tb/bpd_partition_tb.sv
@@ -21,6 +21,7 @@ module bpd_partition_tb;
   localparam logic [5:0] REG_ITER_CYCLES = 6'd19;
   localparam logic [5:0] REG_LAST_RESULT = 6'd20;
   localparam logic [5:0] REG_STATE       = 6'd21;
+  localparam logic [5:0] REG_UNSOLVED    = 6'd22;
 
   localparam int ROUND_INTERVAL   = 850;
   localparam int WINDOW_BUDGET    = 2550;
@@ -85,6 +86,7 @@ module bpd_partition_tb;
   logic [71:0] round_words  [0:4095];
   logic [63:0] expect_words [0:4095];
   logic [15:0] skip_words   [0:2047];
+  logic [63:0] status_words [0:4095];
   string       case_name = "";
   int          n_config, n_rounds, n_packets, case_max_iter, n_skipped;
 
@@ -109,6 +111,7 @@ module bpd_partition_tb;
   longint      open_edges = 0;
   int          reset_edges = 0;
   bit          reg_pending = 1'b0;
+  longint      reg_capture_edge = 0;
   bit          reg_pending_write = 1'b0;
   int          reg_age = 0;
   int          reg_done = 0;
@@ -251,6 +254,7 @@ module bpd_partition_tb;
     if (reg_fire) begin
       if (reg_pending) fail("bench issued a register request before the last acknowledge");
       reg_pending = 1'b1;
+      reg_capture_edge = cycle + 1;
       reg_pending_write = reg_write;
       reg_age = -1;
     end
@@ -518,6 +522,7 @@ module bpd_partition_tb;
     if (n_config > 0) $readmemh(case_file(name, "config.hex"), config_words);
     $readmemh(case_file(name, "rounds.hex"), round_words);
     $readmemh(case_file(name, "expect.hex"), expect_words);
+    load_status(name);
     load_skipped(name);
     for (int i = 0; i < n_config; i++)
       if (config_words[i][39:32] > 63) begin
@@ -536,6 +541,20 @@ module bpd_partition_tb;
              name, code_type, n_config, n_rounds, n_packets, case_max_iter);
   endtask
 
+  // load WINDOWS and UNSOLVED after each decoded window
+  task automatic load_status(input string name);
+    for (int i = 0; i < 4096; i++) status_words[i] = '1;
+    $readmemh(case_file(name, "status.hex"), status_words);
+    if (status_words[n_packets] !== '1) halt($sformatf("case %s: status.hex longer than the case", name));
+    for (int i = 0; i < n_packets; i++)
+      if (status_words[i] === '1 || status_words[i][63:32] != i + 1 || status_words[i][31:0] > i + 1)
+        halt($sformatf("case %s: status.hex line %0d missing or unreadable", name, i));
+  endtask
+
+  function automatic logic [31:0] unsolved_after(input int index);
+    return index < 0 ? 32'd0 : status_words[index][31:0];
+  endfunction
+
   // windows that the case skips, if it has a skip.hex
   task automatic load_skipped(input string name);
     int fd;
@@ -659,7 +678,11 @@ module bpd_partition_tb;
         value[31:8] !== {4'd0, header[55:36]})
       fail($sformatf("window %0d: LAST_RESULT %h, header %h", index, value, header));
     reg_read(REG_WINDOWS, value);
-    if (value !== index + 1) fail($sformatf("window %0d: WINDOWS reads %0d", index, value));
+    if (value !== status_words[index][63:32]) fail($sformatf("window %0d: WINDOWS reads %0d", index, value));
+    reg_read(REG_UNSOLVED, value);
+    if (value !== unsolved_after(index))
+      fail($sformatf("case %s: window %0d: UNSOLVED reads %0d, the model %0d", case_name, header[23:8], value,
+                     unsolved_after(index)));
 
     // The schedule has no stalls, so with the pipeline idle the last iteration spans exactly 81 cycles.
     // A window that has started since may be in the tail of its own iteration.
@@ -877,7 +900,7 @@ module bpd_partition_tb;
   endfunction
 
   function automatic bit is_listed(input logic [5:0] addr);
-    return addr <= REG_SEED || (addr >= REG_WINDOWS && addr <= REG_STATE);
+    return addr <= REG_SEED || (addr >= REG_WINDOWS && addr <= REG_UNSOLVED);
   endfunction
 
   function automatic bit is_writable(input logic [5:0] addr);
@@ -897,6 +920,8 @@ module bpd_partition_tb;
     end while (!state[0]);
   endtask
 
+  int extra_unsolved = 0;
+
   // three random rounds for one more window; check its iterations against the cap in force
   task automatic extra_window(input int window, input int iterations, input bit write_cap, input logic [31:0] cap);
     logic [31:0] state;
@@ -920,6 +945,8 @@ module bpd_partition_tb;
       fail($sformatf("extra window: header %h, expected window %0d with %0d iterations", extra_header, window,
                      iterations));
     expect_reg(REG_LAST_ITER, iterations, "extra window");
+    if (!extra_header[4]) extra_unsolved++;
+    expect_reg(REG_UNSOLVED, unsolved_after(n_packets - 1) + extra_unsolved, "extra window");
   endtask
 
   task automatic test_registers();
@@ -993,6 +1020,14 @@ module bpd_partition_tb;
     allow_extra = 1'b0;
     syn_run = 1'b0;
     $display("registers: CAP 5, 0 and 31 gave 5, 1 and 28 iterations");
+
+    // writes leave a standing unsolved count as it is
+    if (extra_unsolved == 0) fail("registers: no extra window is unsolved, UNSOLVED holds no count to write over");
+    reg_write_word(REG_UNSOLVED, 32'hFFFF_FFFF);
+    reg_write_word(REG_UNSOLVED, 32'd0);
+    expect_reg(REG_UNSOLVED, unsolved_after(n_packets - 1) + extra_unsolved, "UNSOLVED after writes");
+    $display("registers: UNSOLVED %0d after %0d unsolved extra windows, writes ignored",
+             unsolved_after(n_packets - 1) + extra_unsolved, extra_unsolved);
   endtask
 
   // round, read and write offered to a sleeping partition
@@ -1064,6 +1099,8 @@ module bpd_partition_tb;
     core_reset(8, 1'b1, 1'b1, 1'b0, addr, 32'd0);
     reg_wait(done_count, value);
     if (value !== reset_value(addr)) fail($sformatf("after reset %s: register %0d reads %h", point, addr, value));
+    expect_reg(REG_WINDOWS, 32'd0, $sformatf("after reset %s", point));
+    expect_reg(REG_UNSOLVED, 32'd0, $sformatf("after reset %s", point));
     apply_config(0);
     syn_interval = 0;
     syn_gap_max = 0;
@@ -1074,9 +1111,11 @@ module bpd_partition_tb;
 
   task automatic test_reset();
     int worst_iter = 0;
+    logic [31:0] value;
     string point;
     load_case("part_x_basic");
-    for (int p = 0; p < 6; p++) begin
+    for (int p = 0; p < 7; p++) begin
+      if (p == 6) load_case("part_strengths_x");
       plain_reset();
       apply_config(0);
       syn_interval = 0;
@@ -1094,6 +1133,18 @@ module bpd_partition_tb;
           wait_running(point);
           ticks(random_range(5, 60));
         end
+        6: begin
+          point = "during the window after an unsolved one";
+          while (pkt_next < 2) begin
+            tick();
+            if (cycle - progress_cycle > 20000) break;
+          end
+          wait_running(point);
+          ticks(random_range(5, 60));
+          reg_read(REG_UNSOLVED, value);
+          if (value === 32'd0 || value !== unsolved_after(1))
+            fail($sformatf("reset: UNSOLVED reads %0d ahead of the reset, the model %0d", value, unsolved_after(1)));
+        end
         default: begin
           point = $sformatf("at correction beat %0d", p - 2);
           cor_mode = 2;
@@ -1113,9 +1164,9 @@ module bpd_partition_tb;
   endtask
 
   // status registers that a skipped window leaves as they were
-  logic [31:0] kept_status [5];
-  localparam logic [5:0] KEPT_ADDR [5] = '{REG_WINDOWS, REG_LAST_ITER, REG_LAST_CYCLES, REG_ITER_CYCLES,
-                                           REG_LAST_RESULT};
+  logic [31:0] kept_status [6];
+  localparam logic [5:0] KEPT_ADDR [6] = '{REG_WINDOWS, REG_LAST_ITER, REG_LAST_CYCLES, REG_ITER_CYCLES,
+                                           REG_LAST_RESULT, REG_UNSOLVED};
 
   task automatic keep_status();
     foreach (KEPT_ADDR[i]) reg_read(KEPT_ADDR[i], kept_status[i]);
@@ -1169,8 +1220,8 @@ module bpd_partition_tb;
     if (value[0]) fail($sformatf("skip: %s: STATE %h, a window runs with decoding disabled", what, value));
     check_quiet($sformatf("skip: %s", what));
     quiet_watch = 1'b0;
-    $display("skip: %s: %0d rounds taken, syn_ready low for at most %0d cycles, WINDOWS %0d, no packet",
-             what, syn_next, ready_wait_worst, kept_status[0]);
+    $display("skip: %s: %0d rounds taken, syn_ready low for at most %0d cycles, WINDOWS %0d, UNSOLVED %0d, no packet",
+             what, syn_next, ready_wait_worst, kept_status[0], kept_status[5]);
   endtask
 
   // offer one window's last round and write CONTROL with the strobe captured by the edge after the one
@@ -1277,6 +1328,32 @@ module bpd_partition_tb;
     wait_packet(1, "window 1030", worst_iter);
     wait_packet(2, "window 1031", worst_iter);
     syn_run = 1'b0;
+
+    // window 2 skipped between an unsolved window 1 and windows 3 and 4, one of them unsolved
+    load_case("part_skip_unsolved");
+    if (n_skipped != 1 || skip_words[0] != 2 || unsolved_after(1) == 0 || unsolved_after(3) == unsolved_after(1))
+      halt("case part_skip_unsolved: not an unsolved window 1, a skipped window 2 and an unsolved window after it");
+    plain_reset();
+    apply_config(0);
+    syn_interval = interval;
+    syn_next_time = cycle;
+    syn_total = 0;
+    syn_run = 1'b1;
+    feed_to(10, "windows 0 and 1");
+    wait_packet(1, "window 0", worst_iter);
+    wait_packet(2, "window 1", worst_iter);
+    reg_write_word(REG_CONTROL, 32'd0);
+    keep_status();
+    disabled_start();
+    feed_to(13, "window 2");
+    disabled_end("window 2 after an unsolved window");
+    reg_write_word(REG_CONTROL, 32'd1);
+    feed_to(n_rounds, "windows 3 and 4");
+    wait_packet(3, "window 3", worst_iter);
+    wait_packet(4, "window 4", worst_iter);
+    syn_run = 1'b0;
+    $display("skip: UNSOLVED %0d across skipped window 2, %0d after window 4", unsolved_after(1),
+             unsolved_after(3));
   endtask
 
   // The loader folds at the edge that ends the result read, the edge that raises cor_valid. A window
@@ -1285,13 +1362,78 @@ module bpd_partition_tb;
   int fold_offset = -1;
   int fold_pairs = 0;
   int fold_hits = 0;
+  int unsolved_before_fold = 0;
+  int unsolved_at_fold = 0;
+  int writes_before_fold = 0;
+  int writes_at_fold = 0;
+
+  // Read WINDOWS, or UNSOLVED for an unsolved window, with the strobe captured at the edge before the
+  // fold or at the fold itself. The result is written at the fold, so only the second read sees it.
+  task automatic read_at_fold(input string name, input int w, input longint fold_edge, input bit at_fold);
+    logic [5:0] addr;
+    logic [31:0] value, want;
+    longint edge_wanted;
+    bit unsolved;
+    string label, place;
+    unsolved = !expect_words[4 * w][4];
+    addr = unsolved ? REG_UNSOLVED : REG_WINDOWS;
+    label = unsolved ? "UNSOLVED" : "WINDOWS";
+    place = at_fold ? "at" : "one edge before";
+    edge_wanted = fold_edge - 1 + at_fold;
+    if (unsolved) want = unsolved_after(at_fold ? w : w - 1);
+    else want = at_fold ? w + 1 : w;
+    if (cycle >= edge_wanted - 1) begin
+      fail($sformatf("fold_burst: case %s window %0d: too late for a read at edge %0d", name, w, edge_wanted));
+      return;
+    end
+    while (cycle < edge_wanted - 1) tick();
+    reg_read(addr, value);
+    if (reg_capture_edge != edge_wanted)
+      fail($sformatf("fold_burst: case %s window %0d: read captured at edge %0d, not %0d", name, w,
+                     reg_capture_edge, edge_wanted));
+    else if (value !== want)
+      fail($sformatf("fold_burst: case %s window %0d: %s captured %s the fold reads %0d, expected %0d", name, w,
+                     label, place, value, want));
+    else
+      $display("fold_burst: case %s window %0d: %s captured %s the fold reads %0d", name, w, label, place, value);
+    if (unsolved && at_fold) unsolved_at_fold++;
+    if (unsolved && !at_fold) unsolved_before_fold++;
+  endtask
+
+  // Write UNSOLVED of an unsolved window with the strobe captured at the edge before the fold or at the
+  // fold, then read it. The request stage delays a write by one edge, so only the first write reaches the
+  // register at the counting edge. Either write must leave the new count.
+  task automatic write_at_fold(input string name, input int w, input longint fold_edge, input bit at_fold,
+                               output longint capture_edge);
+    logic [31:0] value, data;
+    longint edge_wanted;
+    string place;
+    data = at_fold ? 32'd0 : 32'hFFFF_FFFF;
+    place = at_fold ? "at" : "one edge before";
+    edge_wanted = fold_edge - 1 + at_fold;
+    capture_edge = -1;
+    if (cycle >= edge_wanted - 1) begin
+      fail($sformatf("fold_burst: case %s window %0d: too late for a write at edge %0d", name, w, edge_wanted));
+      return;
+    end
+    while (cycle < edge_wanted - 1) tick();
+    reg_write_word(REG_UNSOLVED, data);
+    capture_edge = reg_capture_edge;
+    reg_read(REG_UNSOLVED, value);
+    if (value !== unsolved_after(w))
+      fail($sformatf("fold_burst: case %s window %0d: UNSOLVED %h after a write of %h %s the count, the model %0d",
+                     name, w, value, data, place, unsolved_after(w)));
+    else
+      $display("fold_burst: case %s window %0d: write of %h captured %s the count ignored, UNSOLVED reads %0d", name,
+               w, data, place, value);
+  endtask
 
   // Hold window w+1's rounds back, then offer two of them so that they are taken at the edge before
   // window w's fold and at the fold itself. Odd windows have one round buffered ahead of the pair.
-  task automatic fold_case(input string name, inout int worst_iter);
+  task automatic fold_case(input string name, input bit write_unsolved, inout int worst_iter);
     int last, first, iterations, offset;
-    longint fold_edge, predicted;
-    bit paired;
+    longint fold_edge, predicted, write_edge;
+    bit paired, wrote;
     string taken;
     load_case(name);
     cor_mode = 0;
@@ -1326,6 +1468,14 @@ module bpd_partition_tb;
         fold_pairs++;
       end
 
+      // read a status register around the fold, at it for odd windows, or write UNSOLVED there
+      wrote = fold_offset >= 0 && write_unsolved && !expect_words[4 * w][4];
+      if (wrote)
+        write_at_fold(name, w, syn_accept_edge[last] + PASS_ROWS * (iterations + 1) + fold_offset, w % 2,
+                      write_edge);
+      else if (fold_offset >= 0)
+        read_at_fold(name, w, syn_accept_edge[last] + PASS_ROWS * (iterations + 1) + fold_offset, w % 2);
+
       // wait for the packet; after an unpaired fold, feed window w+1 so that it too waits for its last round
       wait_packet(w + 1, $sformatf("case %s window %0d", name, w), worst_iter);
       if (pkt_next <= w) return;
@@ -1343,6 +1493,19 @@ module bpd_partition_tb;
                        w, offset, fold_offset));
       end
 
+      // check that the write met the count, at the register for even windows and at the port for odd ones
+      if (wrote) begin
+        if (write_edge != fold_edge - 1 + w % 2) begin
+          fail($sformatf("fold_burst: case %s window %0d: UNSOLVED write captured at edge %0d, the count at edge %0d",
+                         name, w, write_edge, fold_edge));
+        end else begin
+          $display("fold_burst: case %s window %0d: UNSOLVED write captured at edge %0d, the count at edge %0d", name,
+                   w, write_edge, fold_edge);
+          if (w % 2 == 1) writes_at_fold++;
+          else writes_before_fold++;
+        end
+      end
+
       // check that the pair was taken at the edge before the fold and at the fold
       if (paired) begin
         taken = $sformatf("case %s window %0d folds at edge %0d, raw rounds %0d and %0d taken at %0d and %0d",
@@ -1363,11 +1526,19 @@ module bpd_partition_tb;
 
   task automatic test_fold_burst();
     int worst_iter = 0;
-    fold_case("part_x_basic", worst_iter);
-    fold_case("part_z_basic", worst_iter);
+    fold_case("part_x_basic", 1'b0, worst_iter);
+    fold_case("part_z_basic", 1'b0, worst_iter);
+    fold_case("part_strengths_x", 1'b0, worst_iter);
+    fold_case("part_meas_clip", 1'b1, worst_iter);
     $display("fold_burst: %0d of %0d pairs met a fold edge", fold_hits, fold_pairs);
-    if (fold_pairs != 7 || fold_hits != 7)
-      fail($sformatf("fold_burst: %0d of %0d pairs met a fold edge, expected 7 of 7", fold_hits, fold_pairs));
+    if (fold_pairs != 11 || fold_hits != 11)
+      fail($sformatf("fold_burst: %0d of %0d pairs met a fold edge, expected 11 of 11", fold_hits, fold_pairs));
+    if (unsolved_before_fold == 0 || unsolved_at_fold == 0)
+      fail($sformatf("fold_burst: UNSOLVED read %0d time(s) one edge before a fold and %0d time(s) at one",
+                     unsolved_before_fold, unsolved_at_fold));
+    if (writes_before_fold == 0 || writes_at_fold == 0)
+      fail($sformatf("fold_burst: UNSOLVED written %0d time(s) one edge before a fold and %0d time(s) at one",
+                     writes_before_fold, writes_at_fold));
   endtask
 
   // run selection
