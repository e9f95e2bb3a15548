// Behavioural stand-in for ldpc_core, for the top-level unit bench only.
module ldpc_core #(
    parameter FRAME_BEATS   = 6,
    parameter DECODE_CYCLES = 20,
    parameter OUT_BEATS     = 3,
    parameter BIST_CYCLES   = 40
) (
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

    // BENCH CONTROLS AND COUNTS
    reg     powered = 1'b1;
    reg     fail_inject = 1'b0;
    reg     refuse_inject = 1'b0;
    integer beats_taken = 0;
    integer bist_runs = 0;
    integer frames_done = 0;
    integer length_drops = 0;
    integer power_drops = 0;

    // INPUT HISTORY
    reg drain_q;
    reg flush_q;
    reg bist_history_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            drain_q <= 1'b0;
            flush_q <= 1'b0;
            bist_history_q <= 1'b1;
        end else begin
            drain_q <= cfg_drain;
            flush_q <= cfg_flush;
            bist_history_q <= bist_start;
        end
    end

    wire bist_rise = bist_start & ~bist_history_q;

    // STATE
    reg        in_frame_q;
    reg [7:0]  beat_q;
    reg        held_q;
    reg [3:0]  held_limit_q;
    reg        decoding_q;
    reg [7:0]  decode_count_q;
    reg [3:0]  decode_limit_q;
    reg        out_valid_q;
    reg [3:0]  out_beat_q;
    reg [4:0]  out_status_q;
    reg [15:0] out_tag_q;
    reg [15:0] frame_tag_q;
    reg        converged_q;
    reg [3:0]  iterations_q;
    reg [1:0]  bist_state_q;
    reg [7:0]  bist_count_q;
    reg        bist_done_q;
    reg        bist_fail_q;
    reg        bist_refused_q;
    reg        busy_q;
    reg        stream_wait_q;
    reg [3:0]  frame_pending_q;
    reg [3:0]  length_pending_q;
    reg [3:0]  power_pending_q;
    reg [1:0]  frame_phase_q;
    reg [1:0]  length_phase_q;
    reg [1:0]  power_phase_q;

    wire accept = cfg_port_enable & ~flush_q & (~drain_q | in_frame_q) & (bist_state_q == 2'd0) & ~held_q;
    wire take = in_valid & accept;
    wire out_take = out_valid_q & out_ready;
    wire [3:0] limit_clamped = (cfg_iter_limit == 4'd0) ? 4'd10 : ((cfg_iter_limit > 4'd10) ? 4'd10 : cfg_iter_limit);
    wire events_pending = (frame_pending_q != 0) || (length_pending_q != 0) || (power_pending_q != 0)
                       || (frame_phase_q != 0) || (length_phase_q != 0) || (power_phase_q != 0);

    reg [3:0] frame_add;
    reg [3:0] length_add;
    reg [3:0] power_add;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            in_frame_q <= 1'b0;
            beat_q <= 8'd0;
            held_q <= 1'b0;
            held_limit_q <= 4'd0;
            decoding_q <= 1'b0;
            decode_count_q <= 8'd0;
            decode_limit_q <= 4'd0;
            out_valid_q <= 1'b0;
            out_beat_q <= 4'd0;
            out_status_q <= 5'd0;
            out_tag_q <= 16'd0;
            frame_tag_q <= 16'd0;
            converged_q <= 1'b0;
            iterations_q <= 4'd0;
            bist_state_q <= 2'd0;
            bist_count_q <= 8'd0;
            bist_done_q <= 1'b0;
            bist_fail_q <= 1'b0;
            bist_refused_q <= 1'b0;
            busy_q <= 1'b0;
            stream_wait_q <= 1'b0;
            frame_pending_q <= 4'd0;
            length_pending_q <= 4'd0;
            power_pending_q <= 4'd0;
            frame_phase_q <= 2'd0;
            length_phase_q <= 2'd0;
            power_phase_q <= 2'd0;
        end else begin
            frame_add = 4'd0;
            length_add = 4'd0;
            power_add = 4'd0;

            // input framing
            if (take) begin
                beats_taken = beats_taken + 1;
                if (in_last) begin
                    in_frame_q <= 1'b0;
                    beat_q <= 8'd0;
                    if (beat_q + 8'd1 == FRAME_BEATS) begin
                        held_q <= 1'b1;
                        held_limit_q <= limit_clamped;
                    end else begin
                        length_add = length_add + 4'd1;
                    end
                end else begin
                    in_frame_q <= 1'b1;
                    beat_q <= beat_q + 8'd1;
                end
            end

            // decoding
            if (flush_q) begin
            end else if (held_q && !decoding_q && !take) begin
                held_q <= 1'b0;
                decoding_q <= 1'b1;
                decode_count_q <= DECODE_CYCLES;
                decode_limit_q <= held_limit_q;
            end else if (held_q && drain_q) begin
                held_q <= 1'b0;
                power_add = power_add + 4'd1;
            end

            if (flush_q) begin
            end else if (decoding_q && decode_count_q != 8'd0) begin
                decode_count_q <= decode_count_q - 8'd1;
            end else if (decoding_q && !out_valid_q) begin
                decoding_q <= 1'b0;
                out_valid_q <= 1'b1;
                out_beat_q <= 4'd0;
                out_status_q <= {1'b1, decode_limit_q};
                out_tag_q <= frame_tag_q;
                frame_tag_q <= frame_tag_q + 16'd1;
                converged_q <= 1'b1;
                iterations_q <= decode_limit_q;
                frame_add = frame_add + 4'd1;
            end

            // serializer
            if (out_take) begin
                if (out_beat_q == OUT_BEATS - 1) begin
                    out_valid_q <= 1'b0;
                end
                out_beat_q <= out_beat_q + 4'd1;
            end

            // flush drops everything held
            if (flush_q) begin
                if (in_frame_q) begin
                    in_frame_q <= 1'b0;
                    beat_q <= 8'd0;
                    power_add = power_add + 4'd1;
                end
                if (held_q) begin
                    held_q <= 1'b0;
                    power_add = power_add + 4'd1;
                end
                if (decoding_q) begin
                    decoding_q <= 1'b0;
                    power_add = power_add + 4'd1;
                end
                if (out_valid_q) begin
                    out_valid_q <= 1'b0;
                    power_add = power_add + 4'd1;
                end
            end

            // BIST: 0 idle, 1 check after a short delay, 2 run
            case (bist_state_q)
                2'd0: begin
                    if (bist_rise) begin
                        bist_state_q <= 2'd1;
                        bist_count_q <= 8'd3;
                        bist_done_q <= 1'b0;
                        bist_fail_q <= 1'b0;
                        bist_refused_q <= 1'b0;
                    end
                end
                2'd1: begin
                    if (bist_count_q != 8'd0) begin
                        bist_count_q <= bist_count_q - 8'd1;
                    end else if (refuse_inject || in_frame_q || held_q || decoding_q || out_valid_q) begin
                        bist_state_q <= 2'd0;
                        bist_refused_q <= 1'b1;
                    end else begin
                        bist_state_q <= 2'd2;
                        bist_count_q <= BIST_CYCLES;
                        bist_runs = bist_runs + 1;
                    end
                end
                default: begin
                    if (bist_count_q != 8'd0) begin
                        bist_count_q <= bist_count_q - 8'd1;
                    end else begin
                        bist_state_q <= 2'd0;
                        bist_done_q <= 1'b1;
                        bist_fail_q <= fail_inject;
                    end
                end
            endcase

            // two-cycle event pulses, at least two cycles apart
            frame_pending_q <= frame_pending_q + frame_add - (((frame_phase_q == 2'd0) && (frame_pending_q != 0)) ? 4'd1 : 4'd0);
            frame_phase_q <= ((frame_phase_q != 2'd0) || (frame_pending_q != 0)) ? frame_phase_q + 2'd1 : 2'd0;
            length_pending_q <= length_pending_q + length_add - (((length_phase_q == 2'd0) && (length_pending_q != 0)) ? 4'd1 : 4'd0);
            length_phase_q <= ((length_phase_q != 2'd0) || (length_pending_q != 0)) ? length_phase_q + 2'd1 : 2'd0;
            power_pending_q <= power_pending_q + power_add - (((power_phase_q == 2'd0) && (power_pending_q != 0)) ? 4'd1 : 4'd0);
            power_phase_q <= ((power_phase_q != 2'd0) || (power_pending_q != 0)) ? power_phase_q + 2'd1 : 2'd0;
            if ((frame_phase_q == 2'd0) && (frame_pending_q != 0)) frames_done = frames_done + 1;
            if ((length_phase_q == 2'd0) && (length_pending_q != 0)) length_drops = length_drops + 1;
            if ((power_phase_q == 2'd0) && (power_pending_q != 0)) power_drops = power_drops + 1;

            busy_q <= in_frame_q || take || held_q || decoding_q || out_valid_q || (bist_state_q != 2'd0)
                   || events_pending || (frame_add != 0) || (length_add != 0) || (power_add != 0);
            stream_wait_q <= drain_q && ((in_frame_q && !in_valid) || (out_valid_q && !out_ready));
        end
    end

    // OUTPUTS
    // Outputs read unknown in reset and without supply, so that the clamps are exercised.
    wire live = rst_n & powered;

    assign in_ready = live ? accept : 1'bx;
    assign out_valid = live ? out_valid_q : 1'bx;
    assign out_data = live ? {out_tag_q, 28'd0, out_beat_q} : {48{1'bx}};
    assign out_last = live ? (out_valid_q && (out_beat_q == OUT_BEATS - 1)) : 1'bx;
    assign out_status = live ? out_status_q : 5'bxxxxx;
    assign sts_busy = live ? busy_q : 1'bx;
    assign sts_stream_wait = live ? stream_wait_q : 1'bx;
    assign sts_frame_done = live ? ((frame_phase_q == 2'd1) || (frame_phase_q == 2'd2)) : 1'bx;
    assign sts_converged = live ? converged_q : 1'bx;
    assign sts_iterations = live ? iterations_q : 4'bxxxx;
    assign sts_drop_length = live ? ((length_phase_q == 2'd1) || (length_phase_q == 2'd2)) : 1'bx;
    assign sts_drop_power = live ? ((power_phase_q == 2'd1) || (power_phase_q == 2'd2)) : 1'bx;
    assign bist_busy = live ? (bist_state_q == 2'd2) : 1'bx;
    assign bist_done = live ? bist_done_q : 1'bx;
    assign bist_fail = live ? bist_fail_q : 1'bx;
    assign bist_refused = live ? bist_refused_q : 1'bx;
    assign scan_out = live ? ~scan_in : {16{1'bx}};

endmodule
