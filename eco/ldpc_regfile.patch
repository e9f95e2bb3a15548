--- a/rtl/ldpc_regfile.v
+++ b/rtl/ldpc_regfile.v
@@ -52,8 +52,9 @@
     localparam [9:0] A_BIST_CTRL  = 10'h006;
     localparam [9:0] A_IRQ_STATUS = 10'h007;
     localparam [9:0] A_IRQ_ENABLE = 10'h008;
+    localparam [9:0] A_UNCORRECTED = 10'h009;
 
-    localparam [31:0] CAPABILITY = 32'h4C44_00A3;    // 3 check units, at most 10 iterations
+    localparam [31:0] CAPABILITY = 32'h4C44_01A3;    // 3 check units, at most 10 iterations, revision 1 in [11:8]
 
     // AXI WRITE CHANNELS
     reg        live_q;
@@ -258,6 +259,7 @@
     reg [31:0] frames_q;
     reg [15:0] length_drops_q;
     reg [15:0] power_drops_q;
+    reg [15:0] uncorrected_q;
     reg        timeout_seen_q;
     reg        last_converged_q;
     reg [3:0]  last_iterations_q;
@@ -279,6 +281,7 @@
             frames_q <= 32'd0;
             length_drops_q <= 16'd0;
             power_drops_q <= 16'd0;
+            uncorrected_q <= 16'd0;
             timeout_seen_q <= 1'b0;
             last_converged_q <= 1'b0;
             last_iterations_q <= 4'd0;
@@ -293,6 +296,9 @@
             if (drop_power_q && (power_drops_q != 16'hFFFF)) begin
                 power_drops_q <= power_drops_q + 16'd1;
             end
+            if (frame_q && !converged_q && (uncorrected_q != 16'hFFFF)) begin
+                uncorrected_q <= uncorrected_q + 16'd1;
+            end
             // Both forced power-downs, a drain timeout and a supply loss, share one sticky bit.
             if (timeout_q || lost_q) begin
                 timeout_seen_q <= 1'b1;
@@ -339,6 +345,7 @@
             A_PD_TIMEOUT: read_value = {16'd0, timeout_limit_q};
             A_IRQ_STATUS: read_value = {27'd0, irq_status_q};
             A_IRQ_ENABLE: read_value = {27'd0, irq_enable_q};
+            A_UNCORRECTED: read_value = {16'd0, uncorrected_q};
             default:      read_value = 32'd0;
         endcase
     end
