diff -ruN a/rtl/bpd_cluster.v b/rtl/bpd_cluster.v
--- a/rtl/bpd_cluster.v
+++ b/rtl/bpd_cluster.v
@@ -38,6 +38,7 @@
     wire         ring_rst_ring_n;
     wire         core_rst_ring_n;
     wire         ring_handshake_rst_n;
+    wire         node_out_valid;
 
     // partition ports
     wire [7:0]   part_clk;
@@ -129,6 +130,10 @@
         .ring_handshake_rst_n (ring_handshake_rst_n)
     );
 
+    // Drop the ring's valid at the first edge of a ring reset, since the
+    // node's output register clears one edge after the synchronizer.
+    assign ring_out_valid = node_out_valid & ring_rst_ring_n;
+
     bpd_ring_node u_ring_node (
         .clk            (ring_clk),
         .rst_n          (ring_rst_ring_n),
@@ -136,7 +141,7 @@
         .ring_in_data   (ring_in_data),
         .ring_in_valid  (ring_in_valid),
         .ring_out_data  (ring_out_data),
-        .ring_out_valid (ring_out_valid),
+        .ring_out_valid (node_out_valid),
         .launch         (launch),
         .access_write   (access_write),
         .access_target  (access_target),
diff -ruN a/rtl/bpd_merger.v b/rtl/bpd_merger.v
--- a/rtl/bpd_merger.v
+++ b/rtl/bpd_merger.v
@@ -116,6 +116,8 @@
         end
     end
 
+    wire output_valid;
+
     // registered output stage
     bpd_skid_buffer #(
         .WIDTH      (65),
@@ -126,13 +128,17 @@
         .in_valid  (abort_due | beat_take),
         .in_data   (abort_due ? {1'b1, ABORT_BEAT} : {in_last, beat_data}),
         .in_ready  (output_ready),
-        .out_valid (m_axis_cor_tvalid),
+        .out_valid (output_valid),
         .out_data  ({m_axis_cor_tlast, m_axis_cor_tdata}),
-        .out_pop   (m_axis_cor_tvalid & m_axis_cor_tready)
+        .out_pop   (output_valid & m_axis_cor_tready)
     );
 
+    // Drop tvalid at the first edge of a reset, since the stage clears one
+    // edge after the synchronizer.
+    assign m_axis_cor_tvalid = output_valid & rst_n;
+
     // packets sent, the abort beat being the first last beat out
-    wire last_out = m_axis_cor_tvalid & m_axis_cor_tready & m_axis_cor_tlast;
+    wire last_out = output_valid & m_axis_cor_tready & m_axis_cor_tlast;
 
     always @(posedge clk) begin
         if (!rst_n) begin
diff -ruN a/rtl/bpd_syn_intake.v b/rtl/bpd_syn_intake.v
--- a/rtl/bpd_syn_intake.v
+++ b/rtl/bpd_syn_intake.v
@@ -27,6 +27,7 @@
     wire [64:0] head;
     wire        head_last = head[64];
     wire        pop;
+    wire        input_ready;
 
     reg         synced;
     reg         discard;
@@ -54,12 +55,16 @@
         .rst_n     (rst_n),
         .in_valid  (s_axis_syn_tvalid),
         .in_data   ({s_axis_syn_tlast, s_axis_syn_tdata}),
-        .in_ready  (s_axis_syn_tready),
+        .in_ready  (input_ready),
         .out_valid (head_valid),
         .out_data  (head),
         .out_pop   (pop)
     );
 
+    // Drop tready at the first edge of a reset, since the input register
+    // clears one edge after the synchronizer.
+    assign s_axis_syn_tready = input_ready & rst_n;
+
     // classify the head beat
     wire in_packet   = synced & ~discard;
     wire ninth       = (index == LAST_BEAT);
diff -ruN a/tb/bpd_cluster_tb.sv b/tb/bpd_cluster_tb.sv
--- a/tb/bpd_cluster_tb.sv
+++ b/tb/bpd_cluster_tb.sv
@@ -1204,6 +1204,125 @@
     read_across_release(p, counted, 1'b0);
   endtask
 
+  // Port checks at reset entry sample each port just ahead of a clock edge, as the flops that it feeds see it.
+  localparam real EDGE_LEAD = 0.01;
+
+  // Drop core_rst_n between two core_clk edges while the source offers a beat in the middle of a packet and
+  // a correction beat waits at the output. From the second edge after the fall, E2, both ports must be low.
+  task automatic core_reset_entry();
+    logic [64:0] offered;
+    int stall = 0;
+    int edges = 1;
+    string ready_high = "", valid_high = "", verdict;
+
+    // hold a correction beat at the output
+    cor_mode = 2;
+    cor_tready = 1'b0;
+    feed_rounds(0, 6, 0);
+    while (cor_tvalid !== 1'b1) begin
+      tick();
+      if (++stall > 8000) begin
+        fail("resets: no correction beat waits at the output for the core reset entry");
+        break;
+      end
+    end
+
+    // wait for a beat in the middle of a packet offered to a ready intake
+    feed_rounds(7, 9, 0);
+    stall = 0;
+    while (!(syn_tvalid && syn_tready === 1'b1 && syn_tags.size() > 0 && syn_tags[0] % 16 inside {[1:7]})) begin
+      tick();
+      if (++stall > 2000) begin
+        fail("resets: no syndrome beat taken in the middle of a packet while a correction beat waits");
+        break;
+      end
+    end
+    if (cor_tvalid !== 1'b1) fail("resets: correction beat gone before the core reset entry");
+
+    // the source keeps its beat offered through the reset
+    offered = {syn_tlast, syn_tdata};
+    assert_core_reset();
+    syn_tvalid = 1'b1;
+    {syn_tlast, syn_tdata} = offered;
+
+    fork
+      begin
+        #(RING_RESET_MIN + 9.0 * period_ns);
+        clear_syn();
+        tick();
+        release_core_reset(1'b1);
+        cor_mode = 0;
+      end
+      begin
+        @(posedge core_clk);
+        forever begin
+          #(period_ns - EDGE_LEAD);
+          if (core_rst_n) break;
+          edges++;
+          if (syn_tready !== 1'b0) ready_high = {ready_high, $sformatf(" E%0d", edges)};
+          if (cor_tvalid !== 1'b0) valid_high = {valid_high, $sformatf(" E%0d", edges)};
+          @(posedge core_clk);
+        end
+      end
+    join
+
+    if (edges < 2) fail("resets: core reset ended before its second core_clk edge");
+    if (ready_high != "")
+      fail($sformatf("resets: s_axis_syn_tready not low in core reset at core_clk edge%s", ready_high));
+    if (valid_high != "")
+      fail($sformatf("resets: m_axis_cor_tvalid not low in core reset at core_clk edge%s", valid_high));
+    wait_abort("core reset entry");
+    verdict = ready_high == "" && valid_high == "" ? "ok" : "missed";
+    $display("resets: core reset entry with a beat offered and a correction beat waiting, ports at E2 to E%0d %s",
+             edges, verdict);
+  endtask
+
+  // Drop ring_rst_n between two ring_clk edges in the middle of a frame for a node further on. From the
+  // second edge after the fall, R2, ring_out_valid must be low.
+  task automatic ring_reset_entry();
+    logic [7:0] bytes [8];
+    longint start;
+    int edges = 1;
+    string valid_high = "", verdict;
+    bytes = '{8'd2, {CMD_WRITE[7:4], 4'd3}, P_SEED, 8'h11, 8'h22, 8'h33, 8'h44, 8'h5A};
+    ring_tick();
+    ring_strict = 1'b0;
+    fork
+      ring_drive_frame(bytes, start);
+
+      // fall in the low phase of the ring cycle that carries the fourth byte
+      begin
+        repeat (3) @(posedge ring_clk);
+        #(0.7 * RING_PERIOD);
+        assert_ring_reset();
+        #(RING_RESET_MIN);
+        ring_tick();
+        release_ring_reset();
+      end
+
+      begin
+        wait (!ring_rst_n);
+        @(posedge ring_clk);
+        forever begin
+          #(RING_PERIOD - EDGE_LEAD);
+          if (ring_rst_n) break;
+          edges++;
+          if (ring_out_valid !== 1'b0) valid_high = {valid_high, $sformatf(" R%0d", edges)};
+          if (edges == 2 && ring_in_valid !== 1'b1) fail("resets: frame already over at ring_clk edge R2");
+          @(posedge ring_clk);
+        end
+      end
+    join
+    repeat (6) ring_tick();
+    ring_strict = 1'b1;
+
+    if (edges < 2) fail("resets: ring reset ended before its second ring_clk edge");
+    if (valid_high != "") fail($sformatf("resets: ring_out_valid not low in ring reset at ring_clk edge%s", valid_high));
+    expect_ring(4'd3, P_SEED, 32'h0000_ACE1, "frame for another node cut by ring reset");
+    verdict = valid_high == "" ? "ok" : "missed";
+    $display("resets: ring reset entry in the middle of a frame, ring_out_valid at R2 to R%0d %s", edges, verdict);
+  endtask
+
   task automatic test_resets();
     logic [7:0] status;
     logic [31:0] value;
@@ -1215,6 +1334,11 @@
     load_case("cluster_basic");
     full_reset();
     apply_config();
+
+    // ports at reset entry
+    core_reset_entry();
+    ring_reset_entry();
+    apply_config();
     ring_write(4'd3, P_SEED, 32'h0000_2468);
 
     // ring reset alone at its minimum length, across an access and a frame
