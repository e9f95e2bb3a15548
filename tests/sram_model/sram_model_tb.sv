`timescale 1ns/1ps

// One SRAM kind twice, the kit's model (renamed kit_*) and the project's, on
// the same random traffic, with their outputs compared at every tick.
module sram_model_pair #(
    parameter string KIND  = "1P_256x48",
    parameter int    WIDTH = 48,
    parameter int    PORTS = 1,
    parameter int    SEED  = 1
) (
    input logic a_clk,
    input logic a_bist_clk,
    input logic b_clk,
    input logic b_bist_clk,
    input logic tick,
    input logic lock_upper   // no writes above word 127
);

    localparam int WORDS        = 256;
    localparam int SHOWN        = 8;     // mismatches printed in full
    localparam int LAST_WRITTEN = 251;   // words 252 to 255 are never written

    typedef struct {
        logic             men, wen, ren, dly;
        logic [7:0]       addr;
        logic [WIDTH-1:0] din, bm;
        logic             bist_en, bist_men, bist_wen, bist_ren;
        logic [7:0]       bist_addr;
        logic [WIDTH-1:0] bist_din, bist_bm;
    } port_in_t;

    port_in_t port_in [2];

    // MACRO PINS
    logic             A_CLK, A_MEN, A_WEN, A_REN, A_DLY;
    logic [7:0]       A_ADDR;
    logic [WIDTH-1:0] A_DIN, A_BM;
    logic             A_BIST_CLK, A_BIST_EN, A_BIST_MEN, A_BIST_WEN, A_BIST_REN;
    logic [7:0]       A_BIST_ADDR;
    logic [WIDTH-1:0] A_BIST_DIN, A_BIST_BM;
    logic             B_CLK, B_MEN, B_WEN, B_REN, B_DLY;
    logic [7:0]       B_ADDR;
    logic [WIDTH-1:0] B_DIN, B_BM;
    logic             B_BIST_CLK, B_BIST_EN, B_BIST_MEN, B_BIST_WEN, B_BIST_REN;
    logic [7:0]       B_BIST_ADDR;
    logic [WIDTH-1:0] B_BIST_DIN, B_BIST_BM;

    wire  [WIDTH-1:0] kit_a_dout, model_a_dout;
    wire  [WIDTH-1:0] kit_b_dout, model_b_dout;

    assign A_CLK       = a_clk;
    assign A_BIST_CLK  = a_bist_clk;
    assign A_MEN       = port_in[0].men;
    assign A_WEN       = port_in[0].wen;
    assign A_REN       = port_in[0].ren;
    assign A_DLY       = port_in[0].dly;
    assign A_ADDR      = port_in[0].addr;
    assign A_DIN       = port_in[0].din;
    assign A_BM        = port_in[0].bm;
    assign A_BIST_EN   = port_in[0].bist_en;
    assign A_BIST_MEN  = port_in[0].bist_men;
    assign A_BIST_WEN  = port_in[0].bist_wen;
    assign A_BIST_REN  = port_in[0].bist_ren;
    assign A_BIST_ADDR = port_in[0].bist_addr;
    assign A_BIST_DIN  = port_in[0].bist_din;
    assign A_BIST_BM   = port_in[0].bist_bm;

    assign B_CLK       = b_clk;
    assign B_BIST_CLK  = b_bist_clk;
    assign B_MEN       = port_in[1].men;
    assign B_WEN       = port_in[1].wen;
    assign B_REN       = port_in[1].ren;
    assign B_DLY       = port_in[1].dly;
    assign B_ADDR      = port_in[1].addr;
    assign B_DIN       = port_in[1].din;
    assign B_BM        = port_in[1].bm;
    assign B_BIST_EN   = port_in[1].bist_en;
    assign B_BIST_MEN  = port_in[1].bist_men;
    assign B_BIST_WEN  = port_in[1].bist_wen;
    assign B_BIST_REN  = port_in[1].bist_ren;
    assign B_BIST_ADDR = port_in[1].bist_addr;
    assign B_BIST_DIN  = port_in[1].bist_din;
    assign B_BIST_BM   = port_in[1].bist_bm;

    // MODELS
    generate
        if (PORTS == 2) begin : g_macro
            kit_RM_IHPSG13_2P_256x32_c2_bm_bist u_kit (.*, .A_DOUT(kit_a_dout), .B_DOUT(kit_b_dout));
            RM_IHPSG13_2P_256x32_c2_bm_bist u_model (.*, .A_DOUT(model_a_dout), .B_DOUT(model_b_dout));
        end else if (WIDTH == 64) begin : g_macro
            kit_RM_IHPSG13_1P_256x64_c2_bm_bist u_kit (.*, .A_DOUT(kit_a_dout));
            RM_IHPSG13_1P_256x64_c2_bm_bist u_model (.*, .A_DOUT(model_a_dout));
        end else begin : g_macro
            kit_RM_IHPSG13_1P_256x48_c2_bm_bist u_kit (.*, .A_DOUT(kit_a_dout));
            RM_IHPSG13_1P_256x48_c2_bm_bist u_model (.*, .A_DOUT(model_a_dout));
        end
        if (PORTS == 1) begin : g_no_port_b
            assign kit_b_dout   = '0;
            assign model_b_dout = '0;
        end
    endgenerate

    // RANDOM SOURCE
    // $random with a state of its own, so the traffic does not depend on
    // the order in which the three pairs run.
    integer state = SEED;

    function automatic int unsigned draw(input int unsigned bound);
        return $unsigned($random(state)) % bound;
    endfunction

    function automatic bit chance(input int unsigned percent);
        return draw(100) < percent;
    endfunction

    function automatic logic [WIDTH-1:0] random_word();
        logic [WIDTH-1:0] word;
        word = '0;
        for (int i = 0; i < WIDTH; i += 32) begin
            word = (word << 32) | $unsigned($random(state));
        end
        return word;
    endfunction

    // A few unknown data bits now and then
    function automatic logic [WIDTH-1:0] with_unknowns(input logic [WIDTH-1:0] word);
        if (chance(3)) begin
            for (int n = draw(3) + 1; n > 0; n--) begin
                word[draw(WIDTH)] = 1'bx;
            end
        end
        return word;
    endfunction

    function automatic logic [WIDTH-1:0] random_mask();
        int unsigned kind;
        int unsigned low;
        int unsigned length;
        logic [WIDTH-1:0] mask;
        kind = draw(100);
        if (kind < 35) begin
            mask = '1;
        end else if (kind < 40) begin
            mask = '0;
        end else if (kind < 80) begin
            mask = random_word();
        end else begin
            low = draw(WIDTH);
            length = draw(WIDTH - low) + 1;
            mask = '0;
            for (int i = 0; i < length; i++) begin
                mask[low + i] = 1'b1;
            end
        end
        return with_unknowns(mask);
    endfunction

    // Half the accesses go to eight words, so that reads find written data
    // and the ports meet at one address.
    function automatic logic [7:0] random_address();
        logic [7:0] hot [8] = '{8'd3, 8'd7, 8'd8, 8'd64, 8'd100, 8'd127, 8'd130, 8'd200};
        if (chance(50)) begin
            return hot[draw(8)];
        end
        return draw(WORDS);
    endfunction

    // Enables of one side of a port: idle, read, write or write-through
    function automatic void random_access(output logic men, output logic wen, output logic ren);
        int unsigned kind;
        men = chance(90);
        kind = draw(100);
        wen = kind >= 50;
        ren = (kind >= 10 && kind < 50) || kind >= 75;
    endfunction

    // Writes stay out of the words that are kept unwritten
    function automatic logic [7:0] write_address(input logic men, input logic wen, input logic [7:0] addr);
        if (men !== 1'b1 || wen !== 1'b1) begin
            return addr;
        end
        if (addr > LAST_WRITTEN) begin
            addr = addr - 8'd8;
        end
        if (lock_upper && addr > 127) begin
            addr = addr - 8'd128;
        end
        return addr;
    endfunction

    // The clocks a port takes in each selection are equal when its select
    // may change, so the switch makes no clock edge inside the models.
    function automatic port_in_t random_port(input port_in_t previous, input bit may_switch);
        port_in_t next;
        random_access(next.men, next.wen, next.ren);
        next.dly  = draw(2);
        next.addr = random_address();
        next.din  = with_unknowns(random_word());
        next.bm   = random_mask();
        random_access(next.bist_men, next.bist_wen, next.bist_ren);
        next.bist_addr = random_address();
        next.bist_din  = with_unknowns(random_word());
        next.bist_bm   = random_mask();
        next.bist_en   = previous.bist_en;
        if (may_switch && chance(4)) begin
            next.bist_en = !previous.bist_en;
        end
        return next;
    endfunction

    // SELECTED SIDE
    function automatic bit writes(input port_in_t p);
        return p.bist_en ? (p.bist_men === 1'b1 && p.bist_wen === 1'b1) : (p.men === 1'b1 && p.wen === 1'b1);
    endfunction

    function automatic bit reads(input port_in_t p);
        return p.bist_en ? (p.bist_men === 1'b1 && p.bist_ren === 1'b1) : (p.men === 1'b1 && p.ren === 1'b1);
    endfunction

    function automatic logic [7:0] address(input port_in_t p);
        return p.bist_en ? p.bist_addr : p.addr;
    endfunction

    function automatic string operation(input port_in_t p);
        string side;
        side = p.bist_en ? "BIST " : "";
        if (writes(p) && reads(p)) return {side, "write-through"};
        if (writes(p)) return {side, "write"};
        if (reads(p)) return {side, "read"};
        return {side, "no access"};
    endfunction

    task automatic draw_inputs();
        port_in_t next [2];
        bit       may_switch [2];
        logic [7:0] shared;
        may_switch[0] = a_clk === a_bist_clk;
        may_switch[1] = b_clk === b_bist_clk;
        for (int p = 0; p < PORTS; p++) begin
            next[p] = random_port(port_in[p], may_switch[p]);
        end
        if (PORTS == 2 && chance(25)) begin
            shared = address(next[0]);
            next[1].addr = shared;
            next[1].bist_addr = shared;
        end
        for (int p = 0; p < PORTS; p++) begin
            next[p].addr = write_address(next[p].men, next[p].wen, next[p].addr);
            next[p].bist_addr = write_address(next[p].bist_men, next[p].bist_wen, next[p].bist_addr);
        end

        // Two writes to one word at one edge leave it to the order in which
        // the simulator runs the ports, so port B reads instead.
        if (PORTS == 2 && writes(next[0]) && writes(next[1]) && address(next[0]) == address(next[1])) begin
            if (next[1].bist_en) begin
                next[1].bist_wen = 1'b0;
                next[1].bist_ren = 1'b1;
            end else begin
                next[1].wen = 1'b0;
                next[1].ren = 1'b1;
            end
        end

        for (int p = 0; p < PORTS; p++) begin
            port_in[p] = next[p];
        end
    endtask

    // COUNTS
    longint unsigned edges [2];
    longint unsigned read_count [2];
    longint unsigned write_through_count [2];
    longint unsigned partial_write_count [2];
    longint unsigned bist_count [2];
    longint unsigned unwritten_read_count [2];
    longint unsigned disabled_count [2];
    longint unsigned cross_count;
    longint unsigned ticks;
    longint unsigned bits;
    longint unsigned unknown_bits;
    longint unsigned mismatches;
    bit              written [WORDS];
    string           last_operation [2];
    realtime         edge_time [2];
    port_in_t        at_edge [2];

    task automatic note_edge(input int p);
        port_in_t now;
        now = port_in[p];
        edges[p]++;
        edge_time[p] = $realtime;
        at_edge[p] = now;
        last_operation[p] = operation(now);
        if (now.bist_en && (writes(now) || reads(now))) bist_count[p]++;
        if ((now.bist_en ? now.bist_men : now.men) !== 1'b1) disabled_count[p]++;
        if (reads(now)) begin
            read_count[p]++;
            if (writes(now)) write_through_count[p]++;
            else if (!written[address(now)]) unwritten_read_count[p]++;
        end
        if (writes(now)) begin
            if ((now.bist_en ? now.bist_bm : now.bm) !== '1) partial_write_count[p]++;
            written[address(now)] = 1'b1;
        end
    endtask

    wire a_macro_clk = A_BIST_EN ? A_BIST_CLK : A_CLK;
    wire b_macro_clk = B_BIST_EN ? B_BIST_CLK : B_CLK;

    always @(posedge a_macro_clk) note_edge(0);

    if (PORTS == 2) begin : g_port_b_edges
        always @(posedge b_macro_clk) note_edge(1);
    end

    // COMPARISON
    function automatic int unsigned unknowns(input logic [WIDTH-1:0] word);
        int unsigned n;
        n = 0;
        for (int i = 0; i < WIDTH; i++) begin
            if (word[i] !== 1'b0 && word[i] !== 1'b1) n++;
        end
        return n;
    endfunction

    function automatic int first_difference(input logic [WIDTH-1:0] kit, input logic [WIDTH-1:0] model);
        for (int i = 0; i < WIDTH; i++) begin
            if (kit[i] !== model[i]) return i;
        end
        return -1;
    endfunction

    task automatic compare(input int p, input logic [WIDTH-1:0] kit, input logic [WIDTH-1:0] model);
        bits += WIDTH;
        unknown_bits += unknowns(kit);
        if (kit !== model) begin
            mismatches++;
            if (mismatches <= SHOWN) begin
                $display("MISMATCH %s port %s at %0.1f ns after %s of word %0d: kit %h model %h, first bit %0d",
                         KIND, p == 0 ? "A" : "B", $realtime, last_operation[p], address(at_edge[p]), kit, model,
                         first_difference(kit, model));
            end
        end
    endtask

    // A tick falls between clock edges: the outputs of the last edges are
    // compared, then the next inputs are drawn.
    always @(tick) begin
        ticks++;
        if (PORTS == 2 && edge_time[0] == edge_time[1] && edge_time[0] > 0
            && address(at_edge[0]) == address(at_edge[1])
            && ((writes(at_edge[0]) && reads(at_edge[1])) || (writes(at_edge[1]) && reads(at_edge[0])))) begin
            cross_count++;
            edge_time[1] = -1.0;
        end
        compare(0, kit_a_dout, model_a_dout);
        if (PORTS == 2) compare(1, kit_b_dout, model_b_dout);
        draw_inputs();
    end

    initial begin
        int unsigned seed;
        seed = 1;
        void'($value$plusargs("seed=%d", seed));
        state = SEED + 1000 * seed;
        port_in[0].bist_en = 1'b0;
        port_in[1].bist_en = 1'b0;
        draw_inputs();
    end

    // REPORT
    // Returns the number of failures: mismatches, and traffic that missed a
    // case the comparison is meant to cover.
    function automatic int report();
        int failures;
        failures = 0;
        $display("SRAM MODEL %s cycles %0d reads %0d bits %0d x_bits %0d mismatches %0d", KIND, edges[0],
                 read_count[0] + read_count[1], bits, unknown_bits, mismatches);
        for (int p = 0; p < PORTS; p++) begin
            $display("  port %s edges %0d reads %0d write-through %0d partial writes %0d BIST accesses %0d disabled %0d unwritten reads %0d",
                     p == 0 ? "A" : "B", edges[p], read_count[p], write_through_count[p], partial_write_count[p],
                     bist_count[p], disabled_count[p], unwritten_read_count[p]);
            if (read_count[p] == 0 || write_through_count[p] == 0 || partial_write_count[p] == 0
                || bist_count[p] == 0 || disabled_count[p] == 0 || unwritten_read_count[p] == 0) begin
                $display("  port %s of %s missed a case of the traffic", p == 0 ? "A" : "B", KIND);
                failures++;
            end
        end
        if (PORTS == 2) begin
            $display("  write and read of one word across the ports %0d", cross_count);
            if (cross_count == 0) begin
                $display("  %s had no write and read of one word across its ports", KIND);
                failures++;
            end
        end
        if (unknown_bits == 0) begin
            $display("  %s never read an unknown bit", KIND);
            failures++;
        end
        return failures + (mismatches > 0);
    endfunction

endmodule

module sram_model_tb;

    int unsigned common_cycles = 100000;   // all clocks from one
    int unsigned split_ns      = 150000;   // four clocks of their own

    logic a_clk      = 1'b0;
    logic a_bist_clk = 1'b0;
    logic b_clk      = 1'b0;
    logic b_bist_clk = 1'b0;
    logic tick       = 1'b0;
    logic lock_upper = 1'b1;

    initial begin
        void'($value$plusargs("common_cycles=%d", common_cycles));
        void'($value$plusargs("split_ns=%d", split_ns));
    end

    sram_model_pair #(.KIND("1P_256x48"), .WIDTH(48), .PORTS(1), .SEED(11)) u_1p48 (.*);
    sram_model_pair #(.KIND("1P_256x64"), .WIDTH(64), .PORTS(1), .SEED(23)) u_1p64 (.*);
    sram_model_pair #(.KIND("2P_256x32"), .WIDTH(32), .PORTS(2), .SEED(37)) u_2p32 (.*);

    initial begin
        int failures;
        #1;

        // COMMON CLOCK
        // As in the design: A_CLK, A_BIST_CLK, B_CLK and B_BIST_CLK are one
        // clock, period 10 ns. Words above 127 stay unwritten for the first
        // fifth of the cycles.
        for (int unsigned cycle = 0; cycle < common_cycles; cycle++) begin
            if (cycle == common_cycles / 5) lock_upper = 1'b0;
            #1.5 tick = !tick;
            #2.5 {a_clk, a_bist_clk, b_clk, b_bist_clk} = 4'b0000;
            #5   {a_clk, a_bist_clk, b_clk, b_bist_clk} = 4'b1111;
            #1;
        end
        lock_upper = 1'b0;

        // SEPARATE CLOCKS
        // Periods of 10, 14, 12 and 16 ns, edges on whole nanoseconds and
        // ticks half way between them.
        for (int unsigned ns = 0; ns < split_ns; ns++) begin
            a_clk      = (ns % 10) < 5;
            a_bist_clk = ((ns + 10) % 14) < 7;
            b_clk      = (ns % 12) < 6;
            b_bist_clk = ((ns + 8) % 16) < 8;
            #0.5 tick = !tick;
            #0.5;
        end
        #0.5 tick = !tick;
        #1;

        failures = u_1p48.report() + u_1p64.report() + u_2p32.report();

        // The project's models stop on a bad +sram_fault themselves, but the
        // verdict must not read as a pass either.
        if ($test$plusargs("sram_fault=") && ldpc_sram_fault_pkg::taken != 1) begin
            $display("+sram_fault was taken by %0d SRAM instances", ldpc_sram_fault_pkg::taken);
            failures++;
        end
        if (failures == 0) begin
            $display("CHECK PASS");
        end else begin
            $display("CHECK FAIL");
            $error("SRAM model comparison failed on %0d counts", failures);
        end
        $finish;
    end

endmodule
