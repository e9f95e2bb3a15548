// Hard-decision register and the output serializer.
module ldpc_output_buffer (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        dec_wr_en,
    input  wire [7:0]  dec_wr_index,
    input  wire [3:0]  dec_wr_value,
    input  wire        copy,
    input  wire [4:0]  copy_status,
    output wire        can_copy,
    input  wire        flush,
    output wire        dropped,
    output wire        out_valid,
    input  wire        out_ready,
    output wire [47:0] out_data,
    output wire        out_last,
    output wire [4:0]  out_status,
    input  wire        scan_en
);

    reg [719:0] decision_q;
    reg [719:0] serial_q;
    reg [4:0]   status_q;
    reg         full_q;
    reg [3:0]   beat_q;
    reg         last_q;
    reg         dropped_q;

    // CLOCK GATES
    // Each register group loads only on its own enable, so its clock runs only then. The serializer's gate opens
    // for a whole frame rather than for each beat, because out_ready arrives too late in the cycle for the gate.
    // The gates are open in scan shift.
    wire decision_clk;
    wire serial_clk;
    wire take;
    wire beat;

    ldpc_clock_gate u_decision_gate (
        .clk         (clk),
        .enable      (dec_wr_en),
        .test_enable (scan_en),
        .gclk        (decision_clk)
    );

    ldpc_clock_gate u_serial_gate (
        .clk         (clk),
        .enable      (take | full_q),
        .test_enable (scan_en),
        .gclk        (serial_clk)
    );

    // DECISION REGISTER
    genvar n;
    generate
        for (n = 0; n < 180; n = n + 1) begin : g_symbol
            always @(posedge decision_clk) begin
                if (dec_wr_en && (dec_wr_index == n)) begin
                    decision_q[4*n+3:4*n] <= dec_wr_value;
                end
            end
        end
    endgenerate

    // SERIALIZER CONTROL
    // A copy is taken only into an empty serializer, so a frame being sent
    // is never overwritten. A flush wins over a copy in the same cycle, and
    // only a frame already in the serializer counts as dropped, unless its
    // last beat is taken on the flush edge, which completes it.
    assign take = copy & !full_q & !flush;
    assign beat = full_q & out_ready;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            full_q    <= 1'b0;
            beat_q    <= 4'd0;
            last_q    <= 1'b0;
            dropped_q <= 1'b0;
        end else begin
            dropped_q <= flush & full_q & ~(last_q & out_ready);
            if (flush) begin
                full_q <= 1'b0;
                beat_q <= 4'd0;
                last_q <= 1'b0;
            end else if (take) begin
                full_q <= 1'b1;
                beat_q <= 4'd0;
                last_q <= 1'b0;
            end else if (beat) begin
                beat_q <= beat_q + 4'd1;
                last_q <= (beat_q == 4'd13);
                if (last_q) begin
                    full_q <= 1'b0;
                end
            end
        end
    end

    // SERIALIZER DATA
    always @(posedge serial_clk) begin
        if (take) begin
            serial_q <= decision_q;
            status_q <= copy_status;
        end else if (beat) begin
            serial_q <= {48'd0, serial_q[719:48]};
        end
    end

    assign can_copy   = !full_q;
    assign dropped    = dropped_q;
    assign out_valid  = full_q;
    assign out_data   = serial_q[47:0];
    assign out_last   = last_q;
    assign out_status = status_q;

endmodule
