`timescale 1ns/1ps

module uncorrected_saturation_tb;

  // REGISTER MAP
  localparam logic [11:0] REG_CAPABILITY  = 12'h000;
  localparam logic [11:0] REG_FRAMES      = 12'h00C;
  localparam logic [11:0] REG_UNCORRECTED = 12'h024;

  localparam logic [31:0] CAPABILITY_VALUE = 32'h4C44_02A3;
  localparam int REVISION = 2;

  // PORTS
  logic        aclk = 1'b0;
  logic        rst_n = 1'b0;
  logic        srst_n = 1'b0;

  logic        s_axi_arvalid = 1'b0;
  wire         s_axi_arready;
  logic [11:0] s_axi_araddr = 12'h0;
  wire         s_axi_rvalid;
  wire  [31:0] s_axi_rdata;
  wire  [1:0]  s_axi_rresp;

  logic        sts_frame_done = 1'b0;
  logic        sts_converged = 1'b0;

  ldpc_regfile dut (
    .aclk              (aclk),
    .rst_n             (rst_n),
    .srst_n            (srst_n),
    .s_axi_awvalid     (1'b0),
    .s_axi_awready     (),
    .s_axi_awaddr      (12'h0),
    .s_axi_wvalid      (1'b0),
    .s_axi_wready      (),
    .s_axi_wdata       (32'h0),
    .s_axi_wstrb       (4'h0),
    .s_axi_bvalid      (),
    .s_axi_bready      (1'b1),
    .s_axi_bresp       (),
    .s_axi_arvalid     (s_axi_arvalid),
    .s_axi_arready     (s_axi_arready),
    .s_axi_araddr      (s_axi_araddr),
    .s_axi_rvalid      (s_axi_rvalid),
    .s_axi_rready      (1'b1),
    .s_axi_rdata       (s_axi_rdata),
    .s_axi_rresp       (s_axi_rresp),
    .irq               (),
    .cfg_iter_limit    (),
    .pd_timeout        (),
    .bist_start        (),
    .power_on          (1'b1),
    .power_open        (1'b1),
    .timeout_event     (1'b0),
    .supply_lost_event (1'b0),
    .sts_busy          (1'b0),
    .sts_frame_done    (sts_frame_done),
    .sts_converged     (sts_converged),
    .sts_iterations    (4'd1),
    .sts_drop_length   (1'b0),
    .sts_drop_power    (1'b0),
    .bist_busy         (1'b0),
    .bist_done         (1'b0),
    .bist_fail         (1'b0),
    .bist_refused      (1'b0)
  );

  // CLOCK
  // Inputs change and outputs are read at the falling edge.
  always #6.666 aclk = !aclk;

  // RESULTS
  int errors = 0;
  int frames = 0;

  task automatic finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  task automatic fail(input string message);
    errors++;
    $display("ERROR %0d ns: %s", $time, message);
  endtask

  // AXI READ
  task automatic axi_read(input logic [11:0] address, output logic [31:0] data);
    int waited;
    @(negedge aclk);
    s_axi_arvalid = 1'b1;
    s_axi_araddr = address;
    waited = 0;
    while (!s_axi_arready) begin
      @(negedge aclk);
      if (++waited > 100) begin
        fail($sformatf("no arready for %03h", address));
        finish_run();
      end
    end
    @(negedge aclk);
    s_axi_arvalid = 1'b0;
    waited = 0;
    while (!s_axi_rvalid) begin
      @(negedge aclk);
      if (++waited > 100) begin
        fail($sformatf("no rvalid for %03h", address));
        finish_run();
      end
    end
    data = s_axi_rdata;
    if (s_axi_rresp != 2'b00) fail($sformatf("read of %03h: rresp %0b", address, s_axi_rresp));
  endtask

  task automatic expect_reg(input logic [11:0] address, input logic [31:0] expected, input string why);
    logic [31:0] value;
    axi_read(address, value);
    if (value !== expected) fail($sformatf("%s: %03h reads %08h, expected %08h", why, address, value, expected));
  endtask

  // FRAME EVENTS
  // One aclk cycle of sts_frame_done, then four cycles for the count to settle
  task automatic frame_done(input bit converged);
    @(negedge aclk);
    sts_frame_done = 1'b1;
    sts_converged = converged;
    @(negedge aclk);
    sts_frame_done = 1'b0;
    sts_converged = 1'b0;
    frames++;
    repeat (4) @(negedge aclk);
  endtask

  task automatic check(input int uncorrected, input string why);
    expect_reg(REG_UNCORRECTED, uncorrected, {why, ": UNCORRECTED"});
    expect_reg(REG_FRAMES, frames, {why, ": FRAMES"});
  endtask

  // RESET
  task automatic reset(input bit aligned_only);
    @(negedge aclk);
    if (!aligned_only) rst_n = 1'b0;
    srst_n = 1'b0;
    repeat (4) @(negedge aclk);
    rst_n = 1'b1;
    repeat (2) @(negedge aclk);
    srst_n = 1'b1;
    frames = 0;
  endtask

  // RUN
  initial begin
    logic [31:0] value;

    fork
      begin
        #100us;
        fail("watchdog");
        finish_run();
      end
    join_none

    reset(1'b0);
    axi_read(REG_CAPABILITY, value);
    if (value[11:8] != REVISION) fail($sformatf("CAPABILITY %08h: revision %0d, expected %0d", value, value[11:8], REVISION));
    if (value !== CAPABILITY_VALUE) fail($sformatf("CAPABILITY %08h, expected %08h", value, CAPABILITY_VALUE));
    check(0, "after reset");

    // counting from reset
    frame_done(1'b0);
    check(1, "failing frame");
    frame_done(1'b1);
    check(1, "converging frame");

    // near the top
    @(negedge aclk);
    dut.uncorrected_q = 16'hFFFD;    // counting up to 0xFFFF from the ports takes over 60 million clk cycles
    check(16'hFFFD, "deposited");
    frame_done(1'b0);
    check(16'hFFFE, "failing frame 1 from 0xFFFD");
    frame_done(1'b0);
    check(16'hFFFF, "failing frame 2 from 0xFFFD");
    frame_done(1'b0);
    check(16'hFFFF, "failing frame 3 from 0xFFFD");
    frame_done(1'b1);
    check(16'hFFFF, "converging frame at 0xFFFF");

    // the clock-aligned reset alone clears it
    reset(1'b1);
    check(0, "after srst_n");
    frame_done(1'b0);
    check(1, "failing frame after srst_n");

    $display("%0d frame events since the last reset", frames);
    finish_run();
  end

endmodule
