`timescale 1ns/1ps

module lawsonite_ldpc_tb;

  // REGISTER MAP
  localparam logic [11:0] REG_CAPABILITY = 12'h000;
  localparam logic [11:0] REG_CONTROL    = 12'h004;
  localparam logic [11:0] REG_STATUS     = 12'h008;
  localparam logic [11:0] REG_FRAMES     = 12'h00C;
  localparam logic [11:0] REG_DROPS      = 12'h010;
  localparam logic [11:0] REG_PD_TIMEOUT = 12'h014;
  localparam logic [11:0] REG_BIST_CTRL  = 12'h018;
  localparam logic [11:0] REG_IRQ_STATUS = 12'h01C;
  localparam logic [11:0] REG_IRQ_ENABLE = 12'h020;
  localparam logic [11:0] REG_UNCORRECTED = 12'h024;

  localparam logic [31:0] CAPABILITY_VALUE = 32'h4C44_02A3;
  localparam int REVISION      = 2;
  localparam int LIMIT_RESET   = 10;
  localparam int TIMEOUT_RESET = 4096;

  // STATUS AND IRQ BITS
  localparam int ST_ON        = 0;
  localparam int ST_BUSY      = 1;
  localparam int ST_BIST_RUN  = 2;
  localparam int ST_BIST_DONE = 3;
  localparam int ST_BIST_FAIL = 4;
  localparam int ST_REFUSED   = 5;
  localparam int ST_TIMEOUT   = 6;
  localparam int ST_CONVERGED = 7;

  localparam int IRQ_FRAME_DONE  = 0;
  localparam int IRQ_BIST_DONE   = 1;
  localparam int IRQ_REFUSED     = 2;
  localparam int IRQ_UNCORRECTED = 5;
  localparam logic [31:0] IRQ_ALL = 32'h3F;   // every IRQ_STATUS bit of revision 2

  // CASES
  localparam int CASES      = 7;
  localparam int FRAMES_MAX = 64;
  localparam int BEATS_IN   = 180;
  localparam int BEATS_OUT  = 15;

  localparam int CONV      = 0;
  localparam int CLEAN     = 1;
  localparam int LOW       = 2;
  localparam int NOISE_L10 = 3;
  localparam int NOISE_L1  = 4;
  localparam int NOISE_L3  = 5;
  localparam int CONV_L3   = 6;

  localparam int QUEUE = 256;

  // PORTS
  logic        clk = 1'b0;
  logic        aclk = 1'b0;
  logic        rst_n = 1'b0;
  logic        aresetn = 1'b0;

  logic        in_valid = 1'b0;
  wire         in_ready;
  logic [47:0] in_data = 48'h0;
  logic        in_last = 1'b0;

  wire         out_valid;
  logic        out_ready = 1'b1;
  wire  [47:0] out_data;
  wire         out_last;
  wire  [4:0]  out_status;

  logic        s_axi_awvalid = 1'b0;
  wire         s_axi_awready;
  logic [11:0] s_axi_awaddr = 12'h0;
  logic        s_axi_wvalid = 1'b0;
  wire         s_axi_wready;
  logic [31:0] s_axi_wdata = 32'h0;
  logic [3:0]  s_axi_wstrb = 4'h0;
  wire         s_axi_bvalid;
  logic        s_axi_bready = 1'b0;
  wire  [1:0]  s_axi_bresp;
  logic        s_axi_arvalid = 1'b0;
  wire         s_axi_arready;
  logic [11:0] s_axi_araddr = 12'h0;
  wire         s_axi_rvalid;
  logic        s_axi_rready = 1'b0;
  wire  [31:0] s_axi_rdata;
  wire  [1:0]  s_axi_rresp;

  wire         irq;
  logic        pwr_req = 1'b0;
  logic        pwr_good = 1'b1;
  wire         pwr_ack;

  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [17:0] scan_in = 18'h0;
  wire  [17:0] scan_out;

  lawsonite_ldpc dut (
    .clk           (clk),
    .aclk          (aclk),
    .rst_n         (rst_n),
    .aresetn       (aresetn),
    .in_valid      (in_valid),
    .in_ready      (in_ready),
    .in_data       (in_data),
    .in_last       (in_last),
    .out_valid     (out_valid),
    .out_ready     (out_ready),
    .out_data      (out_data),
    .out_last      (out_last),
    .out_status    (out_status),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .irq           (irq),
    .pwr_req       (pwr_req),
    .pwr_good      (pwr_good),
    .pwr_ack       (pwr_ack),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // CLOCKS
  // Outputs are sampled on strobe, an eighth of a period before each clk rise, and inputs change
  // only after an edge. Simulators differ in whether a process resumed by an edge sees the values
  // before or after that edge, so no check reads a port right after an edge.
  real         period_ns = 6.666;
  logic        strobe = 1'b0;                // before every clk rise
  logic        astrobe = 1'b0;               // before every aclk rise
  longint      cycle = 0;                    // clk rises so far
  longint      acycle = 0;                   // aclk rises so far

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 6.666;
    end
    forever begin
      #(period_ns / 2.0 - period_ns / 8.0);
      strobe = 1'b1;
      astrobe = !aclk;
      #(period_ns / 8.0);
      strobe = 1'b0;
      astrobe = 1'b0;
      clk = 1'b1;
      aclk = !aclk;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  always @(posedge clk) cycle <= cycle + 1;
  always @(posedge aclk) acycle <= acycle + 1;

  // Every drive is a blocking assignment at a falling clk edge, where no design flop samples.
  task automatic aclk_tick();
    @(posedge aclk);
    @(negedge clk);
  endtask

  // A process woken by a sample must not drive before the edge that follows it.
  task automatic drive_point();
    if (strobe) @(negedge clk);
  endtask

  // RUN STATE
  logic [127:0] test_name = 128'h0;      // a vector, because some simulators cannot case on a string
  int          errors = 0;
  bit          checks_on = 1'b0;              // port rules armed once reset has acted
  bit          outputs_may_vanish = 1'b0;     // a flush or reset may take out_valid down
  bit          expect_off = 1'b0;             // pwr_ack must stay high
  int          in_gap_max = 0;
  bit          out_ready_random = 1'b0;
  int          out_ready_percent = 50;

  task automatic finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    // The calling process runs on after $finish in some simulators until it next waits.
    $finish;
    #(period_ns);
  endtask

  task automatic fail(input string message);
    errors++;
    $display("ERROR %0d ns cycle %0d: %s", $time, cycle, message);
    if (errors >= 25) begin
      $display("too many errors, stopping");
      finish_run();
    end
  endtask

  task automatic fatal(input string message);
    errors++;
    $display("ERROR %0d ns cycle %0d: %s", $time, cycle, message);
    finish_run();
  endtask

  // CASE STORE
  logic [51:0] llr_store    [0:CASES*FRAMES_MAX*BEATS_IN-1];
  logic [51:0] out_store    [0:CASES*FRAMES_MAX*BEATS_OUT-1];
  logic [7:0]  status_store [0:CASES*FRAMES_MAX-1];
  logic [51:0] llr_load     [0:(FRAMES_MAX+1)*BEATS_IN-1];
  logic [51:0] out_load     [0:(FRAMES_MAX+1)*BEATS_OUT-1];
  logic [7:0]  status_load  [0:FRAMES_MAX];
  int          case_frames  [0:CASES-1];

  function automatic string case_name(input int c);
    case (c)
      CONV:      return "conv";
      CLEAN:     return "clean";
      LOW:       return "low";
      NOISE_L10: return "noise_l10";
      NOISE_L1:  return "noise_l1";
      NOISE_L3:  return "noise_l3";
      default:   return "conv_l3";
    endcase
  endfunction

  function automatic int case_limit(input int c);
    case (c)
      NOISE_L1: return 1;
      NOISE_L3: return 3;
      CONV_L3:  return 3;
      default:  return 10;
    endcase
  endfunction

  function automatic logic [47:0] llr_beat(input int c, input int f, input int b);
    return llr_store[(c * FRAMES_MAX + f) * BEATS_IN + b][47:0];
  endfunction

  function automatic logic [47:0] out_beat(input int c, input int f, input int b);
    return out_store[(c * FRAMES_MAX + f) * BEATS_OUT + b][47:0];
  endfunction

  function automatic logic [4:0] frame_status(input int c, input int f);
    return status_store[c * FRAMES_MAX + f][4:0];
  endfunction

  function automatic bit file_exists(input string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      return 1'b0;
    end
    $fclose(fd);
    return 1'b1;
  endfunction

  // Unloaded words keep the marker in bits 51:48, which $readmemh clears on every word it loads.
  task automatic load_case(input int c);
    string stem;
    int    n;
    stem = {"tests/cases/", case_name(c)};
    if (!file_exists({stem, ".llr.hex"}) || !file_exists({stem, ".out.hex"}) || !file_exists({stem, ".status.hex"})) begin
      fatal($sformatf("case %s: files %s.{llr,out,status}.hex not found (run from the project root)", case_name(c), stem));
    end
    for (int i = 0; i < (FRAMES_MAX + 1) * BEATS_IN; i++) llr_load[i] = {4'hA, 48'h0};
    for (int i = 0; i < (FRAMES_MAX + 1) * BEATS_OUT; i++) out_load[i] = {4'hA, 48'h0};
    for (int i = 0; i <= FRAMES_MAX; i++) status_load[i] = 8'hFF;
    $readmemh({stem, ".llr.hex"}, llr_load);
    $readmemh({stem, ".out.hex"}, out_load);
    $readmemh({stem, ".status.hex"}, status_load);

    n = 0;
    while (n <= FRAMES_MAX && status_load[n] != 8'hFF) n++;
    if (n == 0) fatal($sformatf("case %s: no frames", case_name(c)));
    if (n > FRAMES_MAX) fatal($sformatf("case %s: more than %0d frames", case_name(c), FRAMES_MAX));
    for (int i = 0; i < n * BEATS_IN; i++) begin
      if (llr_load[i][51:48] != 4'h0) fatal($sformatf("case %s: %0d frames but only %0d input beats", case_name(c), n, i));
    end
    for (int i = 0; i < n * BEATS_OUT; i++) begin
      if (out_load[i][51:48] != 4'h0) fatal($sformatf("case %s: %0d frames but only %0d output beats", case_name(c), n, i));
    end
    if (llr_load[n * BEATS_IN][51:48] == 4'h0 || out_load[n * BEATS_OUT][51:48] == 4'h0) begin
      fatal($sformatf("case %s: beat files longer than %0d frames", case_name(c), n));
    end
    for (int f = 0; f < n; f++) begin
      if (status_load[f][7:5] != 3'b0 || status_load[f][3:0] > case_limit(c) ||
          (!status_load[f][4] && status_load[f][3:0] != case_limit(c))) begin
        fatal($sformatf("case %s frame %0d: status %02h does not fit limit %0d", case_name(c), f, status_load[f], case_limit(c)));
      end
    end

    for (int i = 0; i < n * BEATS_IN; i++) llr_store[c * FRAMES_MAX * BEATS_IN + i] = llr_load[i];
    for (int i = 0; i < n * BEATS_OUT; i++) out_store[c * FRAMES_MAX * BEATS_OUT + i] = out_load[i];
    for (int i = 0; i < n; i++) status_store[c * FRAMES_MAX + i] = status_load[i];
    case_frames[c] = n;
  endtask

  function automatic bit same_input(input int c1, input int f1, input int c2, input int f2);
    for (int b = 0; b < BEATS_IN; b++) begin
      if (llr_beat(c1, f1, b) != llr_beat(c2, f2, b)) return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic bit same_result(input int c1, input int f1, input int c2, input int f2);
    if (frame_status(c1, f1) != frame_status(c2, f2)) return 1'b0;
    for (int b = 0; b < BEATS_OUT; b++) begin
      if (out_beat(c1, f1, b) != out_beat(c2, f2, b)) return 1'b0;
    end
    return 1'b1;
  endfunction

  // A frame that converged within the limit gives the same result at any limit at least as high.
  function automatic bit settles_by(input int c, input int f, input int limit);
    logic [4:0] s;
    s = frame_status(c, f);
    return s[4] && (s[3:0] <= limit);
  endfunction

  // EXPECTED OUTPUT FRAMES
  int          queue_case      [0:QUEUE-1];
  int          queue_frame     [0:QUEUE-1];
  longint      queue_first     [0:QUEUE-1];   // cycle of the first out_valid
  int          queue_head = 0;
  int          queue_tail = 0;
  int          out_beat_index = 0;
  int          frames_out = 0;
  int          frames_counted = 0;            // frames the decoder handed to its output
  int          frames_started = 0;
  int          beats_out = 0;
  logic [4:0]  last_result = 5'h0;            // last frame handed to the serializer

  task automatic expect_frame(input int c, input int f);
    if (queue_tail >= QUEUE) fatal("expected-frame queue overflow");
    queue_case[queue_tail] = c;
    queue_frame[queue_tail] = f;
    queue_first[queue_tail] = -1;
    queue_tail++;
  endtask

  // A flushed frame leaves the queue without the rest of its beats.
  task automatic drop_expected_head();
    if (queue_head == queue_tail) fatal("no expected frame to drop");
    if (queue_first[queue_head] < 0) fail("the frame to be flushed was never offered on the output");
    last_result = frame_status(queue_case[queue_head], queue_frame[queue_head]);
    frames_counted++;
    queue_head++;
    out_beat_index = 0;
  endtask

  function automatic string frame_label(input int c, input int f);
    return $sformatf("%s frame %0d", case_name(c), f);
  endfunction

  task automatic score_beat();
    int          c;
    int          f;
    logic [47:0] data;
    logic [4:0]  status;
    if (queue_head == queue_tail) begin
      fail($sformatf("output beat with no frame expected: out_data=%012h out_last=%0b out_status=%02h",
                     out_data, out_last, out_status));
      return;
    end
    c = queue_case[queue_head];
    f = queue_frame[queue_head];
    data = out_beat(c, f, out_beat_index);
    status = frame_status(c, f);
    last_result = status;
    if (out_data !== data || out_status !== status || out_last !== (out_beat_index == BEATS_OUT - 1)) begin
      fail($sformatf("%s beat %0d: expected data %012h status %02h last %0b, seen data %012h status %02h last %0b",
                     frame_label(c, f), out_beat_index, data, status, out_beat_index == BEATS_OUT - 1,
                     out_data, out_status, out_last));
    end
    beats_out++;
    out_beat_index++;
    if (out_beat_index == BEATS_OUT) begin
      out_beat_index = 0;
      queue_head++;
      frames_out++;
      frames_counted++;
    end
  endtask

  // OUTPUT AND INPUT PORT RULES
  // rst_n may still meet a transfer on the first clk edge after it falls; from then on the decoder
  // is isolated. The reset held from time zero is given eight edges to act first. At power-up the
  // isolation is released one step before pwr_ack falls, so the data outputs are held to zero only
  // while pwr_ack stays high at the next sample as well.
  bit          out_held = 1'b0;
  logic [47:0] held_data;
  logic        held_last;
  logic [4:0]  held_status;
  longint      rst_fall_cycle = 0;
  int          port_transfers = 0;
  bit          ack_before = 1'b0;
  logic [52:0] data_before;

  always @(negedge rst_n) rst_fall_cycle = cycle;

  always @(posedge strobe) begin
    if (!rst_n && cycle > rst_fall_cycle && (rst_fall_cycle > 0 || cycle >= 8)) begin
      if (in_ready || out_valid) begin
        fail($sformatf("rst_n asserted since cycle %0d: in_ready=%0b out_valid=%0b, expected 0, 0",
                       rst_fall_cycle, in_ready, out_valid));
      end
    end
    // The sequencer takes the clock-aligned reset, so it is off by the third clk edge after rst_n falls.
    if (!rst_n && cycle > rst_fall_cycle + 3 && (rst_fall_cycle > 0 || cycle >= 8)) begin
      if (!pwr_ack) fail($sformatf("rst_n asserted since cycle %0d: pwr_ack low, expected high", rst_fall_cycle));
    end
    if (checks_on) begin
      if (pwr_ack && (in_ready || out_valid || out_last)) begin
        fail($sformatf("pwr_ack high with in_ready=%0b out_valid=%0b out_last=%0b", in_ready, out_valid, out_last));
      end
      if (ack_before && pwr_ack && data_before != 53'h0) begin
        fail($sformatf("decoder off but out_data=%012h out_status=%02h", data_before[52:5], data_before[4:0]));
      end
      if (expect_off && !pwr_ack) begin
        fail("pwr_ack low while the decoder must stay off");
      end
      if (out_held) begin
        if (!out_valid) begin
          if (!outputs_may_vanish) fail("out_valid fell before out_ready was seen");
        end else if (out_data != held_data || out_last != held_last || out_status != held_status) begin
          fail($sformatf("output changed while out_valid and not out_ready: data %012h -> %012h, last %0b -> %0b, status %02h -> %02h",
                         held_data, out_data, held_last, out_last, held_status, out_status));
        end
      end
      if (out_valid && queue_head < queue_tail && out_beat_index == 0 && queue_first[queue_head] < 0) begin
        queue_first[queue_head] = cycle;
        frames_started++;
      end
      if (out_valid && out_ready) begin
        score_beat();
      end
      if (in_valid && in_ready) begin
        port_transfers++;
      end
      out_held = out_valid && !out_ready;
      held_data = out_data;
      held_last = out_last;
      held_status = out_status;
    end
    ack_before = pwr_ack;
    data_before = {out_data, out_status};
  end

  // LENGTH-DROP HOLD
  // While hold_watch is set, in_ready is low on the four samples after the in_last of a short frame and high on the
  // fifth, and high within a frame from beat 1 to beat 180 and through a discard run. The bench counts the beats of
  // the frame in progress from its own transfers (hold_beats goes past 179 in a discard run).
  bit          hold_watch = 1'b0;
  int          hold_beats = 0;
  int          hold_left = 0;
  bit          hold_reopen = 1'b0;

  always @(posedge strobe) begin
    if (hold_watch) begin
      if (hold_left > 0) begin
        if (in_ready) fail($sformatf("in_ready high %0d cycles after the in_last of a short frame", 5 - hold_left));
        hold_left--;
        hold_reopen = (hold_left == 0);
      end else if (hold_reopen) begin
        if (!in_ready) fail("in_ready still low 5 cycles after the in_last of a short frame");
        hold_reopen = 1'b0;
      end
      if (hold_beats > 0 && !in_ready) fail($sformatf("in_ready low after beat %0d of a frame", hold_beats));
      if (in_valid && in_ready) begin
        if (in_last && hold_beats < BEATS_IN - 1) hold_left = 4;
        hold_beats = in_last ? 0 : hold_beats + 1;
      end
    end else begin
      hold_beats = 0;
      hold_left = 0;
      hold_reopen = 1'b0;
    end
  end

  // Random consumer back-pressure
  always @(negedge clk) begin
    if (out_ready_random) begin
      out_ready = $urandom_range(0, 99) < out_ready_percent;
    end
  end

  // INPUT STREAM
  // One source process drives the port; send_range posts a request to it and waits.
  longint      last_accept_cycle = 0;
  int          beats_in = 0;
  int          stream_case = 0;
  int          stream_frame = 0;
  int          stream_first = 0;
  int          stream_final = 0;
  int          stream_last = 0;
  int          stream_requests = 0;
  int          stream_served = 0;

  always begin
    int     gap;
    longint accepted;
    wait (stream_requests != stream_served);
    drive_point();
    for (int b = stream_first; b <= stream_final; b++) begin
      gap = in_gap_max > 0 ? $urandom_range(0, in_gap_max) : 0;
      if (gap > 0) begin
        in_valid = 1'b0;
        in_last = 1'b0;
        repeat (gap) @(negedge clk);
      end
      in_valid = 1'b1;
      in_data = llr_beat(stream_case, stream_frame, b % BEATS_IN);
      in_last = (b == stream_last);
      do @(posedge strobe); while (!(in_valid && in_ready));
      accepted = cycle;
      @(negedge clk);
      last_accept_cycle = accepted;
      beats_in++;
    end
    in_valid = 1'b0;
    in_last = 1'b0;
    stream_served++;
  end

  // Beats first..final of a frame, with in_last on beat last_at (-1: none). Beats past 179 repeat the frame.
  task automatic send_range(input int c, input int f, input int first, input int final_beat, input int last_at);
    int ticket;
    wait (stream_requests == stream_served);
    stream_case = c;
    stream_frame = f;
    stream_first = first;
    stream_final = final_beat;
    stream_last = last_at;
    stream_requests++;
    ticket = stream_requests;
    wait (stream_served == ticket);
  endtask

  task automatic send_frame(input int c, input int f);
    send_range(c, f, 0, BEATS_IN - 1, BEATS_IN - 1);
  endtask

  // Offer a beat and come back at once; in_valid stays high until some later send takes it.
  task automatic offer_beat(input int c, input int f, input int b);
    drive_point();
    in_valid = 1'b1;
    in_data = llr_beat(c, f, b);
    in_last = 1'b0;
  endtask

  // AXI4-LITE MASTER
  // One master process serves requests for a write, a read, or both issued in the same cycle. It
  // drives as soon as a request arrives, so a request made between edges meets the very next aclk edge.
  localparam int AXI_WRITE = 1;
  localparam int AXI_READ  = 2;
  localparam int AXI_BOTH  = 3;

  int          axi_kind = 0;
  logic [11:0] axi_write_address = 12'h0;
  logic [31:0] axi_write_data = 32'h0;
  logic [3:0]  axi_write_strobe = 4'hF;
  logic [11:0] axi_read_address = 12'h0;
  logic [31:0] axi_read_data = 32'h0;
  bit          write_active = 1'b0;
  bit          read_active = 1'b0;
  int          axi_requests = 0;
  int          axi_served = 0;
  longint      axi_ar_cycle = 0;
  longint      axi_w_cycle = 0;

  task automatic axi_wait(input string what, input longint limit_start);
    if (acycle - limit_start > 2000) fatal($sformatf("AXI %s: no handshake in 2000 aclk cycles", what));
  endtask

  task automatic master_write();
    bit     aw_done;
    bit     w_done;
    longint start;
    s_axi_awvalid = 1'b1;
    s_axi_awaddr = axi_write_address;
    s_axi_wvalid = 1'b1;
    s_axi_wdata = axi_write_data;
    s_axi_wstrb = axi_write_strobe;
    s_axi_bready = $urandom_range(0, 1);
    write_active = 1'b1;
    aw_done = 1'b0;
    w_done = 1'b0;
    start = acycle;
    while (!(aw_done && w_done)) begin
      @(posedge astrobe);
      axi_wait($sformatf("write %03h address/data", axi_write_address), start);
      if (!aw_done && s_axi_awready) aw_done = 1'b1;
      if (!w_done && s_axi_wready) w_done = 1'b1;
      axi_w_cycle = acycle;
      aclk_tick();
      if (aw_done) s_axi_awvalid = 1'b0;
      if (w_done) s_axi_wvalid = 1'b0;
    end
    if (!s_axi_bready) begin
      repeat ($urandom_range(0, 2)) aclk_tick();
      s_axi_bready = 1'b1;
    end
    start = acycle;
    do begin
      @(posedge astrobe);
      axi_wait($sformatf("write %03h response", axi_write_address), start);
    end while (!(s_axi_bvalid && s_axi_bready));
    if (s_axi_bresp != 2'b00) fail($sformatf("write %03h: bresp %0d, expected OKAY", axi_write_address, s_axi_bresp));
    aclk_tick();
    s_axi_bready = 1'b0;
    write_active = 1'b0;
  endtask

  task automatic master_read();
    longint start;
    s_axi_arvalid = 1'b1;
    s_axi_araddr = axi_read_address;
    s_axi_rready = $urandom_range(0, 1);
    read_active = 1'b1;
    start = acycle;
    do begin
      @(posedge astrobe);
      axi_wait($sformatf("read %03h address", axi_read_address), start);
    end while (!s_axi_arready);
    axi_ar_cycle = acycle;
    aclk_tick();
    s_axi_arvalid = 1'b0;
    if (!s_axi_rready) begin
      repeat ($urandom_range(0, 2)) aclk_tick();
      s_axi_rready = 1'b1;
    end
    start = acycle;
    do begin
      @(posedge astrobe);
      axi_wait($sformatf("read %03h data", axi_read_address), start);
    end while (!(s_axi_rvalid && s_axi_rready));
    axi_read_data = s_axi_rdata;
    if (s_axi_rresp != 2'b00) fail($sformatf("read %03h: rresp %0d, expected OKAY", axi_read_address, s_axi_rresp));
    aclk_tick();
    s_axi_rready = 1'b0;
    read_active = 1'b0;
  endtask

  always begin
    wait (axi_requests != axi_served);
    drive_point();
    fork
      if (axi_kind == AXI_WRITE || axi_kind == AXI_BOTH) master_write();
      if (axi_kind == AXI_READ || axi_kind == AXI_BOTH) master_read();
    join
    axi_served++;
  end

  task automatic axi_transfer(input int kind, input logic [11:0] write_address, input logic [31:0] write_data,
                              input logic [3:0] write_strobe, input logic [11:0] read_address, output logic [31:0] read_data);
    int ticket;
    wait (axi_requests == axi_served);
    axi_kind = kind;
    axi_write_address = write_address;
    axi_write_data = write_data;
    axi_write_strobe = write_strobe;
    axi_read_address = read_address;
    axi_requests++;
    ticket = axi_requests;
    wait (axi_served == ticket);
    read_data = axi_read_data;
    if (kind != AXI_READ && write_address[11:2] == REG_IRQ_ENABLE[11:2] && write_strobe[0]) note_irq_enable(write_data[5:0]);
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    axi_transfer(AXI_WRITE, address, data, 4'hF, 12'h0, unused);
  endtask

  task automatic axi_write_bytes(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe);
    logic [31:0] unused;
    axi_transfer(AXI_WRITE, address, data, strobe, 12'h0, unused);
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data);
    axi_transfer(AXI_READ, 12'h0, 32'h0, 4'h0, address, data);
  endtask

  task automatic expect_reg(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask, input string why);
    logic [31:0] value;
    axi_read(address, value);
    if ((value & mask) !== (expected & mask)) begin
      fail($sformatf("register %03h (%s): read %08h, expected %08h under mask %08h", address, why, value, expected, mask));
    end
  endtask

  // AXI SLAVE RULES
  bit          b_held = 1'b0;
  bit          r_held = 1'b0;
  logic [1:0]  held_bresp;
  logic [31:0] held_rdata;
  logic [1:0]  held_rresp;
  int          areset_edges = 0;

  int          released_edges = 0;

  always @(posedge astrobe) begin
    if (!aresetn) areset_edges++;
    released_edges = aresetn ? released_edges + 1 : 0;
    if (!aresetn && (checks_on || areset_edges >= 2)) begin
      if (s_axi_awready || s_axi_wready || s_axi_arready || s_axi_bvalid || s_axi_rvalid || irq) begin
        fail($sformatf("aresetn asserted but awready=%0b wready=%0b arready=%0b bvalid=%0b rvalid=%0b irq=%0b",
                       s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid, irq));
      end
    end
    // The channels open on the fifth aclk edge after aresetn rises: two synchronizer stages, two aligned stages
    // and the channel enable.
    if (checks_on && released_edges > 5) begin
      if (!write_active && !(s_axi_awready && s_axi_wready)) fail("awready or wready low with no write in progress");
      if (!read_active && !s_axi_arready) fail("arready low with no read in progress");
    end
    if (aresetn && checks_on) begin
      if (b_held && (!s_axi_bvalid || s_axi_bresp != held_bresp)) fail("bvalid fell or bresp changed before bready");
      if (r_held && (!s_axi_rvalid || s_axi_rdata != held_rdata || s_axi_rresp != held_rresp)) begin
        fail($sformatf("rvalid fell or rdata changed before rready: rdata %08h -> %08h", held_rdata, s_axi_rdata));
      end
    end
    b_held = aresetn && s_axi_bvalid && !s_axi_bready;
    r_held = aresetn && s_axi_rvalid && !s_axi_rready;
    held_bresp = s_axi_bresp;
    held_rdata = s_axi_rdata;
    held_rresp = s_axi_rresp;
  end

  // IRQ LINE
  // With no source enabled irq must stay low; a few aclk cycles are allowed after the mask changes.
  logic [5:0]  irq_enable = 6'h0;
  longint      irq_enable_cycle = 0;

  task automatic note_irq_enable(input logic [5:0] value);
    irq_enable = value;
    irq_enable_cycle = acycle;
  endtask

  always @(posedge astrobe) begin
    if (checks_on && aresetn && irq_enable == 6'h0 && acycle > irq_enable_cycle + 4 && irq) begin
      fail("irq high with IRQ_ENABLE zero");
    end
  end

  // irq is a flop on IRQ_STATUS & IRQ_ENABLE, so in the aclk cycle in which a read of IRQ_STATUS first shows
  // rvalid, irq is the OR of the data read (the register as it stood before rdata was loaded) under the mask.
  // Only reads with no write in progress and the bench's copy of the mask settled are judged.
  bit          rvalid_before = 1'b0;

  always @(posedge astrobe) begin
    if (checks_on && aresetn && released_edges > 6 && s_axi_rvalid && !rvalid_before && read_active && !write_active &&
        axi_read_address[11:2] == REG_IRQ_STATUS[11:2] && acycle > irq_enable_cycle + 2) begin
      if (irq !== |(s_axi_rdata[5:0] & irq_enable)) begin
        fail($sformatf("irq is %0b in the cycle that IRQ_STATUS reads %02h under IRQ_ENABLE %02h", irq, s_axi_rdata[5:0], irq_enable));
      end
    end
    rvalid_before = s_axi_rvalid;
  end

  // While irq_hold is set, irq must stay at irq_hold_level on every aclk cycle.
  bit          irq_hold = 1'b0;
  bit          irq_hold_level = 1'b0;
  string       irq_hold_why = "";

  always @(posedge astrobe) begin
    if (checks_on && irq_hold && irq !== irq_hold_level) begin
      fail($sformatf("irq is %0b, expected to stay %0b (%s)", irq, irq_hold_level, irq_hold_why));
    end
  end

  task automatic hold_irq(input bit level, input string why);
    irq_hold_level = level;
    irq_hold_why = why;
    irq_hold = 1'b1;
  endtask

  task automatic release_irq();
    irq_hold = 1'b0;
  endtask

  // Read IRQ_STATUS and check that irq follows it under the mask.
  task automatic check_irq(input logic [5:0] expected, input logic [5:0] mask, input string why);
    logic [31:0] value;
    bit          line;
    axi_read(REG_IRQ_STATUS, value);
    repeat (4) aclk_tick();
    @(posedge astrobe);
    line = irq;
    if (value[31:6] != 0 || (value[5:0] & mask) != (expected & mask)) begin
      fail($sformatf("IRQ_STATUS (%s): read %08h, expected %02h under mask %02h", why, value, expected, mask));
    end
    if (line != |(value[5:0] & irq_enable)) begin
      fail($sformatf("irq is %0b but IRQ_STATUS %02h and IRQ_ENABLE %02h", line, value[5:0], irq_enable));
    end
    @(negedge clk);
  endtask

  // POWER AND RESET
  int          frames_base = 0;                // FRAMES since the last aresetn
  int          length_drops = 0;
  int          power_drops = 0;
  int          limit_now = LIMIT_RESET;
  bit          timeout_seen = 1'b0;

  task automatic wait_ack(input bit level, input int limit, input string why, output int waited);
    waited = 0;
    while (1) begin
      @(posedge strobe);
      if (pwr_ack == level) break;
      waited++;
      if (waited > limit) fatal($sformatf("pwr_ack did not go %0b within %0d cycles (%s)", level, limit, why));
    end
    @(negedge clk);
  endtask

  // in_ready opens without waiting for in_valid, so its first rise can be timed on an idle port.
  task automatic wait_port_open(input int limit, input string why);
    int waited;
    waited = 0;
    while (1) begin
      @(posedge strobe);
      if (in_ready) break;
      waited++;
      if (waited > limit) begin
        fail($sformatf("in_ready not high within %0d cycles (%s)", limit, why));
        break;
      end
    end
    $display("%s: in_ready after %0d cycles", why, waited);
    @(negedge clk);
  endtask

  // Both resets from time zero, released together between clock edges, then power-up.
  task automatic reset_and_power_up();
    rst_n = 1'b0;
    aresetn = 1'b0;
    repeat (8) aclk_tick();
    @(posedge strobe);
    if (!pwr_ack) fail("pwr_ack low in reset: the sequencer must reset into off");
    @(negedge clk);
    rst_n = 1'b1;
    aresetn = 1'b1;
    checks_on = 1'b1;
    if (!pwr_req && pwr_good) wait_port_open(36, "power-up after reset with pwr_req low");
    repeat (4) aclk_tick();
  endtask

  task automatic power_down(input int limit, input string why);
    int waited;
    @(negedge clk);
    pwr_req = 1'b1;
    wait_ack(1'b1, limit, why, waited);
    $display("power-down (%s): pwr_ack after %0d cycles", why, waited);
  endtask

  task automatic power_up(input string why);
    int waited;
    @(negedge clk);
    pwr_req = 1'b0;
    wait_ack(1'b0, 200, why, waited);
    $display("power-up (%s): pwr_ack low after %0d cycles", why, waited);
    if (waited > 28) fail($sformatf("pwr_ack fell %0d cycles after pwr_req, later than 28 (%s)", waited, why));
    repeat (4) aclk_tick();
  endtask

  task automatic write_limit(input int limit);
    axi_write(REG_CONTROL, limit);
    limit_now = limit;
    expect_reg(REG_CONTROL, limit, 32'hFFFF_FFFF, "limit written");
  endtask

  // STATUS while nothing is decoding
  task automatic wait_idle(input int limit);
    logic [31:0] value;
    longint      start;
    start = cycle;
    while (1) begin
      axi_read(REG_STATUS, value);
      if (value[ST_ON] && !value[ST_BUSY]) break;
      if (cycle - start > limit) fatal($sformatf("decoder not idle within %0d cycles: STATUS %08h", limit, value));
    end
  endtask

  task automatic wait_outputs(input int limit, input string why);
    longint start;
    start = cycle;
    while (queue_head != queue_tail) begin
      @(negedge clk);
      if (cycle - start > limit) begin
        fatal($sformatf("%s: %0d expected frames not seen within %0d cycles (next %s, beat %0d)", why,
                        queue_tail - queue_head, limit, frame_label(queue_case[queue_head], queue_frame[queue_head]), out_beat_index));
      end
    end
  endtask

  // UNCORRECTED from the reference status of each expected frame, counted from the queue index of
  // the last aresetn
  int          uncorrected_from = 0;

  function automatic int uncorrected_model(input int end_index);
    int         count;
    logic [4:0] status;
    count = 0;
    for (int i = uncorrected_from; i < end_index; i++) begin
      status = frame_status(queue_case[i], queue_frame[i]);
      if (!status[4]) count++;
    end
    return count > 32'hFFFF ? 32'hFFFF : count;
  endfunction

  // Counters against the bench's own count
  task automatic check_counters(input string why);
    expect_reg(REG_FRAMES, frames_counted - frames_base, 32'hFFFF_FFFF, {why, ": FRAMES"});
    expect_reg(REG_DROPS, {power_drops[15:0], length_drops[15:0]}, 32'hFFFF_FFFF, {why, ": DROPS"});
    expect_reg(REG_UNCORRECTED, uncorrected_model(queue_head), 32'hFFFF_FFFF, {why, ": UNCORRECTED"});
  endtask

  // STATUS from the bench's own account: bits 0 to 2 live, the rest held in the register file
  bit          bist_done_flag = 1'b0;
  bit          bist_fail_flag = 1'b0;
  bit          bist_refused_flag = 1'b0;

  function automatic logic [31:0] status_expected(input bit on, input bit busy);
    logic [31:0] value;
    value = 32'h0;
    value[ST_ON] = on;
    value[ST_BUSY] = busy;
    value[ST_BIST_DONE] = bist_done_flag;
    value[ST_BIST_FAIL] = bist_fail_flag;
    value[ST_REFUSED] = bist_refused_flag;
    value[ST_TIMEOUT] = timeout_seen;
    value[ST_CONVERGED] = last_result[4];
    value[11:8] = last_result[3:0];
    return value;
  endfunction

  task automatic check_idle_status(input string why);
    expect_reg(REG_STATUS, status_expected(1'b1, 1'b0), 32'hFFFF_FFFF, why);
  endtask

  task automatic check_off_status(input string why);
    expect_reg(REG_STATUS, status_expected(1'b0, 1'b0), 32'hFFFF_FFFF, why);
  endtask

  // Reset values and access rules of every register
  task automatic check_reset_values(input string why);
    expect_reg(REG_CAPABILITY, CAPABILITY_VALUE, 32'hFFFF_FFFF, {why, ": CAPABILITY"});
    expect_reg(REG_CONTROL, LIMIT_RESET, 32'hFFFF_FFFF, {why, ": CONTROL"});
    expect_reg(REG_FRAMES, 0, 32'hFFFF_FFFF, {why, ": FRAMES"});
    expect_reg(REG_DROPS, 0, 32'hFFFF_FFFF, {why, ": DROPS"});
    expect_reg(REG_UNCORRECTED, 0, 32'hFFFF_FFFF, {why, ": UNCORRECTED"});
    expect_reg(REG_PD_TIMEOUT, TIMEOUT_RESET, 32'hFFFF_FFFF, {why, ": PD_TIMEOUT"});
    expect_reg(REG_IRQ_STATUS, 0, 32'hFFFF_FFFF, {why, ": IRQ_STATUS"});
    expect_reg(REG_IRQ_ENABLE, 0, 32'hFFFF_FFFF, {why, ": IRQ_ENABLE"});
    limit_now = LIMIT_RESET;
    timeout_seen = 1'b0;
  endtask

  task automatic check_register_access();
    axi_write(REG_CONTROL, 32'hFFFF_FFF3);
    expect_reg(REG_CONTROL, 32'h3, 32'hFFFF_FFFF, "CONTROL keeps only the limit");
    axi_write(REG_CONTROL, 32'h0000_010A);
    expect_reg(REG_CONTROL, 32'hA, 32'hFFFF_FFFF, "CONTROL bit 8 is not implemented");
    axi_write(REG_PD_TIMEOUT, 32'hABCD_1234);
    expect_reg(REG_PD_TIMEOUT, 32'h0000_1234, 32'hFFFF_FFFF, "PD_TIMEOUT keeps 16 bits");
    axi_write(REG_IRQ_ENABLE, 32'hFFFF_FFC0);
    expect_reg(REG_IRQ_ENABLE, 32'h0, 32'hFFFF_FFFF, "IRQ_ENABLE keeps 6 bits");
    axi_write(REG_IRQ_ENABLE, 32'h0000_0015);
    expect_reg(REG_IRQ_ENABLE, 32'h15, 32'hFFFF_FFFF, "IRQ_ENABLE written");
    axi_write(REG_IRQ_ENABLE, 32'hFFFF_FFEA);
    expect_reg(REG_IRQ_ENABLE, 32'h2A, 32'hFFFF_FFFF, "IRQ_ENABLE written with bit 5");
    axi_write(REG_IRQ_ENABLE, 32'h0);
    axi_write(REG_CAPABILITY, 32'h1234_5678);
    axi_write(REG_FRAMES, 32'h0000_0055);
    axi_write(REG_DROPS, 32'h0055_0055);
    axi_write(REG_STATUS, 32'hFFFF_FFFF);
    axi_write(REG_IRQ_STATUS, 32'hFFFF_FFFF);
    axi_write(REG_UNCORRECTED, 32'h0055_0055);
    axi_write(12'h028, 32'hFFFF_FFFF);
    axi_write(12'hFFC, 32'hFFFF_FFFF);
    expect_reg(REG_CAPABILITY, CAPABILITY_VALUE, 32'hFFFF_FFFF, "CAPABILITY is read-only");
    expect_reg(REG_FRAMES, frames_counted - frames_base, 32'hFFFF_FFFF, "FRAMES is read-only");
    expect_reg(REG_DROPS, {power_drops[15:0], length_drops[15:0]}, 32'hFFFF_FFFF, "DROPS is read-only");
    expect_reg(REG_STATUS, 32'h1, 32'hFFFF_FFFF, "STATUS is read-only");
    expect_reg(REG_IRQ_STATUS, 32'h0, 32'hFFFF_FFFF, "IRQ_STATUS clear with nothing pending");
    expect_reg(REG_UNCORRECTED, uncorrected_model(queue_head), 32'hFFFF_FFFF, "UNCORRECTED is read-only");
    expect_reg(12'h028, 32'h0, 32'hFFFF_FFFF, "unmapped address");
    expect_reg(REG_BIST_CTRL, 32'h0, 32'hFFFF_FFFF, "BIST_CTRL reads 0");
    axi_write(12'h017, 32'h0000_0321);
    expect_reg(12'h016, 32'h0000_0321, 32'hFFFF_FFFF, "address bits 1:0 are ignored");
    axi_write_bytes(REG_PD_TIMEOUT, 32'hFFFF_5A5A, 4'b0010);
    expect_reg(REG_PD_TIMEOUT, 32'h0000_5A21, 32'hFFFF_FFFF, "PD_TIMEOUT written through byte 1 only");
    axi_write_bytes(REG_CONTROL, 32'h0000_0007, 4'b1110);
    expect_reg(REG_CONTROL, 32'hA, 32'hFFFF_FFFF, "CONTROL unchanged with wstrb[0] low");
    expect_reg(12'hFFC, 32'h0, 32'hFFFF_FFFF, "unmapped address");
    expect_reg(12'h800, 32'h0, 32'hFFFF_FFFF, "unmapped address");
    expect_reg(REG_CONTROL, 32'hA, 32'hFFFF_FFFF, "CONTROL after writes elsewhere");
    expect_reg(REG_PD_TIMEOUT, 32'h0000_5A21, 32'hFFFF_FFFF, "PD_TIMEOUT after writes elsewhere");
    axi_write(REG_PD_TIMEOUT, TIMEOUT_RESET);
    expect_reg(REG_IRQ_ENABLE, 32'h0, 32'hFFFF_FFFF, "IRQ_ENABLE after writes elsewhere");
    limit_now = 10;
  endtask

  // Write and read of one address issued in the same aclk cycle: a read whose handshake is on or
  // before the write's later handshake returns the old value, a later one the new.
  task automatic write_read_same_cycle(input logic [11:0] address, input logic [31:0] old_value, input logic [31:0] new_value);
    logic [31:0] value;
    axi_transfer(AXI_BOTH, address, new_value, 4'hF, address, value);
    if (axi_ar_cycle <= axi_w_cycle && value !== old_value) begin
      fail($sformatf("read of %03h handshaken on aclk edge %0d, the write's on %0d, returned %08h, expected the old %08h",
                     address, axi_ar_cycle, axi_w_cycle, value, old_value));
    end
    if (axi_ar_cycle > axi_w_cycle && value !== new_value) begin
      fail($sformatf("read of %03h handshaken on aclk edge %0d, after the write's on %0d, returned %08h, expected the new %08h",
                     address, axi_ar_cycle, axi_w_cycle, value, new_value));
    end
    $display("write and read of %03h issued together: handshakes on aclk edges %0d (write) and %0d (read)", address, axi_w_cycle, axi_ar_cycle);
  endtask

  // CASE SELECTION
  // Noise frame for the iteration figure: no convergence at 10 or at 1, same input for both limits.
  function automatic int measure_frame();
    for (int f = 0; f < case_frames[NOISE_L10] && f < case_frames[NOISE_L1]; f++) begin
      if (frame_status(NOISE_L10, f) == 5'h0A && frame_status(NOISE_L1, f) == 5'h01 && same_input(NOISE_L10, f, NOISE_L1, f)) begin
        return f;
      end
    end
    return -1;
  endfunction

  // Noise frame whose results differ at limits 3 and 10
  function automatic int limit_frame();
    for (int f = 0; f < case_frames[NOISE_L10] && f < case_frames[NOISE_L3]; f++) begin
      if (same_input(NOISE_L10, f, NOISE_L3, f) && !same_result(NOISE_L10, f, NOISE_L3, f)) return f;
    end
    return -1;
  endfunction

  // Short frame that decodes the same at limit 3 and above
  function automatic int quick_frame(input int c, input int n);
    int found;
    found = 0;
    for (int f = 0; f < case_frames[c]; f++) begin
      if (settles_by(c, f, 3)) begin
        if (found == n) return f;
        found++;
      end
    end
    return -1;
  endfunction

  function automatic int decode_cycles(input int limit);
    return 400 + 800 * limit;
  endfunction

  // RUN: WORKLOAD
  bit          traffic_stop = 1'b0;
  bit          traffic_done = 1'b0;
  int          traffic_rounds = 0;

  task automatic register_traffic();
    logic [31:0] value;
    int          lower;
    int          upper;
    while (!traffic_stop) begin
      axi_read(REG_STATUS, value);
      if (value[31:12] != 0 || !value[ST_ON] || value[ST_BIST_RUN] || value[ST_BIST_DONE] || value[ST_BIST_FAIL] ||
          value[ST_REFUSED] || value[ST_TIMEOUT]) begin
        fail($sformatf("STATUS under load: %08h (on, no BIST, no timeout expected)", value));
      end
      lower = frames_counted - frames_base;
      axi_read(REG_FRAMES, value);
      upper = frames_started + 1 - frames_base;
      if (int'(value) < lower || int'(value) > upper) begin
        fail($sformatf("FRAMES under load: %0d, expected %0d to %0d", value, lower, upper));
      end
      expect_reg(REG_DROPS, 32'h0, 32'hFFFF_FFFF, "DROPS under load");
      axi_write(REG_CONTROL, limit_now);
      expect_reg(REG_CONTROL, limit_now, 32'hFFFF_FFFF, "CONTROL under load");
      axi_read(REG_IRQ_STATUS, value);
      // The noise frames of the iteration figure failed to converge, so the uncorrected bit stays set under load.
      if (value[31:6] != 0 || value[4:1] != 0 || !value[IRQ_UNCORRECTED]) fail($sformatf("IRQ_STATUS under load: %08h", value));
      repeat ($urandom_range(0, 3)) aclk_tick();
      traffic_rounds++;
    end
    traffic_done = 1'b1;
  endtask

  task automatic measure_latency(input int c, input int f, output int latency);
    int slot;
    wait_idle(decode_cycles(10));
    slot = queue_tail;
    expect_frame(c, f);
    send_frame(c, f);
    wait_outputs(decode_cycles(case_limit(c)), {"latency frame ", frame_label(c, f)});
    latency = int'(queue_first[slot] - last_accept_cycle);
    $display("latency %s at limit %0d: %0d cycles from the last input beat to the first output beat",
             frame_label(c, f), limit_now, latency);
  endtask

  task automatic run_workload();
    logic [31:0] value;
    int          units;
    int          frame;
    int          latency_10;
    int          latency_1;
    int          iteration;
    int          count;
    longint      start;

    reset_and_power_up();
    check_reset_values("after reset");
    axi_read(REG_CAPABILITY, value);
    units = value[3:0];
    $display("FIGURE check_units %0d", units);
    if (units < 1 || units > 3) fail($sformatf("CAPABILITY reports %0d check units", units));

    // one iteration from the ports
    frame = measure_frame();
    if (frame < 0) fatal("no noise frame fails to converge at limits 10 and 1 with the same input");
    write_limit(10);
    measure_latency(NOISE_L10, frame, latency_10);
    write_limit(1);
    measure_latency(NOISE_L1, frame, latency_1);
    iteration = (latency_10 - latency_1 + 8) / 9;
    $display("FIGURE iteration_cycles %0d", iteration);
    if (latency_1 <= 0 || iteration <= 0) fail("latencies do not grow with the iteration limit");
    if (units > 0 && iteration > 2160 / units + 60) begin
      fail($sformatf("an iteration takes %0d cycles, over the budget of %0d", iteration, 2160 / units + 60));
    end

    // sustained stream with register traffic
    write_limit(10);
    wait_idle(decode_cycles(10));
    count = case_frames[LOW] < 4 ? 4 : case_frames[LOW];
    $display("FIGURE workload_start_ns %0d", $time);
    start = cycle;
    traffic_stop = 1'b0;
    fork
      register_traffic();
    join_none
    for (int i = 0; i < count; i++) begin
      expect_frame(LOW, i % case_frames[LOW]);
      send_frame(LOW, i % case_frames[LOW]);
    end
    wait_outputs(count * decode_cycles(10), "low-SNR stream");
    $display("FIGURE workload_end_ns %0d", $time);
    $display("FIGURE cycles %0d", cycle - start);
    $display("sustained stream: %0d frames in %0d cycles, %0d register rounds", count, cycle - start, traffic_rounds);
    traffic_stop = 1'b1;
    wait (traffic_done);
    if (traffic_rounds < count) fail("register traffic did not keep up with the stream");
    wait_idle(1000);
    check_counters("after the workload");
    check_idle_status("after the workload");
  endtask

  // RUN: CONVERGE
  task automatic run_converge();
    reset_and_power_up();
    check_reset_values("after reset");
    check_register_access();
    write_limit(10);
    axi_write(REG_IRQ_ENABLE, 32'h1);

    in_gap_max = 2;
    out_ready_percent = 70;
    out_ready_random = 1'b1;
    for (int f = 0; f < case_frames[CONV]; f++) begin
      expect_frame(CONV, f);
      send_frame(CONV, f);
    end
    for (int f = 0; f < case_frames[CLEAN]; f++) begin
      expect_frame(CLEAN, f);
      send_frame(CLEAN, f);
    end
    wait_outputs((case_frames[CONV] + case_frames[CLEAN]) * decode_cycles(10), "converging frames at limit 10");
    out_ready_random = 1'b0;
    out_ready = 1'b1;
    wait_idle(1000);
    check_counters("after conv and clean");
    check_idle_status("after conv and clean");
    check_irq(6'h01, 6'h3F, "frame done pending");
    axi_write(REG_IRQ_STATUS, 32'h1);
    check_irq(6'h00, 6'h3F, "frame done cleared");

    write_limit(3);
    for (int f = 0; f < case_frames[CONV_L3]; f++) begin
      expect_frame(CONV_L3, f);
      send_frame(CONV_L3, f);
    end
    wait_outputs(case_frames[CONV_L3] * decode_cycles(3), "converging frames at limit 3");
    wait_idle(1000);
    check_counters("after conv_l3");
    check_idle_status("after conv_l3");
    check_irq(6'h21, 6'h3F, "frame done pending again, and conv_l3's frame 4 uncorrected");
    axi_write(REG_IRQ_ENABLE, 32'h0);
  endtask

  // RUN: BACKPRESSURE
  task automatic run_backpressure();
    int list_case [0:7];
    int list_frame [0:7];
    int count;
    int f;
    reset_and_power_up();
    check_reset_values("after reset");
    write_limit(10);

    count = 0;
    for (int i = 0; i < 4; i++) begin
      f = quick_frame(CLEAN, i % case_frames[CLEAN]);
      if (f >= 0) begin
        list_case[count] = CLEAN;
        list_frame[count] = f;
        count++;
      end
      f = quick_frame(CONV, i);
      if (f < 0) f = quick_frame(CONV, 0);
      if (f >= 0) begin
        list_case[count] = CONV;
        list_frame[count] = f;
        count++;
      end
    end
    if (count < 4) fatal("fewer than four short frames in the clean and conv cases");

    for (int i = 0; i < count; i++) expect_frame(list_case[i], list_frame[i]);
    fork
      for (int i = 0; i < count; i++) send_frame(list_case[i], list_frame[i]);
    join_none

    // hold the consumer off in the middle of the first frame
    wait (beats_out >= 7);
    @(negedge clk);
    out_ready = 1'b0;
    repeat (2000) @(negedge clk);
    $display("consumer stalled 2000 cycles from output beat 7; %0d input beats taken meanwhile", beats_in);
    out_ready = 1'b1;

    // then random back-pressure for the rest
    out_ready_percent = 30;
    out_ready_random = 1'b1;
    wait_outputs(count * decode_cycles(10) * 2, "frames after the stall");
    out_ready_random = 1'b0;
    out_ready = 1'b1;
    wait_idle(1000);
    check_counters("after back-pressure");
  endtask

  // RUN: RESETS
  task automatic after_aresetn();
    note_irq_enable(6'h0);
    frames_base = frames_counted;
    uncorrected_from = queue_head;
    length_drops = 0;
    power_drops = 0;
    last_result = 5'h0;
    timeout_seen = 1'b0;
    bist_done_flag = 1'b0;
    bist_refused_flag = 1'b0;
    limit_now = LIMIT_RESET;
  endtask

  task automatic run_resets();
    logic [31:0] value;
    int          frame;
    int          quick;
    int          taken;
    longint      release_cycle;
    reset_and_power_up();
    check_reset_values("after reset");
    frame = limit_frame();
    quick = quick_frame(CONV, 0);
    if (frame < 0) fatal("no noise frame decodes differently at limits 3 and 10");
    if (quick < 0) fatal("no conv frame settles within 3 iterations");

    // rst_n alone: frame A decoding at limit 3, frame B half received, the limit set to 10 in reset
    write_limit(3);
    send_frame(NOISE_L3, frame);
    send_range(CONV, quick, 0, 89, -1);
    fork
      send_range(CONV, quick, 90, 179, 179);
    join_none
    repeat (3) @(negedge clk);
    #(period_ns * 0.3);
    outputs_may_vanish = 1'b1;
    rst_n = 1'b0;
    axi_write(REG_CONTROL, 10);
    limit_now = 10;
    repeat (10) @(negedge clk);
    rst_n = 1'b1;
    release_cycle = cycle;
    taken = beats_in;

    // Both A and B are lost without a count. The sequencer resets into off, so the register read in
    // the first cycle after release sees the decoder off, and the beat held on the port waits until
    // power-up. It then starts a frame that ends at B's in_last after 87 beats or so, a length drop.
    axi_read(REG_STATUS, value);
    if (value !== status_expected(1'b0, 1'b0)) begin
      fail($sformatf("STATUS %08h in the first cycle after rst_n, expected %08h (decoder off)", value, status_expected(1'b0, 1'b0)));
    end
    wait (beats_in > taken);
    $display("first beat after rst_n taken %0d cycles after release", last_accept_cycle - release_cycle + 1);
    if (last_accept_cycle - release_cycle + 1 > 36) fail("the beat held after rst_n was taken later than 36 cycles after release");
    outputs_may_vanish = 1'b0;
    expect_reg(REG_CONTROL, 10, 32'hFFFF_FFFF, "CONTROL survives rst_n");
    length_drops++;
    wait (stream_requests == stream_served);
    expect_frame(CONV, quick);
    send_frame(CONV, quick);
    wait_outputs(decode_cycles(10), "first frame after rst_n");
    wait_idle(1000);
    check_counters("after rst_n");
    check_idle_status("after rst_n");

    // aresetn alone: frame D decoding at limit 3, frame E streaming across the reset
    write_limit(3);
    expect_frame(NOISE_L3, frame);
    send_frame(NOISE_L3, frame);
    expect_frame(NOISE_L10, frame);
    send_range(NOISE_L10, frame, 0, 89, -1);
    fork
      send_range(NOISE_L10, frame, 90, 179, 179);
    join_none
    #(period_ns * 0.8);
    aresetn = 1'b0;
    after_aresetn();
    repeat (6) aclk_tick();
    @(negedge clk);
    aresetn = 1'b1;

    // After aresetn every register reads its reset value while the decoder runs on. An access held
    // from the first aclk cycle after release: a read of CONTROL and a write of PD_TIMEOUT together.
    axi_transfer(AXI_BOTH, REG_PD_TIMEOUT, 32'h0777, 4'hF, REG_CONTROL, value);
    if (value !== LIMIT_RESET) fail($sformatf("CONTROL read %08h in the first cycle after aresetn, expected reset value %0d", value, LIMIT_RESET));
    expect_reg(REG_PD_TIMEOUT, 32'h0777, 32'hFFFF_FFFF, "PD_TIMEOUT written in the first cycle after aresetn");
    expect_reg(REG_FRAMES, 0, 32'hFFFF_FFFF, "FRAMES after aresetn");
    expect_reg(REG_DROPS, 0, 32'hFFFF_FFFF, "DROPS after aresetn");
    expect_reg(REG_IRQ_ENABLE, 0, 32'hFFFF_FFFF, "IRQ_ENABLE after aresetn");
    expect_reg(REG_IRQ_STATUS, 0, 32'hFFFF_FFFF, "IRQ_STATUS after aresetn");
    expect_reg(REG_STATUS, 32'h3, 32'hFFFF_FFFF, "STATUS after aresetn: reset values, decoder on and busy");
    axi_write(REG_PD_TIMEOUT, TIMEOUT_RESET);

    // D keeps the limit latched at its start, E starts after the reset at the reset limit
    wait_outputs(decode_cycles(3) + decode_cycles(10), "frames across aresetn");
    wait_idle(1000);
    check_counters("after aresetn");
    check_idle_status("after aresetn");

    // write and read of CONTROL in one cycle
    write_read_same_cycle(REG_CONTROL, 32'd10, 32'd3);
    expect_reg(REG_CONTROL, 32'd3, 32'hFFFF_FFFF, "CONTROL after the same-cycle write");
    limit_now = 3;
  endtask

  // RUN: POWER
  // After an aborted power-up pwr_ack must stay high until a fresh power-up has held the domain reset for
  // its 16 cycles and taken two more steps, so for at least 18 cycles once pwr_good is back.
  localparam int RESTART_CYCLES = 18;

  // pwr_req falls, then pwr_good falls drop_at cycles later, inside the domain-reset hold. A dip lasts
  // the minimum of three cycles, short enough to end before the power-up would have finished.
  task automatic abort_power_up(input int drop_at, input bit dip, input string why);
    int waited;
    @(negedge clk);
    pwr_req = 1'b0;
    repeat (drop_at) @(negedge clk);
    pwr_good = 1'b0;
    expect_off = 1'b1;
    if (dip) begin
      repeat (3) @(negedge clk);
    end else begin
      repeat (100) @(negedge clk);
      check_off_status({why, ": supply still low"});
      check_irq(6'h00, 6'h3F, {why, ": nothing reported"});
      check_counters({why, ": supply still low"});
    end

    pwr_good = 1'b1;
    expect_off = 1'b0;
    wait_ack(1'b0, 200, why, waited);
    $display("power-up aborted (%s): pwr_ack low %0d cycles after pwr_good returned", why, waited);
    if (waited < RESTART_CYCLES) begin
      fail($sformatf("pwr_ack fell %0d cycles after pwr_good returned, sooner than a full power-up of %0d (%s)",
                     waited, RESTART_CYCLES, why));
    end
    if (waited > 28) fail($sformatf("pwr_ack fell %0d cycles after pwr_good returned, later than 28 (%s)", waited, why));
    repeat (4) aclk_tick();
    check_idle_status({why, ": after power-up"});
    check_irq(6'h00, 6'h3F, {why, ": nothing reported"});
    check_counters({why, ": after power-up"});
  endtask

  task automatic run_power();
    int     noise;
    int     first;
    int     second;
    int     third;
    int     waited;
    int     taken;
    int     drop_at;

    // power-up straight out of reset with pwr_req low
    pwr_req = 1'b0;
    pwr_good = 1'b1;
    reset_and_power_up();
    check_reset_values("after reset");
    noise = limit_frame();
    if (noise < 0) noise = 0;
    first = quick_frame(CLEAN, 0);
    second = quick_frame(CLEAN, 1);
    third = quick_frame(CONV, 0);
    if (first < 0 || third < 0) fatal("no clean or conv frame settles within 3 iterations");
    if (second < 0) second = first;
    write_limit(3);
    expect_frame(CLEAN, first);
    send_frame(CLEAN, first);
    wait_outputs(decode_cycles(3), "first frame after power-on");

    // power-down with one frame decoding and one complete frame waiting: the first is sent, the
    // second dropped
    wait_idle(1000);
    expect_frame(NOISE_L3, noise);
    send_frame(NOISE_L3, noise);
    send_frame(CLEAN, second);
    repeat (20) @(negedge clk);
    power_down(decode_cycles(3) + 200, "frame decoding, frame waiting");
    power_drops++;
    if (queue_head != queue_tail) fail("power-down ended before the frame in decoding was sent");
    check_off_status("while off");
    check_counters("after power-down with a waiting frame");

    // rst_n pulsed while off: the sequencer stays off
    expect_off = 1'b1;
    #(period_ns * 0.45);
    rst_n = 1'b0;
    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    repeat (300) @(negedge clk);
    check_off_status("while off after rst_n");
    check_counters("after rst_n while off");

    // supply lost early and late in the reset hold of a power-up, briefly and for longer: the
    // power-up stops unreported, and a later one decodes
    axi_write(REG_IRQ_STATUS, IRQ_ALL);
    for (int point = 0; point < 2; point++) begin
      for (int dip = 0; dip < 2; dip++) begin
        drop_at = point == 0 ? 3 : 12;
        abort_power_up(drop_at, dip, $sformatf("pwr_good %0s %0d cycles into power-up", dip ? "dipped" : "lost", drop_at));
        expect_frame(CLEAN, first);
        send_frame(CLEAN, first);
        wait_outputs(decode_cycles(3), "frame after an aborted power-up");
        wait_idle(1000);
        check_idle_status("frame after an aborted power-up");
        axi_write(REG_IRQ_STATUS, IRQ_ALL);
        power_down(1000, "idle after an aborted power-up");
      end
    end
    expect_off = 1'b1;

    // beat 0 of a frame held on the port through power-up: it must be taken once and decoded
    offer_beat(CONV, third, 0);
    repeat (50) @(negedge clk);
    expect_off = 1'b0;
    expect_frame(CONV, third);
    fork
      send_frame(CONV, third);
    join_none
    power_up("beat offered during power-up");
    wait_outputs(decode_cycles(3), "frame offered during power-up");

    // power-down in mid-frame with another frame decoding: the frame in decoding is sent, the
    // incoming one is taken up to its in_last and then dropped, and the port stays shut after it
    wait_idle(1000);
    expect_frame(NOISE_L3, noise);
    send_frame(NOISE_L3, noise);
    send_range(CLEAN, first, 0, 99, -1);
    fork
      begin
        @(negedge clk);
        pwr_req = 1'b1;
      end
    join_none
    send_range(CLEAN, first, 100, 179, 179);
    power_drops++;
    taken = port_transfers;
    offer_beat(CLEAN, second, 0);
    repeat (100) @(negedge clk);
    if (port_transfers != taken) fail("a beat was taken after the in_last of the frame in progress at power-down");
    wait_ack(1'b1, decode_cycles(3) + 200, "frame in progress at power-down", waited);
    if (queue_head != queue_tail) fail("power-down ended before the frame in decoding was sent");
    if (port_transfers != taken) fail("a beat was taken after the in_last of the frame in progress at power-down");
    check_off_status("after power-down in mid-frame");
    check_counters("after power-down in mid-frame");

    // power-down with the consumer stalled: the timeout drops the rest of the frame
    axi_write(REG_IRQ_STATUS, IRQ_ALL);
    axi_write(REG_PD_TIMEOUT, 300);
    axi_write(REG_IRQ_ENABLE, 32'h8);
    expect_frame(CLEAN, second);
    fork
      send_frame(CLEAN, second);
    join_none
    power_up("second frame waiting");
    wait (out_beat_index >= 5);
    @(negedge clk);
    out_ready = 1'b0;
    outputs_may_vanish = 1'b1;
    @(negedge clk);
    pwr_req = 1'b1;
    wait_ack(1'b1, 300 + 200, "power-down with out_ready held low", waited);
    $display("power-down with the consumer stalled: pwr_ack after %0d cycles (timeout 300)", waited);
    if (waited < 300) fail($sformatf("pwr_ack rose after %0d cycles, before the timeout of 300", waited));
    if (waited > 300 + 40) fail($sformatf("pwr_ack rose %0d cycles after pwr_req, long after the timeout of 300", waited));
    drop_expected_head();
    power_drops++;
    timeout_seen = 1'b1;
    out_ready = 1'b1;
    outputs_may_vanish = 1'b0;
    check_off_status("after the drain timeout");
    check_irq(6'h19, 6'h3F, "frame done, drain timeout and drop pending");
    check_counters("after the drain timeout");
    axi_write(REG_IRQ_STATUS, 32'h18);
    check_irq(6'h01, 6'h3F, "timeout and drop cleared");
    check_off_status("timeout status is sticky");
    axi_write(REG_IRQ_ENABLE, 32'h0);

    // back on: the next frame decodes
    power_up("after the timeout");
    expect_frame(CONV, third);
    send_frame(CONV, third);
    wait_outputs(decode_cycles(3), "frame after the timeout");
    wait_idle(1000);
    check_counters("end of power run");
    check_idle_status("end of power run");
  endtask

  // RUN: FRAMING
  task automatic run_framing();
    int good_1;
    int good_2;
    reset_and_power_up();
    check_reset_values("after reset");
    write_limit(3);
    axi_write(REG_IRQ_ENABLE, 32'h10);
    good_1 = quick_frame(CLEAN, 0);
    good_2 = quick_frame(CONV, 0);
    if (good_1 < 0 || good_2 < 0) fatal("no clean or conv frame settles within 3 iterations");
    in_gap_max = 1;

    expect_frame(CLEAN, good_1);
    send_frame(CLEAN, good_1);

    // early in_last on beat 100
    send_range(CONV, good_2, 0, 99, 99);
    length_drops++;
    expect_frame(CONV, good_2);
    send_frame(CONV, good_2);

    // in_last on the first beat
    send_range(CLEAN, good_1, 0, 0, 0);
    length_drops++;
    expect_frame(CLEAN, good_1);
    send_frame(CLEAN, good_1);

    // late in_last on beat 185
    send_range(CONV, good_2, 0, 184, 184);
    length_drops++;
    expect_frame(CLEAN, good_1);
    send_frame(CLEAN, good_1);

    // missing in_last: the frame after it is discarded up to its in_last
    send_range(CONV, good_2, 0, 179, -1);
    length_drops++;
    send_frame(CLEAN, good_1);
    expect_frame(CONV, good_2);
    send_frame(CONV, good_2);

    wait_outputs(4 * decode_cycles(3), "frames around bad framing");
    wait_idle(1000);
    check_counters("after bad framing");
    check_irq(6'h11, 6'h3F, "frames done and dropped");
    axi_write(REG_IRQ_STATUS, 32'h10);
    check_irq(6'h01, 6'h3F, "drop cleared");
    axi_write(REG_IRQ_ENABLE, 32'h0);
  endtask

  // RUN: BIST
  // A March C- of ten operations on each of 256 addresses ends 2,560 to 3,000 cycles after the request.
  // Register reads poll it at about 12-cycle steps.
  localparam int BIST_MIN   = 2560;
  localparam int BIST_MAX   = 3000;
  localparam int BIST_LIMIT = 60000;

  longint      bist_issued = 0;                // cycle the BIST_CTRL write was issued
  longint      bist_written = 0;               // cycle it returned
  int          bist_beats = 0;                 // input beats taken before the request

  task automatic request_bist();
    bist_beats = port_transfers;
    bist_issued = cycle;
    axi_write(REG_BIST_CTRL, 32'h1);
    bist_written = cycle;
    bist_done_flag = 1'b0;
    bist_fail_flag = 1'b0;
    bist_refused_flag = 1'b0;
  endtask

  // Poll a forwarded request to its end and check its result and that it ended within the window.
  // The request and the end are each known only to within one register access, so the check takes
  // the reading most favourable to the design.
  task automatic finish_bist(input string why, input bit expect_fail = 1'b0);
    logic [31:0] value;
    longint      polled;
    longint      missed;
    longint      shortest;
    longint      longest;
    int          taken;
    bit          running_seen;
    running_seen = 1'b0;
    missed = bist_written;
    while (1) begin
      polled = cycle;
      taken = port_transfers;
      axi_read(REG_STATUS, value);
      if (value[ST_BIST_RUN]) begin
        running_seen = 1'b1;
        if (taken > bist_beats) fail($sformatf("an input beat was taken while BIST ran (%s)", why));
      end
      if ((value[ST_BIST_DONE] || value[ST_REFUSED]) && !value[ST_BIST_RUN]) break;
      missed = polled;
      if (cycle - bist_issued > BIST_LIMIT) fatal($sformatf("BIST not done within %0d cycles (%s): STATUS %08h", BIST_LIMIT, why, value));
    end
    shortest = missed - bist_written;
    longest = cycle - bist_issued;
    $display("BIST (%s) done %0d to %0d cycles after the request", why, shortest, longest);
    if (value[ST_BIST_FAIL] != expect_fail || value[ST_REFUSED]) begin
      fail($sformatf("BIST (%s): STATUS %08h, expected a %0s", why, value, expect_fail ? "fail" : "pass"));
    end
    if (!running_seen) fail($sformatf("BIST (%s) done without the running flag ever read", why));
    if (longest < BIST_MIN) fail($sformatf("BIST (%s) done within %0d cycles, sooner than %0d", why, longest, BIST_MIN));
    if (shortest > BIST_MAX) fail($sformatf("BIST (%s) took at least %0d cycles, more than %0d", why, shortest, BIST_MAX));
    bist_done_flag = 1'b1;
    bist_fail_flag = expect_fail;
  endtask

  task automatic idle_bist(input string why);
    request_bist();
    finish_bist(why);
    check_idle_status({"after BIST ", why});
  endtask

  // For a while after a power cycle or aresetn nothing may start a BIST: no running flag, no done event.
  task automatic watch_no_bist(input int span, input string why);
    logic [31:0] value;
    longint      start;
    start = cycle;
    while (cycle - start < span) begin
      axi_read(REG_STATUS, value);
      if (value[ST_BIST_RUN]) fail($sformatf("BIST running with no request (%s): STATUS %08h", why, value));
      axi_read(REG_IRQ_STATUS, value);
      if (value[IRQ_BIST_DONE]) fail($sformatf("BIST done event with no request (%s): IRQ_STATUS %08h", why, value));
    end
  endtask

  task automatic run_bist();
    logic [31:0] value;
    logic [31:0] status;
    int          noise;
    int          quick;
    bit          ran;
    bit          refused;

    reset_and_power_up();
    check_reset_values("after reset");
    noise = limit_frame();
    if (noise < 0) noise = 0;
    quick = quick_frame(CLEAN, 0);
    if (quick < 0) fatal("no clean frame settles within 3 iterations");
    write_limit(3);

    // request while a frame is decoding: refused at once, the frame is untouched
    expect_frame(NOISE_L3, noise);
    send_frame(NOISE_L3, noise);
    repeat (100) @(negedge clk);
    axi_write(REG_BIST_CTRL, 32'h1);
    bist_refused_flag = 1'b1;
    repeat (8) aclk_tick();
    expect_reg(REG_STATUS, status_expected(1'b1, 1'b1), 32'hFFFF_F0FF, "BIST requested while decoding");
    wait_outputs(decode_cycles(3), "frame decoding during a refused BIST request");
    wait_idle(1000);
    check_idle_status("refusal stays flagged");
    check_irq(6'h25, 6'h3F, "refusal event, and the noise frame uncorrected");
    axi_write(REG_IRQ_STATUS, IRQ_ALL);

    // two requests back to back on the idle decoder: each runs the whole march and passes
    idle_bist("first of two");
    idle_bist("second of two");
    check_irq(6'h02, 6'h3F, "BIST done events");
    axi_write(REG_IRQ_STATUS, IRQ_ALL);

    // request while idle: runs and passes, with the input port closed while it runs
    request_bist();
    expect_frame(CLEAN, quick);
    fork
      begin
        repeat (10) @(negedge clk);
        send_frame(CLEAN, quick);
      end
    join_none
    finish_bist("frame waiting");
    wait_outputs(decode_cycles(3) + 1000, "frame offered during BIST");
    wait_idle(1000);
    check_idle_status("after BIST");
    check_irq(6'h03, 6'h3F, "BIST done event");
    axi_write(REG_IRQ_STATUS, IRQ_ALL);

    // once more after that frame was decoded
    idle_bist("after a frame");
    check_irq(6'h02, 6'h3F, "BIST done event after a frame");
    axi_write(REG_IRQ_STATUS, IRQ_ALL);

    // request while off: refused at once, the last result stays
    power_down(1000, "off for a BIST request");
    axi_write(REG_BIST_CTRL, 32'h1);
    bist_refused_flag = 1'b1;
    repeat (8) aclk_tick();
    check_off_status("BIST requested while off");
    check_irq(6'h04, 6'h3F, "refusal while off");
    axi_write(REG_IRQ_STATUS, IRQ_ALL);

    // power cycle after a BIST: nothing starts by itself
    power_up("after the refused request");
    watch_no_bist(4000, "power-up after BIST");
    expect_frame(CLEAN, quick);
    send_frame(CLEAN, quick);
    wait_outputs(decode_cycles(3), "frame after the power cycle");
    wait_idle(1000);
    check_idle_status("after the power cycle");

    // request and first beat meeting at the decoder, swept over the cycles after the write
    for (int offset = 0; offset < 8; offset++) begin
      wait_idle(1000);
      axi_write(REG_IRQ_STATUS, IRQ_ALL);
      expect_frame(CLEAN, quick);
      fork
        axi_write(REG_BIST_CTRL, 32'h1);
        begin
          wait (s_axi_wvalid && s_axi_awvalid);
          repeat (offset) @(negedge clk);
          send_frame(CLEAN, quick);
        end
      join
      wait_outputs(decode_cycles(3) + BIST_LIMIT, $sformatf("frame racing a BIST request, offset %0d", offset));
      wait_idle(BIST_LIMIT);
      axi_read(REG_IRQ_STATUS, value);
      ran = value[IRQ_BIST_DONE];
      refused = value[IRQ_REFUSED];
      axi_read(REG_STATUS, status);
      if (ran == refused || status[ST_BIST_RUN] || (ran && (!status[ST_BIST_DONE] || status[ST_BIST_FAIL] || status[ST_REFUSED])) ||
          (refused && !status[ST_REFUSED])) begin
        fail($sformatf("BIST request with a beat %0d cycles after it: IRQ_STATUS %08h STATUS %08h, expected a pass or a refusal",
                       offset, value, status));
      end
      bist_done_flag = status[ST_BIST_DONE];
      bist_refused_flag = status[ST_REFUSED];
      $display("beat %0d cycles after the request: BIST %0s", offset, ran ? "ran" : "refused");
    end

    // aresetn alone after a BIST: nothing starts by itself
    wait_idle(1000);
    #(period_ns * 0.7);
    aresetn = 1'b0;
    after_aresetn();
    repeat (4) aclk_tick();
    @(negedge clk);
    aresetn = 1'b1;
    watch_no_bist(4000, "aresetn after BIST");
    expect_frame(CLEAN, quick);
    send_frame(CLEAN, quick);
    wait_outputs(decode_cycles(3), "frame after aresetn");
    wait_idle(1000);
    check_counters("end of BIST run");
    check_idle_status("end of BIST run");
  endtask

  // RUN: BIST FAULT
  // Each run of this test plants a defect with +sram_fault in an SRAM word that no frame uses, so every
  // BIST must fail while the frames around it decode as the reference.
  task automatic run_bist_fault();
    logic [31:0] value;

    reset_and_power_up();
    check_reset_values("after reset");
    axi_write(REG_IRQ_ENABLE, 32'h1 << IRQ_BIST_DONE);
    check_irq(6'h00, 6'h3F, "before BIST");

    // failing request with a frame waiting at the closed port
    request_bist();
    expect_frame(CONV, 0);
    fork
      begin
        repeat (10) @(negedge clk);
        send_frame(CONV, 0);
      end
    join_none
    finish_bist("defect planted", 1'b1);
    check_irq(6'h02, 6'h3E, "failing BIST done");
    wait_outputs(decode_cycles(10) + 1000, "frame offered during the failing BIST");
    wait_idle(1000);
    check_idle_status("after the failing BIST");

    // decoding goes on with both buffer halves
    expect_frame(CONV, 1);
    expect_frame(NOISE_L10, 0);
    send_frame(CONV, 1);
    send_frame(NOISE_L10, 0);
    wait_outputs(2 * decode_cycles(10), "frames after the failing BIST");
    wait_idle(1000);
    check_counters("frames after the failing BIST");
    check_idle_status("frames after the failing BIST");
    axi_write(REG_IRQ_STATUS, IRQ_ALL);
    check_irq(6'h00, 6'h3F, "events cleared before the second request");

    // second request: result cleared when forwarded, then the same fail
    request_bist();
    axi_read(REG_STATUS, value);
    if (value[ST_BIST_DONE] || value[ST_BIST_FAIL] || value[ST_REFUSED]) begin
      fail($sformatf("STATUS %08h after the second request, expected BIST done, fail and refused clear", value));
    end
    check_irq(6'h00, 6'h3F, "second request running");
    expect_frame(CONV, 2);
    fork
      begin
        repeat (10) @(negedge clk);
        send_frame(CONV, 2);
      end
    join_none
    finish_bist("second request", 1'b1);
    check_irq(6'h02, 6'h3E, "second failing BIST done");
    wait_outputs(decode_cycles(10) + 1000, "frame offered during the second failing BIST");
    wait_idle(1000);
    check_counters("after the second failing BIST");
    check_idle_status("after the second failing BIST");

    // the result stays in STATUS once the event is cleared
    axi_write(REG_IRQ_STATUS, IRQ_ALL);
    check_irq(6'h00, 6'h3F, "BIST done cleared");
    check_idle_status("end of BIST fault run");
  endtask

  // RUN: STALL
  task automatic run_stall();
    int noise;
    int quick;
    int waited;
    reset_and_power_up();
    check_reset_values("after reset");
    noise = limit_frame();
    if (noise < 0) noise = 0;
    quick = quick_frame(CLEAN, 0);
    if (quick < 0) fatal("no clean frame settles within 3 iterations");
    write_limit(3);
    axi_write(REG_PD_TIMEOUT, 256);

    // demodulator stops after beat 100 of a frame: the timeout drops the partial frame
    send_range(CLEAN, quick, 0, 99, -1);
    repeat (5) @(negedge clk);
    power_down(256 + 40, "demodulator stopped in mid-frame");
    power_drops++;
    timeout_seen = 1'b1;
    check_off_status("timeout after the stopped demodulator");
    check_counters("after the stopped demodulator");

    // the demodulator resumes: the rest of the old frame is dropped for length, then a frame decodes
    power_up("demodulator resumes");
    send_range(CLEAN, quick, 100, 179, 179);
    length_drops++;
    expect_frame(CLEAN, quick);
    send_frame(CLEAN, quick);
    wait_outputs(decode_cycles(3), "frame after the stopped demodulator");
    wait_idle(1000);
    check_counters("after resume");

    // frame N waits for the consumer while frame N+1 decodes: the timeout flushes N from the
    // serializer and drops N+1 as well
    out_ready = 1'b0;
    outputs_may_vanish = 1'b1;
    expect_frame(CLEAN, quick);
    send_frame(CLEAN, quick);
    send_frame(NOISE_L3, noise);
    repeat (300) @(negedge clk);
    if (!out_valid) fail("frame N not offered to the stalled consumer");
    power_down(256 + decode_cycles(3) + 40, "frame waiting for the consumer");
    drop_expected_head();
    power_drops += 2;
    out_ready = 1'b1;
    outputs_may_vanish = 1'b0;
    check_counters("after the stalled consumer");
    check_off_status("timeout after the stalled consumer");

    // supply loss while a frame decodes: off at once, the frame lost without a count
    power_up("after the stalled consumer");
    axi_write(REG_IRQ_STATUS, IRQ_ALL);
    send_frame(NOISE_L3, noise);
    repeat (200) @(negedge clk);
    outputs_may_vanish = 1'b1;
    if (!in_ready) fail("input port not open before the supply loss");
    pwr_good = 1'b0;
    repeat (5) @(posedge strobe);
    if (in_ready) fail("in_ready still high four clk edges after pwr_good fell");
    wait_ack(1'b1, 40, "supply loss", waited);
    $display("supply loss: pwr_ack after %0d cycles", waited);
    outputs_may_vanish = 1'b0;
    repeat (20) @(negedge clk);
    check_off_status("after supply loss");
    check_irq(6'h08, 6'h3F, "supply loss reported");
    check_counters("after supply loss");
    pwr_good = 1'b1;
    begin
      wait_ack(1'b0, 200, "power-up after the supply returns", waited);
      if (waited > 28) fail($sformatf("pwr_ack fell %0d cycles after pwr_good, later than 28", waited));
    end
    repeat (4) aclk_tick();
    expect_frame(CLEAN, quick);
    send_frame(CLEAN, quick);
    wait_outputs(decode_cycles(3), "frame after the supply loss");
    wait_idle(1000);
    check_counters("end of stall run");
    check_idle_status("end of stall run");
  endtask

  // RUN: UNCORRECTED
  bit          poll_stop = 1'b0;
  bit          poll_done = 1'b0;
  int          poll_rounds = 0;

  // Under load UNCORRECTED lies between the failed frames finished and those offered so far, with
  // one more frame allowed that the serializer has taken but not yet offered.
  task automatic poll_uncorrected();
    logic [31:0] value;
    int          lower;
    int          upper;
    int          offered;
    while (!poll_stop) begin
      lower = uncorrected_model(queue_head);
      axi_read(REG_UNCORRECTED, value);
      offered = frames_started + 1 < queue_tail ? frames_started + 1 : queue_tail;
      upper = uncorrected_model(offered);
      if (value[31:16] != 0 || int'(value) < lower || int'(value) > upper) begin
        fail($sformatf("UNCORRECTED under load: %08h, expected %0d to %0d", value, lower, upper));
      end
      repeat ($urandom_range(0, 3)) aclk_tick();
      poll_rounds++;
    end
    poll_done = 1'b1;
  endtask

  // The main process makes no register access while the poll runs, since the master takes one
  // request at a time.
  task automatic poll_start();
    poll_stop = 1'b0;
    poll_done = 1'b0;
    fork
      poll_uncorrected();
    join_none
  endtask

  task automatic poll_finish();
    poll_stop = 1'b1;
    wait (poll_done);
  endtask

  task automatic send_expected(input int c, input int f);
    expect_frame(c, f);
    send_frame(c, f);
  endtask

  task automatic run_uncorrected();
    logic [31:0] value;
    int          failed;
    int          offered;
    int          waited;
    longint      release_acycle;

    reset_and_power_up();
    check_reset_values("after reset");
    axi_read(REG_CAPABILITY, value);
    if (value[11:8] != REVISION) fail($sformatf("CAPABILITY %08h: revision %0d, expected %0d", value, value[11:8], REVISION));

    // converging and failing frames at limits 10, 3 and 1, with UNCORRECTED polled throughout
    write_limit(10);
    in_gap_max = 2;
    out_ready_percent = 70;
    out_ready_random = 1'b1;
    poll_start();
    send_expected(CONV, 0);
    send_expected(LOW, 0);
    send_expected(CONV, 4);
    send_expected(NOISE_L10, 1);
    send_expected(CLEAN, 0);
    wait_outputs(5 * decode_cycles(10), "mixed frames at limit 10");
    poll_finish();
    wait_idle(1000);
    write_limit(3);
    poll_start();
    send_expected(CONV_L3, 3);
    send_expected(CONV_L3, 4);
    send_expected(CONV_L3, 5);
    send_expected(NOISE_L3, 1);
    wait_outputs(4 * decode_cycles(3), "mixed frames at limit 3");
    poll_finish();
    wait_idle(1000);
    write_limit(1);
    poll_start();
    send_expected(NOISE_L1, 0);
    send_expected(CLEAN, 1);
    send_expected(NOISE_L1, 1);
    wait_outputs(3 * decode_cycles(1), "mixed frames at limit 1");
    poll_finish();
    out_ready_random = 1'b0;
    out_ready = 1'b1;
    in_gap_max = 0;
    wait_idle(1000);
    failed = uncorrected_model(queue_head);
    $display("mixed frames: %0d of %0d failed to converge, %0d register polls", failed, queue_head, poll_rounds);
    if (failed == 0 || failed == queue_head) fatal("the mixed frames no longer hold both converging and failing frames");
    if (poll_rounds < queue_head) fail("UNCORRECTED was not polled while the frames ran");
    check_counters("after the mixed frames");
    check_idle_status("after the mixed frames");

    // power-down with a failed frame decoding and another waiting: the first is sent and counted,
    // the second is dropped before it reaches the serializer and not counted
    write_limit(3);
    expect_frame(NOISE_L3, 0);
    send_frame(NOISE_L3, 0);
    send_frame(NOISE_L3, 1);
    repeat (20) @(negedge clk);
    power_down(decode_cycles(3) + 200, "failed frame decoding, failed frame waiting");
    power_drops++;
    check_off_status("while off");
    check_counters("while off");
    power_up("after the power-down");
    check_counters("after the power cycle");

    // a failed frame waiting for the consumer is counted, and the flush then drops it from the
    // serializer. The failed frame decoding behind it never reaches the serializer.
    axi_write(REG_PD_TIMEOUT, 256);
    out_ready = 1'b0;
    outputs_may_vanish = 1'b1;
    expect_frame(NOISE_L3, 1);
    send_frame(NOISE_L3, 1);
    send_frame(NOISE_L3, 0);
    waited = 0;
    while (!out_valid) begin
      @(negedge clk);
      waited++;
      if (waited > decode_cycles(3)) fatal("failed frame not offered to the stalled consumer");
    end
    repeat (20) @(negedge clk);
    power_down(256 + decode_cycles(3) + 40, "failed frame waiting for the consumer");
    drop_expected_head();
    power_drops += 2;
    timeout_seen = 1'b1;
    out_ready = 1'b1;
    outputs_may_vanish = 1'b0;
    check_off_status("after the flush");
    check_counters("after the flush");
    axi_write(REG_PD_TIMEOUT, TIMEOUT_RESET);
    power_up("after the flush");
    check_counters("after the flush and power-up");

    // rst_n alone while a failed frame decodes: the frame is lost uncounted, the counter stays
    wait_idle(1000);
    send_frame(NOISE_L3, 0);
    repeat (200) @(negedge clk);
    #(period_ns * 0.3);
    outputs_may_vanish = 1'b1;
    rst_n = 1'b0;
    repeat (10) @(negedge clk);
    check_counters("rst_n asserted");
    rst_n = 1'b1;
    wait_ack(1'b0, 200, "power-up after rst_n", waited);
    outputs_may_vanish = 1'b0;
    repeat (4) aclk_tick();
    check_counters("after rst_n");
    send_expected(NOISE_L3, 1);
    wait_outputs(decode_cycles(3), "failed frame after rst_n");
    wait_idle(1000);
    check_counters("failed frame after rst_n");
    check_idle_status("failed frame after rst_n");

    // aresetn alone with a failed frame decoding and the next frames streaming in. The window must
    // not meet a frame-done event, so the bench checks that no frame reached the output meanwhile.
    write_limit(10);
    in_gap_max = 2;
    send_expected(LOW, 2);
    expect_frame(CONV, 2);
    expect_frame(LOW, 3);
    fork
      begin
        send_frame(CONV, 2);
        send_frame(LOW, 3);
      end
    join_none
    repeat (100) @(negedge clk);
    offered = frames_started;
    if (queue_first[queue_head] >= 0) fatal("a frame was on the output when aresetn was to be asserted");
    #(period_ns * 0.8);
    aresetn = 1'b0;
    after_aresetn();
    repeat (6) aclk_tick();
    @(negedge clk);
    aresetn = 1'b1;
    release_acycle = acycle;

    // a read held from the first cycle after release is taken on the first cycle the slave accepts
    axi_read(REG_UNCORRECTED, value);
    $display("UNCORRECTED read on aclk edge %0d after aresetn released: %08h", axi_ar_cycle - release_acycle + 1, value);
    if (value !== 32'h0) fail($sformatf("UNCORRECTED read %08h in the first access after aresetn, expected 0", value));
    if (axi_ar_cycle - release_acycle + 1 != 6) fail("the first read after aresetn was not taken on the sixth aclk edge");
    if (frames_started != offered) fail("a frame reached the output while aresetn was asserted");
    expect_reg(REG_FRAMES, 0, 32'hFFFF_FFFF, "FRAMES after aresetn");
    wait_outputs(3 * decode_cycles(10), "frames across aresetn");
    in_gap_max = 0;
    wait_idle(1000);
    check_counters("after aresetn");
    check_idle_status("after aresetn");
  endtask

  // RUN: LIMIT ZERO
  // Register map revision 2: CONTROL[3:0] = 0 selects the iteration maximum of 10 (1 in revision 1 and before).
  // Frame pair of the conv and conv_l3 cases with one input that converges after 4 or more iterations, so it
  // fails at limit 3 and converges at 10.
  function automatic int slow_frame();
    for (int f = 0; f < case_frames[CONV] && f < case_frames[CONV_L3]; f++) begin
      if (same_input(CONV, f, CONV_L3, f) && frame_status(CONV, f) >= 5'h14 && frame_status(CONV_L3, f) == 5'h03) return f;
    end
    return -1;
  endfunction

  task automatic run_limit_zero();
    logic [31:0] value;
    int          noise;
    int          slow;
    int          quick;
    int          latency_10;
    int          latency_0;
    int          latency_15;
    int          first;
    int          taken;
    int          waited;
    longint      release_acycle;

    reset_and_power_up();
    check_reset_values("after reset");
    noise = measure_frame();
    slow = slow_frame();
    quick = quick_frame(CLEAN, 0);
    if (noise < 0) fatal("no noise frame fails to converge at limits 10 and 1 with the same input");
    if (slow < 0) fatal("no conv frame fails at limit 3 and converges at 10");
    if (quick < 0) fatal("no clean frame settles within 3 iterations");

    // A frame that does not converge runs 10 iterations at CONTROL = 0, as at 10 and 15: the result of limit
    // 10, and the same latency to the cycle.
    write_limit(10);
    measure_latency(NOISE_L10, noise, latency_10);
    write_limit(0);
    measure_latency(NOISE_L10, noise, latency_0);
    write_limit(15);
    measure_latency(NOISE_L10, noise, latency_15);
    if (latency_0 != latency_10) fail($sformatf("latency %0d cycles at CONTROL = 0, %0d at 10: not 10 iterations", latency_0, latency_10));
    if (latency_15 != latency_10) fail($sformatf("latency %0d cycles at CONTROL = 15, %0d at 10", latency_15, latency_10));

    // Converging frames at CONTROL = 0 decode as at 10, the slow one past an iteration limit of 1 or 3
    write_limit(0);
    send_expected(CONV, slow);
    send_expected(CLEAN, quick);
    wait_outputs(2 * decode_cycles(10), "converging frames at CONTROL = 0");
    wait_idle(1000);
    check_idle_status("converging frames at CONTROL = 0");

    // CONTROL written to 0 in mid-traffic: the frame in decoding (A) keeps its limit of 3, and the next frame
    // (B, the same input) is taken after the write and runs to its convergence.
    write_limit(3);
    first = queue_tail;
    send_expected(CONV_L3, slow);
    expect_frame(CONV, slow);
    taken = beats_in;
    fork
      send_frame(CONV, slow);
    join_none
    wait (beats_in >= taken + 90);
    write_limit(0);
    if (queue_first[first] >= 0) fatal("frame A was on the output before CONTROL = 0 was written");

    // And back to 3 while B decodes at 0: B keeps 10, the frame after it (C) takes 3.
    while (queue_first[first] < 0) @(negedge clk);
    repeat (50) @(negedge clk);
    expect_frame(CONV_L3, slow);
    taken = beats_in;
    fork
      send_frame(CONV_L3, slow);
    join_none
    wait (beats_in >= taken + 90);
    write_limit(3);
    if (queue_first[first + 1] >= 0) fatal("frame B was on the output before CONTROL = 3 was written");
    wait_outputs(decode_cycles(3) + 2 * decode_cycles(10), "CONTROL written to 0 and back in mid-traffic");
    wait_idle(1000);
    check_counters("after CONTROL written in mid-traffic");
    check_idle_status("after CONTROL written in mid-traffic");

    // CONTROL = 0 survives a power cycle: read in the first aclk cycle after pwr_ack rises and after it falls,
    // and the frame after power-up runs to its convergence.
    write_limit(0);
    power_down(1000, "idle at CONTROL = 0");
    expect_reg(REG_CONTROL, 32'h0, 32'hFFFF_FFFF, "CONTROL in the first cycle of power-down");
    @(negedge clk);
    pwr_req = 1'b0;
    wait_ack(1'b0, 200, "power-up at CONTROL = 0", waited);
    expect_reg(REG_CONTROL, 32'h0, 32'hFFFF_FFFF, "CONTROL in the first cycle after power-up");
    repeat (4) aclk_tick();
    send_expected(CONV, slow);
    wait_outputs(decode_cycles(10), "frame after a power cycle at CONTROL = 0");
    wait_idle(1000);

    // and rst_n: the read in the first cycle after release sees CONTROL = 0 with the decoder off
    #(period_ns * 0.3);
    rst_n = 1'b0;
    repeat (10) @(negedge clk);
    rst_n = 1'b1;
    axi_read(REG_CONTROL, value);
    if (value !== 32'h0) fail($sformatf("CONTROL read %08h in the first cycle after rst_n, expected 0", value));
    expect_reg(REG_STATUS, status_expected(1'b0, 1'b0), 32'hFFFF_FFFF, "STATUS after rst_n: decoder off");
    wait_ack(1'b0, 200, "power-up after rst_n at CONTROL = 0", waited);
    repeat (4) aclk_tick();
    send_expected(CONV, slow);
    wait_outputs(decode_cycles(10), "frame after rst_n at CONTROL = 0");
    wait_idle(1000);
    check_counters("after rst_n at CONTROL = 0");

    // aresetn returns CONTROL to its reset value of 10: a read held from the first cycle after release
    #(period_ns * 0.8);
    aresetn = 1'b0;
    after_aresetn();
    repeat (6) aclk_tick();
    @(negedge clk);
    aresetn = 1'b1;
    release_acycle = acycle;
    axi_read(REG_CONTROL, value);
    if (value !== LIMIT_RESET) fail($sformatf("CONTROL read %08h in the first access after aresetn, expected %0d", value, LIMIT_RESET));
    if (axi_ar_cycle - release_acycle + 1 != 6) fail("the first read after aresetn was not taken on the sixth aclk edge");
    send_expected(CONV, slow);
    wait_outputs(decode_cycles(10), "frame after aresetn");
    wait_idle(1000);
    check_counters("end of limit_zero run");
    check_idle_status("end of limit_zero run");
  endtask

  // RUN: IRQ_UNCORRECTED
  // Register map revision 2: IRQ_STATUS[5] is set on the frame-done event of a frame handed to the serializer
  // with converged = 0, and IRQ_ENABLE[5] masks it into irq.

  // A write whose effect on irq shows one aclk cycle after the edge that writes the register: irq has the old
  // level in the cycle in which bvalid first shows, and the new level in the next.
  task automatic write_irq_timed(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                                 input bit level_before, input bit level_after, input string why);
    bit seen_before;
    bit seen_after;
    fork
      axi_write_bytes(address, data, strobe);
      begin
        do @(posedge astrobe); while (!s_axi_bvalid);
        seen_before = irq;
        @(posedge astrobe);
        seen_after = irq;
      end
    join
    if (seen_before !== level_before || seen_after !== level_after) begin
      fail($sformatf("%s: irq %0b in the write's cycle and %0b one aclk cycle later, expected %0b and %0b",
                     why, seen_before, seen_after, level_before, level_after));
    end
  endtask

  task automatic run_irq_uncorrected();
    logic [31:0] value;
    int          slot;
    int          quick;
    int          waited;
    longint      rise_cycle;
    longint      release_acycle;

    reset_and_power_up();
    check_reset_values("after reset");
    axi_read(REG_CAPABILITY, value);
    if (value[11:8] != REVISION) fail($sformatf("CAPABILITY %08h: revision %0d, expected %0d", value, value[11:8], REVISION));
    axi_write(REG_IRQ_ENABLE, 32'hFFFF_FFFF);
    expect_reg(REG_IRQ_ENABLE, 32'h3F, 32'hFFFF_FFFF, "IRQ_ENABLE keeps 6 bits");
    axi_write(REG_IRQ_ENABLE, 32'h0);
    quick = quick_frame(CONV, 0);
    if (quick < 0) fatal("no conv frame settles within 3 iterations");

    // Converged frames set frame done only: with bit 5 alone enabled, irq stays low throughout.
    write_limit(1);
    axi_write(REG_IRQ_ENABLE, 32'h1 << IRQ_UNCORRECTED);
    hold_irq(1'b0, "converged frames with IRQ_ENABLE = 0x20");
    send_expected(CLEAN, 0);
    send_expected(CLEAN, 1);
    wait_outputs(2 * decode_cycles(1), "converged frames");
    wait_idle(1000);
    release_irq();
    check_irq(6'h01, 6'h3F, "converged frames: frame done, not uncorrected");
    write_irq_timed(REG_IRQ_STATUS, 32'h1, 4'hF, 1'b0, 1'b0, "frame done cleared with bit 5 masked in");
    check_irq(6'h00, 6'h3F, "frame done cleared");

    // An uncorrected frame sets bit 5 with bit 0, and irq rises with it
    slot = queue_tail;
    send_expected(NOISE_L1, 0);
    rise_cycle = -1;
    fork
      begin
        do @(posedge astrobe); while (!irq);
        rise_cycle = cycle;
      end
    join_none
    wait_outputs(decode_cycles(1), "uncorrected frame");
    wait_idle(1000);
    if (rise_cycle < 0) begin
      fail("irq did not rise on the uncorrected frame with IRQ_ENABLE = 0x20");
    end else begin
      $display("uncorrected frame: irq rose %0d clk cycles after the frame's first output beat was offered",
               rise_cycle - queue_first[slot]);
      if (rise_cycle < last_accept_cycle) fail("irq rose before the uncorrected frame's last input beat");
      if (rise_cycle > queue_first[slot] + 16) fail("irq rose more than 16 clk cycles after the uncorrected frame's first output beat");
    end
    check_irq(6'h21, 6'h3F, "uncorrected frame: frame done and uncorrected");

    // W1C of bit 0 leaves bit 5 and irq; IRQ_ENABLE[5] masks bit 5, with irq one aclk cycle after the write
    write_irq_timed(REG_IRQ_STATUS, 32'h1, 4'hF, 1'b1, 1'b1, "frame done cleared, bit 5 still set");
    check_irq(6'h20, 6'h3F, "bit 5 alone");
    write_irq_timed(REG_IRQ_ENABLE, 32'h1F, 4'hF, 1'b1, 1'b0, "IRQ_ENABLE = 0x1F masks bit 5");
    check_irq(6'h20, 6'h3F, "bit 5 masked");
    write_irq_timed(REG_IRQ_ENABLE, 32'h20, 4'hF, 1'b0, 1'b1, "IRQ_ENABLE = 0x20 lets bit 5 through");
    write_irq_timed(REG_IRQ_ENABLE, 32'h00, 4'hE, 1'b1, 1'b1, "IRQ_ENABLE write with wstrb[0] low");
    expect_reg(REG_IRQ_ENABLE, 32'h20, 32'hFFFF_FFFF, "IRQ_ENABLE kept with wstrb[0] low");

    // W1C of bit 5: kept with wstrb[0] low or its data bit 0, cleared by a 1 with wstrb[0]
    write_irq_timed(REG_IRQ_STATUS, 32'hFFFF_FFFF, 4'hE, 1'b1, 1'b1, "W1C of bit 5 with wstrb[0] low");
    check_irq(6'h20, 6'h3F, "bit 5 kept with wstrb[0] low");
    write_irq_timed(REG_IRQ_STATUS, 32'hFFFF_FFDF, 4'hF, 1'b1, 1'b1, "W1C of every bit but 5");
    check_irq(6'h20, 6'h3F, "bit 5 kept by a write of 0");
    write_irq_timed(REG_IRQ_STATUS, 32'h20, 4'h1, 1'b1, 1'b0, "W1C of bit 5 with wstrb[0] alone");
    check_irq(6'h00, 6'h3F, "bit 5 cleared");

    // A frame dropped before it reaches the serializer does not set bit 5: a converging frame decodes while a
    // failing one waits, and the drain drops the waiting one.
    write_limit(10);
    expect_frame(CONV, quick);
    send_frame(CONV, quick);
    send_frame(NOISE_L10, 0);
    repeat (20) @(negedge clk);
    hold_irq(1'b0, "power-down drops a failing frame before the serializer");
    power_down(decode_cycles(10), "converging frame decoding, failing frame waiting");
    power_drops++;
    release_irq();
    if (queue_head != queue_tail) fail("power-down ended before the frame in decoding was sent");
    check_irq(6'h11, 6'h3F, "frame done and power drop, not uncorrected");
    check_counters("after the power drop");
    axi_write(REG_IRQ_STATUS, IRQ_ALL);
    power_up("after the power drop");

    // Bit 5 and its mask survive a power cycle and rst_n, irq staying high throughout. Each is read in the first
    // aclk cycle after pwr_ack rises, after it falls and after rst_n is released.
    write_limit(1);
    send_expected(NOISE_L1, 1);
    wait_outputs(decode_cycles(1), "uncorrected frame before the power cycle");
    wait_idle(1000);
    check_irq(6'h21, 6'h3F, "uncorrected frame before the power cycle");
    hold_irq(1'b1, "bit 5 pending and enabled through power-down, power-up and rst_n");
    power_down(1000, "bit 5 pending");
    expect_reg(REG_IRQ_STATUS, 32'h21, 32'hFFFF_FFFF, "IRQ_STATUS in the first cycle of power-down");
    expect_reg(REG_IRQ_ENABLE, 32'h20, 32'hFFFF_FFFF, "IRQ_ENABLE while off");
    @(negedge clk);
    pwr_req = 1'b0;
    wait_ack(1'b0, 200, "power-up with bit 5 pending", waited);
    expect_reg(REG_IRQ_STATUS, 32'h21, 32'hFFFF_FFFF, "IRQ_STATUS in the first cycle after power-up");
    repeat (4) aclk_tick();
    #(period_ns * 0.3);
    rst_n = 1'b0;
    repeat (4) @(negedge clk);
    expect_reg(REG_IRQ_STATUS, 32'h21, 32'hFFFF_FFFF, "IRQ_STATUS while rst_n is asserted");
    rst_n = 1'b1;
    axi_read(REG_IRQ_STATUS, value);
    if (value !== 32'h21) fail($sformatf("IRQ_STATUS read %08h in the first cycle after rst_n, expected 00000021", value));
    expect_reg(REG_IRQ_ENABLE, 32'h20, 32'hFFFF_FFFF, "IRQ_ENABLE after rst_n");
    wait_ack(1'b0, 200, "power-up after rst_n", waited);
    repeat (4) aclk_tick();
    release_irq();
    check_irq(6'h21, 6'h3F, "bit 5 after the power cycle and rst_n");

    // aresetn clears bit 5 and its mask, and irq falls at once. A read held from the first cycle after release
    // is taken on the sixth aclk edge and sees the reset values.
    #(period_ns * 0.8);
    aresetn = 1'b0;
    after_aresetn();
    @(posedge astrobe);
    if (irq !== 1'b0) fail("irq still high in the first aclk cycle of aresetn");
    repeat (6) aclk_tick();
    @(negedge clk);
    aresetn = 1'b1;
    release_acycle = acycle;
    axi_read(REG_IRQ_STATUS, value);
    $display("IRQ_STATUS read on aclk edge %0d after aresetn released: %08h", axi_ar_cycle - release_acycle + 1, value);
    if (value !== 32'h0) fail($sformatf("IRQ_STATUS read %08h in the first access after aresetn, expected 0", value));
    if (axi_ar_cycle - release_acycle + 1 != 6) fail("the first read after aresetn was not taken on the sixth aclk edge");
    expect_reg(REG_IRQ_ENABLE, 32'h0, 32'hFFFF_FFFF, "IRQ_ENABLE after aresetn");
    expect_reg(REG_CAPABILITY, CAPABILITY_VALUE, 32'hFFFF_FFFF, "CAPABILITY after aresetn");

    // After aresetn the bit is set again by the next uncorrected frame, at the reset limit of 10
    send_expected(NOISE_L10, 1);
    wait_outputs(decode_cycles(10), "uncorrected frame after aresetn");
    wait_idle(1000);
    check_irq(6'h21, 6'h3F, "uncorrected frame after aresetn");
    check_counters("end of irq_uncorrected run");
    check_idle_status("end of irq_uncorrected run");
  endtask

  // RUN: LENGTH HOLD
  // One-beat frames back to back, then a whole frame at full rate. Each short frame holds the port until its drop
  // has been reported, so DROPS counts every one of them, and the port stays open through the frame after them.
  task automatic run_length_hold();
    int counts [0:2];
    int good;
    counts = '{16, 17, 40};
    reset_and_power_up();
    check_reset_values("after reset");
    good = quick_frame(CLEAN, 0);
    if (good < 0) fatal("no clean frame settles within 3 iterations");
    write_limit(3);

    hold_watch = 1'b1;
    foreach (counts[i]) begin
      for (int n = 0; n < counts[i]; n++) send_range(CONV, 0, 0, 0, 0);
      length_drops += counts[i];
      expect_frame(CLEAN, good);
      send_frame(CLEAN, good);
      wait_outputs(decode_cycles(3), $sformatf("frame after %0d one-beat frames", counts[i]));
      wait_idle(1000);
      check_counters($sformatf("after %0d one-beat frames", counts[i]));
    end
    hold_watch = 1'b0;
    check_irq(6'h11, 6'h3F, "frames done and length drops");
    check_idle_status("end of length hold run");
  endtask

  // RUN: DISCARD WAIT
  // 180 beats without in_last, then beats at full rate and never in_last, with pwr_req rising in the discard run.
  // Every cycle of the run counts against PD_TIMEOUT, also while beats arrive, so pwr_ack follows the timeout by a
  // fixed number of cycles, and one more cycle of timeout is one more cycle to pwr_ack. The flush ends the run and
  // counts no power drop, since the frame is already a length drop.
  bit          discard_on = 1'b0;

  task automatic discard_source();
    int beat;
    beat = 0;
    while (discard_on) begin
      in_valid = 1'b1;
      in_data = llr_beat(CONV, 0, beat % BEATS_IN);
      in_last = 1'b0;
      @(negedge clk);
      beat++;
    end
    in_valid = 1'b0;
  endtask

  task automatic run_discard_wait();
    int     timeouts [0:1];
    int     waited [0:1];
    int     good;
    int     extra;
    longint start;
    timeouts = '{14, 30};
    reset_and_power_up();
    check_reset_values("after reset");
    good = quick_frame(CLEAN, 0);
    if (good < 0) fatal("no clean frame settles within 3 iterations");
    write_limit(3);

    foreach (timeouts[i]) begin
      axi_write(REG_PD_TIMEOUT, timeouts[i]);
      axi_write(REG_IRQ_STATUS, IRQ_ALL);
      send_range(CONV, 0, 0, BEATS_IN - 1, -1);
      length_drops++;
      discard_on = 1'b1;
      fork
        discard_source();
      join_none
      repeat (20) @(negedge clk);
      pwr_req = 1'b1;
      start = cycle;
      do @(posedge strobe); while (!pwr_ack && cycle - start < timeouts[i] + 40);
      waited[i] = cycle - start;
      @(negedge clk);
      discard_on = 1'b0;
      $display("discard run at PD_TIMEOUT %0d: pwr_ack %0d cycles after pwr_req", timeouts[i], waited[i]);
      if (!pwr_ack) begin
        fail($sformatf("pwr_ack low %0d cycles after pwr_req with a discard run going on and PD_TIMEOUT %0d",
                       waited[i], timeouts[i]));
        wait_ack(1'b1, 10000, "the discard beats stopped", extra);
      end
      timeout_seen = 1'b1;
      check_off_status("after the flush of a discard run");
      check_irq(6'h18, 6'h3F, "drain timeout and the length drop");
      check_counters("after the flush of a discard run");
      power_up("after the flush of a discard run");
    end
    if (waited[1] - waited[0] != timeouts[1] - timeouts[0]) begin
      fail($sformatf("pwr_ack %0d and %0d cycles after pwr_req at PD_TIMEOUT %0d and %0d: not every discard cycle counted",
                     waited[0], waited[1], timeouts[0], timeouts[1]));
    end

    expect_frame(CLEAN, good);
    send_frame(CLEAN, good);
    wait_outputs(decode_cycles(3), "frame after the flushed discard runs");
    wait_idle(1000);
    check_counters("end of discard wait run");
    check_idle_status("end of discard wait run");
  endtask

  // RUN: BIST DRAIN
  // pwr_req rises on the idle decoder and a BIST_CTRL write of 1 lands 2 or 4 clk edges later. The decoder sees the
  // drain before it checks, so it refuses, and power-down follows at once rather than after a march.
  localparam int REFUSED_POWER_DOWN = 40;

  task automatic run_bist_drain();
    int     offsets [0:1];
    int     waited;
    int     extra;
    longint requested;
    longint landed;
    offsets = '{2, 4};
    reset_and_power_up();
    check_reset_values("after reset");

    foreach (offsets[i]) begin
      wait_idle(1000);
      axi_write(REG_IRQ_STATUS, IRQ_ALL);
      // From just after an aclk edge the write's handshakes take the next aclk edge and the write lands on the one
      // after, 4 clk edges on.
      aclk_tick();
      fork
        axi_write(REG_BIST_CTRL, 32'h1);
        begin
          repeat (4 - offsets[i]) @(negedge clk);
          pwr_req = 1'b1;
          requested = cycle;
        end
        begin
          do @(posedge strobe); while (!s_axi_bvalid);
          landed = cycle;
        end
      join
      bist_done_flag = 1'b0;
      bist_fail_flag = 1'b0;
      bist_refused_flag = 1'b1;
      if (landed - requested != offsets[i]) begin
        fail($sformatf("BIST_CTRL write landed %0d clk edges after pwr_req rose, expected %0d", landed - requested, offsets[i]));
      end
      waited = 0;
      while (!pwr_ack && cycle - requested < REFUSED_POWER_DOWN) @(posedge strobe);
      waited = cycle - requested;
      @(negedge clk);
      $display("BIST request %0d clk edges after pwr_req: pwr_ack %0d cycles after pwr_req", offsets[i], waited);
      if (!pwr_ack) begin
        fail($sformatf("pwr_ack low %0d cycles after pwr_req with a BIST request 2 to 4 edges behind it", waited));
        wait_ack(1'b1, BIST_LIMIT, "BIST request at power-down", extra);
      end
      check_off_status("BIST request at power-down");
      check_irq(6'h04, 6'h3F, "BIST refused at power-down");
      power_up("after the refused BIST request");
    end

    axi_write(REG_IRQ_STATUS, IRQ_ALL);
    idle_bist("after the refusals at power-down");
    check_irq(6'h02, 6'h3F, "BIST done after the refusals");
  endtask

  // RUN: FLUSH LAST
  // The last beat of a frame waits with out_ready low when pwr_req rises, and PD_TIMEOUT is 36. A first drain with
  // out_ready held low cuts the frame and finds the last edge that offers the beat, at which the decoder acts on
  // the flush. Two more drains raise out_ready on that edge alone and on the edge before it alone. Each time the
  // beat must be taken and the frame complete, with no power drop counted.
  task automatic run_flush_last();
    int     quick;
    int     waited;
    int     edge_offset;
    longint start;
    longint last_valid;
    bit     delivered;
    reset_and_power_up();
    check_reset_values("after reset");
    quick = quick_frame(CLEAN, 0);
    if (quick < 0) fatal("no clean frame settles within 3 iterations");
    write_limit(3);
    axi_write(REG_PD_TIMEOUT, 36);

    edge_offset = 0;
    for (int pass = 0; pass < 3; pass++) begin
      axi_write(REG_IRQ_STATUS, IRQ_ALL);
      expect_frame(CLEAN, quick);
      send_frame(CLEAN, quick);
      wait (out_beat_index == BEATS_OUT - 1);
      @(negedge clk);
      out_ready = 1'b0;
      outputs_may_vanish = 1'b1;
      repeat (10) @(negedge clk);
      if (!out_valid || !out_last) fail("last output beat not offered before pwr_req");
      pwr_req = 1'b1;
      start = cycle;
      last_valid = -1;
      fork
        while (!pwr_ack && cycle - start < 36 + 200) begin
          @(posedge strobe);
          if (out_valid) last_valid = cycle;
        end
        if (pass > 0) begin
          while (cycle < start + edge_offset - (pass - 1)) @(negedge clk);
          out_ready = 1'b1;
          @(negedge clk);
          out_ready = 1'b0;
        end
      join
      @(negedge clk);
      if (!pwr_ack) wait_ack(1'b1, 1000, "flush against out_last", waited);
      timeout_seen = 1'b1;
      delivered = (queue_head == queue_tail);
      if (pass == 0) begin
        edge_offset = int'(last_valid - start);
        $display("flush against out_last: the last beat is offered up to the edge %0d cycles after pwr_req", edge_offset + 1);
        if (delivered) fail("frame delivered with out_ready held low through the drain");
      end else begin
        $display("flush against out_last: out_ready high on the edge %0d cycles after pwr_req, frame %0s",
                 edge_offset + 2 - pass, delivered ? "delivered" : "cut");
        if (!delivered) fail($sformatf("last beat not taken with out_ready high on the edge %0d cycles after pwr_req",
                                       edge_offset + 2 - pass));
      end
      if (!delivered) begin
        drop_expected_head();
        power_drops++;
      end
      out_ready = 1'b1;
      outputs_may_vanish = 1'b0;
      check_irq(delivered ? 6'h09 : 6'h19, 6'h3F, delivered ? "frame delivered whole against the flush: no drop"
                                                              : "frame cut by the flush: one drop");
      check_counters(delivered ? "frame delivered whole against the flush" : "frame cut by the flush");
      check_off_status("after the flush against out_last");
      power_up("after the flush against out_last");
    end
  endtask

  // RUN: HANDOVER WAIT
  // Frame A waits in the serializer and frame B, decoded, for the hand-over, with out_ready low. out_ready then goes
  // high for good as pwr_req rises. Nothing blocks the drain on a stream partner, so no cycle counts against
  // PD_TIMEOUT, even at 0. Both frames are sent and no timeout is reported.
  task automatic run_handover_wait();
    int timeouts [0:3];
    int waited;
    int left;
    timeouts = '{0, 4, 8, 12};
    reset_and_power_up();
    check_reset_values("after reset");

    foreach (timeouts[i]) begin
      axi_write(REG_PD_TIMEOUT, timeouts[i]);
      axi_write(REG_IRQ_STATUS, IRQ_ALL);
      @(negedge clk);
      out_ready = 1'b0;
      expect_frame(CLEAN, 0);
      expect_frame(CLEAN, 1);
      send_frame(CLEAN, 0);
      send_frame(CLEAN, 1);
      repeat (decode_cycles(1)) @(negedge clk);
      if (!out_valid) fail("frame A not offered to the stalled consumer");
      out_ready = 1'b1;
      pwr_req = 1'b1;
      wait_ack(1'b1, 200, "frame waiting for the hand-over", waited);
      $display("hand-over wait at PD_TIMEOUT %0d: pwr_ack %0d cycles after pwr_req", timeouts[i], waited);
      left = queue_tail - queue_head;
      if (left != 0) begin
        fail($sformatf("%0d of 2 frames lost at PD_TIMEOUT %0d with the consumer taking every beat", left, timeouts[i]));
        // A frame that never reached the output was dropped at the hand-over, before FRAMES counts it.
        outputs_may_vanish = 1'b1;
        repeat (left) begin
          if (queue_first[queue_head] >= 0) begin
            drop_expected_head();
          end else begin
            queue_head++;
            out_beat_index = 0;
          end
        end
        power_drops += left;
        timeout_seen = 1'b1;
      end
      check_irq(6'h01, 6'h3F, "both frames sent, no timeout and no drop");
      check_counters("after the drain behind a hand-over");
      check_off_status("after the drain behind a hand-over");
      outputs_may_vanish = 1'b0;
      power_up("after the drain behind a hand-over");
    end
  endtask

  // A run may hold a second test (+then=NAME). It starts as every test does, from both resets and a power-up,
  // with the bench's own account taken back to the reset values.
  task automatic prepare_next_test();
    wait (stream_requests == stream_served);
    if (queue_head != queue_tail) fail("expected frames left over at the end of the first test");
    queue_head = queue_tail;
    out_beat_index = 0;
    out_ready_random = 1'b0;
    out_ready = 1'b1;
    in_gap_max = 0;
    outputs_may_vanish = 1'b0;
    expect_off = 1'b0;
    release_irq();
    @(negedge clk);
    in_valid = 1'b0;
    in_last = 1'b0;
    pwr_req = 1'b0;
    pwr_good = 1'b1;
    after_aresetn();
    bist_fail_flag = 1'b0;
  endtask

  // MAIN
  longint watchdog_cycles = 0;
  logic [127:0] then_name = 128'h0;

  function automatic longint test_watchdog(input logic [127:0] name);
    case (name)
      "workload":        return 120000;
      "converge":        return 150000;
      "backpressure":    return 60000;
      "resets":          return 60000;
      "power":           return 60000;
      "framing":         return 40000;
      "bist":            return 200000;
      "bist_fault":      return 100000;
      "stall":           return 40000;
      "uncorrected":     return 200000;
      "limit_zero":      return 120000;
      "irq_uncorrected": return 60000;
      "length_hold":     return 40000;
      "discard_wait":    return 40000;
      "bist_drain":      return 40000;
      "flush_last":      return 40000;
      "handover_wait":   return 40000;
      default:           return 0;
    endcase
  endfunction

  task automatic run_test(input logic [127:0] name);
    case (name)
      "workload":        run_workload();
      "converge":        run_converge();
      "backpressure":    run_backpressure();
      "resets":          run_resets();
      "power":           run_power();
      "framing":         run_framing();
      "bist":            run_bist();
      "bist_fault":      run_bist_fault();
      "stall":           run_stall();
      "uncorrected":     run_uncorrected();
      "limit_zero":      run_limit_zero();
      "irq_uncorrected": run_irq_uncorrected();
      "length_hold":     run_length_hold();
      "discard_wait":    run_discard_wait();
      "bist_drain":      run_bist_drain();
      "flush_last":      run_flush_last();
      "handover_wait":   run_handover_wait();
      default:           ;
    endcase
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("then=%s", then_name)) then_name = 128'h0;
    watchdog_cycles = test_watchdog(test_name);
    if (watchdog_cycles == 0) fatal($sformatf("unknown test %0s", test_name));
    if (then_name != 128'h0) begin
      if (test_watchdog(then_name) == 0) fatal($sformatf("unknown test %0s", then_name));
      watchdog_cycles += test_watchdog(then_name);
    end
    for (int c = 0; c < CASES; c++) load_case(c);
    fork
      begin
        #(period_ns * watchdog_cycles);
        fatal($sformatf("watchdog: run %0s still going after %0d cycles", test_name, watchdog_cycles));
      end
    join_none
    $display("run %0s, clk period %.3f ns", test_name, period_ns);
    run_test(test_name);
    if (then_name != 128'h0) begin
      repeat (100) @(negedge clk);
      prepare_next_test();
      $display("then run %0s at cycle %0d", then_name, cycle);
      run_test(then_name);
    end
    repeat (100) @(negedge clk);
    if (queue_head != queue_tail) fail("expected frames left over at the end");
    $display("%0d frames checked, %0d input beats, %0d cycles", frames_out, beats_in, cycle);
    finish_run();
  end

endmodule
