--- a/tb/lawsonite_ldpc_tb.sv
+++ b/tb/lawsonite_ldpc_tb.sv
@@ -12,8 +12,10 @@
   localparam logic [11:0] REG_BIST_CTRL  = 12'h018;
   localparam logic [11:0] REG_IRQ_STATUS = 12'h01C;
   localparam logic [11:0] REG_IRQ_ENABLE = 12'h020;
+  localparam logic [11:0] REG_UNCORRECTED = 12'h024;
 
-  localparam logic [31:0] CAPABILITY_VALUE = 32'h4C44_00A3;
+  localparam logic [31:0] CAPABILITY_VALUE = 32'h4C44_01A3;
+  localparam int REVISION      = 1;
   localparam int LIMIT_RESET   = 10;
   localparam int TIMEOUT_RESET = 4096;
 
@@ -836,10 +838,26 @@
     end
   endtask
 
+  // UNCORRECTED from the reference status of each expected frame, counted from the queue index of
+  // the last aresetn
+  int          uncorrected_from = 0;
+
+  function automatic int uncorrected_model(input int end_index);
+    int         count;
+    logic [4:0] status;
+    count = 0;
+    for (int i = uncorrected_from; i < end_index; i++) begin
+      status = frame_status(queue_case[i], queue_frame[i]);
+      if (!status[4]) count++;
+    end
+    return count > 32'hFFFF ? 32'hFFFF : count;
+  endfunction
+
   // Counters against the bench's own count
   task automatic check_counters(input string why);
     expect_reg(REG_FRAMES, frames_counted - frames_base, 32'hFFFF_FFFF, {why, ": FRAMES"});
     expect_reg(REG_DROPS, {power_drops[15:0], length_drops[15:0]}, 32'hFFFF_FFFF, {why, ": DROPS"});
+    expect_reg(REG_UNCORRECTED, uncorrected_model(queue_head), 32'hFFFF_FFFF, {why, ": UNCORRECTED"});
   endtask
 
   // STATUS from the bench's own account: bits 0 to 2 live, the rest held in the register file
@@ -873,6 +891,7 @@
     expect_reg(REG_CONTROL, LIMIT_RESET, 32'hFFFF_FFFF, {why, ": CONTROL"});
     expect_reg(REG_FRAMES, 0, 32'hFFFF_FFFF, {why, ": FRAMES"});
     expect_reg(REG_DROPS, 0, 32'hFFFF_FFFF, {why, ": DROPS"});
+    expect_reg(REG_UNCORRECTED, 0, 32'hFFFF_FFFF, {why, ": UNCORRECTED"});
     expect_reg(REG_PD_TIMEOUT, TIMEOUT_RESET, 32'hFFFF_FFFF, {why, ": PD_TIMEOUT"});
     expect_reg(REG_IRQ_STATUS, 0, 32'hFFFF_FFFF, {why, ": IRQ_STATUS"});
     expect_reg(REG_IRQ_ENABLE, 0, 32'hFFFF_FFFF, {why, ": IRQ_ENABLE"});
@@ -897,14 +916,16 @@
     axi_write(REG_DROPS, 32'h0055_0055);
     axi_write(REG_STATUS, 32'hFFFF_FFFF);
     axi_write(REG_IRQ_STATUS, 32'hFFFF_FFFF);
-    axi_write(12'h024, 32'hFFFF_FFFF);
+    axi_write(REG_UNCORRECTED, 32'h0055_0055);
+    axi_write(12'h028, 32'hFFFF_FFFF);
     axi_write(12'hFFC, 32'hFFFF_FFFF);
     expect_reg(REG_CAPABILITY, CAPABILITY_VALUE, 32'hFFFF_FFFF, "CAPABILITY is read-only");
     expect_reg(REG_FRAMES, frames_counted - frames_base, 32'hFFFF_FFFF, "FRAMES is read-only");
     expect_reg(REG_DROPS, {power_drops[15:0], length_drops[15:0]}, 32'hFFFF_FFFF, "DROPS is read-only");
     expect_reg(REG_STATUS, 32'h1, 32'hFFFF_FFFF, "STATUS is read-only");
     expect_reg(REG_IRQ_STATUS, 32'h0, 32'hFFFF_FFFF, "IRQ_STATUS clear with nothing pending");
-    expect_reg(12'h024, 32'h0, 32'hFFFF_FFFF, "unmapped address");
+    expect_reg(REG_UNCORRECTED, uncorrected_model(queue_head), 32'hFFFF_FFFF, "UNCORRECTED is read-only");
+    expect_reg(12'h028, 32'h0, 32'hFFFF_FFFF, "unmapped address");
     expect_reg(REG_BIST_CTRL, 32'h0, 32'hFFFF_FFFF, "BIST_CTRL reads 0");
     axi_write(12'h017, 32'h0000_0321);
     expect_reg(12'h016, 32'h0000_0321, 32'hFFFF_FFFF, "address bits 1:0 are ignored");
@@ -1171,6 +1192,7 @@
   task automatic after_aresetn();
     note_irq_enable(5'h0);
     frames_base = frames_counted;
+    uncorrected_from = queue_head;
     length_drops = 0;
     power_drops = 0;
     last_result = 5'h0;
@@ -1780,6 +1802,204 @@
     check_idle_status("end of stall run");
   endtask
 
+  // RUN: UNCORRECTED
+  bit          poll_stop = 1'b0;
+  bit          poll_done = 1'b0;
+  int          poll_rounds = 0;
+
+  // Under load UNCORRECTED lies between the failed frames finished and those offered so far, with
+  // one more frame allowed that the serializer has taken but not yet offered.
+  task automatic poll_uncorrected();
+    logic [31:0] value;
+    int          lower;
+    int          upper;
+    int          offered;
+    while (!poll_stop) begin
+      lower = uncorrected_model(queue_head);
+      axi_read(REG_UNCORRECTED, value);
+      offered = frames_started + 1 < queue_tail ? frames_started + 1 : queue_tail;
+      upper = uncorrected_model(offered);
+      if (value[31:16] != 0 || int'(value) < lower || int'(value) > upper) begin
+        fail($sformatf("UNCORRECTED under load: %08h, expected %0d to %0d", value, lower, upper));
+      end
+      repeat ($urandom_range(0, 3)) aclk_tick();
+      poll_rounds++;
+    end
+    poll_done = 1'b1;
+  endtask
+
+  // The main process makes no register access while the poll runs, since the master takes one
+  // request at a time.
+  task automatic poll_start();
+    poll_stop = 1'b0;
+    poll_done = 1'b0;
+    fork
+      poll_uncorrected();
+    join_none
+  endtask
+
+  task automatic poll_finish();
+    poll_stop = 1'b1;
+    wait (poll_done);
+  endtask
+
+  task automatic send_expected(input int c, input int f);
+    expect_frame(c, f);
+    send_frame(c, f);
+  endtask
+
+  task automatic run_uncorrected();
+    logic [31:0] value;
+    int          failed;
+    int          offered;
+    int          waited;
+    longint      release_acycle;
+
+    reset_and_power_up();
+    check_reset_values("after reset");
+    axi_read(REG_CAPABILITY, value);
+    if (value[11:8] != REVISION) fail($sformatf("CAPABILITY %08h: revision %0d, expected %0d", value, value[11:8], REVISION));
+
+    // converging and failing frames at limits 10, 3 and 1, with UNCORRECTED polled throughout
+    write_limit(10);
+    in_gap_max = 2;
+    out_ready_percent = 70;
+    out_ready_random = 1'b1;
+    poll_start();
+    send_expected(CONV, 0);
+    send_expected(LOW, 0);
+    send_expected(CONV, 4);
+    send_expected(NOISE_L10, 1);
+    send_expected(CLEAN, 0);
+    wait_outputs(5 * decode_cycles(10), "mixed frames at limit 10");
+    poll_finish();
+    wait_idle(1000);
+    write_limit(3);
+    poll_start();
+    send_expected(CONV_L3, 3);
+    send_expected(CONV_L3, 4);
+    send_expected(CONV_L3, 5);
+    send_expected(NOISE_L3, 1);
+    wait_outputs(4 * decode_cycles(3), "mixed frames at limit 3");
+    poll_finish();
+    wait_idle(1000);
+    write_limit(1);
+    poll_start();
+    send_expected(NOISE_L1, 0);
+    send_expected(CLEAN, 1);
+    send_expected(NOISE_L1, 1);
+    wait_outputs(3 * decode_cycles(1), "mixed frames at limit 1");
+    poll_finish();
+    out_ready_random = 1'b0;
+    out_ready = 1'b1;
+    in_gap_max = 0;
+    wait_idle(1000);
+    failed = uncorrected_model(queue_head);
+    $display("mixed frames: %0d of %0d failed to converge, %0d register polls", failed, queue_head, poll_rounds);
+    if (failed == 0 || failed == queue_head) fatal("the mixed frames no longer hold both converging and failing frames");
+    if (poll_rounds < queue_head) fail("UNCORRECTED was not polled while the frames ran");
+    check_counters("after the mixed frames");
+    check_idle_status("after the mixed frames");
+
+    // power-down with a failed frame decoding and another waiting: the first is sent and counted,
+    // the second is dropped before it reaches the serializer and not counted
+    write_limit(3);
+    expect_frame(NOISE_L3, 0);
+    send_frame(NOISE_L3, 0);
+    send_frame(NOISE_L3, 1);
+    repeat (20) @(negedge clk);
+    power_down(decode_cycles(3) + 200, "failed frame decoding, failed frame waiting");
+    power_drops++;
+    check_off_status("while off");
+    check_counters("while off");
+    power_up("after the power-down");
+    check_counters("after the power cycle");
+
+    // a failed frame waiting for the consumer is counted, and the flush then drops it from the
+    // serializer. The failed frame decoding behind it never reaches the serializer.
+    axi_write(REG_PD_TIMEOUT, 256);
+    out_ready = 1'b0;
+    outputs_may_vanish = 1'b1;
+    expect_frame(NOISE_L3, 1);
+    send_frame(NOISE_L3, 1);
+    send_frame(NOISE_L3, 0);
+    waited = 0;
+    while (!out_valid) begin
+      @(negedge clk);
+      waited++;
+      if (waited > decode_cycles(3)) fatal("failed frame not offered to the stalled consumer");
+    end
+    repeat (20) @(negedge clk);
+    power_down(256 + decode_cycles(3) + 40, "failed frame waiting for the consumer");
+    drop_expected_head();
+    power_drops += 2;
+    timeout_seen = 1'b1;
+    out_ready = 1'b1;
+    outputs_may_vanish = 1'b0;
+    check_off_status("after the flush");
+    check_counters("after the flush");
+    axi_write(REG_PD_TIMEOUT, TIMEOUT_RESET);
+    power_up("after the flush");
+    check_counters("after the flush and power-up");
+
+    // rst_n alone while a failed frame decodes: the frame is lost uncounted, the counter stays
+    wait_idle(1000);
+    send_frame(NOISE_L3, 0);
+    repeat (200) @(negedge clk);
+    #(period_ns * 0.3);
+    outputs_may_vanish = 1'b1;
+    rst_n = 1'b0;
+    repeat (10) @(negedge clk);
+    check_counters("rst_n asserted");
+    rst_n = 1'b1;
+    wait_ack(1'b0, 200, "power-up after rst_n", waited);
+    outputs_may_vanish = 1'b0;
+    repeat (4) aclk_tick();
+    check_counters("after rst_n");
+    send_expected(NOISE_L3, 1);
+    wait_outputs(decode_cycles(3), "failed frame after rst_n");
+    wait_idle(1000);
+    check_counters("failed frame after rst_n");
+    check_idle_status("failed frame after rst_n");
+
+    // aresetn alone with a failed frame decoding and the next frames streaming in. The window must
+    // not meet a frame-done event, so the bench checks that no frame reached the output meanwhile.
+    write_limit(10);
+    in_gap_max = 2;
+    send_expected(LOW, 2);
+    expect_frame(CONV, 2);
+    expect_frame(LOW, 3);
+    fork
+      begin
+        send_frame(CONV, 2);
+        send_frame(LOW, 3);
+      end
+    join_none
+    repeat (100) @(negedge clk);
+    offered = frames_started;
+    if (queue_first[queue_head] >= 0) fatal("a frame was on the output when aresetn was to be asserted");
+    #(period_ns * 0.8);
+    aresetn = 1'b0;
+    after_aresetn();
+    repeat (6) aclk_tick();
+    @(negedge clk);
+    aresetn = 1'b1;
+    release_acycle = acycle;
+
+    // a read held from the first cycle after release is taken on the first cycle the slave accepts
+    axi_read(REG_UNCORRECTED, value);
+    $display("UNCORRECTED read on aclk edge %0d after aresetn released: %08h", axi_ar_cycle - release_acycle + 1, value);
+    if (value !== 32'h0) fail($sformatf("UNCORRECTED read %08h in the first access after aresetn, expected 0", value));
+    if (axi_ar_cycle - release_acycle + 1 != 6) fail("the first read after aresetn was not taken on the sixth aclk edge");
+    if (frames_started != offered) fail("a frame reached the output while aresetn was asserted");
+    expect_reg(REG_FRAMES, 0, 32'hFFFF_FFFF, "FRAMES after aresetn");
+    wait_outputs(3 * decode_cycles(10), "frames across aresetn");
+    in_gap_max = 0;
+    wait_idle(1000);
+    check_counters("after aresetn");
+    check_idle_status("after aresetn");
+  endtask
+
   // MAIN
   longint watchdog_cycles = 0;
 
@@ -1794,6 +2014,7 @@
       "framing":      watchdog_cycles = 40000;
       "bist":         watchdog_cycles = 200000;
       "stall":        watchdog_cycles = 40000;
+      "uncorrected":  watchdog_cycles = 200000;
       default:        fatal($sformatf("unknown test %0s", test_name));
     endcase
     for (int c = 0; c < CASES; c++) load_case(c);
@@ -1813,6 +2034,7 @@
       "framing":      run_framing();
       "bist":         run_bist();
       "stall":        run_stall();
+      "uncorrected":  run_uncorrected();
       default:        ;
     endcase
     repeat (100) @(negedge clk);
