// Check-node unit: forward and backward sweeps over the 60 checks of one row block.
module ldpc_cnu #(
    parameter UNIT = 0
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        start,
    output wire        done,
    output wire        bank_rd_en,
    output wire [7:0]  bank_rd_addr,
    input  wire [95:0] bank_rd_data,
    output wire        bank_wr_en,
    output wire [7:0]  bank_wr_addr,
    output wire [95:0] bank_wr_data,
    input  wire        bist_en,
    input  wire        bist_men,
    input  wire        bist_wen,
    input  wire        bist_ren,
    input  wire [7:0]  bist_addr,
    input  wire [63:0] bist_wdata,
    input  wire        bist_cmp,
    input  wire [63:0] bist_expect,
    input  wire        bist_clear,
    output wire        bist_fail,
    input  wire        scan_en
);

    wire         pp_en;
    wire         pp_we;
    wire [7:0]   pp_addr;
    wire [127:0] pp_rdata;              // F(i), ONE at slot 0
    wire [3:0]   transform_exponent;
    wire [3:0]   output_exponent;
    wire         load_one;
    wire         running_one;
    wire [127:0] transform;             // T(i)
    wire [127:0] running;               // F(i+1) forward, B(i-1) backward
    wire [191:0] running_digits;        // radix-4 digits of running, or of ONE at the first slot
    wire [127:0] output_product;        // R(i)
    wire         sweep_enable;
    wire         output_enable;
    wire         sweep_clk;
    wire         output_clk;

    // CONTROL
    ldpc_cnu_control #(
        .UNIT (UNIT)
    ) u_control (
        .clk                (clk),
        .rst_n              (rst_n),
        .start              (start),
        .done               (done),
        .bank_rd_en         (bank_rd_en),
        .bank_rd_addr       (bank_rd_addr),
        .bank_wr_en         (bank_wr_en),
        .bank_wr_addr       (bank_wr_addr),
        .pp_en              (pp_en),
        .pp_we              (pp_we),
        .pp_addr            (pp_addr),
        .transform_exponent (transform_exponent),
        .load_one           (load_one),
        .running_one        (running_one),
        .output_exponent    (output_exponent),
        .sweep_enable       (sweep_enable),
        .output_enable      (output_enable)
    );

    // CLOCK GATES
    // Open in scan shift, so that every chain shifts through the gated stages.
    ldpc_clock_gate u_sweep_gate (
        .clk         (clk),
        .enable      (sweep_enable),
        .test_enable (scan_en),
        .gclk        (sweep_clk)
    );

    ldpc_clock_gate u_output_gate (
        .clk         (clk),
        .enable      (output_enable),
        .test_enable (scan_en),
        .gclk        (output_clk)
    );

    // EDGE TRANSFORM
    ldpc_cnu_transform u_transform (
        .clk       (sweep_clk),
        .message   (bank_rd_data),
        .exponent  (transform_exponent),
        .transform (transform)
    );

    // PRODUCTS
    // The running product serves F in the forward sweep and B in the backward sweep.
    // B(i) is read by both multipliers before T(i) enters it, so no edge gets its own message back.
    ldpc_cnu_product u_running (
        .clk            (sweep_clk),
        .left           (transform),
        .right_digits   (running_digits),
        .result_one     (load_one),
        .operand_one    (running_one),
        .result         (running),
        .operand_digits (running_digits)
    );

    ldpc_cnu_product u_output (
        .clk            (output_clk),
        .left           (pp_rdata),
        .right_digits   (running_digits),
        .result_one     (1'b0),
        .operand_one    (1'b0),
        .result         (output_product),
        .operand_digits ()
    );

    // OUTPUT CONVERSION
    ldpc_cnu_inverse u_inverse (
        .clk      (output_clk),
        .product  (output_product),
        .exponent (output_exponent),
        .message  (bank_wr_data)
    );

    // PARTIAL-PRODUCT MEMORY
    ldpc_pp_memory u_memory (
        .clk         (clk),
        .rst_n       (rst_n),
        .en          (pp_en),
        .we          (pp_we),
        .addr        (pp_addr),
        .wdata       (running),
        .rdata       (pp_rdata),
        .bist_en     (bist_en),
        .bist_men    (bist_men),
        .bist_wen    (bist_wen),
        .bist_ren    (bist_ren),
        .bist_addr   (bist_addr),
        .bist_wdata  (bist_wdata),
        .bist_cmp    (bist_cmp),
        .bist_expect (bist_expect),
        .bist_clear  (bist_clear),
        .bist_fail   (bist_fail)
    );

endmodule
