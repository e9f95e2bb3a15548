// Miter of the memory BIST engine against the copy with start inverted as element_q's select.
module mbist_miter (
    input wire       clk,
    input wire       rst_n,
    input wire       start,
    input wire [6:0] fails_in
);

    wire        busy        [2];
    wire        done_pulse  [2];
    wire        fail        [2];
    wire        bist_en     [2];
    wire        bist_men    [2];
    wire        bist_wen    [2];
    wire        bist_ren    [2];
    wire [7:0]  bist_addr   [2];
    wire [63:0] bist_wdata  [2];
    wire        bist_cmp    [2];
    wire [63:0] bist_expect [2];
    wire        bist_clear  [2];

    ldpc_mbist original (
        .clk (clk), .rst_n (rst_n), .start (start),
        .busy (busy[0]), .done_pulse (done_pulse[0]), .fail (fail[0]),
        .bist_en (bist_en[0]), .bist_men (bist_men[0]), .bist_wen (bist_wen[0]), .bist_ren (bist_ren[0]),
        .bist_addr (bist_addr[0]), .bist_wdata (bist_wdata[0]), .bist_cmp (bist_cmp[0]),
        .bist_expect (bist_expect[0]), .bist_clear (bist_clear[0]), .fails_in (fails_in)
    );

    ldpc_mbist_mutant mutant (
        .clk (clk), .rst_n (rst_n), .start (start),
        .busy (busy[1]), .done_pulse (done_pulse[1]), .fail (fail[1]),
        .bist_en (bist_en[1]), .bist_men (bist_men[1]), .bist_wen (bist_wen[1]), .bist_ren (bist_ren[1]),
        .bist_addr (bist_addr[1]), .bist_wdata (bist_wdata[1]), .bist_cmp (bist_cmp[1]),
        .bist_expect (bist_expect[1]), .bist_clear (bist_clear[1]), .fails_in (fails_in)
    );

    // RESET STATE
    // The compare data flops have no reset, so both copies start them alike.
    reg started = 1'b0;

    always @(posedge clk) begin
        started <= 1'b1;
    end

    always @(*) begin
        if (!started) begin
            assume (!rst_n);
            assume (original.expect_1_q == mutant.expect_1_q);
            assume (original.expect_2_q == mutant.expect_2_q);
        end
    end

    // START NEVER MEETS DONE
    // Proved in bist_start.sby on the sequencer and the engine as ldpc_core wires them.
`ifndef NO_START_RULE
    always @(*) begin
        assume (!(start && done_pulse[0]));
    end
`endif

    // OUTPUTS
    always @(*) begin
        outputs_equal: assert ({busy[0], done_pulse[0], fail[0], bist_en[0], bist_men[0], bist_wen[0], bist_ren[0],
                                bist_addr[0], bist_wdata[0], bist_cmp[0], bist_expect[0], bist_clear[0]}
                            == {busy[1], done_pulse[1], fail[1], bist_en[1], bist_men[1], bist_wen[1], bist_ren[1],
                                bist_addr[1], bist_wdata[1], bist_cmp[1], bist_expect[1], bist_clear[1]});
    end

endmodule
