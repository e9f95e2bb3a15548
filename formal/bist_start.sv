// The sequencer never starts the memory BIST in the cycle of the engine's done pulse.
module bist_start (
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
    input wire [6:0]  unit_fails
);

    // SEQUENCER AND BIST ENGINE
    // Connected as in ldpc_core; every other sequencer input is free.
    wire mbist_start;
    wire mbist_busy;
    wire mbist_done;
    wire mbist_fail;

    ldpc_sequencer u_sequencer (
        .clk              (clk),
        .rst_n            (rst_n),
        .cfg_iter_limit   (cfg_iter_limit),
        .cfg_port_enable  (cfg_port_enable),
        .cfg_drain        (cfg_drain),
        .cfg_flush        (cfg_flush),
        .bist_start       (bist_start),
        .sts_busy         (),
        .sts_stream_wait  (),
        .sts_frame_done   (),
        .sts_converged    (),
        .sts_iterations   (),
        .sts_drop_length  (),
        .sts_drop_power   (),
        .bist_busy        (),
        .bist_done        (),
        .bist_fail        (),
        .bist_refused     (),
        .in_valid         (in_valid),
        .out_valid        (out_valid),
        .out_ready        (out_ready),
        .accept           (),
        .frame_ready      (frame_ready),
        .frame_take       (),
        .frame_release    (),
        .in_frame         (in_frame),
        .in_discard       (in_discard),
        .abandon          (),
        .drop_length      (drop_length),
        .drop_abandon     (drop_abandon),
        .cnu_start        (),
        .cnu_done         (cnu_done),
        .vn_start         (),
        .vn_first         (),
        .vn_done          (vn_done),
        .vn_syndrome_zero (vn_syndrome_zero),
        .cn_phase         (),
        .copy             (),
        .copy_status      (),
        .can_copy         (can_copy),
        .out_flush        (),
        .out_dropped      (out_dropped),
        .mbist_start      (mbist_start),
        .mbist_busy       (mbist_busy),
        .mbist_done       (mbist_done),
        .mbist_fail       (mbist_fail)
    );

    ldpc_mbist u_mbist (
        .clk         (clk),
        .rst_n       (rst_n),
        .start       (mbist_start),
        .busy        (mbist_busy),
        .done_pulse  (mbist_done),
        .fail        (mbist_fail),
        .bist_en     (),
        .bist_men    (),
        .bist_wen    (),
        .bist_ren    (),
        .bist_addr   (),
        .bist_wdata  (),
        .bist_cmp    (),
        .bist_expect (),
        .bist_clear  (),
        .fails_in    (unit_fails)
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

    always @(*) begin
        start_apart_from_done: assert (!(mbist_start && mbist_done));
    end

endmodule
