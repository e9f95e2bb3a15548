// Miter of the output buffer against the copy whose decision_q[647] inverts its held value.
module decision_miter (
    input wire        clk,
    input wire        rst_n_in,
    input wire        dec_wr_en_in,
    input wire [7:0]  dec_wr_index_in,
    input wire [3:0]  dec_wr_value_in,
    input wire        copy_in,
    input wire [4:0]  copy_status_in,
    input wire        flush_in,
    input wire        out_ready_in,
    input wire        scan_en_in
);

    // INPUTS
    // The gated clocks make this a two-edge model. Every input moves on the
    // falling edge, as it would from flops on the rising edge.
    reg       rst_n;
    reg       dec_wr_en;
    reg [7:0] dec_wr_index;
    reg [3:0] dec_wr_value;
    reg       copy;
    reg [4:0] copy_status;
    reg       flush;
    reg       out_ready;
    reg       scan_en;

    always @(negedge clk) begin
        rst_n        <= rst_n_in;
        dec_wr_en    <= dec_wr_en_in;
        dec_wr_index <= dec_wr_index_in;
        dec_wr_value <= dec_wr_value_in;
        copy         <= copy_in;
        copy_status  <= copy_status_in;
        flush        <= flush_in;
        out_ready    <= out_ready_in;
        scan_en      <= scan_en_in;
    end

    wire        can_copy   [2];
    wire        dropped    [2];
    wire        out_valid  [2];
    wire [47:0] out_data   [2];
    wire        out_last   [2];
    wire [4:0]  out_status [2];

    ldpc_output_buffer original (
        .clk (clk), .rst_n (rst_n),
        .dec_wr_en (dec_wr_en), .dec_wr_index (dec_wr_index), .dec_wr_value (dec_wr_value),
        .copy (copy), .copy_status (copy_status), .can_copy (can_copy[0]),
        .flush (flush), .dropped (dropped[0]),
        .out_valid (out_valid[0]), .out_ready (out_ready), .out_data (out_data[0]),
        .out_last (out_last[0]), .out_status (out_status[0]), .scan_en (scan_en)
    );

    ldpc_output_buffer_mutant mutant (
        .clk (clk), .rst_n (rst_n),
        .dec_wr_en (dec_wr_en), .dec_wr_index (dec_wr_index), .dec_wr_value (dec_wr_value),
        .copy (copy), .copy_status (copy_status), .can_copy (can_copy[1]),
        .flush (flush), .dropped (dropped[1]),
        .out_valid (out_valid[1]), .out_ready (out_ready), .out_data (out_data[1]),
        .out_last (out_last[1]), .out_status (out_status[1]), .scan_en (scan_en)
    );

    // RESET STATE
    // Until the first rising edge the buffer is in reset, and the registers
    // without reset and the gate latches hold the same values in both copies.
    reg started = 1'b0;

    always @(posedge clk) begin
        started <= 1'b1;
    end

    always @(*) begin
        if (!started) begin
            assume (!rst_n);
            assume (original.decision_q == mutant.decision_q);
            assume (original.serial_q == mutant.serial_q);
            assume (original.status_q == mutant.status_q);
            assume (original.u_decision_gate.u_cell.enable_latch == mutant.u_decision_gate.u_cell.enable_latch);
            assume (original.u_serial_gate.u_cell.enable_latch == mutant.u_serial_gate.u_cell.enable_latch);
        end
    end

    // SCAN SHIFT OFF
    // The chains are stitched after synthesis, so the RTL does not describe
    // shift. With scan_en high the decision gate opens in every cycle.
`ifndef NO_SCAN_RULE
    always @(*) begin
        assume (!scan_en);
    end
`endif

    // WRITE ORDER
    // odd_writes counts the decision writes since the last write of symbol 161,
    // as in decision_order.sv, where a copy is proved to come only when it is even.
    reg odd_writes = 1'b0;

    always @(posedge clk) begin
        if (dec_wr_en) begin
            odd_writes <= (dec_wr_index == 8'd161) ? 1'b0 : !odd_writes;
        end
    end

`ifndef NO_ORDER_RULE
    always @(*) begin
        assume (!(copy && odd_writes));
    end
`endif

    // INDUCTION INVARIANTS
    // The two copies differ only in decision_q[647], and exactly when an odd
    // number of writes has passed since symbol 161's.
    always @(*) begin
        decision_apart: assert ({original.decision_q[719:648], original.decision_q[646:0]}
                             == {mutant.decision_q[719:648], mutant.decision_q[646:0]});
        decision_647: assert ((original.decision_q[647] ^ mutant.decision_q[647]) == odd_writes);
        serializer_same: assert ({original.serial_q, original.status_q, original.full_q, original.beat_q,
                                  original.last_q, original.dropped_q}
                              == {mutant.serial_q, mutant.status_q, mutant.full_q, mutant.beat_q,
                                  mutant.last_q, mutant.dropped_q});
        latches_same: assert ({original.u_decision_gate.u_cell.enable_latch, original.u_serial_gate.u_cell.enable_latch}
                           == {mutant.u_decision_gate.u_cell.enable_latch, mutant.u_serial_gate.u_cell.enable_latch});
    end

    // SEARCH LIMITS
    // The negative controls start from zeros (set in the job's script), and
    // keep the buffer out of reset, never flushed and always drained, which
    // keeps the search short.
`ifdef SEARCH_LIMITS
    always @(*) begin
        if (started) begin
            assume (rst_n_in && out_ready_in && !flush_in);
        end
    end
`endif

    // OUTPUTS
    always @(*) begin
        outputs_equal: assert ({can_copy[0], dropped[0], out_valid[0], out_data[0], out_last[0], out_status[0]}
                            == {can_copy[1], dropped[1], out_valid[1], out_data[1], out_last[1], out_status[1]});
    end

endmodule
