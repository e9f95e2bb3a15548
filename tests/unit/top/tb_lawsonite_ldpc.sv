`timescale 1ns/1ps

module tb_lawsonite_ldpc;

    localparam FRAME_BEATS = 6;       // stand-in frame and output lengths
    localparam OUT_BEATS   = 3;
    localparam BIST_CYCLES = 40;

    localparam [11:0] A_CAPABILITY = 12'h000;
    localparam [11:0] A_CONTROL    = 12'h004;
    localparam [11:0] A_STATUS     = 12'h008;
    localparam [11:0] A_FRAMES     = 12'h00C;
    localparam [11:0] A_DROPS      = 12'h010;
    localparam [11:0] A_PD_TIMEOUT = 12'h014;
    localparam [11:0] A_BIST_CTRL  = 12'h018;
    localparam [11:0] A_IRQ_STATUS = 12'h01C;
    localparam [11:0] A_IRQ_ENABLE = 12'h020;

    // STATUS bits
    localparam ST_ON        = 0;
    localparam ST_BUSY      = 1;
    localparam ST_BIST_RUN  = 2;
    localparam ST_BIST_DONE = 3;
    localparam ST_BIST_FAIL = 4;
    localparam ST_REFUSED   = 5;
    localparam ST_TIMEOUT   = 6;
    localparam ST_LOST      = 12;       // unlisted, must read 0

    // CLOCKS
    // aclk rises on every other clk rising edge, in the same time step.
    reg clk = 1'b0;
    reg aclk = 1'b0;

    initial begin
        forever begin
            #3.333;
            clk = 1'b1;
            aclk = 1'b1;
            #3.333;
            clk = 1'b0;
            #3.333;
            clk = 1'b1;
            aclk = 1'b0;
            #3.333;
            clk = 1'b0;
        end
    end

    // DUT
    reg         rst_n = 1'b0;
    reg         aresetn = 1'b0;
    reg         in_valid = 1'b0;
    reg  [47:0] in_data = 48'd0;
    reg         in_last = 1'b0;
    reg         out_ready = 1'b1;
    reg         awvalid = 1'b0;
    reg  [11:0] awaddr = 12'd0;
    reg         wvalid = 1'b0;
    reg  [31:0] wdata = 32'd0;
    reg  [3:0]  wstrb = 4'd0;
    reg         bready = 1'b1;
    reg         arvalid = 1'b0;
    reg  [11:0] araddr = 12'd0;
    reg         rready = 1'b1;
    reg         pwr_req = 1'b0;
    reg         pwr_good = 1'b1;
    reg         scan_en = 1'b0;
    reg         test_mode = 1'b0;
    reg  [17:0] scan_in = 18'h0A5A5;

    wire        in_ready;
    wire        out_valid;
    wire [47:0] out_data;
    wire        out_last;
    wire [4:0]  out_status;
    wire        awready;
    wire        wready;
    wire        bvalid;
    wire [1:0]  bresp;
    wire        arready;
    wire        rvalid;
    wire [31:0] rdata;
    wire [1:0]  rresp;
    wire        irq;
    wire        pwr_ack;
    wire [17:0] scan_out;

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
        .s_axi_awvalid (awvalid),
        .s_axi_awready (awready),
        .s_axi_awaddr  (awaddr),
        .s_axi_wvalid  (wvalid),
        .s_axi_wready  (wready),
        .s_axi_wdata   (wdata),
        .s_axi_wstrb   (wstrb),
        .s_axi_bvalid  (bvalid),
        .s_axi_bready  (bready),
        .s_axi_bresp   (bresp),
        .s_axi_arvalid (arvalid),
        .s_axi_arready (arready),
        .s_axi_araddr  (araddr),
        .s_axi_rvalid  (rvalid),
        .s_axi_rready  (rready),
        .s_axi_rdata   (rdata),
        .s_axi_rresp   (rresp),
        .irq           (irq),
        .pwr_req       (pwr_req),
        .pwr_good      (pwr_good),
        .pwr_ack       (pwr_ack),
        .scan_en       (scan_en),
        .test_mode     (test_mode),
        .scan_in       (scan_in),
        .scan_out      (scan_out)
    );

    // RESULTS
    integer passed = 0;
    integer failed = 0;

    task automatic check(input bit ok, input string what);
        begin
            if (ok) begin
                passed = passed + 1;
            end else begin
                failed = failed + 1;
                $display("FAIL at %0t: %s", $realtime, what);
            end
        end
    endtask

    task automatic check_value(input [31:0] got, input [31:0] expected, input string what);
        begin
            check(got === expected, $sformatf("%s: got 0x%08x, expected 0x%08x", what, got, expected));
        end
    endtask

    // AXI MASTER
    reg [31:0] read_data;

    task automatic wait_write_response();
        begin
            do @(posedge aclk); while (!bvalid);
            check(bresp === 2'b00, "write response OKAY");
        end
    endtask

    task automatic axi_write(input [11:0] addr, input [31:0] data, input [3:0] strb);
        bit aw_done;
        bit w_done;
        begin
            @(posedge aclk);
            awvalid <= 1'b1;
            awaddr <= addr;
            wvalid <= 1'b1;
            wdata <= data;
            wstrb <= strb;
            aw_done = 1'b0;
            w_done = 1'b0;
            while (!(aw_done && w_done)) begin
                @(posedge aclk);
                if (awvalid && awready) begin
                    aw_done = 1'b1;
                    awvalid <= 1'b0;
                end
                if (wvalid && wready) begin
                    w_done = 1'b1;
                    wvalid <= 1'b0;
                end
            end
            wait_write_response();
        end
    endtask

    // One channel first, the other after a gap of idle cycles.
    task automatic axi_write_split(input [11:0] addr, input [31:0] data, input bit data_first, input integer gap);
        begin
            @(posedge aclk);
            if (data_first) begin
                wvalid <= 1'b1;
                wdata <= data;
                wstrb <= 4'hF;
                do @(posedge aclk); while (!wready);
                wvalid <= 1'b0;
                repeat (gap) @(posedge aclk);
                awvalid <= 1'b1;
                awaddr <= addr;
                do @(posedge aclk); while (!awready);
                awvalid <= 1'b0;
            end else begin
                awvalid <= 1'b1;
                awaddr <= addr;
                do @(posedge aclk); while (!awready);
                awvalid <= 1'b0;
                repeat (gap) @(posedge aclk);
                wvalid <= 1'b1;
                wdata <= data;
                wstrb <= 4'hF;
                do @(posedge aclk); while (!wready);
                wvalid <= 1'b0;
            end
            wait_write_response();
        end
    endtask

    task automatic axi_read(input [11:0] addr, output [31:0] data);
        begin
            @(posedge aclk);
            arvalid <= 1'b1;
            araddr <= addr;
            do @(posedge aclk); while (!arready);
            arvalid <= 1'b0;
            do @(posedge aclk); while (!rvalid);
            data = rdata;
            check(rresp === 2'b00, "read response OKAY");
        end
    endtask

    task automatic read_check(input [11:0] addr, input [31:0] expected, input string what);
        reg [31:0] value;
        begin
            axi_read(addr, value);
            check_value(value, expected, what);
        end
    endtask

    task automatic read_bit(input [11:0] addr, input integer index, input bit expected, input string what);
        reg [31:0] value;
        begin
            axi_read(addr, value);
            check(value[index] === expected, $sformatf("%s: bit %0d of 0x%03x is %b", what, index, addr, value[index]));
        end
    endtask

    // INPUT STREAM
    reg [15:0] send_tag = 16'd0;
    integer    send_busy = 0;
    bit        pause = 1'b0;

    // A beat counts as sent at the clk edge where in_valid and in_ready were both high.
    task automatic send_frame(input integer beats, input integer last_at);
        integer i;
        begin
            send_busy = 1;
            for (i = 0; i < beats; i = i + 1) begin
                in_data <= {send_tag, 24'd0, i[7:0]};
                in_last <= (i == last_at);
                in_valid <= !pause;
                @(posedge clk);
                while (!(in_valid === 1'b1 && in_ready === 1'b1)) begin
                    in_valid <= !pause;
                    @(posedge clk);
                end
            end
            in_valid <= 1'b0;
            in_last <= 1'b0;
            send_tag = send_tag + 16'd1;
            send_busy = 0;
        end
    endtask

    // OUTPUT STREAM
    integer   frames_out = 0;
    integer   out_beat = 0;
    reg [4:0] last_out_status = 5'd0;
    integer   out_errors = 0;

    always @(posedge clk) begin
        if (out_valid === 1'b1 && out_ready === 1'b1) begin
            if (out_data[3:0] !== out_beat[3:0] || (out_last === 1'b1) !== (out_beat == OUT_BEATS - 1)) begin
                out_errors = out_errors + 1;
                $display("output beat error at %0t: data 0x%012x last %b, expected beat %0d", $realtime, out_data, out_last, out_beat);
            end
            if (out_last === 1'b1) begin
                frames_out = frames_out + 1;
                last_out_status = out_status;
                out_beat = 0;
            end else begin
                out_beat = out_beat + 1;
            end
        end
    end

    // MONITORS
    bit       monitors_on = 1'b0;
    bit       edge_monitor_on = 1'b1;
    integer   unknown_errors = 0;
    integer   clamp_errors = 0;
    integer   handshake_errors = 0;
    integer   early_take_errors = 0;
    integer   edge_errors = 0;
    realtime  t_clk_rise = 0;
    realtime  t_aclk_rise = 0;

    always @(posedge clk) t_clk_rise = $realtime;
    always @(posedge aclk) t_aclk_rise = $realtime;

    wire [31:0] clamped_core = {dut.in_ready, dut.out_valid, dut.out_last, dut.out_status, dut.sts_busy, dut.sts_stream_wait,
                                dut.sts_frame_done, dut.sts_converged, dut.sts_iterations, dut.sts_drop_length,
                                dut.sts_drop_power, dut.bist_busy, dut.bist_done, dut.bist_fail, dut.bist_refused};

    wire [200:0] watched = {in_ready, out_valid, out_data, out_last, out_status, awready, wready, bvalid, bresp,
                            arready, rvalid, rdata, rresp, irq, pwr_ack, scan_out,
                            dut.u_power_seq.state_q, dut.u_power_seq.wait_count_q, dut.isolate, dut.core_rst_n,
                            dut.clock_enable, dut.cfg_port_enable, dut.cfg_drain, dut.cfg_flush, dut.bist_start,
                            dut.cfg_iter_limit};

    always @(posedge clk or negedge clk) begin
        if (monitors_on) begin
            if (^watched === 1'bx) begin
                unknown_errors = unknown_errors + 1;
                if (unknown_errors < 5) $display("unknown value at %0t: %b", $realtime, watched);
            end
            if (dut.isolate === 1'b1 && (clamped_core !== 32'd0 || out_data !== 48'd0 || scan_out[15:0] !== 16'd0)) begin
                clamp_errors = clamp_errors + 1;
                if (clamp_errors < 5) $display("clamp open while isolated at %0t", $realtime);
            end
            if (pwr_ack === 1'b1 && in_ready !== 1'b0) begin
                early_take_errors = early_take_errors + 1;
                if (early_take_errors < 5) $display("in_ready high with pwr_ack high at %0t", $realtime);
            end
        end
    end

    // No AXI handshake completes, and no ready or valid output is high, while aresetn is low.
    always @(posedge aclk or negedge aclk) begin
        if (monitors_on && aresetn === 1'b0) begin
            if (awready !== 1'b0 || wready !== 1'b0 || arready !== 1'b0 || bvalid !== 1'b0 || rvalid !== 1'b0) begin
                handshake_errors = handshake_errors + 1;
                if (handshake_errors < 5) $display("AXI ready or valid high in reset at %0t", $realtime);
            end
        end
    end

    // Signals that cross between clk and aclk change only on their own clock edge.
    always @(dut.cfg_iter_limit or dut.pd_timeout or dut.bist_start) begin
        if (monitors_on && $realtime != t_aclk_rise) begin
            edge_errors = edge_errors + 1;
            $display("aclk output changed off the aclk edge at %0t", $realtime);
        end
    end

    always @(dut.seq_isolate or dut.domain_rst_n or dut.clock_enable or dut.cfg_drain or dut.cfg_flush
             or dut.cfg_port_enable or dut.power_on or dut.power_open or dut.timeout_event
             or dut.supply_lost_event or pwr_ack) begin
        if (monitors_on && edge_monitor_on && $realtime != t_clk_rise) begin
            edge_errors = edge_errors + 1;
            $display("clk control output changed off the clk edge at %0t", $realtime);
        end
    end

    // DECODER CLOCK AND RESET RECORD
    integer  core_edges = 0;
    integer  reset_edges = 0;
    integer  beats_before_enable = 0;
    integer  bist_rises = 0;
    integer  flush_wait_cycles = -1;
    integer  wait_cycles = 0;
    realtime t_rst_rise = 0;
    realtime t_rst_fall = 0;
    realtime t_iso_rise = 0;
    realtime t_iso_fall = 0;
    realtime t_ack_rise = 0;
    realtime t_ack_fall = 0;
    realtime t_enable_rise = 0;
    realtime t_last_core_edge = 0;
    realtime t_first_take = 0;

    always @(posedge dut.core_clk) begin
        core_edges = core_edges + 1;
        t_last_core_edge = $realtime;
        if (dut.core_rst_n === 1'b0) begin
            reset_edges = reset_edges + 1;
        end
        if (in_valid === 1'b1 && dut.core_in_ready === 1'b1 && dut.cfg_port_enable !== 1'b1) begin
            beats_before_enable = beats_before_enable + 1;
        end
    end

    always @(posedge dut.core_rst_n) t_rst_rise = $realtime;
    always @(negedge dut.core_rst_n) t_rst_fall = $realtime;
    always @(posedge dut.isolate) t_iso_rise = $realtime;
    always @(negedge dut.isolate) t_iso_fall = $realtime;
    always @(posedge pwr_ack) t_ack_rise = $realtime;
    always @(negedge pwr_ack) t_ack_fall = $realtime;
    always @(posedge dut.cfg_port_enable) t_enable_rise = $realtime;
    always @(posedge dut.bist_start) bist_rises = bist_rises + 1;

    // Stream-wait cycles counted by the bench during a drain, until flush.
    always @(posedge clk) begin
        if (dut.cfg_drain !== 1'b1) begin
            wait_cycles = 0;
        end else if (dut.cfg_flush !== 1'b1 && dut.sts_stream_wait === 1'b1) begin
            wait_cycles = wait_cycles + 1;
        end
    end

    always @(posedge dut.cfg_flush) flush_wait_cycles = wait_cycles;

    // HELPERS
    task automatic clk_cycles(input integer count);
        begin
            repeat (count) @(posedge clk);
        end
    endtask

    task automatic wait_ack(input bit level, input integer limit, input string what);
        integer i;
        begin
            i = 0;
            while (pwr_ack !== level && i < limit) begin
                @(posedge clk);
                i = i + 1;
            end
            check(pwr_ack === level, $sformatf("%s: pwr_ack reaches %b within %0d cycles", what, level, limit));
        end
    endtask

    task automatic wait_frames(input integer count, input integer limit, input string what);
        integer i;
        begin
            i = 0;
            while (frames_out < count && i < limit) begin
                @(posedge clk);
                i = i + 1;
            end
            check(frames_out >= count, $sformatf("%s: %0d output frames (have %0d)", what, count, frames_out));
        end
    endtask

    task automatic power_up(input string what);
        integer edges_before;
        begin
            edges_before = reset_edges;
            pwr_req = 1'b0;
            wait_ack(1'b0, 200, what);
            check(reset_edges - edges_before == 16, $sformatf("%s: 16 decoder clock cycles in reset (%0d)", what, reset_edges - edges_before));
            check(t_rst_rise < t_iso_fall && t_iso_fall < t_ack_fall && t_enable_rise == t_ack_fall,
                  $sformatf("%s: reset release, then isolation release, then pwr_ack low with the port enable", what));
        end
    endtask

    task automatic bist_wait_idle(input integer limit);
        integer i;
        begin
            i = 0;
            while ((dut.bist_start === 1'b1 || dut.u_core.bist_state_q != 0) && i < limit) begin
                @(posedge clk);
                i = i + 1;
            end
            check(dut.bist_start === 1'b0, "BIST request withdrawn");
        end
    endtask

    task automatic rst_pulse_while_off(input string what);
        bit     held;
        integer edges;
        integer k;
        begin
            held = 1'b1;
            edges = core_edges;
            fork
                begin
                    for (k = 0; k < 60; k = k + 1) begin
                        @(negedge clk);
                        if (dut.isolate !== 1'b1 || pwr_ack !== 1'b1 || dut.core_rst_n !== 1'b0) held = 1'b0;
                    end
                end
                begin
                    #1.7 rst_n = 1'b0;
                    clk_cycles(6);
                    #2.9 rst_n = 1'b1;
                end
            join
            check(held && core_edges == edges, $sformatf("%s: isolation, domain reset, pwr_ack and stopped clock held through rst_n", what));
        end
    endtask

    // TEST SEQUENCE
    reg [31:0] value;
    reg [31:0] old_value;
    integer    frames_before;
    integer    edges_before;
    integer    runs_before;
    integer    rises_before;
    integer    takes_before;
    integer    i;
    bit        iso_dropped;
    bit        ack_dropped;
    realtime   t_good_fall;

    initial begin
        // RESET, REGISTER RESET VALUES
        $display("-- reset, register reset values at %0t", $realtime);
        // pwr_req is low and pwr_good high from the start; a beat waits on in_valid during power-up.
        repeat (12) @(posedge clk);
        monitors_on = 1'b1;
        edges_before = core_edges;
        repeat (4) @(posedge clk);
        #1.1 aresetn = 1'b1;
        check(pwr_ack === 1'b1 && dut.isolate === 1'b1 && dut.core_rst_n === 1'b0, "reset state is off");

        read_check(A_CAPABILITY, 32'h4C44_02A3, "CAPABILITY reset");
        read_check(A_CONTROL, 32'd10, "CONTROL reset");
        read_check(A_STATUS, 32'd0, "STATUS reset");
        read_check(A_FRAMES, 32'd0, "FRAMES reset");
        read_check(A_DROPS, 32'd0, "DROPS reset");
        read_check(A_PD_TIMEOUT, 32'd4096, "PD_TIMEOUT reset");
        read_check(A_BIST_CTRL, 32'd0, "BIST_CTRL reset");
        read_check(A_IRQ_STATUS, 32'd0, "IRQ_STATUS reset");
        read_check(A_IRQ_ENABLE, 32'd0, "IRQ_ENABLE reset");
        read_check(12'h024, 32'd0, "unmapped 0x024");
        read_check(12'hFFC, 32'd0, "unmapped 0xFFC");
        check(irq === 1'b0, "irq low after reset");
        check(core_edges == edges_before, "decoder clock stopped while rst_n is held");

        // POWER-UP FROM RESET WITH PWR_REQ LOW
        $display("-- power-up from reset with pwr_req low at %0t", $realtime);
        fork
            send_frame(FRAME_BEATS, FRAME_BEATS - 1);
        join_none
        #2.2 rst_n = 1'b1;
        power_up("power-up from reset");
        check(beats_before_enable == 0, "no beat taken before the port enable");
        wait_frames(1, 400, "first frame");
        check(last_out_status === 5'b11010, "first frame status {converged, 10}");
        clk_cycles(10);
        read_check(A_STATUS, 32'h0000_0A81, "STATUS on, converged, 10 iterations");
        read_check(A_FRAMES, 32'd1, "FRAMES after one frame");
        read_check(A_IRQ_STATUS, 32'h1, "IRQ_STATUS frame done");

        // REGISTER ACCESS
        $display("-- register access at %0t", $realtime);
        axi_write(A_CONTROL, 32'hFFFF_FFF3, 4'hF);
        read_check(A_CONTROL, 32'h3, "CONTROL keeps [3:0] only");
        check(dut.cfg_iter_limit === 4'd3, "cfg_iter_limit follows CONTROL");
        axi_write(A_CONTROL, 32'h5, 4'hE);
        read_check(A_CONTROL, 32'h3, "CONTROL ignores a write without strobe 0");
        axi_write(A_PD_TIMEOUT, 32'hABCD_1234, 4'hF);
        read_check(A_PD_TIMEOUT, 32'h1234, "PD_TIMEOUT keeps [15:0]");
        axi_write(A_PD_TIMEOUT, 32'h0000_5600, 4'h2);
        read_check(A_PD_TIMEOUT, 32'h5634, "PD_TIMEOUT byte strobe 1");
        check(dut.pd_timeout === 16'h5634, "pd_timeout follows PD_TIMEOUT");
        axi_write(A_PD_TIMEOUT, 32'd4096, 4'hF);
        axi_write(A_IRQ_ENABLE, 32'hFFFF_FFFF, 4'hF);
        read_check(A_IRQ_ENABLE, 32'h3F, "IRQ_ENABLE keeps [5:0]");
        clk_cycles(6);
        check(irq === 1'b1, "irq with frame done enabled");
        axi_write(A_IRQ_ENABLE, 32'h0, 4'hF);
        clk_cycles(6);
        check(irq === 1'b0, "irq masked");
        axi_write(A_CAPABILITY, 32'h0, 4'hF);
        read_check(A_CAPABILITY, 32'h4C44_02A3, "CAPABILITY read-only");
        axi_write(A_STATUS, 32'hFFFF_FFFF, 4'hF);
        read_check(A_STATUS, 32'h0000_0A81, "STATUS read-only");
        axi_write(A_FRAMES, 32'h55, 4'hF);
        read_check(A_FRAMES, 32'd1, "FRAMES read-only");
        axi_write(A_DROPS, 32'h55, 4'hF);
        read_check(A_DROPS, 32'd0, "DROPS read-only");
        axi_write(12'h100, 32'h55, 4'hF);
        read_check(12'h100, 32'd0, "unmapped write ignored");
        axi_write_split(A_CONTROL, 32'h7, 1'b0, 3);
        read_check(A_CONTROL, 32'h7, "write with address first");
        axi_write_split(A_CONTROL, 32'h4, 1'b1, 3);
        read_check(A_CONTROL, 32'h4, "write with data first");

        // W1C, and an event in the same cycle as its clear stays set
        axi_write(A_IRQ_STATUS, 32'h0, 4'hF);
        read_check(A_IRQ_STATUS, 32'h1, "IRQ_STATUS write of 0 keeps bits");
        axi_write(A_IRQ_STATUS, 32'h1, 4'hF);
        read_check(A_IRQ_STATUS, 32'h0, "IRQ_STATUS write of 1 clears");
        axi_write(A_IRQ_ENABLE, 32'h1, 4'hF);
        send_frame(FRAME_BEATS, FRAME_BEATS - 1);
        wait_frames(2, 400, "second frame");
        clk_cycles(10);
        check(irq === 1'b1, "irq on the second frame");
        check(last_out_status === 5'b10100, "second frame status {converged, 4}");
        read_check(A_STATUS, 32'h0000_0481, "STATUS holds 4 iterations");
        axi_write(A_IRQ_STATUS, 32'h1, 4'hF);
        clk_cycles(4);
        check(irq === 1'b0, "irq falls after W1C");

        // read and write of one register in the same cycle: the read returns the old value
        @(posedge aclk);
        awvalid <= 1'b1;
        awaddr <= A_CONTROL;
        wvalid <= 1'b1;
        wdata <= 32'h9;
        wstrb <= 4'hF;
        arvalid <= 1'b1;
        araddr <= A_CONTROL;
        @(posedge aclk);
        check(awready === 1'b1 && wready === 1'b1 && arready === 1'b1, "write and read taken in one cycle");
        awvalid <= 1'b0;
        wvalid <= 1'b0;
        arvalid <= 1'b0;
        do @(posedge aclk); while (!rvalid);
        check_value(rdata, 32'h4, "same-cycle read returns the old value");
        read_check(A_CONTROL, 32'h9, "write visible afterwards");

        // back-pressure on B and R holds the response and the read data
        rready <= 1'b0;
        @(posedge aclk);
        arvalid <= 1'b1;
        araddr <= A_CAPABILITY;
        do @(posedge aclk); while (!arready);
        arvalid <= 1'b0;
        repeat (4) @(posedge aclk);
        check(rvalid === 1'b1 && rdata === 32'h4C44_02A3 && arready === 1'b0, "read data held while rready is low");
        rready <= 1'b1;
        @(posedge aclk);
        bready <= 1'b0;
        @(posedge aclk);
        awvalid <= 1'b1;
        awaddr <= A_CONTROL;
        wvalid <= 1'b1;
        wdata <= 32'h2;
        wstrb <= 4'hF;
        do @(posedge aclk); while (!(awready && wready));
        awvalid <= 1'b0;
        wvalid <= 1'b0;
        repeat (4) @(posedge aclk);
        check(bvalid === 1'b1 && awready === 1'b0 && wready === 1'b0, "write response held while bready is low");
        bready <= 1'b1;
        @(posedge aclk);
        read_check(A_CONTROL, 32'h2, "write under back-pressure");
        axi_write(A_CONTROL, 32'h9, 4'hF);

        // a read right after the write response sees the new value
        axi_write(A_PD_TIMEOUT, 32'd77, 4'hF);
        read_check(A_PD_TIMEOUT, 32'd77, "read after write response");
        axi_write(A_PD_TIMEOUT, 32'd4096, 4'hF);
        axi_write(A_CONTROL, 32'd3, 4'hF);

        // COUNTERS
        $display("-- counters at %0t", $realtime);
        send_frame(3, 2);
        clk_cycles(20);
        read_check(A_DROPS, 32'h0000_0001, "length drop counted");
        read_bit(A_IRQ_STATUS, 4, 1'b1, "IRQ_STATUS frame dropped");
        dut.u_regfile.length_drops_q = 16'hFFFE;
        send_frame(2, 1);
        send_frame(2, 1);
        clk_cycles(20);
        read_check(A_DROPS, 32'h0000_FFFF, "length drops saturate");
        dut.u_regfile.frames_q = 32'hFFFF_FFFF;
        frames_before = frames_out;
        send_frame(FRAME_BEATS, FRAME_BEATS - 1);
        wait_frames(frames_before + 1, 400, "frame after preset");
        clk_cycles(10);
        read_check(A_FRAMES, 32'd0, "FRAMES wraps");
        axi_write(A_IRQ_STATUS, 32'h1F, 4'hF);

        // BIST ACCEPTED WHEN IDLE
        $display("-- bist accepted when idle at %0t", $realtime);
        runs_before = dut.u_core.bist_runs;
        axi_write(A_BIST_CTRL, 32'h1, 4'hF);
        clk_cycles(8);
        check(dut.bist_start === 1'b1, "bist_start raised when on and idle");
        read_bit(A_STATUS, ST_BIST_RUN, 1'b1, "STATUS BIST running");
        bist_wait_idle(400);
        check(dut.u_core.bist_runs == runs_before + 1, "one BIST run");
        read_check(A_STATUS, 32'h0000_0389, "STATUS BIST done, pass");
        read_check(A_IRQ_STATUS, 32'h2, "IRQ_STATUS BIST done");
        read_check(A_BIST_CTRL, 32'd0, "BIST_CTRL reads 0");

        // A second test starts while bist_done still shows the first, and must wait for its own result.
        dut.u_core.fail_inject = 1'b1;
        axi_write(A_BIST_CTRL, 32'h1, 4'hF);
        read_bit(A_STATUS, ST_BIST_DONE, 1'b0, "BIST done cleared by the new request");
        for (i = 0; i < 4; i = i + 1) begin
            read_bit(A_STATUS, ST_BIST_DONE, 1'b0, "BIST done stays clear while the test runs");
        end
        bist_wait_idle(400);
        read_bit(A_STATUS, ST_BIST_DONE, 1'b1, "second BIST done");
        read_bit(A_STATUS, ST_BIST_FAIL, 1'b1, "second BIST fail captured");
        check(dut.u_core.bist_runs == runs_before + 2, "two BIST runs");
        dut.u_core.fail_inject = 1'b0;

        // BIST REFUSED WHEN BUSY
        $display("-- bist refused when busy at %0t", $realtime);
        rises_before = bist_rises;
        fork
            send_frame(FRAME_BEATS, FRAME_BEATS - 1);
        join_none
        clk_cycles(3);
        pause = 1'b1;
        clk_cycles(8);
        axi_write(A_BIST_CTRL, 32'h1, 4'hF);
        clk_cycles(8);
        read_bit(A_STATUS, ST_REFUSED, 1'b1, "BIST refused while busy");
        read_bit(A_IRQ_STATUS, 2, 1'b1, "IRQ_STATUS BIST refused");
        check(bist_rises == rises_before, "no request raised while busy");
        frames_before = frames_out;
        pause = 1'b0;
        wait (send_busy == 0);
        wait_frames(frames_before + 1, 400, "frame after refused BIST");

        // core refusal
        clk_cycles(20);
        dut.u_core.refuse_inject = 1'b1;
        axi_write(A_BIST_CTRL, 32'h1, 4'hF);
        bist_wait_idle(400);
        read_bit(A_STATUS, ST_REFUSED, 1'b1, "BIST refused by the core");
        read_bit(A_STATUS, ST_BIST_DONE, 1'b0, "no BIST done on a core refusal");
        check(bist_rises == rises_before + 1, "one request raised and withdrawn");
        dut.u_core.refuse_inject = 1'b0;
        axi_write(A_IRQ_STATUS, 32'h1F, 4'hF);

        // POWER-DOWN WITH THE CORE BUSY
        $display("-- power-down with the core busy at %0t", $realtime);
        frames_before = frames_out;
        fork
            send_frame(FRAME_BEATS, FRAME_BEATS - 1);
        join_none
        clk_cycles(3);
        pause = 1'b1;
        clk_cycles(4);
        pwr_req = 1'b1;
        clk_cycles(60);
        check(dut.cfg_drain === 1'b1 && pwr_ack === 1'b0, "drain holds pwr_ack low while busy");
        pause = 1'b0;
        wait (send_busy == 0);
        #0.5;
        takes_before = dut.u_core.beats_taken;
        // a new frame offered after the last beat must not enter
        in_valid <= 1'b1;
        in_data <= 48'hFFFF_0000_0000;
        in_last <= 1'b0;
        wait_ack(1'b1, 400, "power-down after the frame");
        check(dut.u_core.beats_taken == takes_before, "no beat of a new frame during the drain");
        in_valid <= 1'b0;
        check(frames_out == frames_before + 1, "frame in progress completed before power-down");
        check(t_last_core_edge <= t_iso_rise && t_iso_rise < t_rst_fall && t_rst_fall < t_ack_rise,
              "clock stop and isolation, then domain reset, then pwr_ack");
        check(dut.cfg_flush === 1'b0 && flush_wait_cycles == -1, "no flush in a normal power-down");
        edges_before = core_edges;
        clk_cycles(20);
        check(core_edges == edges_before, "decoder clock stopped while off");
        read_check(A_STATUS, 32'h0000_03A0, "STATUS off, last result and refusal held");

        // BIST REFUSED WHEN OFF
        $display("-- bist refused when off at %0t", $realtime);
        rises_before = bist_rises;
        axi_write(A_IRQ_STATUS, 32'h1F, 4'hF);
        axi_write(A_BIST_CTRL, 32'h1, 4'hF);
        read_bit(A_STATUS, ST_REFUSED, 1'b1, "BIST refused while off");
        check(bist_rises == rises_before, "no request raised while off");

        // RST_N PULSED WHILE OFF
        $display("-- rst_n pulsed while off at %0t", $realtime);
        dut.u_core.powered = 1'b0;
        pwr_good = 1'b0;
        clk_cycles(5);
        rst_pulse_while_off("pwr_req high, pwr_good low");
        pwr_req = 1'b0;
        rst_pulse_while_off("pwr_req low, pwr_good low");
        clk_cycles(30);
        check(pwr_ack === 1'b1 && dut.isolate === 1'b1, "stays off with pwr_req low and pwr_good low");
        pwr_req = 1'b1;
        pwr_good = 1'b1;
        rst_pulse_while_off("pwr_req high, pwr_good high");

        // POWER-UP AGAIN, NO SPURIOUS REQUEST
        $display("-- power-up again, no spurious request at %0t", $realtime);
        rises_before = bist_rises;
        runs_before = dut.u_core.bist_runs;
        dut.u_core.powered = 1'b1;
        pwr_good = 1'b1;
        power_up("power-up after the power cycle");
        clk_cycles(100);
        check(bist_rises == rises_before && dut.u_core.bist_runs == runs_before, "no BIST request after the power cycle");
        read_bit(A_STATUS, ST_ON, 1'b1, "STATUS on again");

        // STREAM-WAIT TIMEOUT ON IN_VALID
        $display("-- stream-wait timeout on in_valid at %0t", $realtime);
        axi_write(A_PD_TIMEOUT, 32'd20, 4'hF);
        axi_write(A_IRQ_STATUS, 32'h1F, 4'hF);
        send_frame(2, -1);
        clk_cycles(4);
        pwr_req = 1'b1;
        wait_ack(1'b1, 400, "power-down after timeout");
        check(flush_wait_cycles == 20, $sformatf("flush after 20 stream-wait cycles (%0d)", flush_wait_cycles));
        clk_cycles(10);
        read_check(A_DROPS, 32'h0001_FFFF, "power drop counted");
        read_bit(A_STATUS, ST_TIMEOUT, 1'b1, "STATUS timeout sticky");
        read_bit(A_STATUS, ST_LOST, 1'b0, "no supply loss recorded");
        read_check(A_IRQ_STATUS, 32'h18, "IRQ_STATUS timeout and frame dropped");

        // STREAM-WAIT TIMEOUT ON OUT_READY
        $display("-- stream-wait timeout on out_ready at %0t", $realtime);
        flush_wait_cycles = -1;
        axi_write(A_PD_TIMEOUT, 32'd35, 4'hF);
        power_up("power-up before the output timeout");
        out_ready <= 1'b0;
        frames_before = frames_out;
        send_frame(FRAME_BEATS, FRAME_BEATS - 1);
        wait (out_valid === 1'b1);
        pwr_req = 1'b1;
        wait_ack(1'b1, 400, "power-down with out_ready low");
        check(flush_wait_cycles == 35, $sformatf("flush after 35 stream-wait cycles (%0d)", flush_wait_cycles));
        out_ready <= 1'b1;
        clk_cycles(10);
        check(frames_out == frames_before, "held output frame dropped");
        read_check(A_DROPS, 32'h0002_FFFF, "second power drop counted");
        axi_write(A_PD_TIMEOUT, 32'd4096, 4'hF);

        // PWR_GOOD FALLING WHILE ON
        $display("-- pwr_good falling while on at %0t", $realtime);
        axi_write(A_IRQ_STATUS, 32'h1F, 4'hF);
        flush_wait_cycles = -1;
        power_up("power-up before supply loss");
        fork
            send_frame(FRAME_BEATS, FRAME_BEATS - 1);
        join_none
        clk_cycles(3);
        #1.3 pwr_good = 1'b0;
        t_good_fall = $realtime;
        clk_cycles(3);
        #0.5;
        check(dut.isolate === 1'b1 && dut.clock_enable === 1'b0, "isolated and stopped at the third clk edge after pwr_good falls");
        check(t_iso_rise - t_good_fall < 3 * 6.666, "isolation within three clk cycles");
        clk_cycles(3);
        check(pwr_ack === 1'b1 && dut.core_rst_n === 1'b0, "domain reset and pwr_ack after supply loss");
        check(flush_wait_cycles == -1, "no drain on supply loss");
        dut.u_core.powered = 1'b0;
        clk_cycles(10);
        read_bit(A_STATUS, ST_TIMEOUT, 1'b1, "STATUS forced power-down after supply loss");
        read_bit(A_IRQ_STATUS, 3, 1'b1, "IRQ_STATUS forced power-down");
        read_bit(A_STATUS, ST_ON, 1'b0, "STATUS off after supply loss");

        // supply back with pwr_req still low: power-up again
        dut.u_core.powered = 1'b1;
        pwr_good = 1'b1;
        power_up("power-up after supply loss");
        wait (send_busy == 0);

        // pwr_good falling during power-up aborts it
        pwr_req = 1'b1;
        wait_ack(1'b1, 400, "idle power-down");
        pwr_req = 1'b0;
        wait (dut.clock_enable === 1'b1);
        clk_cycles(4);
        pwr_good = 1'b0;
        clk_cycles(8);
        check(pwr_ack === 1'b1 && dut.isolate === 1'b1 && dut.clock_enable === 1'b0 && dut.core_rst_n === 1'b0,
              "power-up abandoned on supply loss");
        pwr_good = 1'b1;
        wait_ack(1'b0, 200, "power-up after the abandoned one");

        // PWR_REQ CHANGING DURING A SEQUENCE
        $display("-- pwr_req changing during a sequence at %0t", $realtime);
        pwr_req = 1'b1;
        wait_ack(1'b1, 400, "power-down before sequence changes");
        pwr_req = 1'b0;
        wait (dut.clock_enable === 1'b1);
        clk_cycles(3);
        pwr_req = 1'b1;
        wait_ack(1'b0, 100, "power-up completes although pwr_req rose");
        wait_ack(1'b1, 400, "then powers down on the pwr_req level");
        pwr_req = 1'b0;
        wait_ack(1'b0, 100, "power-up");
        fork
            send_frame(FRAME_BEATS, FRAME_BEATS - 1);
        join_none
        clk_cycles(2);
        pause = 1'b1;
        clk_cycles(2);
        pwr_req = 1'b1;
        clk_cycles(20);
        pwr_req = 1'b0;
        check(dut.cfg_drain === 1'b1, "drain continues after pwr_req falls");
        pause = 1'b0;
        wait (send_busy == 0);
        wait_ack(1'b1, 400, "drain completes although pwr_req fell");
        wait_ack(1'b0, 100, "then powers up on the pwr_req level");

        // BEAT OFFERED AS THE DRAIN STARTS
        // The first beat of a frame meets the start of the drain at several offsets. Either the
        // whole frame is taken and decoded before power-down, or none of it is.
        $display("-- beat offered as the drain starts at %0t", $realtime);
        for (i = 0; i < 6; i = i + 1) begin
            clk_cycles(20);
            takes_before = dut.u_core.beats_taken;
            frames_before = frames_out;
            @(posedge clk);
            #1.0 pwr_req = 1'b1;
            clk_cycles(i);
            fork
                send_frame(FRAME_BEATS, FRAME_BEATS - 1);
            join_none
            wait_ack(1'b1, 400, "power-down with a beat at the drain start");
            check(dut.u_core.beats_taken == takes_before
                  || (dut.u_core.beats_taken == takes_before + FRAME_BEATS && frames_out == frames_before + 1),
                  $sformatf("beat offered %0d cycles after pwr_req: frame taken whole or not at all", i));
            pwr_req = 1'b0;
            wait_ack(1'b0, 100, "power-up after the drain-start case");
            wait (send_busy == 0);
            wait_frames(frames_before + 1, 400, "frame of the drain-start case");
        end

        // BIST AND SUPPLY LOSS
        $display("-- bist and supply loss at %0t", $realtime);
        clk_cycles(20);
        axi_write(A_BIST_CTRL, 32'h1, 4'hF);
        clk_cycles(20);
        check(dut.bist_start === 1'b1 && dut.u_core.bist_state_q == 2, "BIST running before the supply loss");
        runs_before = dut.u_core.bist_runs;
        #1.3 pwr_good = 1'b0;
        wait_ack(1'b1, 20, "off after supply loss during BIST");
        clk_cycles(8);
        check(dut.bist_start === 1'b0, "BIST request withdrawn when the decoder goes off");
        pwr_good = 1'b1;
        wait_ack(1'b0, 100, "power-up after supply loss during BIST");
        clk_cycles(100);
        check(dut.u_core.bist_runs == runs_before && dut.bist_start === 1'b0, "no BIST run after the power cycle");
        axi_write(A_BIST_CTRL, 32'h1, 4'hF);
        bist_wait_idle(400);
        read_bit(A_STATUS, ST_BIST_DONE, 1'b1, "BIST after the power cycle completes");

        // ARESETN ALONE MID-TRAFFIC
        $display("-- aresetn alone mid-traffic at %0t", $realtime);
        axi_write(A_CONTROL, 32'd3, 4'hF);
        axi_write(A_BIST_CTRL, 32'h1, 4'hF);
        clk_cycles(20);
        check(dut.bist_start === 1'b1 && dut.u_core.bist_state_q == 2, "BIST running before aresetn");
        runs_before = dut.u_core.bist_runs;
        rises_before = bist_rises;
        @(posedge aclk);
        arvalid <= 1'b1;
        araddr <= A_FRAMES;
        #3.1 aresetn = 1'b0;
        repeat (4) @(posedge aclk);
        #1;
        check(dut.cfg_iter_limit === 4'd10 && dut.bist_start === 1'b0, "aresetn returns the limit to 10 and withdraws the request");
        check(pwr_ack === 1'b0, "decoder stays on through aresetn");
        #4.4 aresetn = 1'b1;
        arvalid <= 1'b0;
        @(posedge aclk);
        // first cycle after the reset ends
        awvalid <= 1'b1;
        awaddr <= A_CONTROL;
        wvalid <= 1'b1;
        wdata <= 32'd6;
        wstrb <= 4'hF;
        arvalid <= 1'b1;
        araddr <= A_PD_TIMEOUT;
        fork
            begin
                do @(posedge aclk); while (!awready);
                awvalid <= 1'b0;
            end
            begin
                do @(posedge aclk); while (!wready);
                wvalid <= 1'b0;
                wait_write_response();
            end
            begin
                do @(posedge aclk); while (!arready);
                arvalid <= 1'b0;
                do @(posedge aclk); while (!rvalid);
                check_value(rdata, 32'd4096, "read in the first cycle after aresetn");
            end
        join
        read_check(A_CONTROL, 32'd6, "write in the first cycle after aresetn");
        read_check(A_FRAMES, 32'd0, "FRAMES cleared by aresetn");
        frames_before = frames_out;
        send_frame(FRAME_BEATS, FRAME_BEATS - 1);
        wait_frames(frames_before + 1, 600, "frame after aresetn");
        check(last_out_status === 5'b10110, "frame after aresetn decoded with limit 6");
        check(bist_rises == rises_before && dut.u_core.bist_runs == runs_before, "no BIST request after aresetn");
        read_bit(A_STATUS, ST_BIST_DONE, 1'b0, "BIST done not reported after aresetn");
        clk_cycles(10);
        read_check(A_FRAMES, 32'd1, "FRAMES counts after aresetn");

        // RST_N ALONE MID-TRAFFIC
        $display("-- rst_n alone mid-traffic at %0t", $realtime);
        axi_write(A_IRQ_STATUS, 32'h1F, 4'hF);
        fork
            send_frame(FRAME_BEATS, FRAME_BEATS - 1);
        join_none
        clk_cycles(1);
        #2.3 rst_n = 1'b0;
        clk_cycles(4);
        check(dut.isolate === 1'b1 && pwr_ack === 1'b1 && dut.core_rst_n === 1'b0, "rst_n turns the decoder off");
        read_check(A_CONTROL, 32'd6, "registers kept through rst_n");
        read_bit(A_STATUS, ST_ON, 1'b0, "STATUS off during rst_n");
        read_bit(A_STATUS, ST_LOST, 1'b0, "rst_n is not a supply loss");
        @(posedge aclk);
        #1.9 rst_n = 1'b1;
        // first cycle after the reset ends: an AXI read, and the stream beat still waiting
        read_bit(A_STATUS, ST_ON, 1'b0, "read in the first cycle after rst_n");
        wait_ack(1'b0, 200, "power-up after rst_n");
        wait (send_busy == 0);
        clk_cycles(30);
        frames_before = frames_out;
        send_frame(FRAME_BEATS, FRAME_BEATS - 1);
        wait_frames(frames_before + 1, 600, "frame after rst_n");
        clk_cycles(10);
        read_bit(A_DROPS, 0, 1'b1, "cut frame counted as a length drop");
        read_bit(A_STATUS, ST_LOST, 1'b0, "no supply loss recorded by rst_n");
        check(bist_rises == rises_before, "no BIST request after rst_n");

        // TEST MODE
        $display("-- test mode at %0t", $realtime);
        pwr_req = 1'b1;
        wait_ack(1'b1, 400, "power-down before test mode");
        edge_monitor_on = 1'b0;
        monitors_on = 1'b0;
        edges_before = core_edges;
        test_mode = 1'b1;
        clk_cycles(5);
        check(dut.isolate === 1'b0 && core_edges > edges_before && dut.core_rst_n === rst_n,
              "test mode: clock on, isolation off, reset follows rst_n");
        #1.5 rst_n = 1'b0;
        #0.1 check(dut.core_rst_n === 1'b0 && dut.u_power_seq.srst_n === 1'b0 && dut.u_regfile.rst_n === 1'b1,
                   "test mode: synchronized reset follows rst_n at once");
        #1.5 rst_n = 1'b1;
        clk_cycles(2);
        test_mode = 1'b0;
        clk_cycles(10);
        monitors_on = 1'b1;
        edge_monitor_on = 1'b1;
        clk_cycles(10);

        // MONITOR RESULTS
        $display("-- monitor results at %0t", $realtime);
        check(unknown_errors == 0, $sformatf("no unknown at the outputs and always-on state (%0d)", unknown_errors));
        check(clamp_errors == 0, $sformatf("clamped outputs low while isolated (%0d)", clamp_errors));
        check(early_take_errors == 0, $sformatf("in_ready low while pwr_ack is high (%0d)", early_take_errors));
        check(handshake_errors == 0, $sformatf("no AXI ready or valid during aresetn (%0d)", handshake_errors));
        check(edge_errors == 0, $sformatf("cross-domain outputs change on their own edge (%0d)", edge_errors));
        check(out_errors == 0, $sformatf("output frames well formed (%0d)", out_errors));
        check(beats_before_enable == 0, "no beat ever taken without the port enable");

        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

    initial begin
        #2ms;
        check(1'b0, "watchdog");
        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

endmodule
