// Sweep sequencing, addresses and stage controls of one check-node unit.
module ldpc_cnu_control #(
    parameter UNIT = 0
) (
    input  wire       clk,
    input  wire       rst_n,
    input  wire       start,
    output reg        done,
    output reg        bank_rd_en,
    output wire [7:0] bank_rd_addr,
    output reg        bank_wr_en,
    output reg  [7:0] bank_wr_addr,
    output reg        pp_en,
    output reg        pp_we,
    output reg  [7:0] pp_addr,
    output reg  [3:0] transform_exponent, // log of h^-1 at the transform permute
    output reg        load_one,          // running product loads ONE for the memory
    output reg        running_one,       // running operand loads ONE
    output reg  [3:0] output_exponent,   // log of h at the output permute
    output wire       sweep_enable,      // clock of the transform and running product
    output wire       output_enable      // clock of the output product and inverse
);

    `include "ldpc_code.vh"

    localparam [15:0] EXPONENTS = (UNIT == 0) ? ROW_EXPONENTS_0 :
                                  (UNIT == 1) ? ROW_EXPONENTS_1 :
                                                ROW_EXPONENTS_2;

    // Stage of an edge counted from its bank read request
    localparam PP_READ_STAGE   = 4;
    localparam MULTIPLY_STAGE  = 6;
    localparam OPERAND_STAGE   = MULTIPLY_STAGE - 1;
    localparam PP_WRITE_STAGE  = 8;
    localparam PERMUTE_STAGE   = 14;
    localparam WRITE_STAGE     = 15;
    localparam LAST_CHECK_PAIR = 5'd29;
    localparam [7:0] ONE_ADDRESS = 8'hff;
    localparam [7:0] LAST_WRITE_ADDRESS = 8'd59;  // slot 0 of check 59

    // COEFFICIENT EXPONENTS
    // Edge coefficient h = alpha^((exponent + check) mod 15)
    function [3:0] coefficient_exponent;
        input [7:0] address;
        reg   [6:0] sum;
        begin
            sum = {3'd0, EXPONENTS[4*address[7:6] +: 4]} + {1'b0, address[5:0]};
            if (sum >= 7'd60) begin
                sum = sum - 7'd60;
            end
            if (sum >= 7'd30) begin
                sum = sum - 7'd30;
            end
            if (sum >= 7'd15) begin
                sum = sum - 7'd15;
            end
            coefficient_exponent = sum[3:0];
        end
    endfunction

    function [3:0] inverse_exponent;
        input [7:0] address;
        reg   [3:0] exponent;
        begin
            exponent = coefficient_exponent(address);
            if (exponent == 4'd0) begin
                inverse_exponent = 4'd0;
            end else begin
                inverse_exponent = 4'd15 - exponent;
            end
        end
    endfunction

    // SWEEP COUNTERS
    // The edge in (slot, pair, odd) is issued in every cycle that issue_forward or issue_backward is high.
    reg       issue_forward;
    reg       issue_backward;
    reg       gap_active;
    reg [3:0] gap_count;
    reg [1:0] slot;
    reg [4:0] pair;
    reg       odd;

    reg       next_issue_forward;
    reg       next_issue_backward;
    reg       next_gap_active;
    reg [3:0] next_gap_count;
    reg [1:0] next_slot;
    reg [4:0] next_pair;
    reg       next_odd;

    reg [PP_WRITE_STAGE-1:1] valid_forward;
    reg [WRITE_STAGE-1:1]    valid_backward;
    reg [7:0]                tag_address [1:WRITE_STAGE-1];

    wire [7:0] issue_address = {slot, pair, odd};
    wire       busy = issue_forward | issue_backward | gap_active | (|valid_backward) | bank_wr_en;
    wire       last_forward = (pair == LAST_CHECK_PAIR) & (slot == 2'd2) & odd;
    wire       last_backward = (pair == LAST_CHECK_PAIR) & (slot == 2'd0) & odd;

    // CLOCK ENABLES
    // The datapath stages have no valid bits of their own. An edge's stages load only while its tag is in
    // valid_forward or valid_backward, so the transform and running product run from the first issue to the last
    // tag, and the output product and inverse, which only the backward sweep writes back, while a backward tag is
    // in flight.
    assign sweep_enable = issue_forward | issue_backward | gap_active | (|valid_forward) | (|valid_backward);
    assign output_enable = issue_backward | (|valid_backward);

    always @(*) begin
        next_issue_forward = issue_forward;
        next_issue_backward = issue_backward;
        next_gap_active = gap_active;
        next_gap_count = gap_count;
        next_slot = slot;
        next_pair = pair;
        next_odd = odd;

        if (issue_forward) begin
            next_odd = ~odd;
            if (odd && slot == 2'd2) begin
                next_slot = 2'd0;
                next_pair = pair + 5'd1;
            end else if (odd) begin
                next_slot = slot + 2'd1;
            end
            if (last_forward) begin
                next_issue_forward = 1'b0;
                next_gap_active = 1'b1;
                next_gap_count = PP_WRITE_STAGE - 1;
            end
        end else if (gap_active) begin
            // The memory has a single port, so the backward sweep waits until the last forward product is written.
            next_gap_count = gap_count - 4'd1;
            if (gap_count == 4'd0) begin
                next_gap_active = 1'b0;
                next_issue_backward = 1'b1;
                next_slot = 2'd3;
                next_pair = 5'd0;
                next_odd = 1'b0;
            end
        end else if (issue_backward) begin
            next_odd = ~odd;
            if (odd && slot == 2'd0) begin
                next_slot = 2'd3;
                next_pair = pair + 5'd1;
            end else if (odd) begin
                next_slot = slot - 2'd1;
            end
            if (last_backward) begin
                next_issue_backward = 1'b0;
            end
        end else if (start && !busy) begin
            next_issue_forward = 1'b1;
            next_slot = 2'd0;
            next_pair = 5'd0;
            next_odd = 1'b0;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            issue_forward <= 1'b0;
            issue_backward <= 1'b0;
            gap_active <= 1'b0;
            gap_count <= 4'd0;
            slot <= 2'd0;
            pair <= 5'd0;
            odd <= 1'b0;
            bank_rd_en <= 1'b0;
        end else begin
            issue_forward <= next_issue_forward;
            issue_backward <= next_issue_backward;
            gap_active <= next_gap_active;
            gap_count <= next_gap_count;
            slot <= next_slot;
            pair <= next_pair;
            odd <= next_odd;
            // Slot 0 is not read in the backward sweep because its output needs no T(0).
            bank_rd_en <= next_issue_forward | (next_issue_backward & (next_slot != 2'd0));
        end
    end

    assign bank_rd_addr = issue_address;

    // PIPELINE TAGS
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_forward <= {(PP_WRITE_STAGE - 1){1'b0}};
            valid_backward <= {(WRITE_STAGE - 1){1'b0}};
        end else begin
            valid_forward <= {valid_forward[PP_WRITE_STAGE-2:1], issue_forward};
            valid_backward <= {valid_backward[WRITE_STAGE-2:1], issue_backward};
        end
    end

    integer stage;
    always @(posedge clk) begin
        tag_address[1] <= issue_address;
        for (stage = 2; stage < WRITE_STAGE; stage = stage + 1) begin
            tag_address[stage] <= tag_address[stage-1];
        end
    end

    // DATAPATH CONTROLS
    // F(0) = ONE is read from a spare memory word, written while the memory is idle after start.
    always @(posedge clk) begin
        transform_exponent <= inverse_exponent(tag_address[1]);
        running_one <= valid_backward[OPERAND_STAGE-1] ? (tag_address[OPERAND_STAGE-1][7:6] == 2'd3)
                                                       : (tag_address[OPERAND_STAGE-1][7:6] == 2'd0);
        output_exponent <= coefficient_exponent(tag_address[PERMUTE_STAGE-1]);
        if (load_one) begin
            pp_addr <= ONE_ADDRESS;
        end else if (valid_forward[PP_WRITE_STAGE-1]) begin
            pp_addr <= tag_address[PP_WRITE_STAGE-1];
        end else if (tag_address[PP_READ_STAGE-1][7:6] == 2'd0) begin
            pp_addr <= ONE_ADDRESS;
        end else begin
            pp_addr <= {tag_address[PP_READ_STAGE-1][7:6] - 2'd1, tag_address[PP_READ_STAGE-1][5:0]};
        end
    end

    // MEMORY AND BANK ENABLES
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            load_one <= 1'b0;
            pp_en <= 1'b0;
            pp_we <= 1'b0;
            bank_wr_en <= 1'b0;
            bank_wr_addr <= 8'd0;
            done <= 1'b0;
        end else begin
            load_one <= next_issue_forward & ~issue_forward;
            pp_en <= load_one | valid_forward[PP_WRITE_STAGE-1] | valid_backward[PP_READ_STAGE-1];
            pp_we <= load_one | valid_forward[PP_WRITE_STAGE-1];
            bank_wr_en <= valid_backward[WRITE_STAGE-1];
            if (valid_backward[WRITE_STAGE-1]) begin
                bank_wr_addr <= tag_address[WRITE_STAGE-1];
            end
            done <= bank_wr_en & (bank_wr_addr == LAST_WRITE_ADDRESS);
        end
    end

endmodule
