// Every copy into the serializer follows an even number of decision writes after symbol 161's.
module decision_order (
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
    input wire        vn_syndrome_zero,
    input wire        can_copy,
    input wire        out_dropped,
    input wire        mbist_busy,
    input wire        mbist_done,
    input wire        mbist_fail,
    input wire [47:0] chan_rd_data,
    input wire [95:0] bank0_rd_data,
    input wire [95:0] bank1_rd_data,
    input wire [95:0] bank2_rd_data
);

    // SEQUENCER AND VARIABLE NODES
    // Connected as in ldpc_core. The syndrome flag is cut and free, so the
    // sequencer may end or repeat the iterations in any order.
    wire       vn_start;
    wire       vn_first;
    wire       vn_done;
    wire       copy;
    wire       dec_wr_en;
    wire [7:0] dec_wr_index;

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
        .vn_start         (vn_start),
        .vn_first         (vn_first),
        .vn_done          (vn_done),
        .vn_syndrome_zero (vn_syndrome_zero),
        .cn_phase         (),
        .copy             (copy),
        .copy_status      (),
        .can_copy         (can_copy),
        .out_flush        (),
        .out_dropped      (out_dropped),
        .mbist_start      (),
        .mbist_busy       (mbist_busy),
        .mbist_done       (mbist_done),
        .mbist_fail       (mbist_fail)
    );

    ldpc_variable_nodes u_variable_nodes (
        .clk           (clk),
        .rst_n         (rst_n),
        .start         (vn_start),
        .first_pass    (vn_first),
        .done          (vn_done),
        .syndrome_zero (),
        .chan_rd_en    (),
        .chan_rd_addr  (),
        .chan_rd_data  (chan_rd_data),
        .bank0_rd_en   (),
        .bank0_rd_addr (),
        .bank0_rd_data (bank0_rd_data),
        .bank0_wr_en   (),
        .bank0_wr_addr (),
        .bank0_wr_data (),
        .bank1_rd_en   (),
        .bank1_rd_addr (),
        .bank1_rd_data (bank1_rd_data),
        .bank1_wr_en   (),
        .bank1_wr_addr (),
        .bank1_wr_data (),
        .bank2_rd_en   (),
        .bank2_rd_addr (),
        .bank2_rd_data (bank2_rd_data),
        .bank2_wr_en   (),
        .bank2_wr_addr (),
        .bank2_wr_data (),
        .dec_wr_en     (dec_wr_en),
        .dec_wr_index  (dec_wr_index),
        .dec_wr_value  (),
        .scan_en       (1'b0)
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

    // WRITES AFTER SYMBOL 161
    // odd_writes is the parity of the decision writes since the last write of
    // symbol 161. It has no reset, as the decision register has none.
    reg odd_writes = 1'b0;

    always @(posedge clk) begin
        if (dec_wr_en) begin
            odd_writes <= (dec_wr_index == 8'd161) ? 1'b0 : !odd_writes;
        end
    end

    always @(*) begin
        even_at_copy: assert (!(copy && odd_writes));
    end

    // The count behind it: 18 writes follow symbol 161's before the phase ends.
    reg [4:0] writes_after = 5'd0;

    always @(posedge clk) begin
        if (dec_wr_en) begin
            writes_after <= (dec_wr_index == 8'd161) ? 5'd0 : writes_after + {4'd0, writes_after != 5'd31};
        end
    end

`ifndef COPY_RULE_ONLY
    always @(*) begin
        if (vn_done) begin
            eighteen_at_done: assert (writes_after == 5'd18);
        end
    end
`endif

endmodule
