// Switched-supply decoder partition with every decoder unit and SRAM.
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

    // BIST BUS
    wire        bist_en;
    wire        bist_men;
    wire        bist_wen;
    wire        bist_ren;
    wire [7:0]  bist_addr;
    wire [63:0] bist_wdata;
    wire        bist_cmp;
    wire [63:0] bist_expect;
    wire        bist_clear;
    wire [6:0]  unit_fails;    // {cnu2, cnu1, cnu0, bank2, bank1, bank0, input buffer}

    // SEQUENCER LINKS
    wire        accept;
    wire        frame_ready;
    wire        frame_take;
    wire        frame_release;
    wire        in_frame;
    wire        in_discard;
    wire        abandon;
    wire        drop_length;
    wire        drop_abandon;
    wire        cnu_start;
    wire [2:0]  cnu_done;
    wire        vn_start;
    wire        vn_first;
    wire        vn_done;
    wire        vn_syndrome_zero;
    wire        cn_phase;
    wire        copy;
    wire [4:0]  copy_status;
    wire        can_copy;
    wire        out_flush;
    wire        out_dropped;
    wire        mbist_start;
    wire        mbist_busy;
    wire        mbist_done;
    wire        mbist_fail;

    // CHANNEL READ
    wire        chan_rd_en;
    wire [7:0]  chan_rd_addr;
    wire [47:0] chan_rd_data;

    // DECISIONS
    wire        dec_wr_en;
    wire [7:0]  dec_wr_index;
    wire [3:0]  dec_wr_value;

    // BANK PORTS
    // Index u of each group belongs to bank u.
    wire [2:0]   vn_rd_en;
    wire [23:0]  vn_rd_addr;
    wire [2:0]   vn_wr_en;
    wire [23:0]  vn_wr_addr;
    wire [287:0] vn_wr_data;
    wire [2:0]   cnu_rd_en;
    wire [23:0]  cnu_rd_addr;
    wire [2:0]   cnu_wr_en;
    wire [23:0]  cnu_wr_addr;
    wire [287:0] cnu_wr_data;
    wire [287:0] bank_rd_data;

    // SEQUENCER
    ldpc_sequencer u_sequencer (
        .clk              (clk),
        .rst_n            (rst_n),
        .cfg_iter_limit   (cfg_iter_limit),
        .cfg_port_enable  (cfg_port_enable),
        .cfg_drain        (cfg_drain),
        .cfg_flush        (cfg_flush),
        .bist_start       (bist_start),
        .sts_busy         (sts_busy),
        .sts_stream_wait  (sts_stream_wait),
        .sts_frame_done   (sts_frame_done),
        .sts_converged    (sts_converged),
        .sts_iterations   (sts_iterations),
        .sts_drop_length  (sts_drop_length),
        .sts_drop_power   (sts_drop_power),
        .bist_busy        (bist_busy),
        .bist_done        (bist_done),
        .bist_fail        (bist_fail),
        .bist_refused     (bist_refused),
        .in_valid         (in_valid),
        .out_valid        (out_valid),
        .out_ready        (out_ready),
        .accept           (accept),
        .frame_ready      (frame_ready),
        .frame_take       (frame_take),
        .frame_release    (frame_release),
        .in_frame         (in_frame),
        .in_discard       (in_discard),
        .abandon          (abandon),
        .drop_length      (drop_length),
        .drop_abandon     (drop_abandon),
        .cnu_start        (cnu_start),
        .cnu_done         (cnu_done),
        .vn_start         (vn_start),
        .vn_first         (vn_first),
        .vn_done          (vn_done),
        .vn_syndrome_zero (vn_syndrome_zero),
        .cn_phase         (cn_phase),
        .copy             (copy),
        .copy_status      (copy_status),
        .can_copy         (can_copy),
        .out_flush        (out_flush),
        .out_dropped      (out_dropped),
        .mbist_start      (mbist_start),
        .mbist_busy       (mbist_busy),
        .mbist_done       (mbist_done),
        .mbist_fail       (mbist_fail)
    );

    // INPUT BUFFER
    ldpc_input_buffer u_input_buffer (
        .clk           (clk),
        .rst_n         (rst_n),
        .in_valid      (in_valid),
        .in_ready      (in_ready),
        .in_data       (in_data),
        .in_last       (in_last),
        .accept        (accept),
        .frame_ready   (frame_ready),
        .frame_take    (frame_take),
        .frame_release (frame_release),
        .chan_rd_en    (chan_rd_en),
        .chan_rd_addr  (chan_rd_addr),
        .chan_rd_data  (chan_rd_data),
        .in_frame      (in_frame),
        .in_discard    (in_discard),
        .abandon       (abandon),
        .drop_length   (drop_length),
        .drop_abandon  (drop_abandon),
        .bist_en       (bist_en),
        .bist_men      (bist_men),
        .bist_wen      (bist_wen),
        .bist_ren      (bist_ren),
        .bist_addr     (bist_addr),
        .bist_wdata    (bist_wdata),
        .bist_cmp      (bist_cmp),
        .bist_expect   (bist_expect),
        .bist_clear    (bist_clear),
        .bist_fail     (unit_fails[0])
    );

    // VARIABLE NODES
    ldpc_variable_nodes u_variable_nodes (
        .clk           (clk),
        .rst_n         (rst_n),
        .start         (vn_start),
        .first_pass    (vn_first),
        .done          (vn_done),
        .syndrome_zero (vn_syndrome_zero),
        .chan_rd_en    (chan_rd_en),
        .chan_rd_addr  (chan_rd_addr),
        .chan_rd_data  (chan_rd_data),
        .bank0_rd_en   (vn_rd_en[0]),
        .bank0_rd_addr (vn_rd_addr[7:0]),
        .bank0_rd_data (bank_rd_data[95:0]),
        .bank0_wr_en   (vn_wr_en[0]),
        .bank0_wr_addr (vn_wr_addr[7:0]),
        .bank0_wr_data (vn_wr_data[95:0]),
        .bank1_rd_en   (vn_rd_en[1]),
        .bank1_rd_addr (vn_rd_addr[15:8]),
        .bank1_rd_data (bank_rd_data[191:96]),
        .bank1_wr_en   (vn_wr_en[1]),
        .bank1_wr_addr (vn_wr_addr[15:8]),
        .bank1_wr_data (vn_wr_data[191:96]),
        .bank2_rd_en   (vn_rd_en[2]),
        .bank2_rd_addr (vn_rd_addr[23:16]),
        .bank2_rd_data (bank_rd_data[287:192]),
        .bank2_wr_en   (vn_wr_en[2]),
        .bank2_wr_addr (vn_wr_addr[23:16]),
        .bank2_wr_data (vn_wr_data[287:192]),
        .dec_wr_en     (dec_wr_en),
        .dec_wr_index  (dec_wr_index),
        .dec_wr_value  (dec_wr_value),
        .scan_en       (scan_en)
    );

    // CHECK NODES AND EDGE BANKS
    // The check-node unit owns its bank in the check-node phase, the variable nodes otherwise.
    genvar u;
    generate
        for (u = 0; u < 3; u = u + 1) begin : g_row
            ldpc_cnu #(
                .UNIT (u)
            ) u_cnu (
                .clk          (clk),
                .rst_n        (rst_n),
                .start        (cnu_start),
                .done         (cnu_done[u]),
                .bank_rd_en   (cnu_rd_en[u]),
                .bank_rd_addr (cnu_rd_addr[8*u+7:8*u]),
                .bank_rd_data (bank_rd_data[96*u+95:96*u]),
                .bank_wr_en   (cnu_wr_en[u]),
                .bank_wr_addr (cnu_wr_addr[8*u+7:8*u]),
                .bank_wr_data (cnu_wr_data[96*u+95:96*u]),
                .bist_en      (bist_en),
                .bist_men     (bist_men),
                .bist_wen     (bist_wen),
                .bist_ren     (bist_ren),
                .bist_addr    (bist_addr),
                .bist_wdata   (bist_wdata),
                .bist_cmp     (bist_cmp),
                .bist_expect  (bist_expect),
                .bist_clear   (bist_clear),
                .bist_fail    (unit_fails[4+u]),
                .scan_en      (scan_en)
            );

            // BANK OWNER
            // Each port group of the bank takes its own copy of the phase, one cycle late, so that no select fans out
            // across the die in front of the SRAM pins. The lag is safe: both owners start their first access at
            // least one cycle after their start pulse, and the phase changes only between phases.
            reg       read_owner_q;
            reg [3:0] write_owner_q;    // address and enable, then one copy per 32-bit macro

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    read_owner_q <= 1'b0;
                    write_owner_q <= 4'd0;
                end else begin
                    read_owner_q <= cn_phase;
                    write_owner_q <= {4{cn_phase}};
                end
            end

            wire [95:0] bank_wr_data;

            assign bank_wr_data[31:0] = write_owner_q[1] ? cnu_wr_data[96*u+31:96*u] : vn_wr_data[96*u+31:96*u];
            assign bank_wr_data[63:32] = write_owner_q[2] ? cnu_wr_data[96*u+63:96*u+32] : vn_wr_data[96*u+63:96*u+32];
            assign bank_wr_data[95:64] = write_owner_q[3] ? cnu_wr_data[96*u+95:96*u+64] : vn_wr_data[96*u+95:96*u+64];

            ldpc_edge_bank u_bank (
                .clk         (clk),
                .rst_n       (rst_n),
                .rd_en       (read_owner_q ? cnu_rd_en[u] : vn_rd_en[u]),
                .rd_addr     (read_owner_q ? cnu_rd_addr[8*u+7:8*u] : vn_rd_addr[8*u+7:8*u]),
                .rd_data     (bank_rd_data[96*u+95:96*u]),
                .wr_en       (write_owner_q[0] ? cnu_wr_en[u] : vn_wr_en[u]),
                .wr_addr     (write_owner_q[0] ? cnu_wr_addr[8*u+7:8*u] : vn_wr_addr[8*u+7:8*u]),
                .wr_data     (bank_wr_data),
                .bist_en     (bist_en),
                .bist_men    (bist_men),
                .bist_wen    (bist_wen),
                .bist_ren    (bist_ren),
                .bist_addr   (bist_addr),
                .bist_wdata  (bist_wdata),
                .bist_cmp    (bist_cmp),
                .bist_expect (bist_expect),
                .bist_clear  (bist_clear),
                .bist_fail   (unit_fails[1+u])
            );
        end
    endgenerate

    // OUTPUT BUFFER
    ldpc_output_buffer u_output_buffer (
        .clk          (clk),
        .rst_n        (rst_n),
        .dec_wr_en    (dec_wr_en),
        .dec_wr_index (dec_wr_index),
        .dec_wr_value (dec_wr_value),
        .copy         (copy),
        .copy_status  (copy_status),
        .can_copy     (can_copy),
        .flush        (out_flush),
        .dropped      (out_dropped),
        .out_valid    (out_valid),
        .out_ready    (out_ready),
        .out_data     (out_data),
        .out_last     (out_last),
        .out_status   (out_status),
        .scan_en      (scan_en)
    );

    // MEMORY BIST
    ldpc_mbist u_mbist (
        .clk         (clk),
        .rst_n       (rst_n),
        .start       (mbist_start),
        .busy        (mbist_busy),
        .done_pulse  (mbist_done),
        .fail        (mbist_fail),
        .bist_en     (bist_en),
        .bist_men    (bist_men),
        .bist_wen    (bist_wen),
        .bist_ren    (bist_ren),
        .bist_addr   (bist_addr),
        .bist_wdata  (bist_wdata),
        .bist_cmp    (bist_cmp),
        .bist_expect (bist_expect),
        .bist_clear  (bist_clear),
        .fails_in    (unit_fails)
    );

    // SCAN
    // Chains are stitched after synthesis.
    assign scan_out = 16'd0;

endmodule
