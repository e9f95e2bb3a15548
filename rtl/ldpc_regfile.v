// AXI4-Lite register file with the always-on counters, status and BIST request.
module ldpc_regfile (
    input  wire        aclk,
    input  wire        rst_n,              // asynchronous assertion, AXI channels only
    input  wire        srst_n,             // clock-aligned, every other flop

    input  wire        s_axi_awvalid,
    output wire        s_axi_awready,
    input  wire [11:0] s_axi_awaddr,
    input  wire        s_axi_wvalid,
    output wire        s_axi_wready,
    input  wire [31:0] s_axi_wdata,
    input  wire [3:0]  s_axi_wstrb,
    output wire        s_axi_bvalid,
    input  wire        s_axi_bready,
    output wire [1:0]  s_axi_bresp,
    input  wire        s_axi_arvalid,
    output wire        s_axi_arready,
    input  wire [11:0] s_axi_araddr,
    output wire        s_axi_rvalid,
    input  wire        s_axi_rready,
    output wire [31:0] s_axi_rdata,
    output wire [1:0]  s_axi_rresp,
    output wire        irq,

    output wire [3:0]  cfg_iter_limit,
    output wire [15:0] pd_timeout,
    output wire        bist_start,

    input  wire        power_on,
    input  wire        power_open,
    input  wire        timeout_event,
    input  wire        supply_lost_event,
    input  wire        sts_busy,
    input  wire        sts_frame_done,
    input  wire        sts_converged,
    input  wire [3:0]  sts_iterations,
    input  wire        sts_drop_length,
    input  wire        sts_drop_power,
    input  wire        bist_busy,
    input  wire        bist_done,
    input  wire        bist_fail,
    input  wire        bist_refused
);

    localparam [9:0] A_CAPABILITY = 10'h000;
    localparam [9:0] A_CONTROL    = 10'h001;
    localparam [9:0] A_STATUS     = 10'h002;
    localparam [9:0] A_FRAMES     = 10'h003;
    localparam [9:0] A_DROPS      = 10'h004;
    localparam [9:0] A_PD_TIMEOUT = 10'h005;
    localparam [9:0] A_BIST_CTRL  = 10'h006;
    localparam [9:0] A_IRQ_STATUS = 10'h007;
    localparam [9:0] A_IRQ_ENABLE = 10'h008;
    localparam [9:0] A_UNCORRECTED = 10'h009;

    localparam [31:0] CAPABILITY = 32'h4C44_02A3;    // 3 check units, at most 10 iterations, revision 2 in [11:8]

    // AXI WRITE CHANNELS
    reg        live_q;
    reg        aw_full_q;
    reg [9:0]  aw_addr_q;
    reg        w_full_q;
    reg [15:0] w_data_q;           // no register has bits above 15
    reg [1:0]  w_strb_q;
    reg        b_valid_q;

    // The channels open one cycle after the clock-aligned reset releases, so that no write
    // lands while the registers are still held in reset.
    always @(posedge aclk or negedge rst_n) begin
        if (!rst_n) begin
            live_q <= 1'b0;
        end else begin
            live_q <= srst_n;
        end
    end

    assign s_axi_awready = live_q & ~aw_full_q & ~b_valid_q;
    assign s_axi_wready = live_q & ~w_full_q & ~b_valid_q;

    wire aw_take = s_axi_awvalid & s_axi_awready;
    wire w_take = s_axi_wvalid & s_axi_wready;
    wire write_fire = aw_full_q & w_full_q;

    always @(posedge aclk or negedge rst_n) begin
        if (!rst_n) begin
            aw_full_q <= 1'b0;
            aw_addr_q <= 10'd0;
            w_full_q <= 1'b0;
            w_data_q <= 16'd0;
            w_strb_q <= 2'd0;
            b_valid_q <= 1'b0;
        end else begin
            if (aw_take) begin
                aw_full_q <= 1'b1;
                aw_addr_q <= s_axi_awaddr[11:2];
            end else if (write_fire) begin
                aw_full_q <= 1'b0;
            end

            if (w_take) begin
                w_full_q <= 1'b1;
                w_data_q <= s_axi_wdata[15:0];
                w_strb_q <= s_axi_wstrb[1:0];
            end else if (write_fire) begin
                w_full_q <= 1'b0;
            end

            if (write_fire) begin
                b_valid_q <= 1'b1;
            end else if (s_axi_bready) begin
                b_valid_q <= 1'b0;
            end
        end
    end

    assign s_axi_bvalid = b_valid_q;
    assign s_axi_bresp = 2'b00;

    // WRITE DECODE
    wire write_control = write_fire && (aw_addr_q == A_CONTROL) && w_strb_q[0];
    wire write_timeout_low = write_fire && (aw_addr_q == A_PD_TIMEOUT) && w_strb_q[0];
    wire write_timeout_high = write_fire && (aw_addr_q == A_PD_TIMEOUT) && w_strb_q[1];
    wire write_bist = write_fire && (aw_addr_q == A_BIST_CTRL) && w_strb_q[0] && w_data_q[0];
    wire write_irq_status = write_fire && (aw_addr_q == A_IRQ_STATUS) && w_strb_q[0];
    wire write_irq_enable = write_fire && (aw_addr_q == A_IRQ_ENABLE) && w_strb_q[0];

    // CLK-DOMAIN CAPTURE
    reg       on_q;
    reg       open_q;
    reg       timeout_q;
    reg       lost_q;
    reg       busy_q;
    reg       frame_q;
    reg       converged_q;
    reg [3:0] iterations_q;
    reg       drop_length_q;
    reg       drop_power_q;
    reg       bist_busy_q;
    reg       bist_done_q;
    reg       bist_fail_q;
    reg       bist_refused_q;

    always @(posedge aclk) begin
        if (!srst_n) begin
            on_q <= 1'b0;
            open_q <= 1'b0;
            timeout_q <= 1'b0;
            lost_q <= 1'b0;
            busy_q <= 1'b0;
            frame_q <= 1'b0;
            converged_q <= 1'b0;
            iterations_q <= 4'd0;
            drop_length_q <= 1'b0;
            drop_power_q <= 1'b0;
            bist_busy_q <= 1'b0;
            bist_done_q <= 1'b0;
            bist_fail_q <= 1'b0;
            bist_refused_q <= 1'b0;
        end else begin
            on_q <= power_on;
            open_q <= power_open;
            timeout_q <= timeout_event;
            lost_q <= supply_lost_event;
            busy_q <= sts_busy;
            frame_q <= sts_frame_done;
            converged_q <= sts_converged;
            iterations_q <= sts_iterations;
            drop_length_q <= sts_drop_length;
            drop_power_q <= sts_drop_power;
            bist_busy_q <= bist_busy;
            bist_done_q <= bist_done;
            bist_fail_q <= bist_fail;
            bist_refused_q <= bist_refused;
        end
    end

    // CONFIGURATION
    reg [3:0]  limit_q;
    reg [15:0] timeout_limit_q;
    reg [5:0]  irq_enable_q;

    always @(posedge aclk) begin
        if (!srst_n) begin
            limit_q <= 4'd10;
            timeout_limit_q <= 16'd4096;
            irq_enable_q <= 6'd0;
        end else begin
            if (write_control) begin
                limit_q <= w_data_q[3:0];
            end
            if (write_timeout_low) begin
                timeout_limit_q[7:0] <= w_data_q[7:0];
            end
            if (write_timeout_high) begin
                timeout_limit_q[15:8] <= w_data_q[15:8];
            end
            if (write_irq_enable) begin
                irq_enable_q <= w_data_q[5:0];
            end
        end
    end

    // BIST REQUEST
    // bist_done and bist_refused still show the previous test when the request rises, so they are
    // ignored for seven aclk cycles while the core takes the new request.
    reg       request_q;
    reg [2:0] request_wait_q;
    reg       test_done_q;
    reg       test_fail_q;
    reg       test_refused_q;

    wire request_accept = write_bist && open_q && !busy_q && !request_q;
    wire request_reject = write_bist && !request_accept;
    wire request_settled = request_q && (request_wait_q == 3'd0);
    wire request_done = request_settled && bist_done_q;
    wire request_refused = request_settled && !bist_done_q && bist_refused_q;
    wire request_dropped = request_q && !on_q;

    always @(posedge aclk) begin
        if (!srst_n) begin
            request_q <= 1'b0;
            request_wait_q <= 3'd0;
            test_done_q <= 1'b0;
            test_fail_q <= 1'b0;
            test_refused_q <= 1'b0;
        end else begin
            if (request_accept) begin
                request_q <= 1'b1;
            end else if (request_dropped || request_done || request_refused) begin
                request_q <= 1'b0;
            end

            if (request_accept) begin
                request_wait_q <= 3'd7;
            end else if (request_wait_q != 3'd0) begin
                request_wait_q <= request_wait_q - 3'd1;
            end

            if (request_accept) begin
                test_done_q <= 1'b0;
                test_fail_q <= 1'b0;
                test_refused_q <= 1'b0;
            end else begin
                if (request_done) begin
                    test_done_q <= 1'b1;
                    test_fail_q <= bist_fail_q;
                end
                // A request withdrawn because the decoder went off counts as refused, so every forwarded request
                // ends in done or refused.
                if (request_reject || request_refused || request_dropped) begin
                    test_refused_q <= 1'b1;
                end
            end
        end
    end

    // COUNTERS AND STATUS
    reg [31:0] frames_q;
    reg [15:0] length_drops_q;
    reg [15:0] power_drops_q;
    reg [15:0] uncorrected_q;
    reg        timeout_seen_q;
    reg        last_converged_q;
    reg [3:0]  last_iterations_q;
    reg [5:0]  irq_status_q;
    reg        irq_q;

    wire [5:0] irq_set;
    wire [5:0] irq_clear;

    assign irq_set[0] = frame_q;
    assign irq_set[1] = request_done;
    assign irq_set[2] = request_reject || request_refused || request_dropped;
    assign irq_set[3] = timeout_q || lost_q;
    assign irq_set[4] = drop_length_q || drop_power_q;
    assign irq_set[5] = frame_q && !converged_q;
    assign irq_clear = write_irq_status ? w_data_q[5:0] : 6'd0;

    always @(posedge aclk) begin
        if (!srst_n) begin
            frames_q <= 32'd0;
            length_drops_q <= 16'd0;
            power_drops_q <= 16'd0;
            uncorrected_q <= 16'd0;
            timeout_seen_q <= 1'b0;
            last_converged_q <= 1'b0;
            last_iterations_q <= 4'd0;
            irq_status_q <= 6'd0;
        end else begin
            if (frame_q) begin
                frames_q <= frames_q + 32'd1;
            end
            if (drop_length_q && (length_drops_q != 16'hFFFF)) begin
                length_drops_q <= length_drops_q + 16'd1;
            end
            if (drop_power_q && (power_drops_q != 16'hFFFF)) begin
                power_drops_q <= power_drops_q + 16'd1;
            end
            if (frame_q && !converged_q && (uncorrected_q != 16'hFFFF)) begin
                uncorrected_q <= uncorrected_q + 16'd1;
            end
            // Both forced power-downs, a drain timeout and a supply loss, share one sticky bit.
            if (timeout_q || lost_q) begin
                timeout_seen_q <= 1'b1;
            end

            // The last result is taken with its frame-done event, so it survives power-down and clamping, and
            // reads its reset value after aresetn until the next frame.
            if (frame_q) begin
                last_converged_q <= converged_q;
                last_iterations_q <= iterations_q;
            end

            // An event in the same cycle as its W1C clear stays set.
            irq_status_q <= (irq_status_q & ~irq_clear) | irq_set;
        end
    end

    // The interrupt pin leaves the block, so it falls at once with aresetn rather than on the aligned reset.
    always @(posedge aclk or negedge rst_n) begin
        if (!rst_n) begin
            irq_q <= 1'b0;
        end else begin
            irq_q <= srst_n & |(irq_status_q & irq_enable_q);
        end
    end

    // AXI READ CHANNELS
    reg        ar_full_q;
    reg [9:0]  ar_addr_q;
    reg        r_valid_q;
    reg [31:0] r_data_q;
    reg [31:0] read_value;

    wire [31:0] status_value = {20'd0, last_iterations_q, last_converged_q, timeout_seen_q,
                                test_refused_q, test_fail_q, test_done_q, bist_busy_q, busy_q, on_q};

    always @(*) begin
        case (ar_addr_q)
            A_CAPABILITY: read_value = CAPABILITY;
            A_CONTROL:    read_value = {28'd0, limit_q};
            A_STATUS:     read_value = status_value;
            A_FRAMES:     read_value = frames_q;
            A_DROPS:      read_value = {power_drops_q, length_drops_q};
            A_PD_TIMEOUT: read_value = {16'd0, timeout_limit_q};
            A_IRQ_STATUS: read_value = {26'd0, irq_status_q};
            A_IRQ_ENABLE: read_value = {26'd0, irq_enable_q};
            A_UNCORRECTED: read_value = {16'd0, uncorrected_q};
            default:      read_value = 32'd0;
        endcase
    end

    assign s_axi_arready = live_q & ~ar_full_q & ~r_valid_q;

    wire ar_take = s_axi_arvalid & s_axi_arready;

    // A read samples the registers one cycle after its address handshake, so a write whose last
    // handshake is in the same cycle or later is not yet visible.
    always @(posedge aclk or negedge rst_n) begin
        if (!rst_n) begin
            ar_full_q <= 1'b0;
            ar_addr_q <= 10'd0;
            r_valid_q <= 1'b0;
            r_data_q <= 32'd0;
        end else begin
            if (ar_take) begin
                ar_full_q <= 1'b1;
                ar_addr_q <= s_axi_araddr[11:2];
            end else begin
                ar_full_q <= 1'b0;
            end

            if (ar_full_q) begin
                r_valid_q <= 1'b1;
                r_data_q <= read_value;
            end else if (s_axi_rready) begin
                r_valid_q <= 1'b0;
            end
        end
    end

    assign s_axi_rvalid = r_valid_q;
    assign s_axi_rdata = r_data_q;
    assign s_axi_rresp = 2'b00;

    // OUTPUTS
    assign irq = irq_q;
    assign cfg_iter_limit = limit_q;
    assign pd_timeout = timeout_limit_q;
    assign bist_start = request_q;

endmodule
