diff --git a/rtl/ldpc_regfile.v b/rtl/ldpc_regfile.v
index 22b6392..461bb1c 100644
--- a/rtl/ldpc_regfile.v
+++ b/rtl/ldpc_regfile.v
@@ -54,7 +54,7 @@ module ldpc_regfile (
     localparam [9:0] A_IRQ_ENABLE = 10'h008;
     localparam [9:0] A_UNCORRECTED = 10'h009;
 
-    localparam [31:0] CAPABILITY = 32'h4C44_01A3;    // 3 check units, at most 10 iterations, revision 1 in [11:8]
+    localparam [31:0] CAPABILITY = 32'h4C44_02A3;    // 3 check units, at most 10 iterations, revision 2 in [11:8]
 
     // AXI WRITE CHANNELS
     reg        live_q;
@@ -178,13 +178,13 @@ module ldpc_regfile (
     // CONFIGURATION
     reg [3:0]  limit_q;
     reg [15:0] timeout_limit_q;
-    reg [4:0]  irq_enable_q;
+    reg [5:0]  irq_enable_q;
 
     always @(posedge aclk) begin
         if (!srst_n) begin
             limit_q <= 4'd10;
             timeout_limit_q <= 16'd4096;
-            irq_enable_q <= 5'd0;
+            irq_enable_q <= 6'd0;
         end else begin
             if (write_control) begin
                 limit_q <= w_data_q[3:0];
@@ -196,7 +196,7 @@ module ldpc_regfile (
                 timeout_limit_q[15:8] <= w_data_q[15:8];
             end
             if (write_irq_enable) begin
-                irq_enable_q <= w_data_q[4:0];
+                irq_enable_q <= w_data_q[5:0];
             end
         end
     end
@@ -263,18 +263,19 @@ module ldpc_regfile (
     reg        timeout_seen_q;
     reg        last_converged_q;
     reg [3:0]  last_iterations_q;
-    reg [4:0]  irq_status_q;
+    reg [5:0]  irq_status_q;
     reg        irq_q;
 
-    wire [4:0] irq_set;
-    wire [4:0] irq_clear;
+    wire [5:0] irq_set;
+    wire [5:0] irq_clear;
 
     assign irq_set[0] = frame_q;
     assign irq_set[1] = request_done;
     assign irq_set[2] = request_reject || request_refused || request_dropped;
     assign irq_set[3] = timeout_q || lost_q;
     assign irq_set[4] = drop_length_q || drop_power_q;
-    assign irq_clear = write_irq_status ? w_data_q[4:0] : 5'd0;
+    assign irq_set[5] = frame_q && !converged_q;
+    assign irq_clear = write_irq_status ? w_data_q[5:0] : 6'd0;
 
     always @(posedge aclk) begin
         if (!srst_n) begin
@@ -285,7 +286,7 @@ module ldpc_regfile (
             timeout_seen_q <= 1'b0;
             last_converged_q <= 1'b0;
             last_iterations_q <= 4'd0;
-            irq_status_q <= 5'd0;
+            irq_status_q <= 6'd0;
         end else begin
             if (frame_q) begin
                 frames_q <= frames_q + 32'd1;
@@ -343,8 +344,8 @@ module ldpc_regfile (
             A_FRAMES:     read_value = frames_q;
             A_DROPS:      read_value = {power_drops_q, length_drops_q};
             A_PD_TIMEOUT: read_value = {16'd0, timeout_limit_q};
-            A_IRQ_STATUS: read_value = {27'd0, irq_status_q};
-            A_IRQ_ENABLE: read_value = {27'd0, irq_enable_q};
+            A_IRQ_STATUS: read_value = {26'd0, irq_status_q};
+            A_IRQ_ENABLE: read_value = {26'd0, irq_enable_q};
             A_UNCORRECTED: read_value = {16'd0, uncorrected_q};
             default:      read_value = 32'd0;
         endcase
diff --git a/rtl/ldpc_sequencer.v b/rtl/ldpc_sequencer.v
index 4bd1c9c..68ce958 100644
--- a/rtl/ldpc_sequencer.v
+++ b/rtl/ldpc_sequencer.v
@@ -122,7 +122,7 @@ module ldpc_sequencer (
     reg  [1:0] settle_q;
 
     wire [2:0] cnu_all = cnu_seen_q | cnu_done;
-    wire [3:0] limit_clamped = (cfg_iter_limit == 4'd0) ? 4'd1 : ((cfg_iter_limit > 4'd10) ? 4'd10 : cfg_iter_limit);
+    wire [3:0] limit_clamped = (cfg_iter_limit == 4'd0) ? 4'd10 : ((cfg_iter_limit > 4'd10) ? 4'd10 : cfg_iter_limit);
     wire can_take = frame_ready && !drain_q && !flush_q && (bist_state_q == B_IDLE) && !abandon_q;
 
     always @(posedge clk or negedge rst_n) begin
