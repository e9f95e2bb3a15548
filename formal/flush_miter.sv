// Miter of the sequencer against the copy with vn_done inverted as drop_pending_q's select.
module flush_miter (
    input wire        clk,
    input wire        rst_n,
    input wire [3:0]  cfg_iter_limit,
    input wire        cfg_port_enable,
    input wire        cfg_drain,
    input wire        cfg_flush,
    input wire        bist_start,
    input wire        in_valid,
    input wire        out_valid,
    input wire        out_ready,
    input wire        frame_ready,
    input wire        in_frame,
    input wire        in_discard,
    input wire        drop_length,
    input wire        drop_abandon,
    input wire [2:0]  cnu_done,
    input wire        vn_done,
    input wire        vn_syndrome_zero,
    input wire        can_copy,
    input wire        out_dropped,
    input wire        mbist_busy,
    input wire        mbist_done,
    input wire        mbist_fail
);

    wire       sts_busy [2];
    wire       sts_stream_wait [2];
    wire       sts_frame_done [2];
    wire       sts_converged [2];
    wire [3:0] sts_iterations [2];
    wire       sts_drop_length [2];
    wire       sts_drop_power [2];
    wire       bist_busy [2];
    wire       bist_done [2];
    wire       bist_fail [2];
    wire       bist_refused [2];
    wire       accept [2];
    wire       frame_take [2];
    wire       frame_release [2];
    wire       abandon [2];
    wire       cnu_start [2];
    wire       vn_start [2];
    wire       vn_first [2];
    wire       cn_phase [2];
    wire       copy [2];
    wire [4:0] copy_status [2];
    wire       out_flush [2];
    wire       mbist_start [2];

    ldpc_sequencer original (
        .clk              (clk),
        .rst_n            (rst_n),
        .cfg_iter_limit   (cfg_iter_limit),
        .cfg_port_enable  (cfg_port_enable),
        .cfg_drain        (cfg_drain),
        .cfg_flush        (cfg_flush),
        .bist_start       (bist_start),
        .in_valid         (in_valid),
        .out_valid        (out_valid),
        .out_ready        (out_ready),
        .frame_ready      (frame_ready),
        .in_frame         (in_frame),
        .in_discard       (in_discard),
        .drop_length      (drop_length),
        .drop_abandon     (drop_abandon),
        .cnu_done         (cnu_done),
        .vn_done          (vn_done),
        .vn_syndrome_zero (vn_syndrome_zero),
        .can_copy         (can_copy),
        .out_dropped      (out_dropped),
        .mbist_busy       (mbist_busy),
        .mbist_done       (mbist_done),
        .mbist_fail       (mbist_fail),
        .sts_busy         (sts_busy[0]),
        .sts_stream_wait  (sts_stream_wait[0]),
        .sts_frame_done   (sts_frame_done[0]),
        .sts_converged    (sts_converged[0]),
        .sts_iterations   (sts_iterations[0]),
        .sts_drop_length  (sts_drop_length[0]),
        .sts_drop_power   (sts_drop_power[0]),
        .bist_busy        (bist_busy[0]),
        .bist_done        (bist_done[0]),
        .bist_fail        (bist_fail[0]),
        .bist_refused     (bist_refused[0]),
        .accept           (accept[0]),
        .frame_take       (frame_take[0]),
        .frame_release    (frame_release[0]),
        .abandon          (abandon[0]),
        .cnu_start        (cnu_start[0]),
        .vn_start         (vn_start[0]),
        .vn_first         (vn_first[0]),
        .cn_phase         (cn_phase[0]),
        .copy             (copy[0]),
        .copy_status      (copy_status[0]),
        .out_flush        (out_flush[0]),
        .mbist_start      (mbist_start[0])
    );

    ldpc_sequencer_mutant mutant (
        .clk              (clk),
        .rst_n            (rst_n),
        .cfg_iter_limit   (cfg_iter_limit),
        .cfg_port_enable  (cfg_port_enable),
        .cfg_drain        (cfg_drain),
        .cfg_flush        (cfg_flush),
        .bist_start       (bist_start),
        .in_valid         (in_valid),
        .out_valid        (out_valid),
        .out_ready        (out_ready),
        .frame_ready      (frame_ready),
        .in_frame         (in_frame),
        .in_discard       (in_discard),
        .drop_length      (drop_length),
        .drop_abandon     (drop_abandon),
        .cnu_done         (cnu_done),
        .vn_done          (vn_done),
        .vn_syndrome_zero (vn_syndrome_zero),
        .can_copy         (can_copy),
        .out_dropped      (out_dropped),
        .mbist_busy       (mbist_busy),
        .mbist_done       (mbist_done),
        .mbist_fail       (mbist_fail),
        .sts_busy         (sts_busy[1]),
        .sts_stream_wait  (sts_stream_wait[1]),
        .sts_frame_done   (sts_frame_done[1]),
        .sts_converged    (sts_converged[1]),
        .sts_iterations   (sts_iterations[1]),
        .sts_drop_length  (sts_drop_length[1]),
        .sts_drop_power   (sts_drop_power[1]),
        .bist_busy        (bist_busy[1]),
        .bist_done        (bist_done[1]),
        .bist_fail        (bist_fail[1]),
        .bist_refused     (bist_refused[1]),
        .accept           (accept[1]),
        .frame_take       (frame_take[1]),
        .frame_release    (frame_release[1]),
        .abandon          (abandon[1]),
        .cnu_start        (cnu_start[1]),
        .vn_start         (vn_start[1]),
        .vn_first         (vn_first[1]),
        .cn_phase         (cn_phase[1]),
        .copy             (copy[1]),
        .copy_status      (copy_status[1]),
        .out_flush        (out_flush[1]),
        .mbist_start      (mbist_start[1])
    );

    // RESET STATE
    reg started = 1'b0;

    always @(posedge clk) begin
        started <= 1'b1;
    end

    always @(*) begin
        if (!started) begin
            assume (!rst_n);
        end
    end

    // A discard run is part of a frame in progress, as in the input buffer.
    always @(*) begin
        assume (!in_discard || in_frame);
    end

    // FLUSH HOLDS UNTIL RESET
    // The flush request, once taken, stays high until the decoder is reset again.
    // Proved in flush_hold.sby on the top with the decoder cut out.
    reg flush_seen;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            flush_seen <= 1'b0;
        end else begin
            flush_seen <= cfg_flush;
        end
    end

`ifndef NO_FLUSH_RULE
    always @(*) begin
        assume (!(flush_seen && !cfg_flush));
    end
`endif

    // OUTPUTS
    always @(*) begin
        outputs_equal: assert ({sts_busy[0], sts_stream_wait[0], sts_frame_done[0], sts_converged[0], sts_iterations[0],
                                sts_drop_length[0], sts_drop_power[0], bist_busy[0], bist_done[0], bist_fail[0], bist_refused[0],
                                accept[0], frame_take[0], frame_release[0], abandon[0], cnu_start[0], vn_start[0], vn_first[0],
                                cn_phase[0], copy[0], copy_status[0], out_flush[0], mbist_start[0]}
                            == {sts_busy[1], sts_stream_wait[1], sts_frame_done[1], sts_converged[1], sts_iterations[1],
                                sts_drop_length[1], sts_drop_power[1], bist_busy[1], bist_done[1], bist_fail[1], bist_refused[1],
                                accept[1], frame_take[1], frame_release[1], abandon[1], cnu_start[1], vn_start[1], vn_first[1],
                                cn_phase[1], copy[1], copy_status[1], out_flush[1], mbist_start[1]});
    end

endmodule
