// Variable-node phase: three lanes, the shuffle, the channel reader and the syndrome.
module ldpc_variable_nodes (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        start,
    input  wire        first_pass,
    output wire        done,
    output wire        syndrome_zero,
    output wire        chan_rd_en,
    output wire [7:0]  chan_rd_addr,
    input  wire [47:0] chan_rd_data,
    output wire        bank0_rd_en,
    output wire [7:0]  bank0_rd_addr,
    input  wire [95:0] bank0_rd_data,
    output wire        bank0_wr_en,
    output wire [7:0]  bank0_wr_addr,
    output wire [95:0] bank0_wr_data,
    output wire        bank1_rd_en,
    output wire [7:0]  bank1_rd_addr,
    input  wire [95:0] bank1_rd_data,
    output wire        bank1_wr_en,
    output wire [7:0]  bank1_wr_addr,
    output wire [95:0] bank1_wr_data,
    output wire        bank2_rd_en,
    output wire [7:0]  bank2_rd_addr,
    input  wire [95:0] bank2_rd_data,
    output wire        bank2_wr_en,
    output wire [7:0]  bank2_wr_addr,
    output wire [95:0] bank2_wr_data,
    output wire        dec_wr_en,
    output wire [7:0]  dec_wr_index,
    output wire [3:0]  dec_wr_value,
    input  wire        scan_en
);

    // PHASE TIMING
    // Cycle numbers count from the start pulse (cycle 0):
    //   1..239    channel reads, three in every four cycles
    //   4..243    lane read addresses, banks read in 5..244
    //   8..247    check messages at the lanes
    //   12..250   decisions on even cycles, syndrome rings updated by 252
    //   13..252   lane write data, banks written in 14..253
    //   254       done and syndrome zero
    localparam [7:0] READ_START  = 8'd3;
    localparam [7:0] WRITE_START = 8'd12;
    localparam [7:0] DECIDE_FROM = 8'd12;
    localparam [7:0] DECIDE_TO   = 8'd250;
    localparam [7:0] LAST_CYCLE  = 8'd253;

    reg       busy_q;
    reg [7:0] count_q;
    reg [1:0] phase_q;
    reg       first_q;
    reg       done_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            busy_q  <= 1'b0;
            count_q <= 8'd0;
            phase_q <= 2'd0;
            first_q <= 1'b0;
            done_q  <= 1'b0;
        end else if (start) begin
            busy_q  <= 1'b1;
            count_q <= 8'd1;
            phase_q <= 2'd1;
            first_q <= first_pass;
            done_q  <= 1'b0;
        end else begin
            phase_q <= phase_q + 2'd1;
            done_q  <= busy_q && (count_q == LAST_CYCLE);
            if (busy_q) begin
                count_q <= count_q + 8'd1;
                if (count_q == LAST_CYCLE) begin
                    busy_q <= 1'b0;
                end
            end
        end
    end

    // CLOCK GATES
    // The lanes, the shuffle and the syndrome work only from the start pulse to done. Every value that they hold
    // afterwards is loaded again in the next phase before it is used, and the syndrome's zero flag keeps its
    // final value while its clock is stopped. The gates are open in scan shift.
    wire phase_enable = start | busy_q | done_q;
    wire shuffle_clk;
    wire syndrome_clk;

    ldpc_clock_gate u_shuffle_gate (
        .clk         (clk),
        .enable      (phase_enable),
        .test_enable (scan_en),
        .gclk        (shuffle_clk)
    );

    ldpc_clock_gate u_syndrome_gate (
        .clk         (clk),
        .enable      (phase_enable),
        .test_enable (scan_en),
        .gclk        (syndrome_clk)
    );

    wire read_start  = busy_q && (count_q == READ_START);
    wire write_start = busy_q && (count_q == WRITE_START);
    wire deciding    = busy_q && (count_q >= DECIDE_FROM) && (count_q <= DECIDE_TO);
    wire update      = deciding && !phase_q[0];

    // CHANNEL READER
    wire [2:0] chan_load;

    ldpc_channel_reader u_channel_reader (
        .clk          (clk),
        .rst_n        (rst_n),
        .start        (start),
        .chan_rd_en   (chan_rd_en),
        .chan_rd_addr (chan_rd_addr),
        .load         (chan_load)
    );

    // LANES
    wire [2:0]   lane_rd_en;
    wire [23:0]  lane_rd_addr;
    wire [287:0] lane_rd_data;
    wire [2:0]   lane_wr_en;
    wire [23:0]  lane_wr_addr;
    wire [287:0] lane_wr_first_data;
    wire [287:0] lane_wr_second_data;
    wire [11:0]  decisions;

    genvar l;
    generate
        for (l = 0; l < 3; l = l + 1) begin : g_lane
            wire lane_clk;

            ldpc_clock_gate u_lane_gate (
                .clk         (clk),
                .enable      (phase_enable),
                .test_enable (scan_en),
                .gclk        (lane_clk)
            );

            ldpc_vn_lane #(.LANE(l)) u_lane (
                .clk            (lane_clk),
                .rst_n          (rst_n),
                .read_start     (read_start),
                .write_start    (write_start),
                .phase          (phase_q),
                .chan_load      (chan_load[l]),
                .chan_word      (chan_rd_data),
                .rd_en          (lane_rd_en[l]),
                .rd_addr        (lane_rd_addr[8*l+7:8*l]),
                .rd_data        (lane_rd_data[96*l+95:96*l]),
                .wr_en          (lane_wr_en[l]),
                .wr_addr        (lane_wr_addr[8*l+7:8*l]),
                .wr_first_data  (lane_wr_first_data[96*l+95:96*l]),
                .wr_second_data (lane_wr_second_data[96*l+95:96*l]),
                .decision       (decisions[4*l+3:4*l])
            );
        end
    endgenerate

    // SHUFFLE
    wire [2:0]   bank_rd_en;
    wire [23:0]  bank_rd_addr;
    wire [2:0]   bank_wr_en;
    wire [23:0]  bank_wr_addr;
    wire [287:0] bank_wr_data;

    ldpc_shuffle u_shuffle (
        .clk                 (shuffle_clk),
        .rst_n               (rst_n),
        .parity              (phase_q[0]),
        .first               (first_q),
        .lane_rd_en          (lane_rd_en),
        .lane_rd_addr        (lane_rd_addr),
        .lane_rd_data        (lane_rd_data),
        .lane_wr_en          (lane_wr_en),
        .lane_wr_addr        (lane_wr_addr),
        .lane_wr_first_data  (lane_wr_first_data),
        .lane_wr_second_data (lane_wr_second_data),
        .bank_rd_en          (bank_rd_en),
        .bank_rd_addr        (bank_rd_addr),
        .bank_rd_data        ({bank2_rd_data, bank1_rd_data, bank0_rd_data}),
        .bank_wr_en          (bank_wr_en),
        .bank_wr_addr        (bank_wr_addr),
        .bank_wr_data        (bank_wr_data)
    );

    assign bank0_rd_en   = bank_rd_en[0];
    assign bank0_rd_addr = bank_rd_addr[7:0];
    assign bank0_wr_en   = bank_wr_en[0];
    assign bank0_wr_addr = bank_wr_addr[7:0];
    assign bank0_wr_data = bank_wr_data[95:0];
    assign bank1_rd_en   = bank_rd_en[1];
    assign bank1_rd_addr = bank_rd_addr[15:8];
    assign bank1_wr_en   = bank_wr_en[1];
    assign bank1_wr_addr = bank_wr_addr[15:8];
    assign bank1_wr_data = bank_wr_data[191:96];
    assign bank2_rd_en   = bank_rd_en[2];
    assign bank2_rd_addr = bank_rd_addr[23:16];
    assign bank2_wr_en   = bank_wr_en[2];
    assign bank2_wr_addr = bank_wr_addr[23:16];
    assign bank2_wr_data = bank_wr_data[287:192];

    // SYNDROME
    ldpc_syndrome u_syndrome (
        .clk       (syndrome_clk),
        .rst_n     (rst_n),
        .clear     (start),
        .update    (update),
        .decisions (decisions),
        .zero      (syndrome_zero)
    );

    // INFORMATION DECISIONS
    ldpc_vn_decisions u_decisions (
        .clk          (clk),
        .rst_n        (rst_n),
        .start        (start),
        .update       (update),
        .decisions    (decisions),
        .dec_wr_en    (dec_wr_en),
        .dec_wr_index (dec_wr_index),
        .dec_wr_value (dec_wr_value)
    );

    assign done = done_q;

endmodule
