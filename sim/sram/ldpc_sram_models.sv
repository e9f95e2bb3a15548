// Simulation models of ldpc_core's three SRAM macro kinds, with an optional stuck-at cell.

`ifndef LDPC_SRAM_MODELS_SV
`define LDPC_SRAM_MODELS_SV

`timescale 1ns/1ps

package ldpc_sram_fault_pkg;

    // Number of instances that took the defect.
    int unsigned taken = 0;

    function automatic int unsigned take();
        taken = taken + 1;
        return taken;
    endfunction

    // A hierarchical name without the backslashes and spaces of escaped
    // identifiers, with '/' read as '.', and without the u_ prefixes that
    // begin its parts (a netlist writer may add one to each instance).
    function automatic string normalise(input string name);
        string result;
        byte   c;
        bit    part_start;
        result = "";
        part_start = 1'b1;
        for (int i = 0; i < name.len(); i++) begin
            c = name[i];
            if (c == "/") begin
                c = ".";
            end
            if (part_start && c == "u" && i + 1 < name.len() && name[i + 1] == "_") begin
                i++;
            end else if (c != "\\" && c != " ") begin
                result = {result, $sformatf("%c", c)};
                part_start = (c == ".");
            end
        end
        return result;
    endfunction

    // True when target is self, or self's trailing part after a '.'.
    function automatic bit names(input string self, input string target);
        int ls;
        int lt;
        ls = self.len();
        lt = target.len();
        if (lt == 0 || lt > ls) begin
            return 1'b0;
        end
        if (self.substr(ls - lt, ls - 1) != target) begin
            return 1'b0;
        end
        return (lt == ls) || (self[ls - lt - 1] == ".");
    endfunction

    // Splits INSTANCE:ADDRESS:BIT:KIND. ok is 0 on a malformed text.
    task automatic parse(input string text, output bit ok, output string path, output int address,
                         output int bit_index, output bit value);
        int    colon[3];
        int    found;
        string kind;
        string address_text;
        string bit_text;
        ok = 1'b0;
        found = 0;
        path = "";
        address = -1;
        bit_index = -1;
        value = 1'b0;
        for (int i = text.len() - 1; i >= 0 && found < 3; i--) begin
            if (text[i] == ":") begin
                colon[found] = i;
                found++;
            end
        end
        if (found < 3 || colon[2] == 0) begin
            return;
        end
        path = normalise(text.substr(0, colon[2] - 1));
        address_text = text.substr(colon[2] + 1, colon[1] - 1);
        bit_text = text.substr(colon[1] + 1, colon[0] - 1);
        if (!is_decimal(address_text) || !is_decimal(bit_text)) begin
            return;
        end
        address = address_text.atoi();
        bit_index = bit_text.atoi();
        kind = text.substr(colon[0] + 1, text.len() - 1);
        if (kind == "sa0") begin
            value = 1'b0;
        end else if (kind == "sa1") begin
            value = 1'b1;
        end else begin
            return;
        end
        ok = 1'b1;
    endtask

    function automatic bit is_decimal(input string text);
        if (text.len() == 0 || text.len() > 9) begin
            return 1'b0;
        end
        for (int i = 0; i < text.len(); i++) begin
            if (text[i] < "0" || text[i] > "9") begin
                return 1'b0;
            end
        end
        return 1'b1;
    endfunction

endpackage

// The array and its ports. PORTS is 1 or 2; a one-port array leaves its B
// inputs unconnected and never clocks them.
module ldpc_sram_sim_array
    import ldpc_sram_fault_pkg::*;
#(
    parameter int WIDTH     = 32,
    parameter int ADDR_BITS = 8,
    parameter int PORTS     = 1
) (
    input  wire                 a_clk,
    input  wire                 a_men,
    input  wire                 a_wen,
    input  wire                 a_ren,
    input  wire [ADDR_BITS-1:0] a_addr,
    input  wire [WIDTH-1:0]     a_din,
    input  wire [WIDTH-1:0]     a_bm,
    input  wire                 a_bist_clk,
    input  wire                 a_bist_en,
    input  wire                 a_bist_men,
    input  wire                 a_bist_wen,
    input  wire                 a_bist_ren,
    input  wire [ADDR_BITS-1:0] a_bist_addr,
    input  wire [WIDTH-1:0]     a_bist_din,
    input  wire [WIDTH-1:0]     a_bist_bm,
    output wire [WIDTH-1:0]     a_dout,
    input  wire                 b_clk,
    input  wire                 b_men,
    input  wire                 b_wen,
    input  wire                 b_ren,
    input  wire [ADDR_BITS-1:0] b_addr,
    input  wire [WIDTH-1:0]     b_din,
    input  wire [WIDTH-1:0]     b_bm,
    input  wire                 b_bist_clk,
    input  wire                 b_bist_en,
    input  wire                 b_bist_men,
    input  wire                 b_bist_wen,
    input  wire                 b_bist_ren,
    input  wire [ADDR_BITS-1:0] b_bist_addr,
    input  wire [WIDTH-1:0]     b_bist_din,
    input  wire [WIDTH-1:0]     b_bist_bm,
    output wire [WIDTH-1:0]     b_dout
);

    localparam int WORDS = 1 << ADDR_BITS;

    reg [WIDTH-1:0] words [0:WORDS-1];
    reg [WIDTH-1:0] a_out;
    reg [WIDTH-1:0] b_out;

    // DEFECT
    // The macro instance is this array's parent.
    bit             fault_on;
    int unsigned    fault_rank;
    int             fault_address;
    int             fault_bit;
    bit             fault_value;
    bit             fault_asked;
    bit             fault_parsed;
    bit             fault_checked;
    string          fault_text;
    string          fault_instance;
    string          macro_path;
    string          macro_name;

    initial begin
        fault_on = 1'b0;
        fault_checked = 1'b0;
        fault_asked = $value$plusargs("sram_fault=%s", fault_text);
        macro_path = $sformatf("%m");
        for (int i = macro_path.len() - 1; i > 0; i--) begin
            if (macro_path[i] == ".") begin
                macro_path = macro_path.substr(0, i - 1);   // drops ".u_array"
                break;
            end
        end
        macro_name = normalise(macro_path);
        fault_parsed = 1'b0;
        if (fault_asked) begin
            parse(fault_text, fault_parsed, fault_instance, fault_address, fault_bit,
                                       fault_value);
        end
        if (fault_parsed
            && names(macro_name, fault_instance)
            && fault_address < WORDS && fault_bit < WIDTH) begin
            fault_on = 1'b1;
            fault_rank = take();
            $display("SRAM FAULT %s word %0d bit %0d stuck at %0d", macro_path, fault_address, fault_bit,
                     fault_value);
        end
    end

    // The plusarg is judged once every instance has read it.
    always @(posedge a_clk) begin
        if (!fault_checked && $time > 0) begin
            fault_checked <= 1'b1;
            if (fault_asked && taken != 1) begin
                $error("+sram_fault=%s selects %0d SRAM instances, not one (form INSTANCE:ADDRESS:BIT:sa0|sa1)",
                       fault_text, taken);
            end
        end
    end

    // A word as the port reads it, with the defect applied.
    function automatic [WIDTH-1:0] seen(input [ADDR_BITS-1:0] address, input [WIDTH-1:0] word);
        seen = word;
        if (fault_on && address == fault_address[ADDR_BITS-1:0]) begin
            seen[fault_bit] = fault_value;
        end
    endfunction

    // PORT A
    wire                 a_ck  = a_bist_en == 1'b1 ? a_bist_clk  : a_clk;
    wire                 a_me  = a_bist_en == 1'b1 ? a_bist_men  : a_men;
    wire                 a_we  = a_bist_en == 1'b1 ? a_bist_wen  : a_wen;
    wire                 a_re  = a_bist_en == 1'b1 ? a_bist_ren  : a_ren;
    wire [ADDR_BITS-1:0] a_ad  = a_bist_en == 1'b1 ? a_bist_addr : a_addr;
    wire [WIDTH-1:0]     a_di  = a_bist_en == 1'b1 ? a_bist_din  : a_din;
    wire [WIDTH-1:0]     a_msk = a_bist_en == 1'b1 ? a_bist_bm   : a_bm;

    always @(posedge a_ck) begin
        if (a_me == 1'b1 && a_we == 1'b1) begin
            words[a_ad] <= (words[a_ad] & ~a_msk) | (a_di & a_msk);
            if (a_re == 1'b1) begin
                a_out <= seen(a_ad, (words[a_ad] & ~a_msk) | (a_di & a_msk));
            end
        end else if (a_me == 1'b1 && a_re == 1'b1) begin
            a_out <= seen(a_ad, words[a_ad]);
        end
    end

    assign a_dout = a_out;

    // PORT B
    generate
        if (PORTS == 2) begin : g_port_b
            wire                 b_ck  = b_bist_en == 1'b1 ? b_bist_clk  : b_clk;
            wire                 b_me  = b_bist_en == 1'b1 ? b_bist_men  : b_men;
            wire                 b_we  = b_bist_en == 1'b1 ? b_bist_wen  : b_wen;
            wire                 b_re  = b_bist_en == 1'b1 ? b_bist_ren  : b_ren;
            wire [ADDR_BITS-1:0] b_ad  = b_bist_en == 1'b1 ? b_bist_addr : b_addr;
            wire [WIDTH-1:0]     b_di  = b_bist_en == 1'b1 ? b_bist_din  : b_din;
            wire [WIDTH-1:0]     b_msk = b_bist_en == 1'b1 ? b_bist_bm   : b_bm;
        
            always @(posedge b_ck) begin
                if (b_me == 1'b1 && b_we == 1'b1) begin
                    words[b_ad] <= (words[b_ad] & ~b_msk) | (b_di & b_msk);
                    if (b_re == 1'b1) begin
                        b_out <= seen(b_ad, (words[b_ad] & ~b_msk) | (b_di & b_msk));
                    end
                end else if (b_me == 1'b1 && b_re == 1'b1) begin
                    b_out <= seen(b_ad, words[b_ad]);
                end
            end
        end
    endgenerate

    assign b_dout = b_out;

endmodule

module RM_IHPSG13_1P_256x48_c2_bm_bist (
    input  wire        A_CLK,
    input  wire        A_MEN,
    input  wire        A_WEN,
    input  wire        A_REN,
    input  wire [7:0]  A_ADDR,
    input  wire [47:0] A_DIN,
    input  wire        A_DLY,
    output wire [47:0] A_DOUT,
    input  wire [47:0] A_BM,
    input  wire        A_BIST_CLK,
    input  wire        A_BIST_EN,
    input  wire        A_BIST_MEN,
    input  wire        A_BIST_WEN,
    input  wire        A_BIST_REN,
    input  wire [7:0]  A_BIST_ADDR,
    input  wire [47:0] A_BIST_DIN,
    input  wire [47:0] A_BIST_BM
);

    ldpc_sram_sim_array #(.WIDTH(48), .ADDR_BITS(8), .PORTS(1)) u_array (
        .a_clk(A_CLK), .a_men(A_MEN), .a_wen(A_WEN), .a_ren(A_REN), .a_addr(A_ADDR), .a_din(A_DIN),
        .a_bm(A_BM), .a_bist_clk(A_BIST_CLK), .a_bist_en(A_BIST_EN), .a_bist_men(A_BIST_MEN),
        .a_bist_wen(A_BIST_WEN), .a_bist_ren(A_BIST_REN), .a_bist_addr(A_BIST_ADDR),
        .a_bist_din(A_BIST_DIN), .a_bist_bm(A_BIST_BM), .a_dout(A_DOUT),
        .b_clk(1'b0), .b_men(1'b0), .b_wen(1'b0), .b_ren(1'b0), .b_addr(8'd0), .b_din(48'd0),
        .b_bm(48'd0), .b_bist_clk(1'b0), .b_bist_en(1'b0), .b_bist_men(1'b0), .b_bist_wen(1'b0),
        .b_bist_ren(1'b0), .b_bist_addr(8'd0), .b_bist_din(48'd0), .b_bist_bm(48'd0), .b_dout()
    );

endmodule

module RM_IHPSG13_1P_256x64_c2_bm_bist (
    input  wire        A_CLK,
    input  wire        A_MEN,
    input  wire        A_WEN,
    input  wire        A_REN,
    input  wire [7:0]  A_ADDR,
    input  wire [63:0] A_DIN,
    input  wire        A_DLY,
    output wire [63:0] A_DOUT,
    input  wire [63:0] A_BM,
    input  wire        A_BIST_CLK,
    input  wire        A_BIST_EN,
    input  wire        A_BIST_MEN,
    input  wire        A_BIST_WEN,
    input  wire        A_BIST_REN,
    input  wire [7:0]  A_BIST_ADDR,
    input  wire [63:0] A_BIST_DIN,
    input  wire [63:0] A_BIST_BM
);

    ldpc_sram_sim_array #(.WIDTH(64), .ADDR_BITS(8), .PORTS(1)) u_array (
        .a_clk(A_CLK), .a_men(A_MEN), .a_wen(A_WEN), .a_ren(A_REN), .a_addr(A_ADDR), .a_din(A_DIN),
        .a_bm(A_BM), .a_bist_clk(A_BIST_CLK), .a_bist_en(A_BIST_EN), .a_bist_men(A_BIST_MEN),
        .a_bist_wen(A_BIST_WEN), .a_bist_ren(A_BIST_REN), .a_bist_addr(A_BIST_ADDR),
        .a_bist_din(A_BIST_DIN), .a_bist_bm(A_BIST_BM), .a_dout(A_DOUT),
        .b_clk(1'b0), .b_men(1'b0), .b_wen(1'b0), .b_ren(1'b0), .b_addr(8'd0), .b_din(64'd0),
        .b_bm(64'd0), .b_bist_clk(1'b0), .b_bist_en(1'b0), .b_bist_men(1'b0), .b_bist_wen(1'b0),
        .b_bist_ren(1'b0), .b_bist_addr(8'd0), .b_bist_din(64'd0), .b_bist_bm(64'd0), .b_dout()
    );

endmodule

module RM_IHPSG13_2P_256x32_c2_bm_bist (
    input  wire        A_CLK,
    input  wire        A_MEN,
    input  wire        A_WEN,
    input  wire        A_REN,
    input  wire [7:0]  A_ADDR,
    input  wire [31:0] A_DIN,
    input  wire        A_DLY,
    output wire [31:0] A_DOUT,
    input  wire [31:0] A_BM,
    input  wire        A_BIST_CLK,
    input  wire        A_BIST_EN,
    input  wire        A_BIST_MEN,
    input  wire        A_BIST_WEN,
    input  wire        A_BIST_REN,
    input  wire [7:0]  A_BIST_ADDR,
    input  wire [31:0] A_BIST_DIN,
    input  wire [31:0] A_BIST_BM,
    input  wire        B_CLK,
    input  wire        B_MEN,
    input  wire        B_WEN,
    input  wire        B_REN,
    input  wire [7:0]  B_ADDR,
    input  wire [31:0] B_DIN,
    input  wire        B_DLY,
    output wire [31:0] B_DOUT,
    input  wire [31:0] B_BM,
    input  wire        B_BIST_CLK,
    input  wire        B_BIST_EN,
    input  wire        B_BIST_MEN,
    input  wire        B_BIST_WEN,
    input  wire        B_BIST_REN,
    input  wire [7:0]  B_BIST_ADDR,
    input  wire [31:0] B_BIST_DIN,
    input  wire [31:0] B_BIST_BM
);

    ldpc_sram_sim_array #(.WIDTH(32), .ADDR_BITS(8), .PORTS(2)) u_array (
        .a_clk(A_CLK), .a_men(A_MEN), .a_wen(A_WEN), .a_ren(A_REN), .a_addr(A_ADDR), .a_din(A_DIN),
        .a_bm(A_BM), .a_bist_clk(A_BIST_CLK), .a_bist_en(A_BIST_EN), .a_bist_men(A_BIST_MEN),
        .a_bist_wen(A_BIST_WEN), .a_bist_ren(A_BIST_REN), .a_bist_addr(A_BIST_ADDR),
        .a_bist_din(A_BIST_DIN), .a_bist_bm(A_BIST_BM), .a_dout(A_DOUT),
        .b_clk(B_CLK), .b_men(B_MEN), .b_wen(B_WEN), .b_ren(B_REN), .b_addr(B_ADDR), .b_din(B_DIN),
        .b_bm(B_BM), .b_bist_clk(B_BIST_CLK), .b_bist_en(B_BIST_EN), .b_bist_men(B_BIST_MEN),
        .b_bist_wen(B_BIST_WEN), .b_bist_ren(B_BIST_REN), .b_bist_addr(B_BIST_ADDR),
        .b_bist_din(B_BIST_DIN), .b_bist_bm(B_BIST_BM), .b_dout(B_DOUT)
    );

endmodule

`endif
