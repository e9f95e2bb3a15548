// With test_mode low, the decoder never takes a clock edge out of reset that sees cfg_flush fall.
module flush_hold (
    input wire        clk,
    input wire        aclk,
    input wire        rst_n,
    input wire        aresetn,
    input wire        in_valid,
    input wire [47:0] in_data,
    input wire        in_last,
    input wire        out_ready,
    input wire        s_axi_awvalid,
    input wire [11:0] s_axi_awaddr,
    input wire        s_axi_wvalid,
    input wire [31:0] s_axi_wdata,
    input wire [3:0]  s_axi_wstrb,
    input wire        s_axi_bready,
    input wire        s_axi_arvalid,
    input wire [11:0] s_axi_araddr,
    input wire        s_axi_rready,
    input wire        pwr_req,
    input wire        pwr_good,
    input wire        scan_en,
    input wire        test_mode,
    input wire [17:0] scan_in
);

    lawsonite_ldpc dut (
        .clk           (clk),
        .aclk          (aclk),
        .rst_n         (rst_n),
        .aresetn       (aresetn),
        .in_valid      (in_valid),
        .in_ready      (),
        .in_data       (in_data),
        .in_last       (in_last),
        .out_valid     (),
        .out_ready     (out_ready),
        .out_data      (),
        .out_last      (),
        .out_status    (),
        .s_axi_awvalid (s_axi_awvalid),
        .s_axi_awready (),
        .s_axi_awaddr  (s_axi_awaddr),
        .s_axi_wvalid  (s_axi_wvalid),
        .s_axi_wready  (),
        .s_axi_wdata   (s_axi_wdata),
        .s_axi_wstrb   (s_axi_wstrb),
        .s_axi_bvalid  (),
        .s_axi_bready  (s_axi_bready),
        .s_axi_bresp   (),
        .s_axi_arvalid (s_axi_arvalid),
        .s_axi_arready (),
        .s_axi_araddr  (s_axi_araddr),
        .s_axi_rvalid  (),
        .s_axi_rready  (s_axi_rready),
        .s_axi_rdata   (),
        .s_axi_rresp   (),
        .irq           (),
        .pwr_req       (pwr_req),
        .pwr_good      (pwr_good),
        .pwr_ack       (),
        .scan_en       (scan_en),
        .test_mode     (test_mode),
        .scan_in       (scan_in),
        .scan_out      ()
    );

    // RESET STATE
    // rst_n is held low for the first four clk edges, which reset the power sequencer.
    reg [2:0] clk_edges = 3'd0;

    always @(posedge clk) begin
        if (clk_edges != 3'd4) begin
            clk_edges <= clk_edges + 3'd1;
        end
    end

    always @(*) begin
        if (clk_edges != 3'd4) begin
            assume (!rst_n);
        end
    end

`ifndef NO_TEST_RULE
    always @(*) begin
        assume (!test_mode);
    end
`endif

endmodule

// Stand-in for the decoder partition: free outputs and a watch on its flush input.
module ldpc_core (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        in_valid,
    output wire        in_ready,
    input  wire [47:0] in_data,
    input  wire        in_last,
    output wire        out_valid,
    input  wire        out_ready,
    output wire [47:0] out_data,
    output wire        out_last,
    output wire [4:0]  out_status,
    input  wire [3:0]  cfg_iter_limit,
    input  wire        cfg_port_enable,
    input  wire        cfg_drain,
    input  wire        cfg_flush,
    input  wire        bist_start,
    output wire        sts_busy,
    output wire        sts_stream_wait,
    output wire        sts_frame_done,
    output wire        sts_converged,
    output wire [3:0]  sts_iterations,
    output wire        sts_drop_length,
    output wire        sts_drop_power,
    output wire        bist_busy,
    output wire        bist_done,
    output wire        bist_fail,
    output wire        bist_refused,
    input  wire        scan_en,
    input  wire        test_mode,
    input  wire [15:0] scan_in,
    output wire [15:0] scan_out
);

    (* anyseq *) reg [55:0] stream_free;
    (* anyseq *) reg [9:0]  status_free;
    (* anyseq *) reg [19:0] test_free;

    assign {in_ready, out_valid, out_data, out_last, out_status} = stream_free;
    assign {sts_busy, sts_stream_wait, sts_frame_done, sts_converged, sts_iterations, sts_drop_length,
            sts_drop_power} = status_free;
    assign {bist_busy, bist_done, bist_fail, bist_refused, scan_out} = test_free;

    // FLUSH WATCH
    // flush_seen is built as the sequencer's flush_q. The watch is armed by the
    // first reset of the partition, because before it the top is not yet reset.
    reg armed = 1'b0;
    reg flush_seen;
    reg flush_fell = 1'b0;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            armed <= 1'b1;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            flush_seen <= 1'b0;
        end else begin
            flush_seen <= cfg_flush;
        end
    end

    always @(posedge clk) begin
        if (armed && flush_seen && !cfg_flush) begin
            flush_fell <= 1'b1;
        end
    end

    always @(*) begin
        flush_never_falls: assert (!flush_fell);
    end

endmodule
