diff --git a/tb/lawsonite_ldpc_tb.sv b/tb/lawsonite_ldpc_tb.sv
index 6c80c74..7de4169 100644
--- a/tb/lawsonite_ldpc_tb.sv
+++ b/tb/lawsonite_ldpc_tb.sv
@@ -14,8 +14,8 @@ module lawsonite_ldpc_tb;
   localparam logic [11:0] REG_IRQ_ENABLE = 12'h020;
   localparam logic [11:0] REG_UNCORRECTED = 12'h024;
 
-  localparam logic [31:0] CAPABILITY_VALUE = 32'h4C44_01A3;
-  localparam int REVISION      = 1;
+  localparam logic [31:0] CAPABILITY_VALUE = 32'h4C44_02A3;
+  localparam int REVISION      = 2;
   localparam int LIMIT_RESET   = 10;
   localparam int TIMEOUT_RESET = 4096;
 
@@ -29,8 +29,11 @@ module lawsonite_ldpc_tb;
   localparam int ST_TIMEOUT   = 6;
   localparam int ST_CONVERGED = 7;
 
-  localparam int IRQ_BIST_DONE = 1;
-  localparam int IRQ_REFUSED   = 2;
+  localparam int IRQ_FRAME_DONE  = 0;
+  localparam int IRQ_BIST_DONE   = 1;
+  localparam int IRQ_REFUSED     = 2;
+  localparam int IRQ_UNCORRECTED = 5;
+  localparam logic [31:0] IRQ_ALL = 32'h3F;   // every IRQ_STATUS bit of revision 2
 
   // CASES
   localparam int CASES      = 7;
@@ -644,7 +647,7 @@ module lawsonite_ldpc_tb;
     ticket = axi_requests;
     wait (axi_served == ticket);
     read_data = axi_read_data;
-    if (kind != AXI_READ && write_address[11:2] == REG_IRQ_ENABLE[11:2] && write_strobe[0]) note_irq_enable(write_data[4:0]);
+    if (kind != AXI_READ && write_address[11:2] == REG_IRQ_ENABLE[11:2] && write_strobe[0]) note_irq_enable(write_data[5:0]);
   endtask
 
   task automatic axi_write(input logic [11:0] address, input logic [31:0] data);
@@ -709,33 +712,69 @@ module lawsonite_ldpc_tb;
 
   // IRQ LINE
   // With no source enabled irq must stay low; a few aclk cycles are allowed after the mask changes.
-  logic [4:0]  irq_enable = 5'h0;
+  logic [5:0]  irq_enable = 6'h0;
   longint      irq_enable_cycle = 0;
 
-  task automatic note_irq_enable(input logic [4:0] value);
+  task automatic note_irq_enable(input logic [5:0] value);
     irq_enable = value;
     irq_enable_cycle = acycle;
   endtask
 
   always @(posedge astrobe) begin
-    if (checks_on && aresetn && irq_enable == 5'h0 && acycle > irq_enable_cycle + 4 && irq) begin
+    if (checks_on && aresetn && irq_enable == 6'h0 && acycle > irq_enable_cycle + 4 && irq) begin
       fail("irq high with IRQ_ENABLE zero");
     end
   end
 
+  // irq is a flop on IRQ_STATUS & IRQ_ENABLE, so in the aclk cycle in which a read of IRQ_STATUS first shows
+  // rvalid, irq is the OR of the data read (the register as it stood before rdata was loaded) under the mask.
+  // Only reads with no write in progress and the bench's copy of the mask settled are judged.
+  bit          rvalid_before = 1'b0;
+
+  always @(posedge astrobe) begin
+    if (checks_on && aresetn && released_edges > 6 && s_axi_rvalid && !rvalid_before && read_active && !write_active &&
+        axi_read_address[11:2] == REG_IRQ_STATUS[11:2] && acycle > irq_enable_cycle + 2) begin
+      if (irq !== |(s_axi_rdata[5:0] & irq_enable)) begin
+        fail($sformatf("irq is %0b in the cycle that IRQ_STATUS reads %02h under IRQ_ENABLE %02h", irq, s_axi_rdata[5:0], irq_enable));
+      end
+    end
+    rvalid_before = s_axi_rvalid;
+  end
+
+  // While irq_hold is set, irq must stay at irq_hold_level on every aclk cycle.
+  bit          irq_hold = 1'b0;
+  bit          irq_hold_level = 1'b0;
+  string       irq_hold_why = "";
+
+  always @(posedge astrobe) begin
+    if (checks_on && irq_hold && irq !== irq_hold_level) begin
+      fail($sformatf("irq is %0b, expected to stay %0b (%s)", irq, irq_hold_level, irq_hold_why));
+    end
+  end
+
+  task automatic hold_irq(input bit level, input string why);
+    irq_hold_level = level;
+    irq_hold_why = why;
+    irq_hold = 1'b1;
+  endtask
+
+  task automatic release_irq();
+    irq_hold = 1'b0;
+  endtask
+
   // Read IRQ_STATUS and check that irq follows it under the mask.
-  task automatic check_irq(input logic [4:0] expected, input logic [4:0] mask, input string why);
+  task automatic check_irq(input logic [5:0] expected, input logic [5:0] mask, input string why);
     logic [31:0] value;
     bit          line;
     axi_read(REG_IRQ_STATUS, value);
     repeat (4) aclk_tick();
     @(posedge astrobe);
     line = irq;
-    if (value[31:5] != 0 || (value[4:0] & mask) != (expected & mask)) begin
+    if (value[31:6] != 0 || (value[5:0] & mask) != (expected & mask)) begin
       fail($sformatf("IRQ_STATUS (%s): read %08h, expected %02h under mask %02h", why, value, expected, mask));
     end
-    if (line != |(value[4:0] & irq_enable)) begin
-      fail($sformatf("irq is %0b but IRQ_STATUS %02h and IRQ_ENABLE %02h", line, value[4:0], irq_enable));
+    if (line != |(value[5:0] & irq_enable)) begin
+      fail($sformatf("irq is %0b but IRQ_STATUS %02h and IRQ_ENABLE %02h", line, value[5:0], irq_enable));
     end
     @(negedge clk);
   endtask
@@ -908,10 +947,12 @@ module lawsonite_ldpc_tb;
     expect_reg(REG_CONTROL, 32'hA, 32'hFFFF_FFFF, "CONTROL bit 8 is not implemented");
     axi_write(REG_PD_TIMEOUT, 32'hABCD_1234);
     expect_reg(REG_PD_TIMEOUT, 32'h0000_1234, 32'hFFFF_FFFF, "PD_TIMEOUT keeps 16 bits");
-    axi_write(REG_IRQ_ENABLE, 32'hFFFF_FFE0);
-    expect_reg(REG_IRQ_ENABLE, 32'h0, 32'hFFFF_FFFF, "IRQ_ENABLE keeps 5 bits");
+    axi_write(REG_IRQ_ENABLE, 32'hFFFF_FFC0);
+    expect_reg(REG_IRQ_ENABLE, 32'h0, 32'hFFFF_FFFF, "IRQ_ENABLE keeps 6 bits");
     axi_write(REG_IRQ_ENABLE, 32'h0000_0015);
     expect_reg(REG_IRQ_ENABLE, 32'h15, 32'hFFFF_FFFF, "IRQ_ENABLE written");
+    axi_write(REG_IRQ_ENABLE, 32'hFFFF_FFEA);
+    expect_reg(REG_IRQ_ENABLE, 32'h2A, 32'hFFFF_FFFF, "IRQ_ENABLE written with bit 5");
     axi_write(REG_IRQ_ENABLE, 32'h0);
     axi_write(REG_CAPABILITY, 32'h1234_5678);
     axi_write(REG_FRAMES, 32'h0000_0055);
@@ -1021,7 +1062,8 @@ module lawsonite_ldpc_tb;
       axi_write(REG_CONTROL, limit_now);
       expect_reg(REG_CONTROL, limit_now, 32'hFFFF_FFFF, "CONTROL under load");
       axi_read(REG_IRQ_STATUS, value);
-      if (value[31:5] != 0 || value[4:1] != 0) fail($sformatf("IRQ_STATUS under load: %08h", value));
+      // The noise frames of the iteration figure failed to converge, so the uncorrected bit stays set under load.
+      if (value[31:6] != 0 || value[4:1] != 0 || !value[IRQ_UNCORRECTED]) fail($sformatf("IRQ_STATUS under load: %08h", value));
       repeat ($urandom_range(0, 3)) aclk_tick();
       traffic_rounds++;
     end
@@ -1122,9 +1164,9 @@ module lawsonite_ldpc_tb;
     wait_idle(1000);
     check_counters("after conv and clean");
     check_idle_status("after conv and clean");
-    check_irq(5'h01, 5'h1F, "frame done pending");
+    check_irq(6'h01, 6'h3F, "frame done pending");
     axi_write(REG_IRQ_STATUS, 32'h1);
-    check_irq(5'h00, 5'h1F, "frame done cleared");
+    check_irq(6'h00, 6'h3F, "frame done cleared");
 
     write_limit(3);
     for (int f = 0; f < case_frames[CONV_L3]; f++) begin
@@ -1135,7 +1177,7 @@ module lawsonite_ldpc_tb;
     wait_idle(1000);
     check_counters("after conv_l3");
     check_idle_status("after conv_l3");
-    check_irq(5'h01, 5'h1F, "frame done pending again");
+    check_irq(6'h21, 6'h3F, "frame done pending again, and conv_l3's frame 4 uncorrected");
     axi_write(REG_IRQ_ENABLE, 32'h0);
   endtask
 
@@ -1192,7 +1234,7 @@ module lawsonite_ldpc_tb;
 
   // RUN: RESETS
   task automatic after_aresetn();
-    note_irq_enable(5'h0);
+    note_irq_enable(6'h0);
     frames_base = frames_counted;
     uncorrected_from = queue_head;
     length_drops = 0;
@@ -1315,7 +1357,7 @@ module lawsonite_ldpc_tb;
     end else begin
       repeat (100) @(negedge clk);
       check_off_status({why, ": supply still low"});
-      check_irq(5'h00, 5'h1F, {why, ": nothing reported"});
+      check_irq(6'h00, 6'h3F, {why, ": nothing reported"});
       check_counters({why, ": supply still low"});
     end
 
@@ -1330,7 +1372,7 @@ module lawsonite_ldpc_tb;
     if (waited > 28) fail($sformatf("pwr_ack fell %0d cycles after pwr_good returned, later than 28 (%s)", waited, why));
     repeat (4) aclk_tick();
     check_idle_status({why, ": after power-up"});
-    check_irq(5'h00, 5'h1F, {why, ": nothing reported"});
+    check_irq(6'h00, 6'h3F, {why, ": nothing reported"});
     check_counters({why, ": after power-up"});
   endtask
 
@@ -1385,7 +1427,7 @@ module lawsonite_ldpc_tb;
 
     // supply lost early and late in the reset hold of a power-up, briefly and for longer: the
     // power-up stops unreported, and a later one decodes
-    axi_write(REG_IRQ_STATUS, 32'h1F);
+    axi_write(REG_IRQ_STATUS, IRQ_ALL);
     for (int point = 0; point < 2; point++) begin
       for (int dip = 0; dip < 2; dip++) begin
         drop_at = point == 0 ? 3 : 12;
@@ -1395,7 +1437,7 @@ module lawsonite_ldpc_tb;
         wait_outputs(decode_cycles(3), "frame after an aborted power-up");
         wait_idle(1000);
         check_idle_status("frame after an aborted power-up");
-        axi_write(REG_IRQ_STATUS, 32'h1F);
+        axi_write(REG_IRQ_STATUS, IRQ_ALL);
         power_down(1000, "idle after an aborted power-up");
       end
     end
@@ -1437,7 +1479,7 @@ module lawsonite_ldpc_tb;
     check_counters("after power-down in mid-frame");
 
     // power-down with the consumer stalled: the timeout drops the rest of the frame
-    axi_write(REG_IRQ_STATUS, 32'h1F);
+    axi_write(REG_IRQ_STATUS, IRQ_ALL);
     axi_write(REG_PD_TIMEOUT, 300);
     axi_write(REG_IRQ_ENABLE, 32'h8);
     expect_frame(CLEAN, second);
@@ -1461,10 +1503,10 @@ module lawsonite_ldpc_tb;
     out_ready = 1'b1;
     outputs_may_vanish = 1'b0;
     check_off_status("after the drain timeout");
-    check_irq(5'h19, 5'h1F, "frame done, drain timeout and drop pending");
+    check_irq(6'h19, 6'h3F, "frame done, drain timeout and drop pending");
     check_counters("after the drain timeout");
     axi_write(REG_IRQ_STATUS, 32'h18);
-    check_irq(5'h01, 5'h1F, "timeout and drop cleared");
+    check_irq(6'h01, 6'h3F, "timeout and drop cleared");
     check_off_status("timeout status is sticky");
     axi_write(REG_IRQ_ENABLE, 32'h0);
 
@@ -1522,9 +1564,9 @@ module lawsonite_ldpc_tb;
     wait_outputs(4 * decode_cycles(3), "frames around bad framing");
     wait_idle(1000);
     check_counters("after bad framing");
-    check_irq(5'h11, 5'h1F, "frames done and dropped");
+    check_irq(6'h11, 6'h3F, "frames done and dropped");
     axi_write(REG_IRQ_STATUS, 32'h10);
-    check_irq(5'h01, 5'h1F, "drop cleared");
+    check_irq(6'h01, 6'h3F, "drop cleared");
     axi_write(REG_IRQ_ENABLE, 32'h0);
   endtask
 
@@ -1633,14 +1675,14 @@ module lawsonite_ldpc_tb;
     wait_outputs(decode_cycles(3), "frame decoding during a refused BIST request");
     wait_idle(1000);
     check_idle_status("refusal stays flagged");
-    check_irq(5'h05, 5'h1F, "refusal event");
-    axi_write(REG_IRQ_STATUS, 32'h1F);
+    check_irq(6'h25, 6'h3F, "refusal event, and the noise frame uncorrected");
+    axi_write(REG_IRQ_STATUS, IRQ_ALL);
 
     // two requests back to back on the idle decoder: each runs the whole march and passes
     idle_bist("first of two");
     idle_bist("second of two");
-    check_irq(5'h02, 5'h1F, "BIST done events");
-    axi_write(REG_IRQ_STATUS, 32'h1F);
+    check_irq(6'h02, 6'h3F, "BIST done events");
+    axi_write(REG_IRQ_STATUS, IRQ_ALL);
 
     // request while idle: runs and passes, with the input port closed while it runs
     request_bist();
@@ -1655,13 +1697,13 @@ module lawsonite_ldpc_tb;
     wait_outputs(decode_cycles(3) + 1000, "frame offered during BIST");
     wait_idle(1000);
     check_idle_status("after BIST");
-    check_irq(5'h03, 5'h1F, "BIST done event");
-    axi_write(REG_IRQ_STATUS, 32'h1F);
+    check_irq(6'h03, 6'h3F, "BIST done event");
+    axi_write(REG_IRQ_STATUS, IRQ_ALL);
 
     // once more after that frame was decoded
     idle_bist("after a frame");
-    check_irq(5'h02, 5'h1F, "BIST done event after a frame");
-    axi_write(REG_IRQ_STATUS, 32'h1F);
+    check_irq(6'h02, 6'h3F, "BIST done event after a frame");
+    axi_write(REG_IRQ_STATUS, IRQ_ALL);
 
     // request while off: refused at once, the last result stays
     power_down(1000, "off for a BIST request");
@@ -1669,8 +1711,8 @@ module lawsonite_ldpc_tb;
     bist_refused_flag = 1'b1;
     repeat (8) aclk_tick();
     check_off_status("BIST requested while off");
-    check_irq(5'h04, 5'h1F, "refusal while off");
-    axi_write(REG_IRQ_STATUS, 32'h1F);
+    check_irq(6'h04, 6'h3F, "refusal while off");
+    axi_write(REG_IRQ_STATUS, IRQ_ALL);
 
     // power cycle after a BIST: nothing starts by itself
     power_up("after the refused request");
@@ -1684,7 +1726,7 @@ module lawsonite_ldpc_tb;
     // request and first beat meeting at the decoder, swept over the cycles after the write
     for (int offset = 0; offset < 8; offset++) begin
       wait_idle(1000);
-      axi_write(REG_IRQ_STATUS, 32'h1F);
+      axi_write(REG_IRQ_STATUS, IRQ_ALL);
       expect_frame(CLEAN, quick);
       fork
         axi_write(REG_BIST_CTRL, 32'h1);
@@ -1736,7 +1778,7 @@ module lawsonite_ldpc_tb;
     reset_and_power_up();
     check_reset_values("after reset");
     axi_write(REG_IRQ_ENABLE, 32'h1 << IRQ_BIST_DONE);
-    check_irq(5'h00, 5'h1F, "before BIST");
+    check_irq(6'h00, 6'h3F, "before BIST");
 
     // failing request with a frame waiting at the closed port
     request_bist();
@@ -1748,7 +1790,7 @@ module lawsonite_ldpc_tb;
       end
     join_none
     finish_bist("defect planted", 1'b1);
-    check_irq(5'h02, 5'h1E, "failing BIST done");
+    check_irq(6'h02, 6'h3E, "failing BIST done");
     wait_outputs(decode_cycles(10) + 1000, "frame offered during the failing BIST");
     wait_idle(1000);
     check_idle_status("after the failing BIST");
@@ -1762,8 +1804,8 @@ module lawsonite_ldpc_tb;
     wait_idle(1000);
     check_counters("frames after the failing BIST");
     check_idle_status("frames after the failing BIST");
-    axi_write(REG_IRQ_STATUS, 32'h1F);
-    check_irq(5'h00, 5'h1F, "events cleared before the second request");
+    axi_write(REG_IRQ_STATUS, IRQ_ALL);
+    check_irq(6'h00, 6'h3F, "events cleared before the second request");
 
     // second request: result cleared when forwarded, then the same fail
     request_bist();
@@ -1771,7 +1813,7 @@ module lawsonite_ldpc_tb;
     if (value[ST_BIST_DONE] || value[ST_BIST_FAIL] || value[ST_REFUSED]) begin
       fail($sformatf("STATUS %08h after the second request, expected BIST done, fail and refused clear", value));
     end
-    check_irq(5'h00, 5'h1F, "second request running");
+    check_irq(6'h00, 6'h3F, "second request running");
     expect_frame(CONV, 2);
     fork
       begin
@@ -1780,15 +1822,15 @@ module lawsonite_ldpc_tb;
       end
     join_none
     finish_bist("second request", 1'b1);
-    check_irq(5'h02, 5'h1E, "second failing BIST done");
+    check_irq(6'h02, 6'h3E, "second failing BIST done");
     wait_outputs(decode_cycles(10) + 1000, "frame offered during the second failing BIST");
     wait_idle(1000);
     check_counters("after the second failing BIST");
     check_idle_status("after the second failing BIST");
 
     // the result stays in STATUS once the event is cleared
-    axi_write(REG_IRQ_STATUS, 32'h1F);
-    check_irq(5'h00, 5'h1F, "BIST done cleared");
+    axi_write(REG_IRQ_STATUS, IRQ_ALL);
+    check_irq(6'h00, 6'h3F, "BIST done cleared");
     check_idle_status("end of BIST fault run");
   endtask
 
@@ -1844,7 +1886,7 @@ module lawsonite_ldpc_tb;
 
     // supply loss while a frame decodes: off at once, the frame lost without a count
     power_up("after the stalled consumer");
-    axi_write(REG_IRQ_STATUS, 32'h1F);
+    axi_write(REG_IRQ_STATUS, IRQ_ALL);
     send_frame(NOISE_L3, noise);
     repeat (200) @(negedge clk);
     outputs_may_vanish = 1'b1;
@@ -1857,7 +1899,7 @@ module lawsonite_ldpc_tb;
     outputs_may_vanish = 1'b0;
     repeat (20) @(negedge clk);
     check_off_status("after supply loss");
-    check_irq(5'h08, 5'h1F, "supply loss reported");
+    check_irq(6'h08, 6'h3F, "supply loss reported");
     check_counters("after supply loss");
     pwr_good = 1'b1;
     begin
@@ -2071,24 +2113,374 @@ module lawsonite_ldpc_tb;
     check_idle_status("after aresetn");
   endtask
 
+  // RUN: LIMIT ZERO
+  // Register map revision 2: CONTROL[3:0] = 0 selects the iteration maximum of 10 (1 in revision 1 and before).
+  // Frame pair of the conv and conv_l3 cases with one input that converges after 4 or more iterations, so it
+  // fails at limit 3 and converges at 10.
+  function automatic int slow_frame();
+    for (int f = 0; f < case_frames[CONV] && f < case_frames[CONV_L3]; f++) begin
+      if (same_input(CONV, f, CONV_L3, f) && frame_status(CONV, f) >= 5'h14 && frame_status(CONV_L3, f) == 5'h03) return f;
+    end
+    return -1;
+  endfunction
+
+  task automatic run_limit_zero();
+    logic [31:0] value;
+    int          noise;
+    int          slow;
+    int          quick;
+    int          latency_10;
+    int          latency_0;
+    int          latency_15;
+    int          first;
+    int          taken;
+    int          waited;
+    longint      release_acycle;
+
+    reset_and_power_up();
+    check_reset_values("after reset");
+    noise = measure_frame();
+    slow = slow_frame();
+    quick = quick_frame(CLEAN, 0);
+    if (noise < 0) fatal("no noise frame fails to converge at limits 10 and 1 with the same input");
+    if (slow < 0) fatal("no conv frame fails at limit 3 and converges at 10");
+    if (quick < 0) fatal("no clean frame settles within 3 iterations");
+
+    // A frame that does not converge runs 10 iterations at CONTROL = 0, as at 10 and 15: the result of limit
+    // 10, and the same latency to the cycle.
+    write_limit(10);
+    measure_latency(NOISE_L10, noise, latency_10);
+    write_limit(0);
+    measure_latency(NOISE_L10, noise, latency_0);
+    write_limit(15);
+    measure_latency(NOISE_L10, noise, latency_15);
+    if (latency_0 != latency_10) fail($sformatf("latency %0d cycles at CONTROL = 0, %0d at 10: not 10 iterations", latency_0, latency_10));
+    if (latency_15 != latency_10) fail($sformatf("latency %0d cycles at CONTROL = 15, %0d at 10", latency_15, latency_10));
+
+    // Converging frames at CONTROL = 0 decode as at 10, the slow one past an iteration limit of 1 or 3
+    write_limit(0);
+    send_expected(CONV, slow);
+    send_expected(CLEAN, quick);
+    wait_outputs(2 * decode_cycles(10), "converging frames at CONTROL = 0");
+    wait_idle(1000);
+    check_idle_status("converging frames at CONTROL = 0");
+
+    // CONTROL written to 0 in mid-traffic: the frame in decoding (A) keeps its limit of 3, and the next frame
+    // (B, the same input) is taken after the write and runs to its convergence.
+    write_limit(3);
+    first = queue_tail;
+    send_expected(CONV_L3, slow);
+    expect_frame(CONV, slow);
+    taken = beats_in;
+    fork
+      send_frame(CONV, slow);
+    join_none
+    wait (beats_in >= taken + 90);
+    write_limit(0);
+    if (queue_first[first] >= 0) fatal("frame A was on the output before CONTROL = 0 was written");
+
+    // And back to 3 while B decodes at 0: B keeps 10, the frame after it (C) takes 3.
+    while (queue_first[first] < 0) @(negedge clk);
+    repeat (50) @(negedge clk);
+    expect_frame(CONV_L3, slow);
+    taken = beats_in;
+    fork
+      send_frame(CONV_L3, slow);
+    join_none
+    wait (beats_in >= taken + 90);
+    write_limit(3);
+    if (queue_first[first + 1] >= 0) fatal("frame B was on the output before CONTROL = 3 was written");
+    wait_outputs(decode_cycles(3) + 2 * decode_cycles(10), "CONTROL written to 0 and back in mid-traffic");
+    wait_idle(1000);
+    check_counters("after CONTROL written in mid-traffic");
+    check_idle_status("after CONTROL written in mid-traffic");
+
+    // CONTROL = 0 survives a power cycle: read in the first aclk cycle after pwr_ack rises and after it falls,
+    // and the frame after power-up runs to its convergence.
+    write_limit(0);
+    power_down(1000, "idle at CONTROL = 0");
+    expect_reg(REG_CONTROL, 32'h0, 32'hFFFF_FFFF, "CONTROL in the first cycle of power-down");
+    @(negedge clk);
+    pwr_req = 1'b0;
+    wait_ack(1'b0, 200, "power-up at CONTROL = 0", waited);
+    expect_reg(REG_CONTROL, 32'h0, 32'hFFFF_FFFF, "CONTROL in the first cycle after power-up");
+    repeat (4) aclk_tick();
+    send_expected(CONV, slow);
+    wait_outputs(decode_cycles(10), "frame after a power cycle at CONTROL = 0");
+    wait_idle(1000);
+
+    // and rst_n: the read in the first cycle after release sees CONTROL = 0 with the decoder off
+    #(period_ns * 0.3);
+    rst_n = 1'b0;
+    repeat (10) @(negedge clk);
+    rst_n = 1'b1;
+    axi_read(REG_CONTROL, value);
+    if (value !== 32'h0) fail($sformatf("CONTROL read %08h in the first cycle after rst_n, expected 0", value));
+    expect_reg(REG_STATUS, status_expected(1'b0, 1'b0), 32'hFFFF_FFFF, "STATUS after rst_n: decoder off");
+    wait_ack(1'b0, 200, "power-up after rst_n at CONTROL = 0", waited);
+    repeat (4) aclk_tick();
+    send_expected(CONV, slow);
+    wait_outputs(decode_cycles(10), "frame after rst_n at CONTROL = 0");
+    wait_idle(1000);
+    check_counters("after rst_n at CONTROL = 0");
+
+    // aresetn returns CONTROL to its reset value of 10: a read held from the first cycle after release
+    #(period_ns * 0.8);
+    aresetn = 1'b0;
+    after_aresetn();
+    repeat (6) aclk_tick();
+    @(negedge clk);
+    aresetn = 1'b1;
+    release_acycle = acycle;
+    axi_read(REG_CONTROL, value);
+    if (value !== LIMIT_RESET) fail($sformatf("CONTROL read %08h in the first access after aresetn, expected %0d", value, LIMIT_RESET));
+    if (axi_ar_cycle - release_acycle + 1 != 6) fail("the first read after aresetn was not taken on the sixth aclk edge");
+    send_expected(CONV, slow);
+    wait_outputs(decode_cycles(10), "frame after aresetn");
+    wait_idle(1000);
+    check_counters("end of limit_zero run");
+    check_idle_status("end of limit_zero run");
+  endtask
+
+  // RUN: IRQ_UNCORRECTED
+  // Register map revision 2: IRQ_STATUS[5] is set on the frame-done event of a frame handed to the serializer
+  // with converged = 0, and IRQ_ENABLE[5] masks it into irq.
+
+  // A write whose effect on irq shows one aclk cycle after the edge that writes the register: irq has the old
+  // level in the cycle in which bvalid first shows, and the new level in the next.
+  task automatic write_irq_timed(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
+                                 input bit level_before, input bit level_after, input string why);
+    bit seen_before;
+    bit seen_after;
+    fork
+      axi_write_bytes(address, data, strobe);
+      begin
+        do @(posedge astrobe); while (!s_axi_bvalid);
+        seen_before = irq;
+        @(posedge astrobe);
+        seen_after = irq;
+      end
+    join
+    if (seen_before !== level_before || seen_after !== level_after) begin
+      fail($sformatf("%s: irq %0b in the write's cycle and %0b one aclk cycle later, expected %0b and %0b",
+                     why, seen_before, seen_after, level_before, level_after));
+    end
+  endtask
+
+  task automatic run_irq_uncorrected();
+    logic [31:0] value;
+    int          slot;
+    int          quick;
+    int          waited;
+    longint      rise_cycle;
+    longint      release_acycle;
+
+    reset_and_power_up();
+    check_reset_values("after reset");
+    axi_read(REG_CAPABILITY, value);
+    if (value[11:8] != REVISION) fail($sformatf("CAPABILITY %08h: revision %0d, expected %0d", value, value[11:8], REVISION));
+    axi_write(REG_IRQ_ENABLE, 32'hFFFF_FFFF);
+    expect_reg(REG_IRQ_ENABLE, 32'h3F, 32'hFFFF_FFFF, "IRQ_ENABLE keeps 6 bits");
+    axi_write(REG_IRQ_ENABLE, 32'h0);
+    quick = quick_frame(CONV, 0);
+    if (quick < 0) fatal("no conv frame settles within 3 iterations");
+
+    // Converged frames set frame done only: with bit 5 alone enabled, irq stays low throughout.
+    write_limit(1);
+    axi_write(REG_IRQ_ENABLE, 32'h1 << IRQ_UNCORRECTED);
+    hold_irq(1'b0, "converged frames with IRQ_ENABLE = 0x20");
+    send_expected(CLEAN, 0);
+    send_expected(CLEAN, 1);
+    wait_outputs(2 * decode_cycles(1), "converged frames");
+    wait_idle(1000);
+    release_irq();
+    check_irq(6'h01, 6'h3F, "converged frames: frame done, not uncorrected");
+    write_irq_timed(REG_IRQ_STATUS, 32'h1, 4'hF, 1'b0, 1'b0, "frame done cleared with bit 5 masked in");
+    check_irq(6'h00, 6'h3F, "frame done cleared");
+
+    // An uncorrected frame sets bit 5 with bit 0, and irq rises with it
+    slot = queue_tail;
+    send_expected(NOISE_L1, 0);
+    rise_cycle = -1;
+    fork
+      begin
+        do @(posedge astrobe); while (!irq);
+        rise_cycle = cycle;
+      end
+    join_none
+    wait_outputs(decode_cycles(1), "uncorrected frame");
+    wait_idle(1000);
+    if (rise_cycle < 0) begin
+      fail("irq did not rise on the uncorrected frame with IRQ_ENABLE = 0x20");
+    end else begin
+      $display("uncorrected frame: irq rose %0d clk cycles after the frame's first output beat was offered",
+               rise_cycle - queue_first[slot]);
+      if (rise_cycle < last_accept_cycle) fail("irq rose before the uncorrected frame's last input beat");
+      if (rise_cycle > queue_first[slot] + 16) fail("irq rose more than 16 clk cycles after the uncorrected frame's first output beat");
+    end
+    check_irq(6'h21, 6'h3F, "uncorrected frame: frame done and uncorrected");
+
+    // W1C of bit 0 leaves bit 5 and irq; IRQ_ENABLE[5] masks bit 5, with irq one aclk cycle after the write
+    write_irq_timed(REG_IRQ_STATUS, 32'h1, 4'hF, 1'b1, 1'b1, "frame done cleared, bit 5 still set");
+    check_irq(6'h20, 6'h3F, "bit 5 alone");
+    write_irq_timed(REG_IRQ_ENABLE, 32'h1F, 4'hF, 1'b1, 1'b0, "IRQ_ENABLE = 0x1F masks bit 5");
+    check_irq(6'h20, 6'h3F, "bit 5 masked");
+    write_irq_timed(REG_IRQ_ENABLE, 32'h20, 4'hF, 1'b0, 1'b1, "IRQ_ENABLE = 0x20 lets bit 5 through");
+    write_irq_timed(REG_IRQ_ENABLE, 32'h00, 4'hE, 1'b1, 1'b1, "IRQ_ENABLE write with wstrb[0] low");
+    expect_reg(REG_IRQ_ENABLE, 32'h20, 32'hFFFF_FFFF, "IRQ_ENABLE kept with wstrb[0] low");
+
+    // W1C of bit 5: kept with wstrb[0] low or its data bit 0, cleared by a 1 with wstrb[0]
+    write_irq_timed(REG_IRQ_STATUS, 32'hFFFF_FFFF, 4'hE, 1'b1, 1'b1, "W1C of bit 5 with wstrb[0] low");
+    check_irq(6'h20, 6'h3F, "bit 5 kept with wstrb[0] low");
+    write_irq_timed(REG_IRQ_STATUS, 32'hFFFF_FFDF, 4'hF, 1'b1, 1'b1, "W1C of every bit but 5");
+    check_irq(6'h20, 6'h3F, "bit 5 kept by a write of 0");
+    write_irq_timed(REG_IRQ_STATUS, 32'h20, 4'h1, 1'b1, 1'b0, "W1C of bit 5 with wstrb[0] alone");
+    check_irq(6'h00, 6'h3F, "bit 5 cleared");
+
+    // A frame dropped before it reaches the serializer does not set bit 5: a converging frame decodes while a
+    // failing one waits, and the drain drops the waiting one.
+    write_limit(10);
+    expect_frame(CONV, quick);
+    send_frame(CONV, quick);
+    send_frame(NOISE_L10, 0);
+    repeat (20) @(negedge clk);
+    hold_irq(1'b0, "power-down drops a failing frame before the serializer");
+    power_down(decode_cycles(10), "converging frame decoding, failing frame waiting");
+    power_drops++;
+    release_irq();
+    if (queue_head != queue_tail) fail("power-down ended before the frame in decoding was sent");
+    check_irq(6'h11, 6'h3F, "frame done and power drop, not uncorrected");
+    check_counters("after the power drop");
+    axi_write(REG_IRQ_STATUS, IRQ_ALL);
+    power_up("after the power drop");
+
+    // Bit 5 and its mask survive a power cycle and rst_n, irq staying high throughout. Each is read in the first
+    // aclk cycle after pwr_ack rises, after it falls and after rst_n is released.
+    write_limit(1);
+    send_expected(NOISE_L1, 1);
+    wait_outputs(decode_cycles(1), "uncorrected frame before the power cycle");
+    wait_idle(1000);
+    check_irq(6'h21, 6'h3F, "uncorrected frame before the power cycle");
+    hold_irq(1'b1, "bit 5 pending and enabled through power-down, power-up and rst_n");
+    power_down(1000, "bit 5 pending");
+    expect_reg(REG_IRQ_STATUS, 32'h21, 32'hFFFF_FFFF, "IRQ_STATUS in the first cycle of power-down");
+    expect_reg(REG_IRQ_ENABLE, 32'h20, 32'hFFFF_FFFF, "IRQ_ENABLE while off");
+    @(negedge clk);
+    pwr_req = 1'b0;
+    wait_ack(1'b0, 200, "power-up with bit 5 pending", waited);
+    expect_reg(REG_IRQ_STATUS, 32'h21, 32'hFFFF_FFFF, "IRQ_STATUS in the first cycle after power-up");
+    repeat (4) aclk_tick();
+    #(period_ns * 0.3);
+    rst_n = 1'b0;
+    repeat (4) @(negedge clk);
+    expect_reg(REG_IRQ_STATUS, 32'h21, 32'hFFFF_FFFF, "IRQ_STATUS while rst_n is asserted");
+    rst_n = 1'b1;
+    axi_read(REG_IRQ_STATUS, value);
+    if (value !== 32'h21) fail($sformatf("IRQ_STATUS read %08h in the first cycle after rst_n, expected 00000021", value));
+    expect_reg(REG_IRQ_ENABLE, 32'h20, 32'hFFFF_FFFF, "IRQ_ENABLE after rst_n");
+    wait_ack(1'b0, 200, "power-up after rst_n", waited);
+    repeat (4) aclk_tick();
+    release_irq();
+    check_irq(6'h21, 6'h3F, "bit 5 after the power cycle and rst_n");
+
+    // aresetn clears bit 5 and its mask, and irq falls at once. A read held from the first cycle after release
+    // is taken on the sixth aclk edge and sees the reset values.
+    #(period_ns * 0.8);
+    aresetn = 1'b0;
+    after_aresetn();
+    @(posedge astrobe);
+    if (irq !== 1'b0) fail("irq still high in the first aclk cycle of aresetn");
+    repeat (6) aclk_tick();
+    @(negedge clk);
+    aresetn = 1'b1;
+    release_acycle = acycle;
+    axi_read(REG_IRQ_STATUS, value);
+    $display("IRQ_STATUS read on aclk edge %0d after aresetn released: %08h", axi_ar_cycle - release_acycle + 1, value);
+    if (value !== 32'h0) fail($sformatf("IRQ_STATUS read %08h in the first access after aresetn, expected 0", value));
+    if (axi_ar_cycle - release_acycle + 1 != 6) fail("the first read after aresetn was not taken on the sixth aclk edge");
+    expect_reg(REG_IRQ_ENABLE, 32'h0, 32'hFFFF_FFFF, "IRQ_ENABLE after aresetn");
+    expect_reg(REG_CAPABILITY, CAPABILITY_VALUE, 32'hFFFF_FFFF, "CAPABILITY after aresetn");
+
+    // After aresetn the bit is set again by the next uncorrected frame, at the reset limit of 10
+    send_expected(NOISE_L10, 1);
+    wait_outputs(decode_cycles(10), "uncorrected frame after aresetn");
+    wait_idle(1000);
+    check_irq(6'h21, 6'h3F, "uncorrected frame after aresetn");
+    check_counters("end of irq_uncorrected run");
+    check_idle_status("end of irq_uncorrected run");
+  endtask
+
+  // A run may hold a second test (+then=NAME). It starts as every test does, from both resets and a power-up,
+  // with the bench's own account taken back to the reset values.
+  task automatic prepare_next_test();
+    wait (stream_requests == stream_served);
+    if (queue_head != queue_tail) fail("expected frames left over at the end of the first test");
+    queue_head = queue_tail;
+    out_beat_index = 0;
+    out_ready_random = 1'b0;
+    out_ready = 1'b1;
+    in_gap_max = 0;
+    outputs_may_vanish = 1'b0;
+    expect_off = 1'b0;
+    release_irq();
+    @(negedge clk);
+    in_valid = 1'b0;
+    in_last = 1'b0;
+    pwr_req = 1'b0;
+    pwr_good = 1'b1;
+    after_aresetn();
+    bist_fail_flag = 1'b0;
+  endtask
+
   // MAIN
   longint watchdog_cycles = 0;
+  logic [127:0] then_name = 128'h0;
+
+  function automatic longint test_watchdog(input logic [127:0] name);
+    case (name)
+      "workload":        return 120000;
+      "converge":        return 150000;
+      "backpressure":    return 60000;
+      "resets":          return 60000;
+      "power":           return 60000;
+      "framing":         return 40000;
+      "bist":            return 200000;
+      "bist_fault":      return 100000;
+      "stall":           return 40000;
+      "uncorrected":     return 200000;
+      "limit_zero":      return 120000;
+      "irq_uncorrected": return 60000;
+      default:           return 0;
+    endcase
+  endfunction
+
+  task automatic run_test(input logic [127:0] name);
+    case (name)
+      "workload":        run_workload();
+      "converge":        run_converge();
+      "backpressure":    run_backpressure();
+      "resets":          run_resets();
+      "power":           run_power();
+      "framing":         run_framing();
+      "bist":            run_bist();
+      "bist_fault":      run_bist_fault();
+      "stall":           run_stall();
+      "uncorrected":     run_uncorrected();
+      "limit_zero":      run_limit_zero();
+      "irq_uncorrected": run_irq_uncorrected();
+      default:           ;
+    endcase
+  endtask
 
   initial begin
     if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
-    case (test_name)
-      "workload":     watchdog_cycles = 120000;
-      "converge":     watchdog_cycles = 150000;
-      "backpressure": watchdog_cycles = 60000;
-      "resets":       watchdog_cycles = 60000;
-      "power":        watchdog_cycles = 60000;
-      "framing":      watchdog_cycles = 40000;
-      "bist":         watchdog_cycles = 200000;
-      "bist_fault":   watchdog_cycles = 100000;
-      "stall":        watchdog_cycles = 40000;
-      "uncorrected":  watchdog_cycles = 200000;
-      default:        fatal($sformatf("unknown test %0s", test_name));
-    endcase
+    if (!$value$plusargs("then=%s", then_name)) then_name = 128'h0;
+    watchdog_cycles = test_watchdog(test_name);
+    if (watchdog_cycles == 0) fatal($sformatf("unknown test %0s", test_name));
+    if (then_name != 128'h0) begin
+      if (test_watchdog(then_name) == 0) fatal($sformatf("unknown test %0s", then_name));
+      watchdog_cycles += test_watchdog(then_name);
+    end
     for (int c = 0; c < CASES; c++) load_case(c);
     fork
       begin
@@ -2097,19 +2489,13 @@ module lawsonite_ldpc_tb;
       end
     join_none
     $display("run %0s, clk period %.3f ns", test_name, period_ns);
-    case (test_name)
-      "workload":     run_workload();
-      "converge":     run_converge();
-      "backpressure": run_backpressure();
-      "resets":       run_resets();
-      "power":        run_power();
-      "framing":      run_framing();
-      "bist":         run_bist();
-      "bist_fault":   run_bist_fault();
-      "stall":        run_stall();
-      "uncorrected":  run_uncorrected();
-      default:        ;
-    endcase
+    run_test(test_name);
+    if (then_name != 128'h0) begin
+      repeat (100) @(negedge clk);
+      prepare_next_test();
+      $display("then run %0s at cycle %0d", then_name, cycle);
+      run_test(then_name);
+    end
     repeat (100) @(negedge clk);
     if (queue_head != queue_tail) fail("expected frames left over at the end");
     $display("%0d frames checked, %0d input beats, %0d cycles", frames_out, beats_in, cycle);
diff --git a/tb/run.sh b/tb/run.sh
index ee68f19..7b7ebb3 100755
--- a/tb/run.sh
+++ b/tb/run.sh
@@ -1,7 +1,8 @@
 #!/bin/bash
 # Usage: tb/run.sh [-s verilator|icarus] [-b BUILD_DIR] [TEST|+PLUSARGS ...]
-# A test name runs every entry of the bench's plusargs list in design.json that names it, or +test=TEST
-# alone if none does. An argument starting with + is the whole plusargs of one run.
+# A test name runs every entry of the bench's plusargs list in design.json that names it (as +test=TEST or,
+# for a run's second test, +then=TEST), or +test=TEST alone if none does. An argument starting with + is the
+# whole plusargs of one run.
 set -euo pipefail
 
 root=$(cd "$(dirname "$0")/.." && pwd)
@@ -38,20 +39,26 @@ for argument in "$@"; do
   found=0
   for entry in "${listed[@]}"; do
     read -ra words <<< "$entry"
-    if [ "${words[0]}" = "+test=$argument" ]; then
-      runs+=("$entry")
-      found=1
-    fi
+    for word in "${words[@]}"; do
+      if [ "$word" = "+test=$argument" ] || [ "$word" = "+then=$argument" ]; then
+        runs+=("$entry")
+        found=1
+        break
+      fi
+    done
   done
   [ $found -eq 1 ] || runs+=("+test=$argument")
 done
 
-# A run is named after its test, with a count where the test has several runs.
+# A run is named after its test (and its second test, test+then), with a count where the test has several runs.
 names=()
 declare -A seen=()
 for entry in "${runs[@]}"; do
   read -ra words <<< "$entry"
   test=${words[0]#+test=}
+  for word in "${words[@]}"; do
+    [[ $word == +then=* ]] && test=$test+${word#+then=}
+  done
   seen[$test]=$(( ${seen[$test]:-0} + 1 ))
   name=$test
   [ "${seen[$test]}" -eq 1 ] || name=$test.${seen[$test]}
@@ -92,7 +99,7 @@ wait
 status=0
 for name in "${names[@]}"; do
   result=$(grep -E '^BENCH (PASS|FAIL)' "$build/$name.log" | tail -1 || true)
-  printf "%-13s %-11s %s\n" "$name" "${result:-no result}" "$(cat "$build/$name.time")"
+  printf "%-27s %-11s %s\n" "$name" "${result:-no result}" "$(cat "$build/$name.time")"
   [ "$result" = "BENCH PASS" ] || status=1
 done
 exit $status
