diff --git a/tests/unit/top/ldpc_core_standin.v b/tests/unit/top/ldpc_core_standin.v
index 8a0a2ee..333fb3a 100644
--- a/tests/unit/top/ldpc_core_standin.v
+++ b/tests/unit/top/ldpc_core_standin.v
@@ -104,7 +104,7 @@ module ldpc_core #(
     wire accept = cfg_port_enable & ~flush_q & (~drain_q | in_frame_q) & (bist_state_q == 2'd0) & ~held_q;
     wire take = in_valid & accept;
     wire out_take = out_valid_q & out_ready;
-    wire [3:0] limit_clamped = (cfg_iter_limit == 4'd0) ? 4'd1 : ((cfg_iter_limit > 4'd10) ? 4'd10 : cfg_iter_limit);
+    wire [3:0] limit_clamped = (cfg_iter_limit == 4'd0) ? 4'd10 : ((cfg_iter_limit > 4'd10) ? 4'd10 : cfg_iter_limit);
     wire events_pending = (frame_pending_q != 0) || (length_pending_q != 0) || (power_pending_q != 0)
                        || (frame_phase_q != 0) || (length_phase_q != 0) || (power_phase_q != 0);
 
diff --git a/tests/unit/top/tb_lawsonite_ldpc.sv b/tests/unit/top/tb_lawsonite_ldpc.sv
index 5cec23a..f48b859 100644
--- a/tests/unit/top/tb_lawsonite_ldpc.sv
+++ b/tests/unit/top/tb_lawsonite_ldpc.sv
@@ -512,7 +512,7 @@ module tb_lawsonite_ldpc;
         #1.1 aresetn = 1'b1;
         check(pwr_ack === 1'b1 && dut.isolate === 1'b1 && dut.core_rst_n === 1'b0, "reset state is off");
 
-        read_check(A_CAPABILITY, 32'h4C44_01A3, "CAPABILITY reset");
+        read_check(A_CAPABILITY, 32'h4C44_02A3, "CAPABILITY reset");
         read_check(A_CONTROL, 32'd10, "CONTROL reset");
         read_check(A_STATUS, 32'd0, "STATUS reset");
         read_check(A_FRAMES, 32'd0, "FRAMES reset");
@@ -555,14 +555,14 @@ module tb_lawsonite_ldpc;
         check(dut.pd_timeout === 16'h5634, "pd_timeout follows PD_TIMEOUT");
         axi_write(A_PD_TIMEOUT, 32'd4096, 4'hF);
         axi_write(A_IRQ_ENABLE, 32'hFFFF_FFFF, 4'hF);
-        read_check(A_IRQ_ENABLE, 32'h1F, "IRQ_ENABLE keeps [4:0]");
+        read_check(A_IRQ_ENABLE, 32'h3F, "IRQ_ENABLE keeps [5:0]");
         clk_cycles(6);
         check(irq === 1'b1, "irq with frame done enabled");
         axi_write(A_IRQ_ENABLE, 32'h0, 4'hF);
         clk_cycles(6);
         check(irq === 1'b0, "irq masked");
         axi_write(A_CAPABILITY, 32'h0, 4'hF);
-        read_check(A_CAPABILITY, 32'h4C44_01A3, "CAPABILITY read-only");
+        read_check(A_CAPABILITY, 32'h4C44_02A3, "CAPABILITY read-only");
         axi_write(A_STATUS, 32'hFFFF_FFFF, 4'hF);
         read_check(A_STATUS, 32'h0000_0A81, "STATUS read-only");
         axi_write(A_FRAMES, 32'h55, 4'hF);
@@ -618,7 +618,7 @@ module tb_lawsonite_ldpc;
         do @(posedge aclk); while (!arready);
         arvalid <= 1'b0;
         repeat (4) @(posedge aclk);
-        check(rvalid === 1'b1 && rdata === 32'h4C44_01A3 && arready === 1'b0, "read data held while rready is low");
+        check(rvalid === 1'b1 && rdata === 32'h4C44_02A3 && arready === 1'b0, "read data held while rready is low");
         rready <= 1'b1;
         @(posedge aclk);
         bready <= 1'b0;
diff --git a/tests/unit/top/uncorrected_saturation_tb.sv b/tests/unit/top/uncorrected_saturation_tb.sv
index d64bd1c..3146ec3 100644
--- a/tests/unit/top/uncorrected_saturation_tb.sv
+++ b/tests/unit/top/uncorrected_saturation_tb.sv
@@ -7,8 +7,8 @@ module uncorrected_saturation_tb;
   localparam logic [11:0] REG_FRAMES      = 12'h00C;
   localparam logic [11:0] REG_UNCORRECTED = 12'h024;
 
-  localparam logic [31:0] CAPABILITY_VALUE = 32'h4C44_01A3;
-  localparam int REVISION = 1;
+  localparam logic [31:0] CAPABILITY_VALUE = 32'h4C44_02A3;
+  localparam int REVISION = 2;
 
   // PORTS
   logic        aclk = 1'b0;
