// Ping-pong channel buffer with the input framing check.
module ldpc_input_buffer (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        in_valid,
    output wire        in_ready,
    input  wire [47:0] in_data,
    input  wire        in_last,

    input  wire        accept,
    output wire        frame_ready,
    input  wire        frame_take,
    input  wire        frame_release,

    input  wire        chan_rd_en,
    input  wire [7:0]  chan_rd_addr,
    output wire [47:0] chan_rd_data,

    output wire        in_frame,
    output wire        in_discard,
    input  wire        abandon,
    output wire        drop_length,
    output wire        drop_abandon,

    input  wire        bist_en,
    input  wire        bist_men,
    input  wire        bist_wen,
    input  wire        bist_ren,
    input  wire [7:0]  bist_addr,
    input  wire [63:0] bist_wdata,
    input  wire        bist_cmp,
    input  wire [63:0] bist_expect,
    input  wire        bist_clear,
    output wire        bist_fail
);

    localparam [7:0] LAST_BEAT = 8'd179;

    reg        ready_q;
    reg  [7:0] count_q;        // beats of the frame in progress
    reg        partial_q;      // count_q is not zero
    reg        last_beat_q;    // next beat is beat 180
    reg        discard_q;      // discarding up to the next in_last
    reg        fill_half_q;
    reg  [1:0] wait_q;         // full half not yet taken
    reg        older_q;        // older of two waiting halves
    reg        dec_active_q;
    reg        dec_half_q;
    reg  [1:0] read_sel_q;
    reg        drop_length_q;
    reg  [1:0] abandon_count_q;

    reg  [47:0] beat_data_q;
    reg  [7:0]  beat_addr_q;
    reg  [1:0]  beat_write_q;

    // ACCEPT STAGE
    wire take = in_valid & in_ready;
    wire take_data = take & ~discard_q;
    wire frame_end = in_last | last_beat_q;
    wire complete = take_data & in_last & last_beat_q;
    wire short_frame = take_data & in_last & ~last_beat_q;
    wire long_frame = take_data & ~in_last & last_beat_q;
    wire discard_end = take & discard_q & in_last;

    wire take_half = (wait_q == 2'b11) ? older_q : wait_q[1];
    wire [1:0] take_mask = frame_take ? (take_half ? 2'b10 : 2'b01) : 2'b00;
    wire [1:0] fill_mask = fill_half_q ? 2'b10 : 2'b01;
    wire [1:0] wait_set = complete ? fill_mask : 2'b00;

    reg  [7:0] count_next;
    reg        partial_next;
    reg        last_beat_next;
    reg        discard_next;
    reg  [1:0] wait_next;
    reg        dec_active_next;
    reg        dec_half_next;
    reg  [1:0] hold_next;
    reg        fill_half_next;

    always @* begin
        count_next = count_q;
        partial_next = partial_q;
        last_beat_next = last_beat_q;
        if (take_data) begin
            if (frame_end) begin
                count_next = 8'd0;
                partial_next = 1'b0;
                last_beat_next = 1'b0;
            end else begin
                count_next = count_q + 8'd1;
                partial_next = 1'b1;
                last_beat_next = (count_q == LAST_BEAT - 8'd1);
            end
        end
        if (abandon) begin
            count_next = 8'd0;
            partial_next = 1'b0;
            last_beat_next = 1'b0;
        end

        discard_next = discard_q;
        if (long_frame) begin
            discard_next = 1'b1;
        end
        if (discard_end || abandon) begin
            discard_next = 1'b0;
        end

        wait_next = (wait_q & ~take_mask) | wait_set;
        if (abandon) begin
            wait_next = 2'b00;
        end

        dec_active_next = dec_active_q;
        dec_half_next = dec_half_q;
        if (frame_release) begin
            dec_active_next = 1'b0;
        end
        if (frame_take) begin
            dec_active_next = 1'b1;
            dec_half_next = take_half;
        end

        hold_next = wait_next;
        if (dec_active_next) begin
            hold_next = hold_next | (dec_half_next ? 2'b10 : 2'b01);
        end

        // Move to the other half only between frames.
        fill_half_next = fill_half_q;
        if (!partial_next && !discard_next && hold_next[fill_half_q]) begin
            fill_half_next = ~fill_half_q;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ready_q <= 1'b0;
            count_q <= 8'd0;
            partial_q <= 1'b0;
            last_beat_q <= 1'b0;
            discard_q <= 1'b0;
            fill_half_q <= 1'b0;
            wait_q <= 2'b00;
            older_q <= 1'b0;
            dec_active_q <= 1'b0;
            dec_half_q <= 1'b0;
            read_sel_q <= 2'b00;
            drop_length_q <= 1'b0;
        end else begin
            ready_q <= partial_next | discard_next | ~hold_next[0] | ~hold_next[1];
            count_q <= count_next;
            partial_q <= partial_next;
            last_beat_q <= last_beat_next;
            discard_q <= discard_next;
            fill_half_q <= fill_half_next;
            wait_q <= wait_next;
            if (complete) begin
                older_q <= (wait_q[~fill_half_q] && !take_mask[~fill_half_q]) ? ~fill_half_q : fill_half_q;
            end
            dec_active_q <= dec_active_next;
            dec_half_q <= dec_half_next;
            read_sel_q[0] <= dec_active_next & ~dec_half_next;
            read_sel_q[1] <= dec_active_next & dec_half_next;
            drop_length_q <= short_frame | long_frame;
        end
    end

    assign in_ready = ready_q & accept;

    // A frame is ready while its last beat is still in the beat stage. That write lands
    // before the first channel read, which comes two or more cycles after the take.
    assign frame_ready = wait_q[0] | wait_q[1];
    assign in_frame = partial_q | discard_q;
    assign in_discard = discard_q;
    assign drop_length = drop_length_q;

    // DROPS BY ABANDON
    // Up to two frames go at once, reported in consecutive cycles.
    wire [1:0] abandon_frames = {1'b0, partial_q} + {1'b0, wait_q[0]} + {1'b0, wait_q[1]};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            abandon_count_q <= 2'd0;
        end else if (abandon) begin
            abandon_count_q <= abandon_frames;
        end else if (abandon_count_q != 2'd0) begin
            abandon_count_q <= abandon_count_q - 2'd1;
        end
    end

    assign drop_abandon = (abandon_count_q != 2'd0);

    // BEAT STAGE
    always @(posedge clk) begin
        beat_data_q <= in_data;
        beat_addr_q <= count_q;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            beat_write_q <= 2'b00;
        end else begin
            beat_write_q <= take_data ? fill_mask : 2'b00;
        end
    end

    // MEMORIES
    wire [47:0] rdata_0;
    wire [47:0] rdata_1;
    wire        fail_0;
    wire        fail_1;

    ldpc_sram_1p_256x48 u_half_0 (
        .clk         (clk),
        .rst_n       (rst_n),
        .en          (read_sel_q[0] ? chan_rd_en : beat_write_q[0]),
        .we          (~read_sel_q[0]),
        .addr        (read_sel_q[0] ? chan_rd_addr : beat_addr_q),
        .wdata       (beat_data_q),
        .rdata       (rdata_0),
        .bist_en     (bist_en),
        .bist_men    (bist_men),
        .bist_wen    (bist_wen),
        .bist_ren    (bist_ren),
        .bist_addr   (bist_addr),
        .bist_wdata  (bist_wdata),
        .bist_cmp    (bist_cmp),
        .bist_expect (bist_expect),
        .bist_clear  (bist_clear),
        .bist_fail   (fail_0)
    );

    ldpc_sram_1p_256x48 u_half_1 (
        .clk         (clk),
        .rst_n       (rst_n),
        .en          (read_sel_q[1] ? chan_rd_en : beat_write_q[1]),
        .we          (~read_sel_q[1]),
        .addr        (read_sel_q[1] ? chan_rd_addr : beat_addr_q),
        .wdata       (beat_data_q),
        .rdata       (rdata_1),
        .bist_en     (bist_en),
        .bist_men    (bist_men),
        .bist_wen    (bist_wen),
        .bist_ren    (bist_ren),
        .bist_addr   (bist_addr),
        .bist_wdata  (bist_wdata),
        .bist_cmp    (bist_cmp),
        .bist_expect (bist_expect),
        .bist_clear  (bist_clear),
        .bist_fail   (fail_1)
    );

    assign chan_rd_data = dec_half_q ? rdata_1 : rdata_0;
    assign bist_fail = fail_0 | fail_1;

endmodule
