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
