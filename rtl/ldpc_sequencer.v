// Frame and phase control, power-down handling, BIST arbitration and status.
module ldpc_sequencer (
    input  wire       clk,
    input  wire       rst_n,

    input  wire [3:0] cfg_iter_limit,
    input  wire       cfg_port_enable,
    input  wire       cfg_drain,
    input  wire       cfg_flush,
    input  wire       bist_start,

    output wire       sts_busy,
    output wire       sts_stream_wait,
    output wire       sts_frame_done,
    output wire       sts_converged,
    output wire [3:0] sts_iterations,
    output wire       sts_drop_length,
    output wire       sts_drop_power,
    output wire       bist_busy,
    output wire       bist_done,
    output wire       bist_fail,
    output wire       bist_refused,

    input  wire       in_valid,
    input  wire       out_valid,
    input  wire       out_ready,

    output wire       accept,
    input  wire       frame_ready,
    output wire       frame_take,
    output wire       frame_release,
    input  wire       in_frame,
    input  wire       in_discard,
    output wire       abandon,
    input  wire       drop_length,
    input  wire       drop_abandon,

    output wire       cnu_start,
    input  wire [2:0] cnu_done,
    output wire       vn_start,
    output wire       vn_first,
    input  wire       vn_done,
    input  wire       vn_syndrome_zero,
    output wire       cn_phase,

    output wire       copy,
    output wire [4:0] copy_status,
    input  wire       can_copy,
    output wire       out_flush,
    input  wire       out_dropped,

    output wire       mbist_start,
    input  wire       mbist_busy,
    input  wire       mbist_done,
    input  wire       mbist_fail
);

    // Decoder states
    localparam [2:0] D_IDLE     = 3'd0;
    localparam [2:0] D_FIRST    = 3'd1;
    localparam [2:0] D_VARIABLE = 3'd2;
    localparam [2:0] D_CHECK    = 3'd3;
    localparam [2:0] D_RELEASE  = 3'd4;
    localparam [2:0] D_HANDOVER = 3'd5;
    localparam [2:0] D_TAKE     = 3'd6;

    // BIST states
    localparam [1:0] B_IDLE  = 2'd0;
    localparam [1:0] B_CLOSE = 2'd1;
    localparam [1:0] B_CHECK = 2'd2;
    localparam [1:0] B_RUN   = 2'd3;

    // Cycles from closing the port until the last beat has been written
    localparam [1:0] CLOSE_CYCLES = 2'd3;

    // Cycles a drop takes to show on the drop outputs of the buffers
    localparam [1:0] SETTLE_CYCLES = 2'd3;

    // INPUT REGISTERS
    reg drain_q;
    reg flush_q;
    reg flush_seen_q;
    reg bist_start_q;
    reg port_enable_q;

    // The request history resets to 1, so a request held high through a reset or power-up is not a new one.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            drain_q <= 1'b0;
            flush_q <= 1'b0;
            flush_seen_q <= 1'b0;
            bist_start_q <= 1'b1;
        end else begin
            drain_q <= cfg_drain;
            flush_q <= cfg_flush;
            flush_seen_q <= flush_q;
            bist_start_q <= bist_start;
        end
    end

    wire bist_request = bist_start & ~bist_start_q;

    // DECODER
    reg  [2:0] state_q;
    reg  [3:0] limit_q;
    reg  [3:0] iteration_q;
    reg        converged_q;
    reg  [2:0] cnu_seen_q;
    reg        take_q;
    reg        release_q;
    reg        cnu_start_q;
    reg        vn_start_q;
    reg        vn_first_q;
    reg        cn_phase_q;
    reg        copy_q;
    reg  [4:0] copy_status_q;
    reg        status_converged_q;
    reg  [3:0] status_iterations_q;
    reg        drop_frame_q;
    reg        drop_pending_q;      // frame in decoding is dropped at its release

    reg  [1:0] bist_state_q;
    reg        abandon_q;
    reg  [1:0] settle_q;

    wire [2:0] cnu_all = cnu_seen_q | cnu_done;
    wire [3:0] limit_clamped = (cfg_iter_limit == 4'd0) ? 4'd10 : ((cfg_iter_limit > 4'd10) ? 4'd10 : cfg_iter_limit);
    wire can_take = frame_ready && !drain_q && !flush_q && (bist_state_q == B_IDLE) && !abandon_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state_q <= D_IDLE;
            limit_q <= 4'd1;
            iteration_q <= 4'd0;
            converged_q <= 1'b0;
            cnu_seen_q <= 3'd0;
            take_q <= 1'b0;
            release_q <= 1'b0;
            cnu_start_q <= 1'b0;
            vn_start_q <= 1'b0;
            vn_first_q <= 1'b0;
            cn_phase_q <= 1'b0;
            copy_q <= 1'b0;
            copy_status_q <= 5'd0;
            status_converged_q <= 1'b0;
            status_iterations_q <= 4'd0;
            drop_frame_q <= 1'b0;
            drop_pending_q <= 1'b0;
        end else begin
            take_q <= 1'b0;
            release_q <= 1'b0;
            cnu_start_q <= 1'b0;
            vn_start_q <= 1'b0;
            copy_q <= 1'b0;
            drop_frame_q <= 1'b0;
            case (state_q)
                D_IDLE: begin
                    if (can_take) begin
                        state_q <= D_TAKE;
                        take_q <= 1'b1;
                        limit_q <= limit_clamped;
                        iteration_q <= 4'd0;
                        drop_pending_q <= 1'b0;
                    end
                end

                // The buffer switches its read half with the take, so the pass starts a cycle later.
                D_TAKE: begin
                    state_q <= D_FIRST;
                    vn_start_q <= 1'b1;
                    vn_first_q <= 1'b1;
                end

                D_FIRST, D_VARIABLE: begin
                    if (vn_done) begin
                        vn_first_q <= 1'b0;
                        if (flush_q) begin
                            state_q <= D_RELEASE;
                            drop_pending_q <= 1'b1;
                        end else if (vn_syndrome_zero || iteration_q == limit_q) begin
                            state_q <= D_RELEASE;
                            converged_q <= vn_syndrome_zero;
                        end else begin
                            state_q <= D_CHECK;
                            iteration_q <= iteration_q + 4'd1;
                            cn_phase_q <= 1'b1;
                            cnu_start_q <= 1'b1;
                            cnu_seen_q <= 3'd0;
                        end
                    end
                end

                D_CHECK: begin
                    cnu_seen_q <= cnu_all;
                    if (cnu_all == 3'b111) begin
                        cn_phase_q <= 1'b0;
                        if (flush_q) begin
                            state_q <= D_RELEASE;
                            drop_pending_q <= 1'b1;
                        end else begin
                            state_q <= D_VARIABLE;
                            vn_start_q <= 1'b1;
                        end
                    end
                end

                D_RELEASE: begin
                    release_q <= 1'b1;
                    state_q <= D_HANDOVER;
                end

                D_HANDOVER: begin
                    if (flush_q || drop_pending_q) begin
                        state_q <= D_IDLE;
                        drop_frame_q <= 1'b1;
                        drop_pending_q <= 1'b0;
                    end else if (can_copy) begin
                        state_q <= D_IDLE;
                        copy_q <= 1'b1;
                        copy_status_q <= {converged_q, iteration_q};
                        status_converged_q <= converged_q;
                        status_iterations_q <= iteration_q;
                    end
                end

                default: begin
                    state_q <= D_IDLE;
                end
            endcase
        end
    end

    wire decoder_idle = (state_q == D_IDLE);

    // DROPS AT POWER-DOWN
    // Under drain the waiting frames go only after the frame in progress has ended, because its remaining beats must still be taken.
    wire abandon_now = !abandon_q && (settle_q == 2'd0) && (frame_ready || in_frame) && (flush_q || (drain_q && !in_frame));
    wire flush_edge = flush_q & ~flush_seen_q;

    reg out_flush_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            abandon_q <= 1'b0;
            out_flush_q <= 1'b0;
            settle_q <= 2'd0;
        end else begin
            abandon_q <= abandon_now;
            out_flush_q <= flush_edge;
            if (abandon_now || flush_edge) begin
                settle_q <= SETTLE_CYCLES;
            end else if (settle_q != 2'd0) begin
                settle_q <= settle_q - 2'd1;
            end
        end
    end

    // BIST ARBITRATION
    reg        port_open_q;
    reg  [1:0] close_count_q;
    reg        mbist_start_q;
    reg        bist_busy_q;
    reg        bist_done_q;
    reg        bist_fail_q;
    reg        bist_refused_q;

    // BIST starts only on an open port with no drain or flush.
    wire nothing_held = !in_frame && !frame_ready && decoder_idle && can_copy && !out_valid && !abandon_q && (settle_q == 2'd0)
                        && port_enable_q && !drain_q && !flush_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bist_state_q <= B_IDLE;
            port_open_q <= 1'b1;
            close_count_q <= 2'd0;
            mbist_start_q <= 1'b0;
            bist_busy_q <= 1'b0;
            bist_done_q <= 1'b0;
            bist_fail_q <= 1'b0;
            bist_refused_q <= 1'b0;
        end else begin
            mbist_start_q <= 1'b0;
            case (bist_state_q)
                B_IDLE: begin
                    if (bist_request) begin
                        bist_state_q <= B_CLOSE;
                        port_open_q <= 1'b0;
                        close_count_q <= CLOSE_CYCLES;
                        bist_done_q <= 1'b0;
                        bist_fail_q <= 1'b0;
                        bist_refused_q <= 1'b0;
                    end
                end

                B_CLOSE: begin
                    close_count_q <= close_count_q - 2'd1;
                    if (close_count_q == 2'd1) begin
                        bist_state_q <= B_CHECK;
                    end
                end

                B_CHECK: begin
                    if (nothing_held) begin
                        bist_state_q <= B_RUN;
                        mbist_start_q <= 1'b1;
                        bist_busy_q <= 1'b1;
                    end else begin
                        bist_state_q <= B_IDLE;
                        port_open_q <= 1'b1;
                        bist_refused_q <= 1'b1;
                    end
                end

                B_RUN: begin
                    if (mbist_done) begin
                        bist_state_q <= B_IDLE;
                        port_open_q <= 1'b1;
                        bist_busy_q <= 1'b0;
                        bist_done_q <= 1'b1;
                        bist_fail_q <= mbist_fail;
                    end
                end

                default: begin
                    bist_state_q <= B_IDLE;
                end
            endcase

            // A request during a running test cannot be served.
            if (bist_request && bist_state_q != B_IDLE) begin
                bist_refused_q <= 1'b1;
            end
        end
    end

    // EVENTS
    wire frame_done_pending;
    wire length_pending;
    wire length_queued;
    wire power_pending;

    ldpc_seq_event #(.WIDTH(3)) u_frame_done (
        .clk         (clk),
        .rst_n       (rst_n),
        .add         ({1'b0, copy_q}),
        .pulse       (sts_frame_done),
        .pending     (frame_done_pending),
        .queued      (),
        .almost_full ()
    );

    ldpc_seq_event #(.WIDTH(4)) u_drop_length (
        .clk         (clk),
        .rst_n       (rst_n),
        .add         ({1'b0, drop_length}),
        .pulse       (sts_drop_length),
        .pending     (length_pending),
        .queued      (length_queued),
        .almost_full ()
    );

    wire [1:0] power_drops = {1'b0, drop_abandon} + {1'b0, out_dropped} + {1'b0, drop_frame_q};

    ldpc_seq_event #(.WIDTH(4)) u_drop_power (
        .clk         (clk),
        .rst_n       (rst_n),
        .add         (power_drops),
        .pulse       (sts_drop_power),
        .pending     (power_pending),
        .queued      (),
        .almost_full ()
    );

    // INPUT PORT
    // The port enable passes a flop, so that no input reaches in_ready through logic. That cycle of delay is safe:
    // the enable rises only after isolation is released and falls only on the edge that stops the decoder clock.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            port_enable_q <= 1'b0;
        end else begin
            port_enable_q <= cfg_port_enable;
        end
    end

    // A short frame's drop holds the port from the cycle after its in_last until that drop's pulse has been sent, so
    // short frames back to back cannot outrun the count. A long frame's drop comes inside its frame, whose discard run
    // keeps the port open. The first cycle is held by the drop flag itself (drop_length with no frame in progress),
    // the rest by length_hold_q while the drop is queued or its pulse is high.
    reg length_hold_q;
    wire short_drop = drop_length & ~in_frame;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            length_hold_q <= 1'b0;
        end else begin
            length_hold_q <= short_drop | (length_hold_q & (length_queued | sts_drop_length));
        end
    end

    wire length_hold = short_drop | (length_hold_q & (length_queued | sts_drop_length));

    // Under drain the port closes right after the in_last of the frame in progress.
    assign accept = port_enable_q & port_open_q & ~flush_q & (~drain_q | in_frame) & ~length_hold;

    // STATUS
    reg busy_q;
    reg stream_wait_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            busy_q <= 1'b0;
            stream_wait_q <= 1'b0;
        end else begin
            busy_q <= in_frame | frame_ready | ~decoder_idle | copy_q | drop_frame_q | ~can_copy | out_valid
                    | (bist_state_q != B_IDLE) | mbist_busy
                    | abandon_q | (settle_q != 2'd0) | drop_length | drop_abandon | out_dropped
                    | frame_done_pending | length_pending | power_pending;
            stream_wait_q <= drain_q & ((in_frame & ~in_valid) | in_discard | (out_valid & ~out_ready));
        end
    end

    // OUTPUTS
    assign sts_busy = busy_q;
    assign sts_stream_wait = stream_wait_q;
    assign sts_converged = status_converged_q;
    assign sts_iterations = status_iterations_q;
    assign bist_busy = bist_busy_q;
    assign bist_done = bist_done_q;
    assign bist_fail = bist_fail_q;
    assign bist_refused = bist_refused_q;

    assign frame_take = take_q;
    assign frame_release = release_q;
    assign abandon = abandon_q;
    assign cnu_start = cnu_start_q;
    assign vn_start = vn_start_q;
    assign vn_first = vn_first_q;
    assign cn_phase = cn_phase_q;
    assign copy = copy_q;
    assign copy_status = copy_status_q;
    assign out_flush = out_flush_q;
    assign mbist_start = mbist_start_q;

endmodule
